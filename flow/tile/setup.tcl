source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common layout.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common reports.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
set_thread_count 4

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
set stage_start [clock milliseconds]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]

# MODES
# Each constraint file is one mode, named after the file (func, bist, shift).
# The first one is the mode of commands that name none.
set mode_constraints [dict create]
foreach sdc $::env(DESIGN_SDCS) {
  dict set mode_constraints [file rootname [file tail $sdc]] $sdc
}
set modes [dict keys $mode_constraints]
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}

# CHECKPOINTS
# Behind the clock tree the port budgets count from the mean clock arrival,
# so the constraints are read again whenever the tree changes.
proc read_constraints {} {
  global platform_dir dont_use_cells mode_constraints modes
  dict for {mode sdc} $mode_constraints {
    read_sdc -mode $mode $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc load_stage {name} {
  global results_dir signal_layers clock_layers modes corners
  read_db $results_dir/$name.odb
  define_mode_scenes $modes $corners
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source_router_settings
}

# The router's own settings for the tile's repairs stand apart from the flow.
proc source_router_settings {} {
  if {![info exists ::env(TILE_ROUTER_SETTINGS)] || ![file exists $::env(TILE_ROUTER_SETTINGS)]} {
    error "setup: TILE_ROUTER_SETTINGS names no file"
  }
  source $::env(TILE_ROUTER_SETTINGS)
}

proc save_stage {name} {
  global results_dir reports_dir stage_start
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog $results_dir/$name.v
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set out [open $reports_dir/$name.runtime w]
  puts $out [format "%.1f" $seconds]
  close $out
  puts [format "%s: %.1f s" $name $seconds]
}
