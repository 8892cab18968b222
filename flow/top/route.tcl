source [file join [file dirname [info script]] setup.tcl]

# The port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
load_stage 7_cts {slow fast}
set_propagated_clock [all_clocks]
add_test_modes

# GLOBAL ROUTE
# M2 gives up a fifth of its tracks to the pin access of the spine's cells.
set_global_routing_layer_adjustment M2 $m2_access_share
file delete -force $report_dir/8_route_congestion.rpt
global_route -congestion_report_file $report_dir/8_route_congestion.rpt -verbose

# CLOCK BALANCE ON GLOBAL ROUTES
balance_tile_clocks route global_routing

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# OUTLINE TRIALS
# A trial outline stops here, with its timing, congestion and clock balance on
# the global routes, and a parasitics file of the slow corner for the budget
# table.
if {[info exists ::env(TOP_TRIAL)] && $::env(TOP_TRIAL)} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing -spef_file $top_dir/8_global.spef
  report_top_timing 8_global 1
  if {[file exists $report_dir/8_route_congestion.rpt]} {
    file copy -force $report_dir/8_route_congestion.rpt $report_dir/8_global_congestion.rpt
  }
  report_route_congestion 8_global $report_dir
  report_tile_clock_balance $report_dir/8_global_tiles.rpt
  save_stage 8_global
  exit
}

# SCAN FEEDTHROUGHS
# A tile's scan output has 350 ps outside the tile at speed, and the block's
# own port takes 100 ps of it, so the wire from the tile pin to the south edge
# must stay within 250 ps. Repair sees the tile's actual delay, which is well
# inside that budget, and left the north tiles' feedthroughs on BUFx2 cells,
# 321.5 ps on top of the port's 100 ps in run 12. Every buffer between a tile
# scan output and its port is therefore sized up.
proc feedthrough_buffers {port} {
  set block [ord::get_db_block]
  set buffers {}
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

set sized 0
foreach port [get_ports scan_out*] {
  set name [get_name $port]
  set buffers [feedthrough_buffers $name]
  set source [[lindex $buffers end] findITerm A]
  set source_net [$source getNet]
  set from_tile 0
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal] && [string match u_tile_* [[$iterm getInst] getName]]} {
      set from_tile 1
    }
  }
  if {!$from_tile} {
    continue
  }
  foreach inst $buffers {
    if {[[$inst getMaster] getName] ne $feedthrough_buffer} {
      $inst swapMaster [[ord::get_db] findMaster $feedthrough_buffer]
      incr sized
    }
  }
}
puts "route: $sized buffers on tile scan feedthroughs sized to $feedthrough_buffer"

global_route -start_incremental
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $report_dir/8_route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# Routing can make a path slower or faster than the global routes showed. In
# run 12 the path from ev_out_ready to the egress buffer's head register read
# +15.1 ps on global routes and -8.9 ps on extracted wires, and the delayed
# hclk tree leaves its bus inputs a few picoseconds short of hold where the
# global routes showed none. Setup and hold below their routed margins, which
# cover the few picoseconds by which sign-off's extraction can read worse, are
# repaired on extracted wires in every mode and corner, and the new cells are
# routed incrementally. A second round follows where the first leaves a miss.
proc extract_and_read {spef} {
  global platform_dir
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "route: no extraction ($message)"
    return 0
  }
  write_spef $spef
  read_spef $spef
  return 1
}

for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  if {![extract_and_read $top_dir/8_route_repair.spef]} {
    break
  }
  if {[worst_slack -max] >= $routed_setup_margin && [worst_slack -min] >= $routed_hold_margin} {
    break
  }
  puts [format "route: round %d, setup WNS %.1f ps, hold WNS %.1f ps on extracted wires, repairing" \
    $round [worst_slack -max] [worst_slack -min]]
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/8_route_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
}

# FILL
# The spine's rows are filled so that every row rail runs through, as in the
# tile.
filler_placement $fill_cells
check_placement -verbose

# The checkpoint is written before the last extraction, which drops the
# router's patches.
save_stage 8_route

# REPORTS
# Extraction refuses a layout with shorts. The global routes then stand in for
# the timing figures, and the summary says so.
set drc_count 0
set drc [open $report_dir/8_route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr drc_count
  }
}
close $drc
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "route: no extraction ($message), timing from the global routes"
  estimate_parasitics -global_routing
  set parasitics global_route
} else {
  write_spef $top_dir/8_route.spef
  read_spef $top_dir/8_route.spef
  set parasitics extracted
}
report_top_timing 8_route 1
report_route_congestion 8_route $report_dir
report_tile_clock_balance $report_dir/8_route_tiles.rpt
set summary [open $report_dir/8_route_timing.txt a]
puts $summary "router_violations $drc_count"
puts $summary "parasitics $parasitics"
close $summary
puts "8_route: $drc_count router violations, $parasitics parasitics"
