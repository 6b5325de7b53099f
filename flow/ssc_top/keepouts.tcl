# Keep-outs around the tiles, so that the top's logic stays in the spine
#
# Soft blockages keep the global placer out of the margins and channels but
# leave them open to the clock trunk and to repair buffers on the long wires
# down the refill channel. They are made after the rows, because rows are
# not made under a blockage that already stands.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend lower [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
      lappend upper [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}

# West margin and channels, in each tile row
foreach row [list $lower $upper] {
  set row [lsort -integer -index 0 $row]
  set bottom [lindex $row 0 2]
  set top [lindex $row 0 3]
  set left [$die xMin]
  foreach tile $row {
    set right [lindex $tile 0]
    if {$right - $left >= $dbu} {
      create_blockage -soft -region [list [expr {$left / $dbu}] [expr {$bottom / $dbu}] [expr {$right / $dbu}] [expr {$top / $dbu}]]
    }
    set left [lindex $tile 1]
  }
}

# North margin
set upper_top [tcl::mathfunc::max {*}[lmap tile $upper {lindex $tile 3}]]
create_blockage -soft -region [list [expr {[$die xMin] / $dbu}] [expr {$upper_top / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
