#!/usr/bin/env tclsh
# Outline and pins of an abstract, for a released reference
#   pin_abstract.tcl IN.lef OUT.lef RELEASE
# Keeps the macro's size and every pin's direction, use and shapes, and
# drops antenna figures, obstructions and the writer's own header line.
lassign $argv in_path out_path release
set input [open $in_path]
set text [read $input]
close $input

set kept {}
set in_obstruction 0
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$first eq "OBS"} {
    set in_obstruction 1
    continue
  }
  if {$in_obstruction} {
    if {$first eq "END" && [llength $words] == 1} {
      set in_obstruction 0
    }
    continue
  }
  if {[string match "#*" $first] || [string match "ANTENNA*" $first]} {
    continue
  }
  lappend kept $line
}
if {![regexp {MACRO \S+} [join $kept \n]] || ![regexp {\n\s*PIN } [join $kept \n]]} {
  puts "FAIL $in_path: no macro with pins"
  exit 1
}

set output [open $out_path w]
puts $output "# Outline and pins of $release's abstract, written by checks/pin_abstract.tcl"
puts $output [join $kept \n]
close $output
