#!/usr/bin/env tclsh
# Copy of a SPEF file in which every resistor of the net on one pin is made slow
# bad_parasitics.tcl IN.spef OUT.spef PIN OHMS, with PIN as INSTANCE:PIN or a port

lassign $argv source target pin ohms

set file [open $source]
set lines [split [read $file] \n]
close $file

# Names may be given through the name map (*12 u_tile3)
set index {}
foreach line $lines {
  if {[regexp {^\*(\d+)\s+(\S+)$} $line -> number name]} {
    dict set index $name *$number
  }
}
lassign [split $pin :] owner terminal
set owners [list $owner]
if {[dict exists $index $owner]} {
  lappend owners [dict get $index $owner]
}
set wanted [lmap name $owners {expr {$terminal eq "" ? "*P $name" : "*I $name:$terminal"}}]

# The net whose connections name the pin
set start -1
set found -1
set number 0
foreach line $lines {
  if {[string match {\*D_NET *} $line]} {
    set start $number
  } elseif {$start >= 0 && [regexp {^(\S+)\s+(\S+)} $line -> kind name] && "$kind $name" in $wanted} {
    set found $start
    break
  }
  incr number
}
if {$found < 0} {
  puts stderr "no net in $source connects $pin"
  exit 1
}

set section ""
set changed 0
for {set number $found} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[string match {\*END*} $line]} break
  if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} continue
  if {$section eq "RES" && [regexp {^(\s*\d+\s+\S+\s+\S+\s+)\S+(.*)$} $line -> head tail]} {
    lset lines $number "$head$ohms$tail"
    incr changed
  }
}
if {!$changed} {
  puts stderr "the net on $pin has no resistors"
  exit 1
}

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
puts "$target: $changed resistors of the net on $pin set to $ohms ohms"
