#!/usr/bin/env tclsh
# Outline and pins of two abstracts of one level, which must be equal
#   grade_lefs.tcl REFERENCE.lef OTHER.lef
# Size, and every pin's name, direction, use and shapes (layer and
# rectangle) are compared. Antenna figures and obstructions may differ.

proc read_abstract {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set macro {}
  set shapes {}
  set pin ""
  set layer ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { dict set macro name [lindex $words 1] }
      SIZE {
        if {$pin eq ""} {
          dict set macro size [lrange $words 1 3]
        }
      }
      PIN {
        set pin [lindex $words 1]
        dict set macro pins $pin {}
      }
      DIRECTION - USE {
        if {$pin ne ""} {
          dict set macro pins $pin [lindex $words 0] [lindex $words 1]
        }
      }
      LAYER {
        if {$pin ne "" && [llength $words] == 3} {
          set layer [lindex $words 1]
        }
      }
      RECT {
        if {$pin ne ""} {
          dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        }
      }
      OBS { set pin "" }
    }
  }
  if {![dict exists $macro name] || ![dict exists $macro size] || ![dict exists $macro pins]} {
    puts "FAIL $path: no macro with a size and pins"
    exit 1
  }
  dict set macro shapes $shapes
  return $macro
}

lassign $argv reference_path other_path
set reference [read_abstract $reference_path]
set other [read_abstract $other_path]
set differences {}

foreach key {name size} {
  if {[dict get $reference $key] ne [dict get $other $key]} {
    lappend differences "$key [dict get $reference $key] against [dict get $other $key]"
  }
}
set reference_pins [lsort [dict keys [dict get $reference pins]]]
set other_pins [lsort [dict keys [dict get $other pins]]]
foreach pin $reference_pins {
  if {$pin ni $other_pins} {
    lappend differences "pin $pin is missing"
    continue
  }
  if {[dict get $reference pins $pin] ne [dict get $other pins $pin]} {
    lappend differences "pin $pin: [dict get $reference pins $pin] against [dict get $other pins $pin]"
  }
  set shapes_a [lsort [expr {[dict exists $reference shapes $pin] ? [dict get $reference shapes $pin] : {}}]]
  set shapes_b [lsort [expr {[dict exists $other shapes $pin] ? [dict get $other shapes $pin] : {}}]]
  if {$shapes_a ne $shapes_b} {
    set first [lindex [lmap shape $shapes_b {expr {$shape in $shapes_a ? [continue] : $shape}}] 0]
    lappend differences "pin $pin has other shapes, such as [join $first] ([llength $shapes_b] against [llength $shapes_a])"
  }
}
foreach pin $other_pins {
  if {$pin ni $reference_pins} {
    lappend differences "pin $pin is new"
  }
}

set name [dict get $reference name]
if {[llength $differences]} {
  foreach difference [lrange $differences 0 9] {
    puts "FAIL $name: $difference"
  }
  puts "Abstract check, $name: [llength $differences] differences"
  exit 1
}
puts "Abstract check, $name: [dict get $reference size], [llength $reference_pins] pins and their shapes equal"
