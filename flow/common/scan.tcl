# SCAN FLOP SWAP
# Every plain flop that has a scan twin becomes that twin under the same name
# and placement, with SE on the scan enable net. SI stays open until the chains
# are stitched after a first global placement. Returns the number swapped and a
# count of the clocked cells that were kept, by master.
proc scan_swap {twins scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  if {$scan_enable eq "NULL"} {
    error "scan_swap: port $scan_enable_port drives no net"
  }

  set swapped 0
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName] $twins]
    if {$twin eq ""} {
      if {![$master isBlock] && [has_clock_pin $master]} {
        dict incr kept [$master getName]
      }
      continue
    }
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no master $twin for [$inst getName]"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$scan_master findMTerm [$mterm getName]] eq "NULL"} {
        error "scan_swap: $twin has no pin [$mterm getName]"
      }
      dict set nets [$mterm getName] [$iterm getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$placed} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  return [list $swapped $kept]
}

proc has_clock_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# CLOCK DOMAINS
# Follows a clock pin back through buffers, inverters and clock gates to the
# port or cell that starts its clock, and returns that with the active edge.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  set edge [expr {[string match SDFL* [[[$iterm getInst] getMaster] getName]] ? "fall" : "rise"}]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]/$edge"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven/$edge"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name] && [$inst findITerm A] ne "NULL"} {
      if {[string match *INV* $master_name]} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/$edge"
    }
  }
  error "clock_domain: no clock source within 100 cells of [[$iterm getInst] getName]"
}

# STITCH BY LOCATION
# Chains are cut from horizontal bands of equal flop count. Each chain starts
# at the end of its band nearest its scan input pin, runs along the upper half
# of the band, and comes back along the lower half, so both ends lie on the pin
# side. Chains never mix clock domains or edges. Every scan flop of the kit has
# QN only, so each stage inverts.
#
# Flops named in "early" (the enable flops of the root clock gates, clocked
# ahead of the tree) stand one before the end of the first chain of their
# domain. As the last stage such a flop would drive a scan output port, and as
# the first it would capture a scan input port, about 300 ps before the mean
# clock arrival, which fails the sign-off limit on port registers. One before
# the end it launches into a single leaf-clocked SI, which hold repair delays.
proc scan_stitch {chain_count max_length scan_in_format scan_out_format scan_enable_port chain_file {early {}} {end_window 1.0}} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]

  set domains [dict create]
  set early_of [dict create]
  foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm SE] || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is stitched already"
    }
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] has no location"
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$inst in $early} {
      dict lappend early_of $domain $inst
    } else {
      dict lappend domains $domain $inst
    }
  }
  dict for {domain flops} $early_of {
    if {![dict exists $domains $domain]} {
      error "scan_stitch: early flops of $domain have no chain to stand in"
    }
  }
  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }
  if {$total == 0} {
    error "scan_stitch: no scan flop on $scan_enable_port"
  }

  # Chains are shared out by flop count, at least one for each domain.
  set shares [dict create]
  set given 0
  dict for {domain flops} $domains {
    set share [expr {max(1, int(double($chain_count) * [llength $flops] / $total))}]
    dict set shares $domain $share
    incr given $share
  }
  while {$given < $chain_count} {
    set longest ""
    dict for {domain flops} $domains {
      set length [expr {double([llength $flops]) / [dict get $shares $domain]}]
      if {$longest eq "" || $length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr shares $longest
    incr given
  }
  if {$given > $chain_count} {
    error "scan_stitch: [dict size $domains] clock domains need more than $chain_count chains"
  }

  set chain 0
  set chains {}
  dict for {domain flops} $domains {
    set share [dict get $shares $domain]
    set by_height [lsort -real -index 2 [lmap inst $flops {list $inst {*}[cell_centre $inst]}]]
    set count [llength $by_height]
    for {set band 0} {$band < $share} {incr band} {
      set first [expr {($band * $count) / $share}]
      set last [expr {(($band + 1) * $count) / $share - 1}]
      set members [lrange $by_height $first $last]
      set inserted [expr {$band == 0 && [dict exists $early_of $domain] ? [dict get $early_of $domain] : {}}]
      if {[llength $members] + [llength $inserted] > $max_length} {
        error "scan_stitch: chain $chain of domain $domain would hold [expr {[llength $members] + [llength $inserted]}] flops"
      }

      set half [expr {[llength $members] / 2}]
      set lower [lrange $members 0 [expr {$half - 1}]]
      set upper [lrange $members $half end]
      set pin_x [lindex [bterm_centre [$block findBTerm [format $scan_in_format $chain]]] 0]
      set centre_x [expr {([lindex [lsort -real -index 1 $members] 0 1] + [lindex [lsort -real -index 1 $members] end 1]) / 2.0}]
      if {$pin_x >= $centre_x} {
        set order [concat [lsort -real -decreasing -index 1 $upper] [lsort -real -index 1 $lower]]
      } else {
        set order [concat [lsort -real -index 1 $upper] [lsort -real -decreasing -index 1 $lower]]
      }
      set flops [end_on_reset [lmap entry $order {lindex $entry 0}] {} $end_window]
      if {$flops eq ""} {
        error "scan_stitch: chain $chain of domain $domain has no flop that reset sets"
      }
      set flops [linsert $flops end-1 {*}$inserted]
      stitch_chain $block $flops [format $scan_in_format $chain] [format $scan_out_format $chain]
      lappend chains [list $chain $domain $flops]
      incr chain
    }
  }

  set out [open $chain_file w]
  foreach entry $chains {
    lassign $entry index domain members
    puts $out "chain $index [format $scan_in_format $index] [format $scan_out_format $index] $domain [llength $members]"
    set position 0
    foreach inst $members {
      puts $out "  $position [$inst getName]"
      incr position
    }
  }
  close $out
  return [lmap entry $chains {llength [lindex $entry 2]}]
}

# CHAIN ENDS
# The last flop of a chain drives the scan output port in every mode, so it must
# be one that reset sets: the block then drives a known value on every scan
# output once reset has been applied. Synthesis names each register after its
# RTL name and its generic cell, and the generic cells with a reset or set are
# the synchronous ($_SDFF*) and asynchronous ($_ADFF*, $_DFFSR*) kinds. The
# four-state reset checks of the final netlists judge the result.
proc reset_flop {inst} {
  return [regexp {\$_(SDFF|SDFFE|SDFFCE|ADFF|ADFFE|DFFSR|DFFSRE)_} [$inst getName]]
}

# Moves a flop that reset sets, and that "excluded" does not name, to the end of
# the chain: of those in the last "window" share of the order, the one whose
# output has the most setup slack, because the scan output port then loads it
# and pulls it towards the edge. Timing must be estimated first. Returns the
# new order, or an empty list when no flop qualifies.
proc end_on_reset {order excluded {window 1.0}} {
  set first [expr {int((1.0 - $window) * [llength $order])}]
  set best ""
  for {set index $first} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    if {![reset_flop $inst] || $inst in $excluded} {
      continue
    }
    set slack [get_property [sta::find_pin "[$inst getName]/QN"] slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e9
    }
    if {$best eq "" || $slack > $best_slack} {
      set best $index
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    if {$window < 1.0} {
      return [end_on_reset $order $excluded 1.0]
    }
    return {}
  }
  return [concat [lreplace $order $best $best] [list [lindex $order $best]]]
}

# Gives each part of a domain at least one flop that reset sets and that
# "excluded" does not name: a part without one takes the qualifying flop
# nearest to its own centre from a part that has two or more. Returns the parts.
proc share_reset_ends {parts excluded} {
  set qualifying {}
  foreach part $parts {
    lappend qualifying [llength [lmap inst $part {
      expr {[reset_flop $inst] && $inst ni $excluded ? $inst : [continue]}
    }]]
  }
  for {set needy 0} {$needy < [llength $parts]} {incr needy} {
    if {[lindex $qualifying $needy] > 0} {
      continue
    }
    set centre [part_centre [lindex $parts $needy]]
    set best ""
    for {set donor 0} {$donor < [llength $parts]} {incr donor} {
      if {[lindex $qualifying $donor] < 2} {
        continue
      }
      foreach inst [lindex $parts $donor] {
        if {![reset_flop $inst] || $inst in $excluded} {
          continue
        }
        lassign [cell_centre $inst] x y
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $donor $inst]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "scan_stitch: no flop that reset sets is left for part $needy"
    }
    lassign $best donor inst
    set members [lindex $parts $donor]
    set at [lsearch -exact $members $inst]
    lset parts $donor [lreplace $members $at $at]
    lset parts $needy [concat [lindex $parts $needy] [list $inst]]
    lset qualifying $donor [expr {[lindex $qualifying $donor] - 1}]
    lset qualifying $needy 1
    puts [format "scan_stitch: part %d takes %s from part %d, %.0f um from its centre" \
      $needy [$inst getName] $donor $best_distance]
  }
  return $parts
}

proc part_centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [cell_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {max(1, [llength $insts])}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Wires one chain: the scan input port to the first SI, each QN to the next SI,
# and the last QN to the scan output port, whose tie-off is removed.
proc stitch_chain {block flops scan_in_name scan_out_name} {
  set scan_in [$block findBTerm $scan_in_name]
  set scan_out [$block findBTerm $scan_out_name]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port $scan_in_name or $scan_out_name"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $scan_in_name]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_dead_logic $tied
  }
  $scan_out connect $previous
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net that drives nothing any more goes, and so does the logic that fed only
# it: the tie cells and port buffers that held a scan output low.
proc remove_dead_logic {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || [[$driver getMaster] isBlock] || [has_clock_pin [$driver getMaster]]} {
      continue
    }
    set outputs_used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set driven [$iterm getNet]
      if {$driven eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set outputs_used 1
      } else {
        lappend inputs $driven
      }
    }
    if {!$outputs_used} {
      odb::dbInst_destroy $driver
      lappend pending {*}$inputs
    }
  }
}
