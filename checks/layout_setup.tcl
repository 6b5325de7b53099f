# Start of both floorplan rule checks: failure count, report lines and the layout

set failures 0
proc fail {check text} {
  global failures
  incr failures
  puts "FAIL $check: $text"
}

proc report {name value} {
  puts [format "  %-34s %s" $name $value]
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "Layout check of $::env(CHECK_DEF)"
