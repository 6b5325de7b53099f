# Top outline, tile rows and spine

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
# West margin, three tiles and two channels across, half as high as wide.
# The rows keep one row height from the south and north edges, because the
# rails of the first and last row would otherwise stick out of the die.
set die_width [expr {$margin + 3 * $tile_width + 2 * $channel}]
set die_height [expr {$die_width / 2.0}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.2f %.2f %.2f" $row_height $die_width [expr {$die_height - $row_height}]]

# Tile places
# Columns go on the vertical track pitch and the upper row on the row pitch,
# both rounded so that no margin or channel grows past 30 um. The lower row
# sits on the south edge, R0, pins up. The upper row is MX, so its pins face
# down onto the spine.
set first_x [expr {floor($margin / $track + 1e-6) * $track}]
set column_pitch [expr {floor(($tile_width + $channel) / $track + 1e-6) * $track}]
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [expr {$first_x + $column * $column_pitch}]
}
set upper_y [expr {ceil(($die_height - $margin - $tile_height) / $row_height - 1e-6) * $row_height}]

foreach inst $tiles index {0 1 2 3 4 5} {
  set column [expr {$index % 3}]
  if {$index < 3} {
    set orient R0
    set y 0.0
  } else {
    set orient MX
    set y $upper_y
  }
  $inst setOrient $orient
  $inst setLocation [expr {round([lindex $column_x $column] * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 972 [format "%s at %.2f %.2f, %s" [$inst getName] [lindex $column_x $column] $y $orient]
}

# Spine
set lower_top $tile_height
set spine_height [expr {$upper_y - $lower_top}]
set spine_area [expr {$die_width * $spine_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
utl::info FLW 973 [format "tile %.2f x %.2f um, die %.2f x %.2f um" $tile_width $tile_height $die_width $die_height]
utl::info FLW 974 [format "spine %.2f um high from y = %.2f, %.0f um2" $spine_height $lower_top $spine_area]
utl::info FLW 975 [format "top cells %.0f um2, spine utilization %.1f%%" $cell_area [expr {100.0 * $cell_area / $spine_area}]]
