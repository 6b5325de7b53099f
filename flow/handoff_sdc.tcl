# One mode's constraints for the hand-off at one corner, with its balance points

# Final top at one corner
# The port budgets count from the register nearest the mean clock arrival
# over the top's own registers, which sign-off picks at each corner in a
# session of its own. With both corners loaded the pick would be one register
# for both, and the file would differ from what was signed off.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# Balance points
# For each clock, the register that the budgets count from, as the file
# names it, and its clock arrival early, late and midway. They count from
# the clock pin, so the arrival at the first cells behind the pin, which is
# the delay of the constraints' driving cell, is taken off and given apart.
# The slew is the one that the driving cell gives the pin.
set file [open $::env(HANDOFF_SDC)]
set references {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> - clock pin]} {
    dict lappend references $clock $pin
  }
}
close $file

proc arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  foreach time [concat $early $late] {
    if {![string is double -strict $time] || $time > 1e6} {
      return {}
    }
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

set balance [open $::env(HANDOFF_BALANCE) w]
puts $balance "# clock mode corner register early_ns late_ns mid_ns pin_early_ns pin_late_ns pin_slew_ns"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $references $clock]} {
    puts "no port budget counts from a register of $clock"
    exit 1
  }
  set pins [lsort -unique [dict get $references $clock]]
  if {[llength $pins] != 1} {
    puts "the budgets of $clock count from [llength $pins] registers: $pins"
    exit 1
  }
  set register [lindex $pins 0]
  set port [get_ports [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set first [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set at_register [arrivals [get_pins $register]]
  set at_pin [arrivals $first]
  if {![llength $at_register] || ![llength $at_pin]} {
    puts "no clock arrival at $register or behind [get_full_name $port]"
    exit 1
  }
  set early [expr {[lindex $at_register 0] - [lindex $at_pin 0]}]
  set late [expr {[lindex $at_register 1] - [lindex $at_pin 1]}]
  puts $balance [format "%s %s %s %s %.4f %.4f %.4f %.4f %.4f %.4f" $clock $mode $corner $register $early $late \
    [expr {($early + $late) / 2}] {*}$at_pin [get_property $port slew_max]]
}
close $balance
