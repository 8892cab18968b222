source [file join [file dirname [info script]] setup.tcl]
load_stage 5_scan_stitch

# PLACEMENT AFTER THE STITCH
# The scan nets are new, so the cells are placed once more from where they
# stand, timing-driven, before they are legalized.
global_placement -incremental -timing_driven -density $place_density

# REGIONS
# The regions have placed their units, and go now. Legalization kept every
# cell outside a group out of its region, so repair and clock buffers piled
# along the centre region's edges, up to 45 um from the tile clock pins that
# they drive.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every signal port gets its own buffer next to the pin, so that no port
# drives or is driven by logic directly.
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis, so the two mode pins
# get their buffer here. scan_en has its tree from the stitch.
foreach port {bist_mode test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [bterm_centre [[ord::get_db_block] findBTerm $port]] pin_x pin_y
  insert_buffer -net $port -buffer_cell $mode_buffer_cell -location [list $pin_x [expr {$pin_y + 1.0}]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# The mode nets run from the south edge to all four tiles, and repair sees
# neither their slew, since case analysis holds them, nor their routed
# length. Each tile's mode pin gets a buffer of its own beside it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach tile [dict keys $tiles] {
  foreach port {bist_mode test_mode} {
    set pin [[[ord::get_db_block] findInst $tile] findITerm $port]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    insert_buffer -load_pins [list [sta::db_to_sta_pin $pin]] -buffer_cell $port_buffer_cell \
      -location [list $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name ${tile}_${port}_buffer -net_name ${tile}_${port}
  }
}

# REPAIR
# Timing is repaired on the legal placement, and the electrical limits once
# more after it. Repair passes over a net that case analysis holds, so the
# mode pins are let go for the first repair of slew and load and held again
# after it. That repair also bounds the wire length, since the estimate before
# routing shows no slew on the mode nets' 200 um runs up the column, which
# the routed wires have.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode bist_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode bist_mode}]

# Timing repair takes out buffers on a constant net, so the mode pins' trees
# are kept as they stand.
proc keep_buffer_tree {net} {
  set kept 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set_dont_touch [sta::db_to_sta_inst $inst]
      incr kept
      incr kept [keep_buffer_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $kept
}
foreach port {bist_mode test_mode} {
  puts "place: [keep_buffer_tree [[[ord::get_db_block] findBTerm $port] getNet]] buffers kept on $port"
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/6_place_check.rpt

# REPORTS
estimate_parasitics -placement
report_top_timing 6_place
report_design_area > $report_dir/6_place_area.rpt

# Global routing gives the congestion seen from placement. It is not kept.
global_route -allow_congestion -congestion_report_file $report_dir/6_place_congestion.rpt -verbose
report_route_congestion 6_place $report_dir
save_stage 6_place
