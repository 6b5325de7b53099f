# Floorplan rules of the ssc_tile layout

source [file join [file dirname [info script]] layout_setup.tcl]
set core [$block getCoreArea]

# Utilization after the tree
# Cells and the SRAM over the core, without fill and decap cells (class CORE
# SPACER), as the sign-off counts it. The target is the flow's
# TILE_UTILIZATION. The core was sized from a growth estimate for scan, tree
# and repair, so the result may miss it by 2 points.
set file [open $::env(CHECK_CONFIG)]
set found [regexp -line {^\s*export\s+TILE_UTILIZATION\s*=\s*(\S+)} [read $file] -> target]
close $file
if {!$found} {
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

if {$failures} {
  puts "Layout check of $::env(TILE_MODULE): $failures failures"
  exit 1
}
puts "Layout check of $::env(TILE_MODULE): pass"
