source [file join [file dirname [info script]] settings.tcl]
foreach common {platform layout scan reports clock} {
  source [file join [file dirname [info script]] .. common $common.tcl]
}
set_thread_count 4

set top_dir $::env(TOP_DIR)
set report_dir $top_dir/reports
file mkdir $report_dir
set stage_start [clock milliseconds]

# LIBRARIES
# Repairs at this level add only LVT and RVT cells, to keep SLVT well under its
# share. The tile is read from its abstract and its timing views, one a corner.
proc read_physical_libraries {} {
  read_kit_lef
  read_lef $::env(TILE_LEF)
}

# Placement times the slow corner alone. From the clock tree on, the fast
# corner is read too, for hold.
proc read_libraries {corners} {
  read_kit_liberty $corners
  foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option $::env([dict get {slow TILE_LIB_SLOW fast TILE_LIB_FAST} $corner])
  }
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  read_sdc -mode func $::env(TOP_SDC)
  source $platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance. These are the extraction
  # rules' values at the least width.
  set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.89465E-03 -capacitance 1.47030E-01

  set_dont_use $dont_use_cells
}

# ROUTING LAYERS
# M8 and M9 carry the supply grid only.
proc set_top_routing_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# CHECKPOINTS
proc load_stage {name {corners slow}} {
  global top_dir
  read_db $top_dir/$name.odb
  read_libraries $corners
  read_constraints
  set_top_routing_layers
}

# TEST MODES
# Behind the clock tree, BIST and scan shift are timed beside the functional
# mode, each at both corners, so that repair sees setup in BIST and hold in
# shift. Their constraints lie beside the functional ones. Commands that name
# no scene then look at all of them.
proc add_test_modes {} {
  global test_modes
  set names [lmap lib [get_libs *] {get_name $lib}]
  set corner_libs [dict create \
    slow [concat [lsearch -all -inline $names *_SS_*] [file rootname [file tail $::env(TILE_LIB_SLOW)]]] \
    fast [concat [lsearch -all -inline $names *_FF_*] [file rootname [file tail $::env(TILE_LIB_FAST)]]]]
  foreach mode $test_modes {
    read_sdc -mode $mode [file join [file dirname $::env(TOP_SDC)] $mode.sdc]
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Cells added by the stage join the supply nets by the rules of the grid stage.
proc save_stage {name} {
  global top_dir report_dir stage_start
  global_connect
  write_db $top_dir/$name.odb
  write_def $top_dir/$name.def
  write_verilog $top_dir/$name.v
  set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
  set out [open $report_dir/$name.runtime w]
  puts $out [format "%.1f" $seconds]
  close $out
  puts [format "%s: %.1f s" $name $seconds]
}

# TIMING REPORTS
# Paths are reported in groups: within the spine (one group for each clock),
# between the spine and the tile pins, from and to the ports, and from and to
# the scan ports, whose budget in the functional mode is a token one. The
# groups exist for the reports alone, and their figures are the functional
# mode's. The scene table below them covers every mode.
proc report_top_timing {stage {hold 0}} {
  global report_dir
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|hclk|scan_in\[.*)$}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out\[}]
  foreach mode [lmap mode [get_modes *] {get_name $mode}] {
    set_mode $mode
    group_path -name scan_ports -from [get_ports scan_in*]
    group_path -name scan_ports -to [get_ports scan_out*]
    group_path -name ports -from [get_ports $inputs]
    group_path -name ports -to [get_ports $outputs]
    group_path -name tile_pins -from [get_cells u_tile_*] -to [all_registers]
    group_path -name tile_pins -from [all_registers] -to [get_cells u_tile_*]
  }
  set_mode func
  report_stage_timing $stage $report_dir $hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.rpt

  set scenes [lmap scene [get_scenes *] {get_name $scene}]
  set func_scenes [lsearch -all -inline -not -regexp $scenes {^(bist|shift)_}]
  set out [open $report_dir/${stage}_groups.txt w]
  puts $out [format "%-14s %9s %11s %6s  %s" group wns_ps tns_ps ends "worst path"]
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] tile_pins ports scan_ports] {
    set worst [find_timing_paths -path_delay max -path_group $group -scenes $func_scenes -group_path_count 1 \
      -sort_by_slack]
    if {[llength $worst] == 0} {
      continue
    }
    set failing [find_timing_paths -path_delay max -path_group $group -scenes $func_scenes \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns [tcl::mathop::+ 0.0 {*}[lmap end $failing {get_property $end slack}]]
    set path [lindex $worst 0]
    puts $out [format "%-14s %9.1f %11.1f %6d  %s -> %s" $group [get_property $path slack] $tns [llength $failing] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $out ""
  puts $out [format "%-14s %9s %11s %9s" scene setup_ps setup_tns_ps hold_ps]
  foreach name $scenes {
    puts $out [format "%-14s %9.1f %11.1f %9.1f" $name [worst_slack -max -scene $name] \
      [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  close $out
}

# TILE CLOCK BALANCE
# A tile's registers see the top's arrival at its clock pin plus the insertion
# delay of its timing view, here taken at the view's least input slew.
proc tile_insertion {lib_file} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\s*"([0-9.]+)} $text -> insertion]} {
    error "tile_insertion: $lib_file gives no max_clock_tree_path"
  }
  return $insertion
}

# Late arrivals at the spine's registers of a clock, the tiles left out.
proc spine_clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_tile_clock_balance {file} {
  set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
  set out [open $file w]
  foreach clock {core_clk hclk} {
    set arrivals [spine_clock_arrivals $clock]
    puts $out [format "spine registers on %s: %d, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  }
  set mean [mean [spine_clock_arrivals core_clk]]
  puts $out [format "tile insertion delay from the slow view: %.1f ps" $insertion]
  foreach tile {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {
    set pin_arrival [get_property [get_pins $tile/core_clk] arrival_max_rise]
    puts $out [format "%-10s pin %.1f ps, registers %.1f ps, %+.1f ps from the spine's mean" $tile $pin_arrival \
      [expr {$pin_arrival + $insertion}] [expr {$pin_arrival + $insertion - $mean}]]
  }
  close $out
}

# SPINE AND TILE DELAY
# The tree builder counts the tiles' insertion delay, but on its own wire
# estimate it left the spine's registers up to 50 ps ahead of the tiles'
# registers in run 6, and 13.6 to 15.4 ps behind them in run 11. Where the
# tiles are late, buffers go in front of every branch of the tree that feeds
# spine registers alone, and where they are early, in front of each tile's
# clock pin, until the spine's mean arrival meets the tiles' within half a
# buffer's delay. The clock tree stage balances on its wire estimate and the
# route stage once more on the global routes, which moved the balance by up
# to 29 ps in the outline trials.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}

proc feeds_tile {net} {
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    set output [clock_output $inst]
    if {$output ne "" && $output ne "NULL" && [feeds_tile $output]} {
      return 1
    }
  }
  return 0
}

proc spine_branch_heads {net} {
  set heads {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {[[$inst getMaster] isBlock] || $output eq "" || $output eq "NULL"} {
      continue
    }
    if {[feeds_tile $output]} {
      lappend heads {*}[spine_branch_heads $output]
    } else {
      lappend heads $iterm
    }
  }
  return $heads
}

proc tile_register_arrival {insertion} {
  set arrivals [lmap tile {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {
    expr {[get_property [get_pins $tile/core_clk] arrival_max_rise] + $insertion}
  }]
  return [mean $arrivals]
}

proc beside_tile_pins {iterms} {
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend xs [expr {$x + ($x < $middle ? 1 : -1) * [um_to_dbu 2.0]}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [dbu_to_um [mean $xs]] [dbu_to_um [mean $ys]]]
}

proc balance_tile_clocks {stage estimate} {
  global max_clock_delay_buffers clock_delay_buffer
  set block [ord::get_db_block]
  set insertion [tile_insertion $::env(TILE_LIB_SLOW)]
  set spine_heads [spine_branch_heads [[$block findBTerm core_clk] getNet]]
  set tile_heads [lmap tile {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {[$block findInst $tile] findITerm core_clk}]
  estimate_parasitics -$estimate
  set gap [expr {[tile_register_arrival $insertion] - [mean [spine_clock_arrivals core_clk]]}]
  set steps [dict create spine 0.0 tile 0.0]
  set rounds [dict create spine 0 tile 0]
  while {[tcl::mathop::+ {*}[dict values $rounds]] < $max_clock_delay_buffers} {
    set side [expr {$gap >= 0 ? "spine" : "tile"}]
    set heads [expr {$side eq "spine" ? $spine_heads : $tile_heads}]
    if {[llength $heads] == 0 || abs($gap) <= [dict get $steps $side] / 2} {
      break
    }
    if {$estimate eq "global_routing"} {
      global_route -start_incremental
    }
    foreach head $heads {
      if {$side eq "spine"} {
        lassign [cell_centre [$head getInst]] x y
      } else {
        lassign [beside_tile_pins [list $head]] x y
      }
      set buffer [insert_buffer -load_pins [list [sta::db_to_sta_pin $head]] -buffer_cell $clock_delay_buffer \
        -location [list $x $y] -buffer_name ${side}_delay -net_name ${side}_delay]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    }
    if {$estimate eq "global_routing"} {
      detailed_placement
      global_route -end_incremental
    }
    dict incr rounds $side
    estimate_parasitics -$estimate
    set remaining [expr {[tile_register_arrival $insertion] - [mean [spine_clock_arrivals core_clk]]}]
    dict set steps $side [expr {abs($gap - $remaining)}]
    set gap $remaining
    if {[dict get $steps $side] < 0.5} {
      break
    }
  }
  puts [format "%s: %d buffers in front of %d spine branches and %d in front of each tile, tiles %+.1f ps from the spine's mean" \
    $stage [dict get $rounds spine] [llength $spine_heads] [dict get $rounds tile] $gap]
}

# SPINE UNITS
# A unit is an instance one level below u_spine. Flat netlists name cells
# u_spine.u_unit.x and hierarchical ones u_spine/u_unit/x, so both separators
# are taken.
proc spine_unit_of {inst_name} {
  if {[regexp {^u_spine[./]([^./]+)[./]} $inst_name -> unit]} {
    return $unit
  }
  return ""
}

proc spine_units {} {
  set units [dict create]
  set owner [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set unit [spine_unit_of [$inst getName]]
    if {$unit ne ""} {
      dict lappend units $unit $inst
      dict set owner $inst $unit
      lappend queue $inst
    }
  }

  # Flat synthesis keeps the unit's name on registers and instantiated cells
  # only. Other cells join the unit of the first named cell that they feed.
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set unit [dict get $owner $inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[dict exists $owner $source] || [[$source getMaster] isBlock]} {
            continue
          }
          if {[spine_unit_of [$source getName]] ne ""} {
            continue
          }
          dict set owner $source $unit
          dict lappend units $unit $source
          lappend next $source
        }
      }
    }
    set queue $next
  }
  return $units
}
