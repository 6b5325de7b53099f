# Failure count and figure lines of the flat and chip-level timing checks

set failures 0
proc fail {check text} {
  global failures
  incr failures
  puts "FAIL $check: $text"
}

proc figure {name value} {
  global figures
  puts $figures "$name $value"
  puts [format "  %-40s %s" $name $value]
}
