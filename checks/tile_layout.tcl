# Floorplan rules of the ssc_tile layout

source [file join [file dirname [info script]] layout_setup.tcl]
set core [$block getCoreArea]

source [file join [file dirname [info script]] config_settings.tcl]

# Utilization after the tree
# Cells and the SRAM over the core, without fill and decap cells (class CORE
# SPACER), as the sign-off counts it. The target is the flow's
# TILE_UTILIZATION. The core was sized from a growth estimate for scan, tree
# and repair, so the result may miss it by 2 points.
set target [config_value TILE_UTILIZATION]
if {$target eq ""} {
  fail utilization "no TILE_UTILIZATION in $::env(CHECK_CONFIG)"
  set target 0
}
set tolerance 0.02

set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  incr cells
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$area / $core_area}]
report "core" [format "%.2f x %.2f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
report "cells and SRAM" [format "%d instances, %.0f um2" $cells [expr {$area / $dbu / $dbu}]]
report "utilization" [format "%.1f%% (target %.0f%% +- %.0f)" [expr {100 * $utilization}] \
  [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($utilization - $target) > $tolerance} {
  fail utilization [format "%.1f%% is off the target of %.0f%% by more than %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
}

# Pin side
# The tile is drawn with the spine to the north. The top turns the upper row
# over (MX), so every signal pin must be on the north edge.
set away {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set pins [$bterm getBPins]
  if {![llength $pins] || [[[lindex $pins 0] getBBox] yMax] != [$die yMax]} {
    lappend away [$bterm getName]
  }
}
report "signal pins" "$count, [llength $away] off the north edge"
if {[llength $away]} {
  fail pin_sides "[llength $away] pins are not on the spine-facing (north) edge, such as [join [lrange $away 0 9]]"
}

# Spare reach
# A metal-only fix must find a spare cluster near any logic cell, so every
# cell but fill stands within SPARE_REACH of a cluster's centre (the mean of
# its members' centres).
set reach [config_value SPARE_REACH]
if {$reach eq ""} {
  fail spare_reach "no SPARE_REACH in $::env(CHECK_CONFIG)"
  set reach 0
}
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend members $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set centres {}
dict for {cluster points} $members {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set farthest 0.0
set far_cell ""
set beyond 0
if {![llength $centres]} {
  fail spare_reach "no spare cluster in the layout"
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres {expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}}]]
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_cell [$inst getName]
    }
    if {$nearest > $reach * $dbu} {
      incr beyond
    }
  }
  report "spare reach" [format "%d clusters, farthest cell %s at %.0f um (limit %s um), %d beyond" \
    [llength $centres] $far_cell [expr {$farthest / $dbu}] $reach $beyond]
  if {$beyond} {
    fail spare_reach "$beyond cells stand farther than $reach um from every spare cluster, such as $far_cell"
  }
}

if {$failures} {
  puts "Layout check of $::env(TILE_MODULE): $failures failures"
  exit 1
}
puts "Layout check of $::env(TILE_MODULE): pass"
