# Before global routing: capacity in hand, then the tiles' antenna diodes

set_global_routing_layer_adjustment Metal2-Metal5 0.15

# Spine
# Metal2 and Metal3 carry the cells' pin access there, so they keep more room
# in hand than the long-distance layers above. The refill channel and the
# margins hold the 69 refill wires, the clock trunks and a few repeaters but
# almost no cells, and keep the plain share. So does a band of 20 um along
# the upper tiles, where the refill wires turn out of the channel's mouth
# into the spine. Regions that touch cut the capacity of their common gcell
# edges twice, so the spine is one region.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set lower_top [expr {[$die yMin] / $dbu}]
set upper_bottom [expr {[$die yMax] / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} {
      set lower_top [expr {max($lower_top, [$box yMax] / $dbu)}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin] / $dbu)}]
    }
  }
}
set spine [list [expr {[$die xMin] / $dbu}] $lower_top [expr {[$die xMax] / $dbu}] [expr {$upper_bottom - 20.0}]]
set_global_routing_region_adjustment $spine -layer Metal2 -adjustment 0.65
set_global_routing_region_adjustment $spine -layer Metal3 -adjustment 0.5

source $::env(TOP_FLOW_DIR)/tile_antennas.tcl
