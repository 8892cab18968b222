source [file join [file dirname [info script]] .. flow top setup.tcl]

# Each mode's constraints are written as the router reads them on the final
# layout, so the SoC needs neither the sourced files nor the sign-off budget procedures.
# The reference pin of each port budget is the register nearest the mean
# clock arrival at the slow corner, where sign-off finds it too.
read_db $::env(SDC_DB)
read_kit_liberty slow
read_liberty $::env(SDC_TILE_LIB)
read_spef $::env(SDC_SPEF)

set ::clock_tree_built 1
set modes $::env(SDC_MODES)
set liberty [concat [kit_liberty_files slow] $::env(SDC_TILE_LIB)]
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $liberty
}
foreach mode $modes {
  read_sdc -mode $mode [file join $::env(SDC_DIR) $mode.sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
}

foreach mode $modes {
  write_sdc -mode $mode [file join $::env(SDC_OUT) ${design}_$mode.sdc]
}
