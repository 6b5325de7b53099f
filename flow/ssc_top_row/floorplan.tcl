# Row outline: six tiles in one row on the south edge, the spine above them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)

# Tiles, found by their master
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq $::env(TILE_MODULE)} {
    lappend tiles [list [$inst getName] $inst]
  }
}
set tiles [lmap tile [lsort -dictionary -index 0 $tiles] {lindex $tile 1}]
if {[llength $tiles] != 6} {
  utl::error FLW 971 "$::env(DESIGN_NAME) holds [llength $tiles] tiles, six expected"
}
set master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]

# Grids
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set track [expr {double([$site getWidth]) / $dbu}]

# Outline
# West margin, six tiles and five channels across. The spine is
# TOP_SPINE_ROWS rows high above the tiles, and one more row height stays
# free at the north edge, because the last row's rail would otherwise stick
# out of the die.
set die_width [expr {$margin + 6 * $tile_width + 5 * $channel}]
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set spine_rows $::env(TOP_SPINE_ROWS)
set die_height [expr {$tile_height + ($spine_rows + 1) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.2f %.2f %.2f" $row_height $die_width [expr {$die_height - $row_height}]]

# Tile places
# Columns go on the vertical track pitch, rounded down so that no margin or
# channel grows past 30 um. Every tile is R0 on the south edge, pins up.
set first_x [expr {floor($margin / $track + 1e-6) * $track}]
set column_pitch [expr {floor(($tile_width + $channel) / $track + 1e-6) * $track}]
foreach inst $tiles index {0 1 2 3 4 5} {
  set x [expr {$first_x + $index * $column_pitch}]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
  utl::info FLW 972 [format "%s at %.2f 0.00, R0" [$inst getName] $x]
}

# Spine
set spine_bottom $tile_height
set spine_height [expr {$die_height - $row_height - $spine_bottom}]
set spine_area [expr {$die_width * $spine_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
utl::info FLW 973 [format "tile %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" $tile_width $tile_height \
  $die_width $die_height [expr {$die_width * $die_height}]]
utl::info FLW 974 [format "spine %.2f um high from y = %.2f, %.0f um2" $spine_height $spine_bottom $spine_area]
utl::info FLW 975 [format "top cells %.0f um2, spine utilization %.1f%%" $cell_area [expr {100.0 * $cell_area / $spine_area}]]
