# Pin table of a final layout, written as reStructuredText from its DEF

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh flow/pin_table.tcl DEF RST \[CLOCK ...\]"
  exit 2
}
set clocks [lassign $argv def_file rst_file]

proc fail {message} {
  puts stderr "pin table: $message"
  exit 1
}

# Header and pins section
# Nothing after END PINS is needed, so the file is read only up to there.
if {[catch {open $def_file} handle]} {
  fail "cannot read $def_file"
}
set bus_open "\["
set bus_close "\]"
set pin_lines {}
set section head
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$section eq "head"} {
    regexp {^DESIGN\s+(\S+)\s*;} $line -> design
    regexp {^UNITS DISTANCE MICRONS\s+(\d+)\s*;} $line -> dbu
    regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> die_x0 die_y0 die_x1 die_y1
    if {[regexp {^BUSBITCHARS\s+"(.)(.)"\s*;} $line -> bus_open bus_close]} {
      continue
    }
    if {[regexp {^PINS\s+(\d+)\s*;} $line -> declared]} {
      set section pins
    }
  } elseif {$line eq "END PINS"} {
    set section done
    break
  } else {
    lappend pin_lines $line
  }
}
close $handle
foreach {name what} {design DESIGN dbu UNITS die_x0 DIEAREA declared PINS} {
  if {![info exists $name]} {
    fail "$def_file has no $what line"
  }
}
if {$section ne "done"} {
  fail "$def_file ends inside its PINS section"
}

# Pin statements
# Every token must be understood. A pin keeps one entry a port, with its
# shapes relative to the port's location and its placement.
set pins {}
foreach statement [split [join $pin_lines " "] ";"] {
  set tokens [regexp -all -inline {\S+} $statement]
  if {![llength $tokens]} {
    continue
  }
  if {[lindex $tokens 0] ne "-" || [llength $tokens] < 2} {
    fail "cannot read pin statement '[string range $statement 0 60]'"
  }
  set name [lindex $tokens 1]
  set pin [dict create direction "" use SIGNAL special 0 ports {}]
  set port {}
  set index 2
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    set keyword [lindex $tokens $index+1]
    if {$token ne "+"} {
      fail "$name: unexpected '$token'"
    }
    switch -- $keyword {
      NET { incr index 3 }
      SPECIAL {
        dict set pin special 1
        incr index 2
      }
      DIRECTION - USE {
        dict set pin [string tolower $keyword] [lindex $tokens $index+2]
        incr index 3
      }
      PORT {
        if {[llength $port]} {
          dict lappend pin ports $port
        }
        set port [dict create shapes {}]
        incr index 2
      }
      LAYER {
        if {![llength $port]} {
          set port [dict create shapes {}]
        }
        set layer [lindex $tokens $index+2]
        set rest [lrange $tokens $index+3 $index+10]
        if {![regexp {^\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} [join $rest] -> x0 y0 x1 y1]} {
          fail "$name: cannot read the shape on $layer"
        }
        dict lappend port shapes [list $layer $x0 $y0 $x1 $y1]
        incr index 11
      }
      PLACED - FIXED - COVER {
        if {![llength $port]} {
          set port [dict create shapes {}]
        }
        set rest [lrange $tokens $index+2 $index+6]
        if {![regexp {^\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)$} [join $rest] -> x y orient]} {
          fail "$name: cannot read its placement"
        }
        dict set port location [list $x $y $orient]
        incr index 7
      }
      default {
        fail "$name: '+ $keyword' is not read by this table"
      }
    }
  }
  if {[llength $port]} {
    dict lappend pin ports $port
  }
  if {![llength [dict get $pin ports]]} {
    fail "$name has no port"
  }
  dict set pins $name $pin
}
if {[dict size $pins] != $declared} {
  fail "$def_file declares $declared pins and holds [dict size $pins]"
}

# Shapes in die coordinates
proc orient_point {x y orient} {
  switch -- $orient {
    N { list $x $y }
    S { list [expr {-$x}] [expr {-$y}] }
    E { list $y [expr {-$x}] }
    W { list [expr {-$y}] $x }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FE { list [expr {-$y}] [expr {-$x}] }
    FW { list $y $x }
  }
}

proc placed_shapes {name pin} {
  set shapes {}
  foreach port [dict get $pin ports] {
    if {![dict exists $port location]} {
      fail "$name is not placed"
    }
    if {![llength [dict get $port shapes]]} {
      fail "$name has a port without shapes"
    }
    lassign [dict get $port location] x y orient
    foreach shape [dict get $port shapes] {
      lassign $shape layer x0 y0 x1 y1
      lassign [orient_point $x0 $y0 $orient] ax ay
      lassign [orient_point $x1 $y1 $orient] bx by
      lappend shapes [list $layer [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
        [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
    }
  }
  return $shapes
}

# Microns with two decimals, three where the grid needs them
proc um {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  if {[string index $text end] eq "0"} {
    set text [string range $text 0 end-1]
  }
  regexp {^(-?)(\d+)(\..*)$} $text -> sign whole fraction
  while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return "$sign$whole$fraction"
}

# Signal pins: edge, layer and position along the edge
set signals {}
foreach name [dict keys $pins] {
  set pin [dict get $pins $name]
  if {[dict get $pin special] || [dict get $pin use] in {POWER GROUND}} {
    continue
  }
  set shapes [placed_shapes $name $pin]
  set xs0 [lmap shape $shapes {lindex $shape 1}]
  set ys0 [lmap shape $shapes {lindex $shape 2}]
  set xs1 [lmap shape $shapes {lindex $shape 3}]
  set ys1 [lmap shape $shapes {lindex $shape 4}]
  set box [list [tcl::mathfunc::min {*}$xs0] [tcl::mathfunc::min {*}$ys0] \
    [tcl::mathfunc::max {*}$xs1] [tcl::mathfunc::max {*}$ys1]]
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 <= $die_x0} { lappend edges west }
  if {$x1 >= $die_x1} { lappend edges east }
  if {$y0 <= $die_y0} { lappend edges south }
  if {$y1 >= $die_y1} { lappend edges north }
  if {[llength $edges] != 1} {
    if {![llength $edges]} {
      fail "$name does not reach the die's edge"
    }
    fail "$name sits on the [join $edges { and }] edges at once"
  }
  set edge [lindex $edges 0]
  set along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set direction [string tolower [dict get $pin direction]]
  if {$direction eq ""} {
    fail "$name has no direction"
  }
  dict set signals $name [dict create edge $edge along $along layers $layers direction $direction box $box]
}

# Ports and buses
set open_pattern [string map {[ \\[ ] \\]} $bus_open]
set close_pattern [string map {[ \\[ ] \\]} $bus_close]
set ports {}
foreach name [dict keys $signals] {
  if {[regexp "^(.+)${open_pattern}(\\d+)${close_pattern}\$" $name -> base bit]} {
    dict lappend ports $base [list $bit $name]
  } else {
    dict lappend ports $name [list {} $name]
  }
}

set rows {}
foreach base [dict keys $ports] {
  set bits [dict get $ports $base]
  if {[llength $bits] > 1} {
    if {[lsearch -exact -index 0 $bits {}] >= 0} {
      fail "$base is both a single pin and a bus"
    }
    set bits [lsort -integer -index 0 $bits]
  }
  set names [lmap bit $bits {lindex $bit 1}]
  set edges [lsort -unique [lmap name $names {dict get $signals $name edge}]]
  set directions [lsort -unique [lmap name $names {dict get $signals $name direction}]]
  if {[llength $edges] != 1} {
    fail "the bits of $base lie on the [join $edges {, }] edges"
  }
  if {[llength $directions] != 1} {
    fail "the bits of $base have the directions [join $directions {, }]"
  }
  set layers [lsort -unique [concat {*}[lmap name $names {dict get $signals $name layers}]]]
  set positions [lmap name $names {dict get $signals $name along}]
  set distinct [lsort -real -unique $positions]
  set low [lindex $distinct 0]
  set high [lindex $distinct end]
  set label $base
  set to ""
  set pitch ""
  set order ""
  if {[lindex $bits 0 0] ne ""} {
    set first [lindex $bits 0 0]
    set last [lindex $bits end 0]
    if {$last - $first + 1 != [llength $bits]} {
      fail "$base has gaps between bits $first and $last"
    }
    set label "$base$bus_open$last:$first$bus_close"
    set to [um $high]
    set gaps {}
    for {set index 1} {$index < [llength $distinct]} {incr index} {
      lappend gaps [expr {[lindex $distinct $index] - [lindex $distinct $index-1]}]
    }
    if {[llength $gaps]} {
      set smallest [tcl::mathfunc::min {*}$gaps]
      set largest [tcl::mathfunc::max {*}$gaps]
      set pitch [um $smallest]
      if {$largest - $smallest >= 0.5} {
        append pitch " min"
      }
    }
    set order mixed
    if {[lsort -real -increasing $positions] eq $positions && [llength $distinct] == [llength $positions]} {
      set order "bit $first first"
    } elseif {[lsort -real -decreasing $positions] eq $positions && [llength $distinct] == [llength $positions]} {
      set order "bit $last first"
    }
  }
  set edge [lindex $edges 0]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  lappend rows [list $edge $low $label [lindex $directions 0] $edge [join $layers {, }] "$axis [um $low]" $to $pitch $order]
}

# Rows by edge, then along it
set edge_order {west north east south}
set rows [lsort -real -index 1 $rows]
set rows [lsort -command {apply {{a b} {
  expr {[lsearch $::edge_order [lindex $a 0]] - [lsearch $::edge_order [lindex $b 0]]}
}}} $rows]

# Supply pins: straps by layer
# Shapes on one layer with the same vertical extent form one horizontal
# strap, and a strap is reported as such when it is at least ten times as
# long as it is wide. Anything else is counted as plain shapes.
set supplies {}
foreach name [dict keys $pins] {
  set pin [dict get $pins $name]
  if {!([dict get $pin special] || [dict get $pin use] in {POWER GROUND})} {
    continue
  }
  set shapes [placed_shapes $name $pin]
  foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    set spans {}
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer ne $layer} {
        continue
      }
      set key "$y0 $y1"
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] left right count
        dict set spans $key [list [expr {min($left, $x0)}] [expr {max($right, $x1)}] [incr count]]
      } else {
        dict set spans $key [list $x0 $x1 1]
      }
    }
    set straps 1
    dict for {key span} $spans {
      lassign $key y0 y1
      lassign $span x0 x1
      if {$x1 - $x0 < 10 * ($y1 - $y0)} {
        set straps 0
      }
    }
    set shape_count [llength [lsearch -all -index 0 $shapes $layer]]
    if {$straps} {
      set centres [lsort -real [lmap key [dict keys $spans] {expr {([lindex $key 0] + [lindex $key 1]) / 2.0}}]]
      set widths [lsort -unique -integer [lmap key [dict keys $spans] {expr {[lindex $key 1] - [lindex $key 0]}}]]
      set lefts [lmap span [dict values $spans] {lindex $span 0}]
      set rights [lmap span [dict values $spans] {lindex $span 1}]
      set gaps {}
      for {set index 1} {$index < [llength $centres]} {incr index} {
        lappend gaps [expr {[lindex $centres $index] - [lindex $centres $index-1]}]
      }
      set pitch ""
      if {[llength $gaps]} {
        set pitch [um [lindex $gaps 0]]
        if {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] >= 0.5} {
          set pitch irregular
        }
      }
      lappend supplies [list $name $layer "[dict size $spans] straps" [join [lmap width $widths {um $width}] {, }] \
        "y [um [lindex $centres 0]]" [um [lindex $centres end]] $pitch \
        "[um [tcl::mathfunc::min {*}$lefts]] to [um [tcl::mathfunc::max {*}$rights]]"]
    } else {
      set ys [lmap shape $shapes {if {[lindex $shape 0] ne $layer} continue; expr {([lindex $shape 2] + [lindex $shape 4]) / 2.0}}]
      set xs0 [lmap shape $shapes {if {[lindex $shape 0] ne $layer} continue; lindex $shape 1}]
      set xs1 [lmap shape $shapes {if {[lindex $shape 0] ne $layer} continue; lindex $shape 3}]
      set sizes [lsort -unique [lmap shape $shapes {
        if {[lindex $shape 0] ne $layer} continue
        format "%s x %s" [um [expr {[lindex $shape 3] - [lindex $shape 1]}]] [um [expr {[lindex $shape 4] - [lindex $shape 2]}]]
      }]]
      lappend supplies [list $name $layer "$shape_count shapes" [join $sizes {, }] \
        "y [um [tcl::mathfunc::min {*}$ys]]" [um [tcl::mathfunc::max {*}$ys]] "" \
        "[um [tcl::mathfunc::min {*}$xs0]] to [um [tcl::mathfunc::max {*}$xs1]]"]
    }
  }
}
if {![llength $supplies]} {
  fail "$def_file has no supply pins"
}

# Clocks
set clock_lines {}
foreach clock $clocks {
  if {![dict exists $signals $clock]} {
    fail "no pin $clock"
  }
  set signal [dict get $signals $clock]
  lassign [dict get $signal box] x0 y0 x1 y1
  lappend clock_lines "``$clock`` is on [join [dict get $signal layers] {, }] at the [dict get $signal edge] edge,\
centred at x = [um [expr {($x0 + $x1) / 2.0}]] um, y = [um [expr {($y0 + $y1) / 2.0}]] um. Its shape\
spans x = [um $x0] to [um $x1] um and y = [um $y0] to [um $y1] um."
}

# Simple reStructuredText table
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

# Paragraph broken into lines of at most 78 characters
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  join $lines \n
}

# Document
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
# PIN_TABLE_TITLE names a derivative's table
set title "Bellingham-SSC top pins"
if {[info exists ::env(PIN_TABLE_TITLE)]} {
  set title $::env(PIN_TABLE_TITLE)
}
set text {}
lappend text ".. Generated by make pin-table from the final layout of $design. Do not edit"
lappend text "   it by hand, because make check-pin-table fails while it differs from the layout."
lappend text ""
lappend text $title [string repeat = [string length $title]]
lappend text ""
lappend text [wrap "The outline of ``$design`` is [um $width] x [um $height] um, with its origin at the\
southwest corner. It has [dict size $signals] signal pins and [expr {[dict size $pins] - [dict size $signals]}]\
supply pins."]
lappend text ""
foreach line $clock_lines {
  lappend text [wrap $line]
  lappend text ""
}
lappend text "Signal pins"
lappend text "-----------"
lappend text ""
lappend text [wrap "Positions are pin centres in um, measured along the pin's edge (y on the west and east edges, x\
on the north and south edges). For a bus, the table gives the lowest and highest position of its bits and the\
step between neighbouring positions. Where the bits are not placed in index order (order mixed), the position of\
each bit is in the list of every pin below."]
lappend text ""
lappend text [table {Port Dir Edge Layer Position To Pitch Order} [lmap row $rows {lrange $row 2 end}]]
lappend text ""
lappend text "Supply pins"
lappend text "-----------"
lappend text ""
lappend text [table {Net Layer Shapes Size {Lowest centre} {Highest centre} Pitch {Extent in x}} $supplies]
lappend text ""
lappend text "Every pin"
lappend text "---------"
lappend text ""
set every {}
foreach name [dict keys $signals] {
  set signal [dict get $signals $name]
  set axis [expr {[dict get $signal edge] in {west east} ? "y" : "x"}]
  lappend every [list [dict get $signal edge] [dict get $signal along] $name [dict get $signal edge] \
    [join [dict get $signal layers] {, }] "$axis [um [dict get $signal along]]"]
}
set every [lsort -dictionary -index 2 $every]
set every [lsort -real -index 1 $every]
set every [lsort -command {apply {{a b} {
  expr {[lsearch $::edge_order [lindex $a 0]] - [lsearch $::edge_order [lindex $b 0]]}
}}} $every]
lappend text [table {Pin Edge Layer Position} [lmap row $every {lrange $row 2 end}]]

if {[catch {open $rst_file w} handle]} {
  fail "cannot write $rst_file"
}
puts $handle [join $text \n]
close $handle
puts "pin table: [dict size $signals] signal pins of $design in [llength $rows] rows, written to $rst_file"
