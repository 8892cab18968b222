source [file join [file dirname [info script]] setup.tcl]

# One corner a session, so that each view keeps its own clock-to-output.
# Sessions of other corners may run at the same time, so every file written
# here carries the corner in its name.
set corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $::env(VIEW_DB)
read_kit_liberty $corner
read_liberty $::env(VIEW_TILE_LIB)
read_spef $::env(VIEW_SPEF)

# The mission constraints hold no test pin, so the model serves every mode.
# Their copy for this session has no driving cells, because the model would
# otherwise count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 5 > $view_dir/${design}_$corner.rpt
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the spine's registers,
# which the model does not carry. The SoC clocks its own port registers that
# much after the block's clock pins.
set out [open $view_dir/${design}_${corner}_arrival.csv w]
foreach clock {core_clk hclk} {
  puts $out [format "%s,%s,%.1f" $corner $clock [mean_clock_arrival $clock]]
}
close $out
