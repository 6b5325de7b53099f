# Keep-outs beside the tiles, so that the top's logic stays in the spine
#
# Soft blockages keep the global placer out of the west margin, the channels
# and the east margin, but leave them open to the clock trunk and to repair
# buffers on the scan wires that climb the west margin. They are made after
# the rows, because rows are not made under a blockage that already stands.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set row [lsort -integer -index 0 $row]
set bottom [lindex $row 0 2]
set top [lindex $row 0 3]

# West margin, channels and east margin
set left [$die xMin]
foreach tile [concat $row [list [list [$die xMax] [$die xMax]]]] {
  set right [lindex $tile 0]
  if {$right - $left >= $dbu} {
    create_blockage -soft -region [list [expr {$left / $dbu}] [expr {$bottom / $dbu}] [expr {$right / $dbu}] [expr {$top / $dbu}]]
  }
  set left [lindex $tile 1]
}
