#!/usr/bin/env tclsh
# Pin placement of a released layout, as place_pin commands
#   released_pins.tcl LAYOUT.def OUT.tcl [RELEASE]
# Every signal pin of the DEF is written with its layer, centre and size, so
# that another build of the same block can put its pins exactly there.

lassign $argv def_path out_path release
if {$release eq ""} {
  set release "release 1.0"
}
set file [open $def_path]
set text [read $file]
close $file

if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
  puts stderr "$def_path: no UNITS line"
  exit 1
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  puts stderr "$def_path: no PINS section"
  exit 1
}

set pins {}
set entries {}
foreach line [split $section \n] {
  if {[regexp {^\s*- } $line]} {
    lappend entries [string trimleft $line " -"]
  } elseif {[llength $entries]} {
    lset entries end "[lindex $entries end] $line"
  }
}
foreach entry $entries {
  if {![regexp {^\s*(\S+)\s} $entry -> name]} {
    continue
  }
  if {[regexp {\+ USE (POWER|GROUND)} $entry] || [regexp {\+ SPECIAL} $entry]} {
    continue
  }
  set layer_rects [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
  if {[llength $layer_rects] != 6 ||
      ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*;} $entry -> x y]} {
    puts stderr "$def_path: pin $name is not one rectangle placed N"
    exit 1
  }
  lassign $layer_rects -> layer x1 y1 x2 y2
  set cx [expr {double($x + ($x1 + $x2) / 2.0) / $dbu}]
  set cy [expr {double($y + ($y1 + $y2) / 2.0) / $dbu}]
  set width [expr {double($x2 - $x1) / $dbu}]
  set height [expr {double($y2 - $y1) / $dbu}]
  lappend pins [list $name $layer $cx $cy $width $height]
}
if {![llength $pins]} {
  puts stderr "$def_path: no signal pins"
  exit 1
}

set out [open $out_path w]
puts $out "# Pins of [file tail $def_path] of $release, written by flow/released_pins.tcl"
foreach pin [lsort -dictionary -index 0 $pins] {
  lassign $pin name layer cx cy width height
  puts $out [format "place_pin -pin_name %s -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
    $name $layer $cx $cy $width $height]
}
close $out
puts "[llength $pins] pins written to $out_path"
