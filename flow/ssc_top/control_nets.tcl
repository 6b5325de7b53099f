# Control nets from the spine to the six tiles
# cmd_start, the slot map, the tiles' reset and the test pins reach a pin of
# every tile. Each net gets a chain of buffers along the spine, one for each
# tile column, placed midway between the lower and the upper tile's pin, and
# a second chain where tile columns stand on both sides of the driver. The
# column farthest from the driver comes first, so that each buffer drives
# its own column's two pins and the next column's buffer. The rest of the
# net stays with its driver and the repair that follows. The chain's buffers
# and nets are kept out of that repair, whose timing repair after the tree
# otherwise takes every buffer off and buffers the nets again.

set block [ord::get_db_block]
set buffer_cell $::env(TOP_CONTROL_BUFFER)
set dbu [$block getDbUnitsPerMicron]

proc control_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(TILE_MODULE)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach pattern $::env(TOP_CONTROL_PINS) {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend found $iterm
          break
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers that placement put on these nets
# Placement buffers these nets with buffers and pairs of inverters. Each tile
# pin is moved back to the nearest net above it that carries the same
# polarity as the net's own driver, or a port's buffer, which stays. The
# buffers and inverters that then drive nothing are deleted.
proc repeater_input {driver} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    return {}
  }
  list [[$inst findITerm A] getNet] [string match sg13g2_inv_* $master]
}

set visited {}
set moved 0
foreach iterm [control_pins] {
  set net [$iterm getNet]
  set root $net
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set step [repeater_input $driver]
    if {![llength $step]} {
      break
    }
    lassign $step input_net inverting
    if {[llength [$input_net getBTerms]] && !$inverted} {
      break
    }
    dict set visited [[$driver getInst] getName] 1
    set inverted [expr {$inverted ^ $inverting}]
    set net $input_net
    if {!$inverted} {
      set root $net
    }
  }
  if {$root ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $root
    incr moved
  }
}

set deleted 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $visited] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr deleted
      set changed 1
    }
  }
}
utl::info FLW 983 "$moved tile pins moved back to their driver's net, $deleted placement repeaters deleted"

# Tile pins by net
set tile_pins {}
foreach iterm [control_pins] {
  dict lappend tile_pins [[$iterm getNet] getName] $iterm
}
if {![dict size $tile_pins]} {
  utl::error FLW 981 "no tile pin matches TOP_CONTROL_PINS"
}

set count 0
set chain {}
foreach net_name [lsort -dictionary [dict keys $tile_pins]] {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver ne ""} {
    set source_x [lindex [pin_center $driver] 0]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }

  # Columns: the lower and the upper tile share an x position
  set columns {}
  foreach iterm [dict get $tile_pins $net_name] {
    dict lappend columns [lindex [[$iterm getInst] getLocation] 0] $iterm
  }
  set ordered {}
  foreach column [dict values $columns] {
    set xs [lmap iterm $column {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $column {lindex [pin_center $iterm] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lappend ordered [list [expr {abs($x - $source_x)}] $x $y $column]
  }
  set ordered [lsort -real -decreasing -index 0 $ordered]

  # The chains, from the far ends back to the driver
  # With TOP_CONTROL_SIDES = both, the columns on either side of the driver
  # get a chain of their own, so that a driver in the middle of a row does
  # not send one chain to and fro. Otherwise one chain takes every column.
  set split [expr {[info exists ::env(TOP_CONTROL_SIDES)] && $::env(TOP_CONTROL_SIDES) eq "both"}]
  set sides {}
  foreach entry $ordered {
    dict lappend sides [expr {$split && [lindex $entry 1] < $source_x}] $entry
  }
  set label [regsub -all {[^A-Za-z0-9]+} $net_name _]
  set index [llength $ordered]
  dict for {side entries} $sides {
    set next_input {}
    foreach entry $entries {
      lassign $entry distance x y column
      incr index -1
      set loads [lmap iterm $column {
        get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }]
      if {$next_input ne ""} {
        lappend loads $next_input
      }
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -load_pins_on_diff_nets \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name control_${label}_$index -net_name control_${label}_$index]
      set next_input [get_pins -of_objects $buffer -filter "direction == input"]
      lappend chain $buffer
      incr count
    }
  }
}

# The chains are finished before any part of them is kept from the repair,
# since a buffer cannot be put in ahead of a kept one.
foreach buffer $chain {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
utl::info FLW 982 "[dict size $tile_pins] control nets to the tiles, $count buffers of $buffer_cell"
