# Balance of the tile clock pins on the routed top
#
# The six tile clock pins share 0.10 ns of the clock skew (plan, section
# Clock). The tree stage balances them on estimated wires, and routing with
# sign-off's slow-corner capacitance and the vias can move them apart again.
# Here they are timed on the wires at hand at the slow corner, and each pin
# more than ECO_TILE_PIN_TOLERANCE before the latest takes the sizes of the
# pads ahead of its tap, from TOP_PAD_BUFFERS, that land it nearest the
# latest without passing it, and up to ECO_TILE_PIN_PADS new pads where the
# sizes fall short. The taps stay as built, so that every pin keeps the same
# driver and slew, and with it the same insertion delay inside the tile.
# The register branches of clk are balanced by their mean arrival with the
# same pads, to the latest of the earliest arrivals that each branch's pads
# can give, so that late branches take faster pads before early ones take
# more, which keeps the clock's power down.
#
# Sourced after global routing with its estimates, and by eco.tcl after the
# routed extraction is read. It needs the pads named <tap>_pad*, as the tree
# stage names them.

namespace eval eco_tile_pins {}

# The clock pins of the hardened tiles
proc eco_tile_pins::pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins -quiet [$inst getName]/$::env(ECO_TILE_CLOCK_PIN)]
      if {$pin eq ""} {
        utl::error FLW 970 "tile [$inst getName] has no pin $::env(ECO_TILE_CLOCK_PIN)"
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] < 2} {
    utl::error FLW 971 "[llength $pins] tile clock pins found, at least two expected"
  }
  return $pins
}

# The register branches of clk
# Each net of a register tap or a clock gate's tap (clk_tap_*_out,
# clk_gate_tap_*_out, as the tree stage names them) with the clock pins of
# the registers below it. A branch counts by its registers' mean arrival.
proc eco_tile_pins::branches {} {
  variable sinks
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set at $pin
    for {set step 0} {$step < 40} {incr step} {
      set net [get_nets -quiet -of_objects $at]
      if {$net eq ""} {
        break
      }
      if {[regexp {^clk_(gate_)?tap_[0-9]+_out$} [get_full_name $net]]} {
        dict lappend sinks [get_full_name $net] $pin
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set clock_inputs [lsearch -all -inline -glob [lmap input $inputs {get_full_name $input}] */CLK]
      if {[llength $clock_inputs] == 1} {
        set at [get_pins [lindex $clock_inputs 0]]
      } elseif {[llength $inputs] == 1} {
        set at $inputs
      } else {
        break
      }
    }
  }
  if {[dict size $sinks] < 2} {
    utl::error FLW 973 "[dict size $sinks] register branches of clk found, at least two expected"
  }
  return [dict keys $sinks]
}

# A tile pin counts by its arrival, a branch by its registers' mean
proc eco_tile_pins::arrival {item} {
  variable sinks
  if {[info exists sinks] && [dict exists $sinks $item]} {
    set times [lmap pin [dict get $sinks $item] {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [get_property $item arrival_max_rise]
}

proc eco_tile_pins::label {item} {
  variable sinks
  if {[info exists sinks] && [dict exists $sinks $item]} {
    return $item
  }
  return [get_full_name $item]
}

proc eco_tile_pins::spread {items} {
  set times [lmap item $items {arrival $item}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The tap of a tile pin or of a branch
proc eco_tile_pins::tap {item} {
  variable sinks
  if {[info exists sinks] && [dict exists $sinks $item]} {
    set net [get_nets $item]
  } else {
    set net [get_nets -of_objects $item]
  }
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

# The pads ahead of a tap, nearest the tap first
proc eco_tile_pins::pads {item} {
  set tap [tap $item]
  set pads {}
  set cell $tap
  while 1 {
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match "[get_full_name $tap]_*pad*" [get_full_name $cell]]} {
      break
    }
    lappend pads $cell
  }
  return $pads
}

# Every choice of sizes for a list of pads
proc eco_tile_pins::choices {count sizes} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach rest [choices [expr {$count - 1}] $sizes] {
    foreach size $sizes {
      lappend result [concat $rest [list $size]]
    }
  }
  return $result
}

# The sizes of a pin's pads that land it nearest the latest pin without
# passing it, or the earliest landing where every choice passes it
proc eco_tile_pins::size_pads {pin pads latest} {
  set below {}
  set earliest {}
  foreach sizes [choices [llength $pads] $::env(TOP_PAD_BUFFERS)] {
    foreach pad $pads size $sizes {
      replace_cell $pad [get_lib_cells */$size]
    }
    set after [arrival $pin]
    if {$after <= $latest && ($below eq "" || $after > [lindex $below 1])} {
      set below [list $sizes $after]
    }
    if {$earliest eq "" || $after < [lindex $earliest 1]} {
      set earliest [list $sizes $after]
    }
  }
  set best [expr {$below ne "" ? $below : $earliest}]
  foreach pad $pads size [lindex $best 0] {
    replace_cell $pad [get_lib_cells */$size]
  }
}

# The earliest arrival that new sizes of an item's pads can give; the pads
# keep their sizes
proc eco_tile_pins::reach {item pads} {
  set built [lmap pad $pads {get_property $pad ref_name}]
  set earliest [arrival $item]
  foreach sizes [choices [llength $pads] $::env(TOP_PAD_BUFFERS)] {
    foreach pad $pads size $sizes {
      replace_cell $pad [get_lib_cells */$size]
    }
    set earliest [expr {min($earliest, [arrival $item])}]
  }
  foreach pad $pads size $built {
    replace_cell $pad [get_lib_cells */$size]
  }
  return $earliest
}

# A new pad at the head of the chain ahead of a tap
proc eco_tile_pins::add_pad {item pads} {
  set tap [tap $item]
  set head [expr {[llength $pads] ? [lindex $pads end] : $tap}]
  set input [get_pins -of_objects $head -filter "direction == input"]
  set box [[sta::sta_to_db_inst $head] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  # The trunk's nets are held dont_touch, and stay so
  set net [get_nets -of_objects $input]
  set held [[sta::sta_to_db_net $net] isDoNotTouch]
  if {$held} {
    unset_dont_touch $net
  }
  insert_buffer -load_pins $input -buffer_cell [lindex $::env(TOP_PAD_BUFFERS) 0] -location $location \
    -buffer_name [get_full_name $tap]_out_pad -net_name [get_full_name $tap]_out_padded
  if {$held} {
    set_dont_touch $net
  }
}

# Each pin away from the target first takes new sizes of its pads. Where
# that leaves it more than the tolerance early, it takes up to
# ECO_TILE_PIN_PADS new pads, which the stage then routes. Returns the number
# of pads resized or added.
proc eco_tile_pins::balance {report {pins ""} {what "tile clock pins"} {target "latest"} {tolerance ""}} {
  if {$pins eq ""} {
    set pins [pins]
  }
  if {$tolerance eq ""} {
    set tolerance $::env(ECO_TILE_PIN_TOLERANCE)
  }
  lassign [spread $pins] earliest latest
  puts $report [format "%s at the slow corner: %.3f to %.3f ns, spread %.3f ns" \
    $what $earliest $latest [expr {$latest - $earliest}]]
  set most 0
  if {[info exists ::env(ECO_TILE_PIN_PADS)]} {
    set most $::env(ECO_TILE_PIN_PADS)
  }
  # The target is the latest item, or with "reach" the latest of the
  # earliest arrivals that each item's pads can give, so that late items
  # take faster pads before early ones take more. A second pass follows,
  # since each pad on the trunk also moves the others a little.
  set changed 0
  foreach pass {1 2} {
    if {$target eq "reach"} {
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {
        set pads [pads $pin]
        foreach pad $pads {
          unset_dont_touch $pad
        }
        set earliest [reach $pin $pads]
        foreach pad $pads {
          set_dont_touch $pad
        }
        set earliest
      }]]
    } else {
      lassign [spread $pins] earliest latest
    }
    if {$pass == 1} {
      puts $report [format "  target %.3f ns" $latest]
    }
    foreach pin $pins {
      set before [arrival $pin]
      if {abs($latest - $before) <= $tolerance} {
        continue
      }
      set pads [pads $pin]
      set built [lmap pad $pads {get_property $pad ref_name}]
      foreach pad $pads {
        unset_dont_touch $pad
      }
      set added 0
      while 1 {
        size_pads $pin $pads $latest
        if {$latest - [arrival $pin] <= $tolerance || $added >= $most} {
          break
        }
        add_pad $pin $pads
        incr added
        set pads [pads $pin]
      }
      foreach pad $pads {
        set_dont_touch $pad
      }
      set chosen [lmap pad $pads {get_property $pad ref_name}]
      foreach old $built new [lrange $chosen 0 [expr {[llength $built] - 1}]] {
        if {$old ne $new} {
          incr changed
        }
      }
      incr changed $added
      if {![llength $chosen]} {
        puts $report [format "  %-28s %.3f ns, no pad ahead of its tap" [label $pin] $before]
      } else {
        puts $report [format "  %-28s %.3f to %.3f ns, pads %s to %s" [label $pin] $before \
          [arrival $pin] [join $built ,] [join $chosen ,]]
      }
    }
  }
  lassign [spread $pins] earliest latest
  puts $report [format "after the pads: %.3f to %.3f ns, spread %.3f ns, %d pads resized or added" \
    $earliest $latest [expr {$latest - $earliest}] $changed]
  utl::info FLW 972 [format "%s within %.3f ns at the slow corner, %d pads resized or added" \
    $what [expr {$latest - $earliest}] $changed]
  return $changed
}
