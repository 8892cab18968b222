source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_physical_libraries
read_libraries slow
read_verilog $::env(TOP_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILES
set tile_master [[$block findInst u_tile_nw] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
foreach {name orient} $tiles {
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: tile instance $name is missing from the netlist"
  }
}

# SPINE AREA
# Units are sorted by whom they talk to. The event router, the configuration master
# and the BIST sequencer exchange signals with all four tiles and go to the
# centre. The AHB-Lite slave, the bridge and the reset synchronizer serve the
# pins and go to the column's foot, and each skid buffer sits at its event pins.
# Whatever matches none of these, such as the reset sequencer's pipeline to the
# tiles, is placed freely.
set unit_classes {
  skid   {skid|^u_ev_(in|out)$}
  centre {router|cfg|config|bist}
  south  {ahb|bridge|reset_sync|rst_sync}
}
set class_area [dict create skid 0.0 centre 0.0 south 0.0 free 0.0]
set unit_class [dict create]
set units [spine_units]
dict for {unit insts} $units {
  set class free
  foreach {name pattern} $unit_classes {
    if {[regexp -nocase $pattern $unit]} {
      set class $name
      break
    }
  }
  dict set unit_class $unit $class
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set unit_area $unit $area
  dict set class_area $class [expr {[dict get $class_area $class] + $area}]
}
foreach class {centre south skid} {
  if {[dict get $class_area $class] == 0.0} {
    error "floorplan: no spine unit found for the $class region"
  }
}
set spine_area [tcl::mathop::+ {*}[dict values $class_area]]

# TILE PINS OF THE CENTRE
# The link pins sit at the end of each tile's spine edge nearest the centre,
# the south end in R0, and the configuration and BIST pins follow them. The
# reach of the pins that the centre units drive or read, from that end, sets
# the zone of the column in which the centre units meet all four tiles. The
# mode pins, which come from ports, don't count.
set centre_insts [dict create]
dict for {unit insts} $units {
  if {[dict get $unit_class $unit] eq "centre"} {
    foreach inst $insts {
      dict set centre_insts [$inst getName] 1
    }
  }
}
set link_reach 0.0
set centre_reach 0.0
foreach iterm [[$block findInst u_tile_nw] getITerms] {
  set mterm [$iterm getMTerm]
  set reach [dbu_to_um [[$mterm getBBox] yMax]]
  if {[regexp {^(lin|lout)_} [$mterm getName]]} {
    set link_reach [expr {max($link_reach, $reach)}]
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach other [$net getITerms] {
    if {[dict exists $centre_insts [[$other getInst] getName]]} {
      set centre_reach [expr {max($centre_reach, $reach)}]
      break
    }
  }
}
if {$link_reach == 0.0 || $centre_reach < $link_reach} {
  error "floorplan: the tile abstract's link pins or the centre units' pins were not found"
}

# CROSSING NETS
# Nets that join a port, a south unit or a skid buffer to a north tile or a
# centre unit run up the column past the south tiles. Each needs a vertical
# track there.
set south_classes {south skid}
set south_insts [dict create]
set north_insts [dict create u_tile_nw 1 u_tile_ne 1]
dict for {unit insts} $units {
  set class [dict get $unit_class $unit]
  foreach inst $insts {
    if {$class in $south_classes} {
      dict set south_insts [$inst getName] 1
    } elseif {$class eq "centre"} {
      dict set north_insts [$inst getName] 1
    }
  }
}
set column_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set south [expr {[llength [$net getBTerms]] > 0}]
  set north 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $south_insts $name]} {
      set south 1
    }
    if {[dict exists $north_insts $name]} {
      set north 1
    }
  }
  if {$south && $north} {
    incr column_nets
  }
}

# TRACK SUPPLY
# Tracks per micron on the vertical layers of the column and the horizontal
# layers of the strip. M7 loses the width of a VDD and VSS strap pair and its
# spacing in every strap pitch, and M2 the share that the cells' pin access
# takes.
proc tracks_per_um {layers} {
  set tech [ord::get_db_tech]
  set sum 0.0
  foreach name $layers {
    set sum [expr {$sum + 1.0 / [dbu_to_um [[$tech findLayer $name] getPitch]]}]
  }
  return $sum
}
set m7_pitch [dbu_to_um [[[ord::get_db_tech] findLayer M7] getPitch]]
set m7_open [expr {1 - 2 * ($m7_strap_width + $m7_pitch) / $m7_strap_pitch}]
set column_tracks [expr {[tracks_per_um {M3 M5}] + $m7_open / $m7_pitch}]
set strip_tracks [expr {[tracks_per_um {M4 M6}] + (1 - $m2_access_share) / [dbu_to_um [[[ord::get_db_tech] findLayer M2] getPitch]]}]

# PIN ROW
# Every port is on the south edge. The event streams sit around the clock and
# reset on the spine's centre line, at the column's pitch, with the tiles'
# chains next to them, the north tiles' nearest the column, because their pins
# lie about 300 um up the spine and the scan ports have a token budget in the
# functional mode. The bus goes west at the wide pitch, and the test controls
# with the spine's chains east.
proc bits {base low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}
set pin_groups [list \
  wide [concat hclk hresetn ahb_hsel [bits ahb_htrans 0 1] ahb_hwrite [bits ahb_hsize 0 2] ahb_hready \
     [bits ahb_haddr 0 20] [bits ahb_hwdata 0 31] ahb_hreadyout ahb_hresp [bits ahb_hrdata 0 31]] \
  column [concat [bits scan_in 32 47] [bits scan_out 32 47]] \
  column [concat [bits scan_in 0 15] [bits scan_out 0 15]] \
  column [concat ev_in_valid ev_in_ready [bits ev_in_data 0 31]] \
  column [list core_clk core_rst_n] \
  column [concat ev_out_valid ev_out_ready [bits ev_out_data 0 31]] \
  column [concat [bits scan_in 16 31] [bits scan_out 16 31]] \
  column [concat [bits scan_in 48 63] [bits scan_out 48 63]] \
  wide [concat bist_mode test_mode scan_en [bits scan_in 64 71] [bits scan_out 64 71]]]

set placed_ports [lsort [concat {*}[lmap {kind group} $pin_groups {set group}]]]
set all_ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {$placed_ports ne $all_ports} {
  error "floorplan: the pin order does not list every port exactly once"
}

set pin_offsets {}
set x 0.0
set first 1
foreach {kind group} $pin_groups {
  set pitch [dict get [list wide $pin_pitch column $column_pin_pitch] $kind]
  if {!$first} {
    set x [expr {$x + [dict get [list wide $pin_group_gap column $column_pin_group_gap] $kind]}]
  }
  set first 0
  foreach port $group {
    dict set pin_offsets $port $x
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch}]
}
set centre_ports [concat ev_in_valid ev_in_ready [bits ev_in_data 0 31] core_clk core_rst_n \
  ev_out_valid ev_out_ready [bits ev_out_data 0 31]]
set centre_offsets [lmap port $centre_ports {dict get $pin_offsets $port}]
set centre_span [expr {[tcl::mathfunc::max {*}$centre_offsets] - [tcl::mathfunc::min {*}$centre_offsets]}]
set clock_offset [dict get $pin_offsets core_clk]
set centre_half [expr {max($clock_offset - [tcl::mathfunc::min {*}$centre_offsets], \
  [tcl::mathfunc::max {*}$centre_offsets] - $clock_offset)}]

# OUTLINE
# The centre units are planned at 40% of their region and the rest of the
# spine at 50%, after a fifth is added to the synthesized area for scan flops,
# repair buffers and the clock tree. The column is the widest of three needs:
#  - the centre units, in a region that spans the pins they talk to,
#  - the event and clock ports, which lie under the column,
#  - the crossing nets, at the planned share of the vertical tracks.
# The south strip is the taller of two: the horizontal tracks for the ports
# beside the column on its busier side, and the rows for the skid buffers
# under the column's pins, below the tiles' halo. The south units sit in the
# column's foot.
set tile_halo_y [expr {$channel / 2}]
set link_zone_h [expr {2 * $link_reach + $channel}]
set centre_zone_h [expr {2 * $centre_reach + $channel}]
set centre_need [expr {[dict get $class_area centre] * $growth / $centre_util}]
set column_h [expr {2 * $tile_h + $channel}]
set width_centre [expr {$centre_need / $centre_zone_h + 2 * $tile_halo_x}]
set width_pins [expr {2 * $centre_half + 2 * $tile_halo_x}]
set width_tracks [expr {$column_nets / ($column_tracks * $column_track_use) + 2 * $tile_halo_x}]
set column_floor [expr {[info exists ::env(TOP_COLUMN_FLOOR)] ? $::env(TOP_COLUMN_FLOOR) : 0.0}]
set column_w [snap_up [expr {max($width_centre, $width_pins, $width_tracks, $column_floor)}] $column_grid]
set column_free [expr {($column_w - 2 * $tile_halo_x) * $column_h - $centre_need}]
if {[dict get $class_area free] * $growth / $spine_util > $column_free} {
  error "floorplan: the free spine units do not fit in the column"
}
set die_w [expr {2 * $tile_w + $column_w}]

set shift [expr {$die_w / 2 - $clock_offset}]
set column_x1 [expr {$tile_w + $tile_halo_x}]
set column_x2 [expr {$die_w - $tile_w - $tile_halo_x}]
set west_ports 0
set east_ports 0
dict for {port offset} $pin_offsets {
  set x [expr {$offset + $shift}]
  if {$x < $tile_w} {
    incr west_ports
  } elseif {$x > $die_w - $tile_w} {
    incr east_ports
  }
}
set height_tracks [expr {max($west_ports, $east_ports) / ($strip_tracks * $strip_track_use)}]
set column_pins_x1 [expr {[dict get $pin_offsets {scan_in[32]}] + $shift}]
set column_pins_x2 [expr {[dict get $pin_offsets {scan_out[63]}] + $shift}]
set skid_area [expr {[dict get $class_area skid] * $growth / $spine_util}]
set pin_margin [expr {$pin_margin_rows * $row_height}]
set height_cells [expr {$skid_area / ($column_pins_x2 - $column_pins_x1) + $pin_margin + $tile_halo_y}]
set south_floor [expr {[info exists ::env(TOP_SOUTH_FLOOR)] ? $::env(TOP_SOUTH_FLOOR) : 0.0}]
set south_h [snap_up [expr {max($height_tracks, $height_cells, $south_floor)}] $south_grid]
set die_h [snap_up [expr {$south_h + $column_h}] $row_height]

# Rows start two rows above the south edge, so that the lowest supply rail and
# its via stacks keep clear of the pins.
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 $pin_margin $die_w $die_h] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# TILE PLACEMENT
# Pins face the spine, and the south pair is mirrored about x so that their link
# pins, like those of the north pair, sit next to the event router.
set south_y $south_h
set north_y [expr {$south_h + $tile_h + $channel}]
set east_x [expr {$die_w - $tile_w}]
set tile_place [dict create \
  u_tile_nw [list 0 $north_y [dict get $tiles u_tile_nw]] \
  u_tile_ne [list $east_x $north_y [dict get $tiles u_tile_ne]] \
  u_tile_sw [list 0 $south_y [dict get $tiles u_tile_sw]] \
  u_tile_se [list $east_x $south_y [dict get $tiles u_tile_se]]]
dict for {name where} $tile_place {
  lassign $where x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# PIN TRACKS
# The tile is an odd number of M4 pitches tall, so a copy mirrored about x has
# every pin half a pitch off the M4 tracks, where the router finds no access to
# it. Each tile is moved down onto the tracks by the offset of its pins.
proc pin_track_offsets {inst} {
  set block [ord::get_db_block]
  set offsets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set tracks [[$block findTrackGrid $layer] getGridY]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set box [$iterm getBBox]
    lappend offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
  }
  return [lsort -integer -unique $offsets]
}

foreach {name orient} $tiles {
  set inst [$block findInst $name]
  set offsets [pin_track_offsets $inst]
  if {[llength $offsets] != 1} {
    error "floorplan: the pins of $name lie at [llength $offsets] different offsets from their tracks"
  }
  if {[lindex $offsets 0] != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - [lindex $offsets 0]}]
    $inst setPlacementStatus FIRM
    dict set tile_place $name [list [dbu_to_um $x] [dbu_to_um [expr {$y - [lindex $offsets 0]}]] $orient]
  }
  if {[pin_track_offsets $inst] ne "0"} {
    error "floorplan: the pins of $name stay off their tracks"
  }
}

# ROWS AND TAPS
# The vertical halo removes the rows of the channel between north and south
# tiles, which would be too short for taps.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $tile_halo_x \
  -halo_width_y $tile_halo_y

# PINS
dict for {port offset} $pin_offsets {
  set pin_x [expr {round(($offset + $shift - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $port -layer $pin_layer -location [list $pin_x 0] -force_to_die_boundary
}
set pin_span [list [expr {[tcl::mathfunc::min {*}[dict values $pin_offsets]] + $shift}] \
  [expr {[tcl::mathfunc::max {*}[dict values $pin_offsets]] + $shift}]]
if {[lindex $pin_span 0] < 1.0 || [lindex $pin_span 1] > $die_w - 1.0} {
  error "floorplan: the pin row does not fit on the south edge"
}

# PLACEMENT REGIONS
# The centre region spans the tile pins that the centre units talk to, the
# bus-side units sit in the column's foot, and each skid buffer right above
# its event pins. The regions guide global placement alone, and the placement
# stage removes them before repair and the clock tree add their buffers.
proc add_region {name box insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc pin_span_of {pattern} {
  global block dbu
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        lappend xs [expr {[[$bpin getBBox] xCenter] / double($dbu)}]
      }
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

set column_x1 [expr {$tile_w + $tile_halo_x}]
set column_x2 [expr {$die_w - $tile_w - $tile_halo_x}]
set centre_y [expr {$south_h + $tile_h + $channel / 2}]

set centre_insts {}
set south_insts {}
set skid_units {}
dict for {unit insts} $units {
  switch [dict get $unit_class $unit] {
    centre { lappend centre_insts {*}$insts }
    south  { lappend south_insts {*}$insts }
    skid   { lappend skid_units $unit }
  }
}

set centre_h [snap_up [expr {max($link_zone_h, $centre_need / ($column_x2 - $column_x1))}] 2.16]
add_region centre [list $column_x1 [expr {$centre_y - $centre_h / 2}] $column_x2 [expr {$centre_y + $centre_h / 2}]] $centre_insts

# Each skid buffer is matched to its stream by the ports that its cells, or the
# port buffers they drive, touch.
proc stream_of {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set nets [list $net]
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[regexp {^(ev_in|ev_out)_} [$bterm getName] -> stream]} {
            return $stream
          }
        }
      }
    }
  }
  return ""
}

# The skid buffers fill the strip's rows above their pins. Each grows away
# from the clock pins between them, so the two never overlap, and is at least
# as wide as its pins and 2 um beyond them.
set rows_top [expr {$south_h - $tile_halo_y}]
if {$rows_top - $pin_margin < 4 * $row_height} {
  error "floorplan: the south strip leaves fewer than four rows"
}
lassign [pin_span_of core_*] clock_x1 clock_x2
set skid_boxes {}
set skid_stream [dict create]
foreach unit $skid_units {
  set insts [dict get $units $unit]
  set stream [stream_of $insts]
  if {$stream eq ""} {
    error "floorplan: skid buffer $unit reaches no event port"
  }
  lassign [pin_span_of "${stream}_*"] x1 x2
  set skid_w [expr {max($x2 - $x1 + 4, [dict get $unit_area $unit] * $growth / $spine_util / ($rows_top - $pin_margin))}]
  if {$x2 < $clock_x1} {
    set box [list [expr {min($x2 + 2, ($x2 + $clock_x1) / 2) - $skid_w}] 0 [expr {min($x2 + 2, ($x2 + $clock_x1) / 2)}] $rows_top]
  } else {
    set box [list [expr {max($x1 - 2, ($x1 + $clock_x2) / 2)}] 0 [expr {max($x1 - 2, ($x1 + $clock_x2) / 2) + $skid_w}] $rows_top]
  }
  add_region skid_$stream $box $insts
  lappend skid_boxes $box
  dict set skid_stream $unit $stream
}

# The south units sit in the column's foot, right above the strip's rows.
# In the strip beside the bus pins, their wires to the centre crossed the
# column's edge with the ports' and overflowed a strip of 6.48 um.
set south_need [expr {[dict get $class_area south] * $growth / $spine_util}]
set south_region_h [snap_up [expr {$south_need / ($column_x2 - $column_x1)}] $south_grid]
set region [odb::dbRegion_create $block south]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um_to_dbu $column_x1] [um_to_dbu $rows_top] [um_to_dbu $column_x2] \
  [um_to_dbu [expr {$rows_top + $south_region_h}]]
set group [odb::dbGroup_create $region south]
foreach inst $south_insts {
  $group addInst $inst
}

# REPORT
set out [open $report_dir/floorplan.rpt w]
puts $out [format "die %.3f x %.3f um, core from y = %.2f um" $die_w $die_h $pin_margin]
puts $out [format "tile abstract %.3f x %.3f um" $tile_w $tile_h]
dict for {name where} $tile_place {
  lassign $where x y orient
  puts $out [format "%-10s %-5s at (%.3f, %.3f)" $name $orient $x $y]
}
puts $out [format "link pins reach %.2f um from the tile's centre end, link zone %.2f um high" $link_reach $link_zone_h]
puts $out [format "centre units' tile pins reach %.2f um, centre zone %.2f um high" $centre_reach $centre_zone_h]
puts $out [format "column need: centre units %.3f um, event and clock ports %.3f um, %d crossing nets %.3f um (%.1f tracks/um at %.0f%%), floor %.3f um" \
  $width_centre $width_pins $column_nets $width_tracks $column_tracks [expr {100 * $column_track_use}] $column_floor]
puts $out [format "strip need: %d ports beside the column (west %d, east %d) %.2f um (%.1f tracks/um at %.0f%%), skid buffers %.2f um, floor %.2f um" \
  [expr {max($west_ports, $east_ports)}] $west_ports $east_ports $height_tracks $strip_tracks [expr {100 * $strip_track_use}] $height_cells $south_floor]
puts $out [format "spine column %.3f um wide, tile halo %.2f um each side" $column_w $tile_halo_x]
set south_top [expr {[lindex [dict get $tile_place u_tile_sw] 1] + $tile_h}]
puts $out [format "channel between north and south tiles %.3f um" [expr {[lindex [dict get $tile_place u_tile_nw] 1] - $south_top}]]
puts $out [format "south strip %.2f um high" $south_h]
puts $out [format "pins from x = %.2f to %.2f um on %s at %.3f um, %.3f um near the column" {*}$pin_span $pin_layer \
  $pin_pitch $column_pin_pitch]
set group_names {bus scan_sw scan_nw ev_in clock ev_out scan_ne scan_se test}
foreach {kind group} $pin_groups name $group_names {
  set far 0.0
  set near 1e9
  foreach port $group {
    set x [expr {[dict get $pin_offsets $port] + $shift}]
    set distance [expr {max(0.0, $tile_w - $x, $x - ($die_w - $tile_w))}]
    set far [expr {max($far, $distance)}]
    set near [expr {min($near, $distance)}]
  }
  puts $out [format "  pins %-8s %3d, %.2f to %.2f um from the column" $name [llength $group] $near $far]
}
set out_pins [open $report_dir/floorplan_pins.csv w]
puts $out_pins "port,x_um,column_distance_um"
foreach port [lsort -dictionary [dict keys $pin_offsets]] {
  set x [expr {[dict get $pin_offsets $port] + $shift}]
  puts $out_pins [format "%s,%.3f,%.3f" $port $x [expr {max(0.0, $tile_w - $x, $x - ($die_w - $tile_w))}]]
}
close $out_pins
puts $out [format "spine cell area %.1f um2 in %d units" $spine_area [dict size $units]]
dict for {class area} $class_area {
  puts $out [format "  %-7s %9.1f um2" $class $area]
}
dict for {unit class} $unit_class {
  set extra ""
  if {[dict exists $skid_stream $unit]} {
    set extra " ([dict get $skid_stream $unit])"
  }
  puts $out [format "  unit %-24s %-7s %5d cells %8.1f um2%s" $unit $class \
    [llength [dict get $units $unit]] [dict get $unit_area $unit] $extra]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [dbu_to_um [$box dx]] * [dbu_to_um [$box dy]]}]
}
puts $out [format "rows %.1f um2, spine cells at %.1f%% of them before scan and repair" $row_area [expr {100 * $spine_area / $row_area}]]
foreach region [$block getRegions] {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
  }
  set cells 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts $out [format "region %-12s %8.1f um2, cells %7.1f um2, %.0f%%" [$region getName] $area $cells [expr {100 * $cells / $area}]]
}
close $out

save_stage 1_floorplan
