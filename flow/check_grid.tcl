# Macros and supplies after the power grid

set block [ord::get_db_block]
set core [$block getCoreArea]
set step [[[ord::get_db] getTech] getManufacturingGrid]
set faults 0

# Macros inside the core, on the grid, fixed and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 941 "macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 942 "macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $step || $y % $step} {
    utl::warn FLW 943 "macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    if {[$box overlaps [$other getBBox]]} {
      utl::warn FLW 944 "macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# Supply pins on supply nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 945 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr faults
    }
  }
}

# Each supply net joined into one grid
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] -floorplanning
  }
}

if {$faults} {
  utl::error FLW 946 "$faults faults in macros or supplies"
}
