read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set design [$block getName]
set die_bottom [[$block getDieArea] yMin]

# SIGNAL PINS
# Every signal pin must lie on the south edge, toward the fabric.
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != $die_bottom} {
        error "abstract: pin [$bterm getName] is not on the south edge"
      }
    }
  }
  incr signal_pins
}

# SUPPLY PINS
# The grid stage leaves the supply pins where the straps meet the die edge.
# The SoC feeds the mesh from its bumps on M9, so the abstract takes the M8
# and M9 straps as the supply pins instead. The database is not written back.
set supply_layers {M8 M9}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $supply_layers} {
        continue
      }
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      dict incr straps [$layer getName]
    }
  }
  $bpin setPlacementStatus FIRM
  foreach layer $supply_layers {
    if {![dict exists $straps $layer]} {
      error "abstract: $name has no strap on $layer"
    }
  }
  puts "abstract: $name pins on [join [lmap {layer count} $straps {format "%d %s straps" $count $layer}] {, }]"
}
puts "abstract: $signal_pins signal pins on the south edge"

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
