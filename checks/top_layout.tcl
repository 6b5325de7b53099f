# Floorplan rules of the ssc_top layout

source [file join [file dirname [info script]] layout_setup.tcl]
set tech [[ord::get_db] getTech]

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# Outline
# CHECK_OUTLINE gives the rule: "ratio 2" for the two-row top, which is twice
# as wide as high, and "height 740" for the row derivative. Rows and tracks
# snap the height, so 0.5% is allowed on a ratio.
set outline [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "ratio 2"}]
lassign $outline rule limit
set ratio [expr {double([$die dx]) / [$die dy]}]
report outline [format "%.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] $ratio]
if {$rule eq "ratio"} {
  if {abs($ratio / $limit - 1.0) > 0.005} {
    fail outline [format "width to height is %.4f, the outline is %s:1" $ratio $limit]
  }
} elseif {$rule eq "height"} {
  if {[um [$die dy]] > $limit + 1e-6} {
    fail outline [format "the die is %.2f um high, limit %s um" [um [$die dy]] $limit]
  }
} else {
  fail outline "no outline rule '$outline'"
}

# Tiles in rows
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MODULE)} {
    lappend tiles $inst
  }
}
if {[llength $tiles] < 2} {
  fail channels "[llength $tiles] tiles placed"
  exit 1
}
set rows {}
foreach inst $tiles {
  dict lappend rows [[$inst getBBox] yMin] $inst
}

# The spine lies on the side of each tile with more room to the die's edge
proc spine_above {inst} {
  global die
  set box [$inst getBBox]
  expr {[$die yMax] - [$box yMax] > [$box yMin] - [$die yMin]}
}

# Channels and margins
# Each row is read west to east. The west margin is taken in every row, and
# the outer margin of each tile on its side away from the spine: north of a
# tile whose pins face down, south of one whose pins face up.
set channel_limit 30.0
set widths {}
set north {}
set south {}
dict for {y row} $rows {
  set row [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set first [lindex $row 0]
  dict set widths "west margin at y = [format %.2f [um $y]]" [um [expr {[[$first getBBox] xMin] - [$die xMin]}]]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    dict set widths "channel [$west getName] to [$east getName]" \
      [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
  foreach inst $row {
    if {[spine_above $inst]} {
      lappend south [expr {[[$inst getBBox] yMin] - [$die yMin]}]
    } else {
      lappend north [expr {[$die yMax] - [[$inst getBBox] yMax]}]
    }
  }
}
if {[llength $north]} {
  dict set widths "north margin" [um [tcl::mathfunc::max {*}$north]]
}
if {[llength $south]} {
  dict set widths "south margin" [um [tcl::mathfunc::max {*}$south]]
}
dict for {name width} $widths {
  report $name [format "%.2f um" $width]
  if {$width > $channel_limit + 1e-6} {
    fail channels [format "%s is %.2f um, limit %.0f um" $name $width $channel_limit]
  }
}

# Tile pins toward the spine
# A tile below the spine must have its pins on its north edge and a tile
# above it on its south edge, whatever orientation put them there.
foreach inst $tiles {
  set box [$inst getBBox]
  set lower [spine_above $inst]
  set edge [expr {$lower ? [$box yMax] : [$box yMin]}]
  set away 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {($lower && [$pin yMax] != $edge) || (!$lower && [$pin yMin] != $edge)} {
      incr away
    }
  }
  report "[$inst getName] pins" "[$inst getOrient], $away off the spine side"
  if {$away} {
    fail pin_sides "[$inst getName] ([$inst getOrient]) has $away pins that do not face the spine"
  }
}

# Top pin sides
# Each pin family has its edge in the plan (section Top pins), and clk must
# lie within one margin of the southwest corner. The scan and test pins are
# on the south edge of the two-row top and on the north edge of the row
# derivative (CHECK_SCAN_SIDE).
set scan_side [expr {[info exists ::env(CHECK_SCAN_SIDE)] ? $::env(CHECK_SCAN_SIDE) : "south"}]
set sides [dict create west {sens_* wgt_* rst_n} east {act_* stat_*} north {refill_* fabric_*} south {} corner {clk}]
dict lappend sides $scan_side scan_* test_mode
set corner_reach [expr {$channel_limit * $dbu}]
set counts {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted {}
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    lappend misplaced "$name has no side in the plan"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set found {}
  if {[$box xMin] == [$die xMin]} {lappend found west}
  if {[$box xMax] == [$die xMax]} {lappend found east}
  if {[$box yMax] == [$die yMax]} {lappend found north}
  if {[$box yMin] == [$die yMin]} {lappend found south}
  if {$wanted eq "corner"} {
    set near [expr {[$box xMax] - [$die xMin] <= $corner_reach && [$box yMax] - [$die yMin] <= $corner_reach}]
    if {!$near || ![llength $found]} {
      lappend misplaced [format "%s is at %.2f %.2f, not at the southwest corner" $name [um [$box xMin]] [um [$box yMin]]]
    }
  } elseif {![llength $found]} {
    lappend misplaced "$name is on no edge, it belongs on the $wanted edge"
  } elseif {$wanted ni $found} {
    lappend misplaced "$name is on the [join $found /] edge, not $wanted"
  }
  dict incr counts $wanted
}
report "pins by side" $counts
foreach text [lrange $misplaced 0 9] {
  fail pin_sides $text
}
if {[llength $misplaced] > 10} {
  fail pin_sides "[llength $misplaced] pins in all are off their side"
}

# TopMetal2 spacing (the kit's TM2.bR)
# Lines wider than 5 um must keep 5 um from any other TopMetal2 line where
# the two run side by side for more than 50 um. The kit's deck runs this as
# a recommended rule only, so it is measured here on the supply wires and
# pins. The shapes of each net are first joined along their length, since
# the grid may write one strap as several pieces.
set layer [$tech findLayer TopMetal2]
set wide [expr {5.0 * $dbu}]
set space [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        dict lappend shapes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        dict lappend shapes [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc join_pieces {boxes} {
  set joined 1
  while {$joined} {
    set joined 0
    set count [llength $boxes]
    for {set i 0} {$i < $count && !$joined} {incr i} {
      lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        set along_x [expr {$ay0 == $by0 && $ay1 == $by1 && $bx0 <= $ax1 && $ax0 <= $bx1}]
        set along_y [expr {$ax0 == $bx0 && $ax1 == $bx1 && $by0 <= $ay1 && $ay0 <= $by1}]
        set inside [expr {$bx0 >= $ax0 && $by0 >= $ay0 && $bx1 <= $ax1 && $by1 <= $ay1}]
        if {$along_x || $along_y || $inside} {
          set merged [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set boxes [lreplace [lreplace $boxes $j $j] $i $i $merged]
          set joined 1
          break
        }
      }
    }
  }
  return $boxes
}

set lines {}
dict for {net boxes} $shapes {
  foreach box [join_pieces $boxes] {
    lappend lines [list $net {*}$box]
  }
}
report "TopMetal2 lines" [llength $lines]
if {![llength $lines]} {
  fail tm2_spacing "no TopMetal2 shapes in the layout"
}

set closest {}
set breaches 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  lassign [lindex $lines $i] net_a ax0 ay0 ax1 ay1
  set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
    lassign [lindex $lines $j] net_b bx0 by0 bx1 by1
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {max($width_a, $width_b) <= $wide} {
      continue
    }
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {$gap_y > 0 && -$gap_x > $run} {
      set gap $gap_y
    } elseif {$gap_x > 0 && -$gap_y > $run} {
      set gap $gap_x
    } else {
      continue
    }
    if {![llength $closest] || $gap < [lindex $closest 0]} {
      set closest [list $gap $net_a $net_b]
    }
    if {$gap < $space} {
      incr breaches
      if {$breaches <= 10} {
        fail tm2_spacing [format "%s and %s lines %.2f um apart over %.2f um (%.2f %.2f to %.2f %.2f)" \
          $net_a $net_b [um $gap] [um [expr {max(-$gap_x, -$gap_y)}]] [um $bx0] [um $by0] [um $bx1] [um $by1]]
      }
    }
  }
}
if {[llength $closest]} {
  report "closest wide TopMetal2 pair" [format "%.2f um (%s, %s)" [um [lindex $closest 0]] {*}[lrange $closest 1 2]]
}
if {$breaches > 10} {
  fail tm2_spacing "$breaches pairs closer than 5 um in all"
}

if {$failures} {
  puts "Layout check of $::env(TOP_MODULE): $failures failures"
  exit 1
}
puts "Layout check of $::env(TOP_MODULE): pass"
