# Hand-off views of one level held to its final layout and routed timing

set level $::env(VIEWS_LEVEL)
set reports $::env(VIEWS_REPORTS)
file mkdir $reports
set details [open $reports/details.txt w]

set failures 0
proc fail {check text} {
  global failures
  incr failures
  puts "FAIL $check: $text"
}

proc item {name value} {
  puts [format "  %-34s %s" $name $value]
}

proc examples {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  return $shown
}

puts "View check of $level"

# Liberty reading
# A file is read into nested groups {type name attributes children}. Every
# line must be a group's head or end, or a simple or complex attribute, so
# a line of any other form stops the check.
proc read_liberty_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text
  set stack [list [list root {} {} {}]]
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> type name]} {
      lappend stack [list $type $name {} {}]
    } elseif {$line eq "\}"} {
      if {[llength $stack] < 2} {
        error "$path: unbalanced brace at line $number"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      lset parent 3 [linsert [lindex $parent 3] end $group]
      lset stack end $parent
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> key value]} {
      set group [lindex $stack end]
      lset group 2 [dict replace [lindex $group 2] $key [string trim $value \"]]
      lset stack end $group
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> key value]} {
      set group [lindex $stack end]
      set items [lmap entry [split [string map {\" ""} $value] ,] {string trim $entry}]
      lset group 2 [dict replace [lindex $group 2] $key $items]
      lset stack end $group
    } else {
      error "$path: line $number not understood: $line"
    }
  }
  if {[llength $stack] != 1 || [llength [lindex $stack 0 3]] != 1} {
    error "$path: groups are not closed"
  }
  return [lindex $stack 0 3 0]
}

proc children {group type} {
  lmap child [lindex $group 3] {expr {[lindex $child 0] eq $type ? $child : [continue]}}
}

proc attribute {group key} {
  set attributes [lindex $group 2]
  expr {[dict exists $attributes $key] ? [dict get $attributes $key] : ""}
}

# Pins of the cell, with bus members taken out of their buses
proc liberty_pins {cell} {
  set pins [children $cell pin]
  foreach bus [children $cell bus] {
    lappend pins {*}[children $bus pin]
  }
  return $pins
}

# Views
set lef_path $::env(VIEWS_LEF)
set def_path $::env(VIEWS_DEF)
set liberty_paths $::env(VIEWS_LIBERTY)

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_lef $lef_path
read_def $def_path
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  fail lef "$lef_path has no macro $level"
  puts "View check of $level: fail"
  exit 1
}
if {[$block getName] ne $level} {
  fail def "$def_path is the layout of [$block getName], not of $level"
  puts "View check of $level: fail"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Size
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set lef_width [expr {[$master getWidth] / $dbu}]
set lef_height [expr {[$master getHeight] / $dbu}]
item size [format "LEF %.2f by %.2f um, DEF %.2f by %.2f um" $lef_width $lef_height $die_width $die_height]
if {[$master getWidth] != [$die xMax] - [$die xMin] || [$master getHeight] != [$die yMax] - [$die yMin]} {
  fail size [format "the LEF is %.3f by %.3f um and the die %.3f by %.3f um" $lef_width $lef_height $die_width $die_height]
}

# Pin shapes
# A shape is kept as its layer and corners from the die's lower left
# corner, and an edge is named where a shape reaches the die's boundary.
proc shape {box x0 y0 width height} {
  set layer [[$box getTechLayer] getName]
  set x1 [expr {[$box xMin] - $x0}]
  set y1 [expr {[$box yMin] - $y0}]
  set x2 [expr {[$box xMax] - $x0}]
  set y2 [expr {[$box yMax] - $y0}]
  set edges {}
  if {$x1 <= 0} { lappend edges west }
  if {$x2 >= $width} { lappend edges east }
  if {$y1 <= 0} { lappend edges south }
  if {$y2 >= $height} { lappend edges north }
  list $layer $x1 $y1 $x2 $y2 $edges
}

proc summary {shapes} {
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set edges [lsort -unique [concat {*}[lmap shape $shapes {lindex $shape 5}]]]
  set boxes [lsort [lmap shape $shapes {lrange $shape 0 4}]]
  list $layers $edges $boxes
}

set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes [shape $box 0 0 $width $height]
      }
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] {*}[summary $shapes]]
}

set def_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape $box [$die xMin] [$die yMin] $width $height]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] {*}[summary $shapes]]
}

set missing {}
set extra {}
set wrong {direction {} layer {} edge {} shapes {}}
foreach name [lsort -dictionary [dict keys $def_pins]] {
  lassign [dict get $def_pins $name] direction type layers edges boxes
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
    puts $details "pin $name missing from the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction lef_type lef_layers lef_edges lef_boxes
  puts $details "pin $name DEF $direction $layers {$edges} LEF $lef_direction $lef_layers {$lef_edges}"
  if {$direction ne $lef_direction} {
    dict lappend wrong direction "$name ($lef_direction in the LEF, $direction in the DEF)"
  }
  if {$layers ne $lef_layers} {
    dict lappend wrong layer "$name ($lef_layers in the LEF, $layers in the DEF)"
  }
  if {$edges ne $lef_edges} {
    dict lappend wrong edge "$name ({$lef_edges} in the LEF, {$edges} in the DEF)"
  }
  if {$boxes ne $lef_boxes} {
    set first [lindex [lmap box $lef_boxes {expr {$box in $boxes ? [continue] : $box}}] 0]
    dict lappend wrong shapes "$name (LEF has [lindex $first 0] at [format %.3f [expr {[lindex $first 1] / $dbu}]] [format %.3f [expr {[lindex $first 2] / $dbu}]] um, not in the DEF)"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} {
    lappend extra $name
  }
}
item lef_pins "[dict size $lef_pins] in the LEF, [dict size $def_pins] in the DEF"
if {[llength $missing]} {
  fail lef_pins "[llength $missing] DEF pins are missing from the LEF: [examples $missing]"
}
if {[llength $extra]} {
  fail lef_pins "[llength $extra] LEF pins are not in the DEF: [examples $extra]"
}
foreach property {direction layer edge shapes} {
  set pins [dict get $wrong $property]
  item pin_$property "[llength $pins] of [dict size $def_pins] pins differ"
  if {[llength $pins]} {
    fail pin_$property "[llength $pins] LEF pins differ from the DEF: [examples $pins]"
  }
}

# Liberty pins and arcs
# Every corner's view must have the LEF's pins with their directions, and
# the same arcs as the other corners.
set libraries {}
foreach {corner path} $liberty_paths {
  if {[catch {read_liberty_file $path} library]} {
    fail liberty "$corner: $library"
    continue
  }
  set cells [lmap cell [children $library cell] {expr {[lindex $cell 1] eq $level ? $cell : [continue]}}]
  if {[llength $cells] != 1} {
    fail liberty "$path has [llength $cells] cells named $level"
    continue
  }
  dict set libraries $corner [list $path $library [lindex $cells 0]]
}

set arc_sets {}
dict for {corner view} $libraries {
  lassign $view path library cell
  set name [file tail $path]
  set directions {}
  set arcs {}
  foreach pin [liberty_pins $cell] {
    dict set directions [lindex $pin 1] [string toupper [attribute $pin direction]]
    foreach timing [children $pin timing] {
      set tables [lsort [lmap table [lindex $timing 3] {lindex $table 0}]]
      lappend arcs [list [lindex $pin 1] [attribute $timing related_pin] [attribute $timing timing_type] \
        [attribute $timing sdf_cond] $tables]
    }
  }
  foreach pg [children $cell pg_pin] {
    dict set directions [lindex $pg 1] [string toupper [attribute $pg pg_type]]
  }
  dict set arc_sets $corner [lsort -unique $arcs]

  set missing {}
  set wrong {}
  dict for {pin properties} $lef_pins {
    lassign $properties direction type
    set expected [expr {$type in {POWER GROUND} ? ($type eq "POWER" ? "PRIMARY_POWER" : "PRIMARY_GROUND") : $direction}]
    if {![dict exists $directions $pin]} {
      lappend missing $pin
    } elseif {[dict get $directions $pin] ne $expected} {
      lappend wrong "$pin ([dict get $directions $pin], LEF $direction)"
    }
  }
  set extra [lmap pin [dict keys $directions] {expr {[dict exists $lef_pins $pin] ? [continue] : $pin}}]
  item liberty_pins_$corner "[dict size $directions] pins and [llength $arcs] arcs in $name"
  if {[llength $missing]} {
    fail liberty_pins "$name lacks [llength $missing] LEF pins: [examples $missing]"
  }
  if {[llength $extra]} {
    fail liberty_pins "$name has [llength $extra] pins that the LEF lacks: [examples $extra]"
  }
  if {[llength $wrong]} {
    fail liberty_pins "$name gives [llength $wrong] pins another direction: [examples $wrong]"
  }
}

set all_arcs [lsort -unique [concat {*}[dict values $arc_sets]]]
dict for {corner arcs} $arc_sets {
  set lacking [lmap arc $all_arcs {expr {$arc in $arcs ? [continue] : "[lindex $arc 0] [lindex $arc 2] from [lindex $arc 1][expr {[lindex $arc 3] ne {} ? { (early)} : {}}]"}}]
  if {[llength $lacking]} {
    fail liberty_arcs "the $corner view lacks [llength $lacking] arcs that another corner has: [examples $lacking]"
  }
}
if {[dict size $libraries] != [llength $liberty_paths] / 2} {
  fail liberty "only [dict size $libraries] of [expr {[llength $liberty_paths] / 2}] Liberty views were read"
}


# Timing model against the routed top
# Both are timed by the same timer at the same points: the routed top with
# its parasitics, and the model as an instance in a wrapper, as a chip
# reads it. An error is the model's figure less the routed top's, turned
# for early clock-to-output, so that a negative error is optimistic: a
# setup or hold requirement too small, a late delay too fast or an early
# delay too slow. Optimism is allowed only within the interpolation
# between table points. Setup and hold may be pessimistic by their margins
# and by what the chip's driver adds, since the chip loads it with the
# pin's whole capacitance where the routed top shields part of it behind
# the wire's resistance.
set optimism_limit 0.005
set pessimism_limits {setup 0.200 hold 0.200 late 0.025 early 0.025}

proc read_figures {corner path design} {
  if {[catch {open $path} file]} {
    fail timing "$corner: no $design figures in $path"
    return {}
  }
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "design $design" || [lindex $lines end] ne "end"} {
    fail timing "$corner: $path is not a complete set of $design figures"
    return {}
  }
  set figures {}
  foreach line [lrange $lines 1 end-1] {
    if {[regexp {^figure (\S+) (\S+) (\S+) (setup|hold|late|early) (rise|fall) (\S+) (slew|driver|load)=(\S+) (\S+)$} $line \
        -> group port clock check edge clock_slew kind at value] && [string is double -strict $value]} {
      dict set figures [list $group $check $port $clock $edge $clock_slew $kind $at] $value
    } elseif {[regexp {^ungrouped (\S+)$} $line -> port]} {
      fail timing "$corner: port $port is in no group of the $design figures"
    } elseif {[regexp {^untimed (\S+) (\S+)$} $line -> group port]} {
      fail timing "$corner $group: the $design has no timed path at $port"
    } else {
      fail timing "$corner: line not understood in $path: $line"
    }
  }
  return $figures
}

proc point {clock_slew kind at} {
  set where "clock slew $clock_slew ns, "
  append where [dict get {slew "pin slew" driver "driver input slew" load "load"} $kind]
  append where " $at [expr {$kind eq "load" ? "pF" : "ns"}]"
}

proc ns {value} {
  format %+.3f [expr {round($value * 1000) / 1000.0}]
}

if {[info exists ::env(VIEWS_FIGURES)]} {
  item errors "model less routed top, negative where optimistic"
  foreach {corner routed_path model_path} $::env(VIEWS_FIGURES) {
    if {![dict exists $libraries $corner]} {
      fail timing "no $corner Liberty view to compare with $routed_path"
      continue
    }

    # Netlist against parasitics
    # A SPEF connection to a pin that the netlist lacks is dropped by the
    # timer, with its capacitance.
    set log [file rootname $routed_path].log
    if {[catch {open $log} file]} {
      fail timing "$corner: no session log $log"
      continue
    }
    set unmatched {}
    set count ""
    while {[gets $file line] >= 0} {
      if {[regexp {net (\S+) has no pin (\S+)\.} $line -> net pin]} {
        lappend unmatched "$pin on $net"
      } elseif {[regexp {STA-1647\] message limit} $line]} {
        set count "at least "
      }
    }
    close $file
    append count [llength $unmatched]
    item parasitics_$corner "$count SPEF connections to pins that the netlist lacks"
    if {[llength $unmatched]} {
      fail parasitics "$corner: the SPEF connects $count pins that the netlist lacks, such as [examples $unmatched]"
    }

    set routed [read_figures $corner $routed_path routed]
    set model [read_figures $corner $model_path model]
    if {![dict size $routed] || ![dict size $model]} {
      fail timing "$corner: nothing compared"
      continue
    }

    # Points
    set points {}
    dict for {key value} $routed {
      lassign $key group check port clock edge clock_slew kind at
      dict set points clock $clock_slew 1
      dict set points $kind $at 1
    }
    set range {}
    foreach {kind name unit} {clock "clock slews" ns slew "pin slews" ns driver "driver input slews" ns load loads pF} {
      if {[dict exists $points $kind]} {
        lappend range "$name [join [lsort -real [dict keys [dict get $points $kind]]] {, }] $unit"
      }
    }
    item points_$corner [join $range "; "]

    # Errors by arc, and the extremes of each group and check
    set missing {}
    set arcs {}
    dict for {key value} $routed {
      lassign $key group check port clock edge clock_slew kind at
      set arc "$port $edge from $clock"
      if {![dict exists $model $key]} {
        dict set missing [list $group $check] $arc 1
        continue
      }
      set error [expr {[dict get $model $key] - $value}]
      if {$check eq "early"} {
        set error [expr {-$error}]
      }
      set entry [list $error $arc [point $clock_slew $kind $at] [dict get $model $key] $value]
      set name [list $group $check]
      if {![dict exists $arcs $name $arc]} {
        dict set arcs $name $arc [list $entry $entry]
        continue
      }
      lassign [dict get $arcs $name $arc] low high
      if {$error < [lindex $low 0]} {
        set low $entry
      }
      if {$error > [lindex $high 0]} {
        set high $entry
      }
      dict set arcs $name $arc [list $low $high]
    }
    set extra [lmap key [dict keys $model] {expr {[dict exists $routed $key] ? [continue] : $key}}]
    if {[llength $extra]} {
      fail timing "$corner: the model has [llength $extra] figures that the routed top lacks, such as\
        [examples [lmap key $extra {format {%s %s %s from %s} [lindex $key 2] [lindex $key 1] [lindex $key 4] [lindex $key 3]}]]"
    }
    dict for {name arcs_missing} $missing {
      lassign $name group check
      fail timing "$corner $group: the model has no $check arc for [examples [lsort -dictionary [dict keys $arcs_missing]]]"
    }

    foreach name [lsort [dict keys $arcs]] {
      lassign $name group check
      set low {}
      set high {}
      dict for {arc extremes} [dict get $arcs $name] {
        lassign $extremes arc_low arc_high
        foreach entry $extremes {
          lassign $entry error arc where model_value routed_value
          puts $details [format "timing %s %s %s %s at %s: model %.4f routed %.4f error %+.4f" \
            $corner $group $check $arc $where $model_value $routed_value $error]
        }
        if {$low eq "" || [lindex $arc_low 0] < [lindex $low 0]} {
          set low $arc_low
        }
        if {$high eq "" || [lindex $arc_high 0] > [lindex $high 0]} {
          set high $arc_high
        }
      }
      item "${group}_${check}_$corner" [format "%3d arcs, %s ns (%s, %s) to %s ns (%s, %s)" \
        [dict size [dict get $arcs $name]] [ns [lindex $low 0]] [lindex $low 1] [lindex $low 2] \
        [ns [lindex $high 0]] [lindex $high 1] [lindex $high 2]]
      if {-[lindex $low 0] > $optimism_limit} {
        fail timing [format "%s %s %s: the model is optimistic by %.3f ns at %s (%s), limit %.3f ns" \
          $corner $group $check [expr {-[lindex $low 0]}] [lindex $low 1] [lindex $low 2] $optimism_limit]
      }
      if {[lindex $high 0] > [dict get $pessimism_limits $check]} {
        fail timing [format "%s %s %s: the model is pessimistic by %.3f ns at %s (%s), limit %.3f ns" \
          $corner $group $check [lindex $high 0] [lindex $high 1] [lindex $high 2] [dict get $pessimism_limits $check]]
      }
    }
  }
}

close $details
if {$failures} {
  puts "View check of $level: fail ($failures failures)"
  exit 1
}
puts "View check of $level: pass"
