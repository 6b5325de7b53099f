# ssc_tile outline and SRAM placement, run before the stock floorplan step

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM and logic area
set sram {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram $inst
  } else {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $sram] != 1} {
  utl::error FLW 901 "$::env(DESIGN_NAME) holds [llength $sram] macros, one SRAM expected"
}
set sram_master [$sram getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Core size
# Scan, the clock tree and repair add to the synthesized logic, so the core
# holds TILE_LOGIC_GROWTH times that area beside the SRAM at the target
# utilization. The tile's width is set by the top's floorplan, and its height
# follows from the area, rounded up to whole rows.
set growth $::env(TILE_LOGIC_GROWTH)
set utilization $::env(TILE_UTILIZATION)
set core_area [expr {($logic_area * $growth + $sram_width * $sram_height) / $utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {$::env(TILE_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(TILE_MARGIN_ROWS) * $row_height}]

set sites [expr {int(($::env(TILE_WIDTH) - 2 * $margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]

# A speed grade that must keep another grade's outline gives its rows
if {[info exists ::env(TILE_ROWS)]} {
  utl::info FLW 904 [format "%d rows from the area, %d kept from the released outline" $rows $::env(TILE_ROWS)]
  set rows $::env(TILE_ROWS)
}
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 902 [format "logic %.0f um2, SRAM %.0f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
  $logic_area [expr {$sram_width * $sram_height}] $core_width $core_height $rows $die_width $die_height]

# SRAM along the south edge
# MX turns the pins on the lower edge of its LEF to face the logic above.
# It is centred in x on the site grid, which keeps lane 0 and lane 3 equally
# far from the tile's east and west edges.
set sram_x [expr {$margin_x + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]
set sram_y $margin_y
$sram setOrient MX
$sram setLocation [expr {round($sram_x * $dbu)}] [expr {round($sram_y * $dbu)}]
$sram setPlacementStatus FIRM
utl::info FLW 903 [format "SRAM %s at %.2f %.2f, MX" [$sram getName] $sram_x $sram_y]

# Keep-out halo
# A hard blockage on the SRAM and a ring around it. The pin edge needs it
# most, for the vias down to the A_DOUT and A_DIN pins.
set halo $::env(TILE_SRAM_HALO)
set bbox [$sram getBBox]
odb::dbBlockage_create $block \
  [expr {[$bbox xMin] - round($halo * $dbu)}] [$bbox yMin] \
  [expr {[$bbox xMax] + round($halo * $dbu)}] [expr {[$bbox yMax] + round($halo * $dbu)}]
