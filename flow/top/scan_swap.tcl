source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# SCAN FLOP SWAP
# Every plain flop of the spine becomes its scan twin. The tiles are blocks and
# keep their own chains, and the reset synchronizer's flops have no twin.
# The swap makes each scan flop a new instance, which loses the placement
# group of the flop it replaces. Each is put back by name, or the regions of
# the floorplan hold only the units' gates.
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    dict set groups [$inst getName] [$group getName]
  }
}
lassign [scan_swap {DFFHQN SDFH DFFLQN SDFL} scan_en] swapped kept
set regrouped 0
dict for {name group_name} $groups {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
    [[ord::get_db_block] findGroup $group_name] addInst $inst
    incr regrouped
  }
}

set out [open $report_dir/scan_swap.rpt w]
puts $out "flops swapped to scan flops: $swapped"
puts $out "scan flops put back into their placement groups: $regrouped"
dict for {master count} $kept {
  puts $out "clocked cells kept: $count $master"
}
close $out
puts "scan_swap: $swapped flops swapped, $regrouped put back into their groups, [dict size $kept] clocked masters kept"

save_stage 2_scan_swap
