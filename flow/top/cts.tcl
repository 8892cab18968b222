source [file join [file dirname [info script]] setup.tcl]
load_stage 6_place {slow fast}

# CLOCK WIRES
set_wire_rc -clock -layer $clock_estimate_layer

# ROUTER CLOCK GATE
# The enable flop of the router's gate is clocked from the gate's own clock
# net, ahead of the tree, so that the enable is not one insertion delay late.
set roots [root_clock_gates core_clk]
foreach pair $roots {
  lassign $pair gate flop
  if {$flop ne ""} {
    [$flop findITerm CLK] disconnect
  }
}

# CLOCK TREES
# core_clk enters on the spine's centre line at the south edge and runs up the
# column to the centre, where the tiles' clock pins and the event router are.
# Each tile pin counts with the insertion delay of its slow timing view, so
# the spine's flops are balanced against the tiles' own registers. hclk
# reaches only the bus side.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

foreach pair $roots {
  lassign $pair gate flop
  if {$flop ne ""} {
    [$flop findITerm CLK] connect [[$gate findITerm CLK] getNet]
  }
}
puts "cts: [llength $roots] root clock gates on core_clk"

# TILE CLOCK LEAVES
# The tree builder hangs each pair of tile clock pins on one side of the
# column on a leaf buffer of its own, placed where its cluster fell. In the
# outline trials the two leaves lay 35 to 50 um along the column from their
# pins, one north and one south of the centre, and the east pair came 24 ps
# after the west on global routes. Each buffer that drives tile clock pins
# alone goes to the middle of its pins, just inside the column.
set tile_pins [lmap tile {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {[[ord::get_db_block] findInst $tile] findITerm core_clk}]
set moved_leaves 0
foreach net [lsort -unique [lmap pin $tile_pins {$pin getNet}]] {
  set loads [clock_loads $net]
  set only_tiles 1
  foreach load $loads {
    if {![[[$load getInst] getMaster] isBlock]} {
      set only_tiles 0
    }
  }
  if {!$only_tiles} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      lassign [beside_tile_pins $loads] x y
      $leaf setLocation [um_to_dbu $x] [um_to_dbu $y]
      incr moved_leaves
    }
  }
}
puts "cts: $moved_leaves tile clock leaves moved beside their pins"

# SPINE AND TILE DELAY
balance_tile_clocks cts placement

# HCLK DELAY
# In scan shift both clocks come from one source and are timed together, but
# the core tree is about as deep as the tiles' own insertion delay and the bus
# tree is short. Buffers between the hclk pin and its tree bring the bus side's
# mean arrival up to the core side's, so that no shift path between the two
# needs hold repair.
estimate_parasitics -placement
set core_mean [mean [spine_clock_arrivals core_clk]]
lassign [bterm_centre [[ord::get_db_block] findBTerm hclk]] pin_x pin_y
set gap [expr {$core_mean - [mean [spine_clock_arrivals hclk]]}]
set buffer_delay 0.0
set delay_buffers 0
while {$delay_buffers < $max_clock_delay_buffers && $gap > $buffer_delay / 2} {
  set buffer [insert_buffer -net hclk -buffer_cell $clock_delay_buffer -location [list $pin_x [expr {$pin_y + 2.0}]] \
    -buffer_name hclk_delay -net_name hclk_delay]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
  incr delay_buffers
  estimate_parasitics -placement
  set remaining [expr {$core_mean - [mean [spine_clock_arrivals hclk]]}]
  set buffer_delay [expr {$gap - $remaining}]
  set gap $remaining
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d buffers ahead of the hclk tree, mean arrival %.1f ps against %.1f ps on core_clk" $delay_buffers \
  [mean [spine_clock_arrivals hclk]] $core_mean]

# PORT BUDGETS BEHIND THE TREE
# The constraints count port delays from the mean clock arrival at the
# registers, which exists only now, so they are read once more, and the test
# modes join the functional one.
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_SDC)
set_propagated_clock [all_clocks]
add_test_modes

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_cts_check.rpt

# REPORTS
estimate_parasitics -placement
report_top_timing 7_cts 1
report_clock_skew -include_internal_latency > $report_dir/7_cts_skew.rpt
report_clock_skew -hold -include_internal_latency >> $report_dir/7_cts_skew.rpt
report_clock_latency -include_internal_latency >> $report_dir/7_cts_skew.rpt
report_tile_clock_balance $report_dir/7_cts_tiles.rpt
report_design_area > $report_dir/7_cts_area.rpt
save_stage 7_cts
