# Layouts that break one floorplan rule each, made from a good one

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set folder $::env(CHECK_BAD)
file mkdir $folder

proc microns {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc write {name} {
  global folder
  write_def $folder/$name.def
}

# Fixed instances must be let loose before they move
proc move_inst {inst x y orient} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# A pin moved to another edge, on its own layer and with its own size
proc move_pin {name edge} {
  global block die
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  set saved [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  switch $edge {
    north {set shape [list $middle [expr {[$die yMax] - $height}] [expr {$middle + $width}] [$die yMax]]}
    south {set shape [list $middle [$die yMin] [expr {$middle + $width}] [expr {[$die yMin] + $height}]]}
  }
  place_pin_shape $bterm [list $layer {*}$shape]
  return $saved
}

proc place_pin_shape {bterm shape} {
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus PLACED
}

proc cell_area {inst} {
  set box [$inst getBBox]
  expr {double([$box getDX]) * [$box getDY]}
}

if {$::env(CHECK_LEVEL) eq "top"} {
  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MODULE)} {
      if {[[$inst getBBox] yMin] == [$die yMin]} {
        lappend lower [list [[$inst getBBox] xMin] $inst]
      } else {
        lappend upper [list [[$inst getBBox] xMin] $inst]
      }
    }
  }
  set lower [lmap entry [lsort -integer -index 0 $lower] {lindex $entry 1}]
  set upper [lmap entry [lsort -integer -index 0 $upper] {lindex $entry 1}]

  # Channel of 31 um west of the second lower tile
  set tile [lindex $lower 1]
  lassign [$tile getLocation] x y
  set orient [$tile getOrient]
  set west_edge [[[lindex $lower 0] getBBox] xMax]
  move_inst $tile [expr {$west_edge + [microns 31.0]}] $y $orient
  write channel_31um
  move_inst $tile $x $y $orient

  # Outline 5% wider than a ratio, or 1 um over a height limit
  lassign [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "ratio 2"}] rule limit
  if {$rule eq "height"} {
    set off [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [microns [expr {$limit + 1.0}]]}]]
  } else {
    set off [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.05 * [$die dx])}] [$die yMax]]
  }
  $block setDieArea $off
  write outline_off
  $block setDieArea $die
  set die [$block getDieArea]

  # Sensor valid on the north edge
  set saved [move_pin sens_valid north]
  write pin_north
  place_pin_shape [$block findBTerm sens_valid] $saved

  # A tile turned over, so that its pins face its outer margin: the first
  # upper tile, or the first tile of a single row
  set tile [lindex [concat $upper $lower] 0]
  set orient [$tile getOrient]
  lassign [$tile getLocation] x y
  move_inst $tile $x $y [expr {$orient eq "R0" ? "MX" : "R0"}]
  write tile_turned
  move_inst $tile $x $y $orient

  # TopMetal2 strap of 10 um, 120 um long, 4 um from a grid strap
  set layer [$tech findLayer TopMetal2]
  set strap {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        set strap $box
        break
      }
    }
    if {$strap ne ""} break
  }
  set net [odb::dbNet_create $block TM2_NEIGHBOUR]
  $net setSpecial
  $net setSigType POWER
  set swire [odb::dbSWire_create $net ROUTED]
  set x0 [expr {[$strap xMin] + [microns 100]}]
  set y0 [expr {[$strap yMax] + [microns 4]}]
  odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x0 + [microns 120]}] [expr {$y0 + [microns 10]}] STRIPE
  write tm2_pair_4um
  odb::dbNet_destroy $net
} else {
  source [file join [file dirname [info script]] config_settings.tcl]
  set target [config_value TILE_UTILIZATION]
  if {$target eq ""} {
    error "no TILE_UTILIZATION in $::env(CHECK_CONFIG)"
  }

  # A logic cell moved to the core's southwest corner, beside the SRAM and
  # away from every spare cluster
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
      break
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  move_inst $inst [$core xMin] [$core yMin] R0
  write spare_far
  move_inst $inst $x $y $orient

  # Result valid on the south edge
  set saved [move_pin res_valid south]
  write pin_south
  place_pin_shape [$block findBTerm res_valid] $saved

  # Utilization brought to the target with unconnected buffers or by
  # removing cells, which the check must pass
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set area 0.0
  set logic {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      set area [expr {$area + [cell_area $inst]}]
    }
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend logic $inst
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added {}
  while {$area / $core_area < $target - 0.002} {
    set inst [odb::dbInst_create $block $master on_plan_[llength $added]]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    lappend added $inst
    set area [expr {$area + [cell_area $inst]}]
  }
  while {$area / $core_area > $target + 0.002} {
    set area [expr {$area - [cell_area [lindex $logic end]]}]
    odb::dbInst_destroy [lindex $logic end]
    set logic [lrange $logic 0 end-1]
  }
  write utilization_on_plan
  foreach inst $added {
    set area [expr {$area - [cell_area $inst]}]
    odb::dbInst_destroy $inst
  }

  # Utilization 8 points under the target
  while {$area / $core_area > $target - 0.08} {
    set area [expr {$area - [cell_area [lindex $logic end]]}]
    odb::dbInst_destroy [lindex $logic end]
    set logic [lrange $logic 0 end-1]
  }
  write utilization_low
}
