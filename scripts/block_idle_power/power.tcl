# LIBRARIES
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

# DESIGN
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design exedra_npu

# The SDC's port procedures take the mean clock arrival, which they measure only
# once the clock tree is declared built.
set clock_tree_built 1
read_sdc $::env(POWER_SDC)

# PARASITICS
read_spef $::env(POWER_SPEF)
set tiles [get_cells -filter "ref_name == npu_tile" *]
if {[llength $tiles] != 4} { error "[llength $tiles] npu_tile instances, 4 expected" }
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
report_parasitic_annotation

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
report_power -digits 6
puts "POWER JSON BEGIN"
report_power -digits 6 -format json
puts "POWER JSON END"

# TOP-LEVEL CELLS
# The top's own cells by power group, for the split between the top and the
# tiles. A cell that drives a clock net belongs to the clock network.
set clock_cells [dict create]
foreach pin [get_pins -filter "direction == output" */*] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_cells [get_full_name [get_property $pin instance]] 1
  }
}
set groups [dict create clock {} sequential {} combinational {}]
foreach cell [get_cells -filter "is_hierarchical == false" *] {
  if {[dict exists $clock_cells [get_full_name $cell]]} {
    dict lappend groups clock $cell
  } elseif {[get_property $cell is_sequential]} {
    dict lappend groups sequential $cell
  } else {
    dict lappend groups combinational $cell
  }
}
dict for {group cells} $groups {
  if {[llength $cells] == 0} { error "no top-level cell in the $group group" }
  report_power -instances $cells -digits 6 -format json > $::env(POWER_OUT)_top_$group.json
}
