# Drivers of all six tiles, held along the row during global placement
#
# Each entry of TOP_ANCHORS is SHARE:PATTERN. The cells whose names match
# PATTERN are set FIRM in a compact block centred at SHARE of the die's
# width, in the spine's middle rows. A driver whose net spans the whole row
# has the same wire length anywhere along it, so the placer alone would
# leave it beside its inputs at one end, and the far tiles would miss their
# input budget. post_global_place.tcl sets them PLACED again, so that repair
# and legalization can still move them a little.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}

# Rows of the spine, from its middle outward
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
set middle_row [expr {[llength $rows] / 2}]
set order {}
for {set step 0} {[llength $order] < [llength $rows]} {incr step} {
  foreach index [list [expr {$middle_row + $step}] [expr {$middle_row - $step - 1}]] {
    if {$index >= 0 && $index < [llength $rows]} {
      lappend order [lindex $rows $index]
    }
  }
}

set groups {}
foreach entry $::env(TOP_ANCHORS) {
  lassign [split $entry :] share pattern
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    utl::error FLW 991 "no cell matches the anchor pattern $pattern"
  }
  foreach cell $cells {
    dict lappend groups $share [sta::sta_to_db_inst $cell]
  }
}

# Each group fills ANCHOR_ROWS rows side by side, one site apart
set anchored 0
dict for {share insts} $groups {
  set insts [lsort -unique $insts]
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set site_width [[[lindex $order 0] getSite] getWidth]
  set row_count $::env(TOP_ANCHOR_ROWS)
  set row_width [expr {$total / $row_count + 10 * $site_width}]
  set left [expr {round(($share * [$die dx] - $row_width / 2.0) / $site_width) * $site_width}]
  set row_index 0
  set x $left
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $row_width} {
      incr row_index
      set x $left
    }
    set row [lindex $order $row_index]
    set origin [[$row getBBox] xMin]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + (($x - $origin) / $site_width) * $site_width}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $site_width}]
    incr anchored
  }
  utl::info FLW 992 [format "%d cells held at x = %.0f um in %d rows" [llength $insts] \
    [expr {($left + $row_width / 2.0) / $dbu}] [expr {$row_index + 1}]]
}
