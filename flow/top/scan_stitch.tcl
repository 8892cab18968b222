source [file join [file dirname [info script]] setup.tcl]
load_stage 4_global_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Every scan flop whose SI is still open waits for a chain.
set flops [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} {
    continue
  }
  dict lappend flops [clock_domain [$inst findITerm CLK]] $inst
}
if {[dict size $flops] == 0} {
  error "scan_stitch: no scan flop waits for a chain"
}

# CHAIN PORTS
# The spine's scan ports sit side by side on the south edge, so every chain
# leaves from there and comes back there.
set pin_xs {}
for {set chain $spine_first_chain} {$chain < $spine_first_chain + $spine_chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "scan_stitch: port $port is missing"
    }
    foreach bpin [$bterm getBPins] {
      lappend pin_xs [expr {[[$bpin getBBox] xCenter] / double($dbu)}]
    }
  }
}
set pin_x [expr {[tcl::mathop::+ {*}$pin_xs] / [llength $pin_xs]}]

# CHAINS PER DOMAIN
# Chains never mix clock domains. Each domain gets chains in proportion to its
# flops, at least one, and no chain holds more than 800 flops.
set total [tcl::mathop::+ {*}[lmap {clock insts} $flops { llength $insts }]]
set domains [lsort [dict keys $flops]]
set shares [dict create]
foreach clock $domains {
  set count [llength [dict get $flops $clock]]
  set share [expr {max(1, int(ceil(double($count) / $scan_max_length)), int(round($spine_chains * double($count) / $total)))}]
  dict set shares $clock $share
}
set assigned [tcl::mathop::+ {*}[dict values $shares]]
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $spine_chains - $assigned}]
dict for {clock share} $shares {
  set count [llength [dict get $flops $clock]]
  if {$share < 1 || $count > $share * $scan_max_length} {
    error "scan_stitch: $count flops of $clock do not fit in $share chains"
  }
}

# ORDER BY LOCATION
# Flops are sorted by their angle seen from the scan pins and cut into chains
# of equal length, one wedge each. Within a wedge the chain runs outwards on one
# half and back on the other, so both its ends lie near the pins.
proc order_wedge {insts} {
  global pin_x
  set keyed {}
  foreach inst $insts {
    lassign [cell_centre $inst] x y
    lappend keyed [list $inst [expr {atan2($y + 1.0, $x - $pin_x)}] [expr {hypot($x - $pin_x, $y)}]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set outward [lsort -real -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 2 [lrange $keyed $half end]]
  lmap item [concat $outward $inward] { lindex $item 0 }
}

# A synchronizer's first stage is never the last flop of a chain, because its
# output would then reach the scan output port. A first stage is a flop whose
# data input comes, through a few levels of logic such as its synchronous
# reset, from a register of another clock domain. Buffers and inverters do not
# count as levels, because a flag with a large fanout, such as the spine's
# reset, reaches a synchronizer through a deep buffer tree.
proc first_stage {inst} {
  set clock [clock_domain [$inst findITerm CLK]]
  set pending [list [list [[$inst findITerm D] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set source [$iterm getInst]
      set master [$source getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[has_clock_pin $master]} {
        if {[clock_domain [$source findITerm CLK]] ne $clock} {
          return 1
        }
      } elseif {$depth < 4} {
        set step [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? 0 : 1}]
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [list [$input getNet] [expr {$depth + $step}]]
          }
        }
      }
    }
  }
  return 0
}

# The enable flop of the router's clock gate is clocked ahead of the tree. At
# either end of a chain it would be a port register about 150 ps before the
# mean clock arrival, which the sign-off limit on port registers refuses, so it
# stands inside a chain.
set early_flops [lmap pair [root_clock_gates core_clk] {lindex $pair 1}]

# Synchronizer stages and the early enable flops never end a chain, and every
# chain ends on a flop that reset sets (see end_on_reset). A second stage is
# found as a flop that a first stage drives through at most two gates, such as
# the synchronous reset's AND.
proc driven_flops {inst} {
  set found {}
  set pending [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock]} {
        continue
      }
      if {[has_clock_pin $master]} {
        lappend found $load
      } elseif {$depth < 2} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

set no_end $early_flops
foreach clock $domains {
  foreach inst [dict get $flops $clock] {
    if {[first_stage $inst]} {
      lappend no_end $inst {*}[driven_flops $inst]
    }
  }
}

set chains {}
foreach clock $domains {
  set share [dict get $shares $clock]
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [cell_centre $inst] x y
    lappend keyed [list $inst [expr {atan2($y + 1.0, $x - $pin_x)}]]
  }
  set sorted [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
  set count [llength $sorted]
  set parts {}
  for {set part 0} {$part < $share} {incr part} {
    set from [expr {$part * $count / $share}]
    set to [expr {($part + 1) * $count / $share - 1}]
    lappend parts [lrange $sorted $from $to]
  }
  set parts [share_reset_ends $parts $no_end]
  foreach members $parts {
    set order [order_wedge $members]
    if {[lindex $order 0] in $early_flops} {
      set order [concat [lrange $order 1 1] [lrange $order 0 0] [lrange $order 2 end]]
    }
    set order [end_on_reset $order $no_end]
    if {$order eq ""} {
      error "scan_stitch: a $clock chain has no flop that reset sets and may end it"
    }
    lappend chains [list $clock $order]
  }
}

# STITCH
# The scan outputs' tie cells and port buffers go as each chain takes its port.
set chain $spine_first_chain
set listing [open $top_dir/scan_chains.txt w]
set report [open $report_dir/scan_stitch.rpt w]
foreach item $chains {
  lassign $item clock order
  stitch_chain $block $order "scan_in\[$chain\]" "scan_out\[$chain\]"

  set length 0.0
  set last [list $pin_x 0.0]
  foreach inst $order {
    set here [cell_centre $inst]
    set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
  }
  puts $report [format "chain %d  %-8s %4d flops  %7.0f um  first %s  last %s" $chain $clock [llength $order] \
    $length [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $listing "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  incr chain
}
close $listing
close $report

# SCAN ENABLE TREE
# scan_en is held by case analysis in the functional mode, so repairs may
# leave its net alone or buffer it without regard to the chains. It gets a
# tree that follows them: a driver for each chain, and a leaf buffer among
# every short run of flops along it. Buffers left without a load go. The
# drivers are named apart from the chain nets, because a netlist in which a
# cell and a net share a name can't be read back.
proc centre_of {insts} {
  global dbu
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

proc add_buffer {name master_name input loads} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    set old [$load getNet]
    $load connect $output
    if {$old ne "NULL"} {
      lappend ::replaced_nets $old
    }
  }
  $buffer setLocation {*}[centre_of [lmap load $loads { $load getInst }]]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced_nets {}
set chain $spine_first_chain
foreach item $chains {
  lassign $item clock order
  set chain_net [odb::dbNet_create $block scan_enable_chain$chain]
  set leaves {}
  for {set from 0} {$from < [llength $order]} {incr from $scan_enable_leaf} {
    set group [lrange $order $from [expr {$from + $scan_enable_leaf - 1}]]
    set leaf [add_buffer scan_enable_chain${chain}_leaf$from BUFx4_ASAP7_75t_R $chain_net \
      [lmap inst $group { $inst findITerm SE }]]
    lappend leaves $leaf
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] scan_enable_driver$chain]
  [$root findITerm A] connect $scan_enable
  [$root findITerm Y] connect $chain_net
  $root setLocation {*}[centre_of $leaves]
  $root setPlacementStatus PLACED
  incr chain
}
# Removing one net's dead logic can take another listed net with it, so the
# nets are found again by name.
set replaced_names [lsort -unique [lmap net $replaced_nets {
  if {$net eq $scan_enable} continue
  $net getName
}]]
foreach name $replaced_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_logic $net
  }
}

save_stage 5_scan_stitch
