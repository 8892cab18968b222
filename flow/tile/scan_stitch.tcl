source [file join [file dirname [info script]] setup.tcl]
load_stage 4_global_place
estimate_parasitics -placement

set enable_flops {}
foreach pair [root_clock_gates $clock_port] {
  if {[lindex $pair 1] ne ""} {
    lappend enable_flops [lindex $pair 1]
  }
}
set lengths [scan_stitch $scan_chains $scan_max_length {scan_in[%d]} {scan_out[%d]} scan_en \
  $results_dir/scan_chains.txt $enable_flops $scan_end_window]
puts "scan_stitch: [llength $enable_flops] root enable flops one before the end of a chain"
puts "scan_stitch: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

save_stage 5_scan_stitch
