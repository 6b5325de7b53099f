# Strong drivers on long nets
# Repair is content with a 1X driver on a long net while the slack holds,
# and its slew of 1 ns and more then makes a small error in the wire's load
# a large one in the delay: on such a net release 1.6's first routed top
# read 0.56 ns better in the flow's extraction than at sign-off (run 032).
# Every driver whose output slew at the slow corner is over TOP_DRIVER_SLEW
# ns takes the smallest size of its own cell that brings the slew under it,
# or a buffer where no size does. The clock tree, the spare cells and cells
# held dont_touch stay as they are.

namespace eval strong_drivers {}

proc strong_drivers::output_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

# A cell that may be resized and whose output slew is over the limit
proc strong_drivers::slow {inst limit} {
  set name [get_full_name $inst]
  if {[string match clk* $name] || [string match fabric_clk* $name] || [string match spare_* $name]} {
    return 0
  }
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch] || ![regexp {^sg13g2_.+_[0-9]+$} [get_property $inst ref_name]]} {
    return 0
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  return [expr {[llength $outputs] && [output_slew $outputs] > $limit}]
}

proc strong_drivers::count {limit} {
  set count 0
  foreach inst [get_cells *] {
    incr count [slow $inst $limit]
  }
  return $count
}

# Each cell is judged when its turn comes, after the changes ahead of it
proc strong_drivers::repair {limit} {
  set upsized 0
  set buffered 0
  set left {}
  foreach inst [get_cells *] {
    if {![slow $inst $limit]} continue
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    regexp {^(sg13g2_.+)_([0-9]+)$} $cell -> family size
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]

    # Larger sizes of the same cell, smallest first
    set sizes {}
    foreach candidate [get_lib_cells -quiet */${family}_*] {
      set candidate_name [get_property $candidate name]
      if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $candidate_name -> candidate_size] && $candidate_size > $size} {
        lappend sizes [list $candidate_size $candidate]
      }
    }
    set fixed 0
    incr upsized
    foreach entry [lsort -integer -index 0 $sizes] {
      replace_cell $inst [lindex $entry 1]
      if {[output_slew $outputs] <= $limit} {
        set fixed 1
        break
      }
    }

    # A cell with no size strong enough keeps its own and drives the net
    # through the smallest buffer of TOP_DRIVER_BUFFERS that does.
    if {!$fixed && [llength $outputs] == 1} {
      replace_cell $inst [get_lib_cells */$cell]
      set net [get_nets -of_objects $outputs]
      set box [[sta::sta_to_db_inst $inst] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      set buffer [insert_buffer -net $net -buffer_cell [lindex $::env(TOP_DRIVER_BUFFERS) 0] \
        -location $location -buffer_name strong_buffer -net_name strong_buffered]
      set buffer_output [get_pins -of_objects $buffer -filter "direction == output"]
      foreach buffer_size $::env(TOP_DRIVER_BUFFERS) {
        replace_cell $buffer [get_lib_cells */$buffer_size]
        if {[output_slew $buffer_output] <= $limit} {
          set fixed 1
          break
        }
      }
      incr buffered
    }
    if {!$fixed} {
      lappend left [format "%s (%s, %.2f ns)" $name [get_property $inst ref_name] [output_slew $outputs]]
    }
  }
  utl::info FLW 954 "$upsized drivers over $limit ns of slew sized up, $buffered of them buffered, [llength $left] left over it"
  foreach entry [lrange $left 0 19] {
    utl::info FLW 955 "slew still over $limit ns: $entry"
  }
}

# The ECO stage only defines the procedures, and counts before it repairs.
if {![info exists ::strong_drivers_later]} {
  strong_drivers::repair $::env(TOP_DRIVER_SLEW)
}
