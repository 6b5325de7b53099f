# Antenna diodes at the tiles' edges, before global routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $::env(TOP_ANTENNA_CELL)]
foreach mterm [$diode getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}

# A net kept from repair (a control chain) is released for the connection
# and kept again.
proc antenna_diode {block master pin name net x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $net setDoNotTouch $kept
}

# Diodes
# The tile's abstract states no antenna values, so the router's check can't
# see a long top wire that ends on a gate inside a tile, nor a top gate whose
# only driver sits inside a tile. Every tile input gets a diode on the
# spine's edge beside its pin, and every gate that a tile output drives gets
# one beside it.
set inputs 0
set gates 0
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} {
    continue
  }
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$iterm getMTerm] getName]

    # Tile input: beside the pin, just outside the tile
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] <= [$tile_box yMin] + $dbu} {
        set y [expr {[$tile_box yMin] - 4 * $dbu}]
      } else {
        set y [expr {[$tile_box yMax] + $dbu}]
      }
      antenna_diode $block $diode $diode_pin antenna_[$tile getName]_[incr inputs] $net $x $y
      continue
    }

    # Tile output: beside each gate it drives
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $tile || ![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      antenna_diode $block $diode $diode_pin antenna_[$tile getName]_out_[incr gates] $net [$box xMax] [$box yMin]
    }
  }
}
utl::info FLW 950 "$inputs diodes at tile inputs, $gates at gates that tiles drive"

global_connect
detailed_placement
check_placement -verbose
