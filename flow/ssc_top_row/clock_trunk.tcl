# Clock trunks and taps of the row top, ahead of the tree builder

# The tools' own settings for the tree and the repairs after it
if {[info exists ::env(TOOL_CTS_TCL)]} {
  source $::env(TOOL_CTS_TCL)
}

namespace eval trunk {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable trunk_nets {}
  variable trunk_insts {}
  variable leaf_nets {}
}

proc trunk::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "no cell $name"
  }
  return $master
}

# A buffer at x, y (um) driven from the net input, with a new output net
proc trunk::buffer {name cell x y input {trunk 1}} {
  variable block
  variable dbu
  set inst [odb::dbInst_create $block [master $cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  if {$trunk} {
    lappend trunk::trunk_insts $inst
    lappend trunk::trunk_nets $output
  }
  return $output
}

# Repeaters from one point to another along a straight line, at most step
# apart, ending with a buffer at the far point; returns its output net
proc trunk::line {name cell from to step input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / $count}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    set net [buffer ${name}_$index $cell $x $y $net]
  }
  return $net
}

# Middle of an instance or pin, in um
proc trunk::center {object} {
  variable dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set block $trunk::block
set dbu $trunk::dbu
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set step $::env(TOP_TRUNK_STEP)
set trunk_cell $::env(TOP_TRUNK_BUFFER)
set tap_cell $::env(TOP_TAP_BUFFER)

# Tiles, spine and margin
# clk comes in at the southwest corner, climbs the west margin to the spine,
# runs east to the middle of the row, and from there one line runs west and
# one east to the tile columns. fabric_clk comes straight down from its pin
# on the north edge to the FIFO's write side.
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend row [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $inst]
  }
}
set row [lsort -real -index 0 $row]
set spine_bottom [tcl::mathfunc::max {*}[lmap tile $row {lindex $tile 3}]]
set spine_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set spine_y [expr {($spine_bottom + $spine_top) / 2.0}]
set margin_x [expr {[lindex $row 0 0] / 2.0}]
set middle [expr {$die_width / 2.0}]
utl::info FLW 941 [format "spine %.2f to %.2f um, trunk at y = %.2f, margin at x = %.2f, middle at x = %.2f" \
  $spine_bottom $spine_top $spine_y $margin_x $middle]

# Sinks of clk
# Tile clock pins and clock gates become branches of their own. Every other
# sink is a register and goes to the slice of the spine it stands in.
set clk_net [$block findNet clk]
set tile_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins $iterm
  } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
    lappend register_pins $iterm
  } else {
    lappend gate_pins $iterm
  }
}
utl::info FLW 942 "clk: [llength $register_pins] registers, [llength $gate_pins] clock gates, [llength $tile_pins] tiles"
foreach iterm [concat $tile_pins $gate_pins $register_pins] {
  $iterm disconnect
}

# Root, west margin and the line to the middle
# The root stands in the margin one row above the clock pin, and the margin
# line climbs to the trunk's height in the spine.
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set net [trunk::buffer clk_trunk_root $trunk_cell $margin_x $root_y $clk_net]
set net [trunk::line clk_trunk_margin $trunk_cell [list $margin_x $root_y] [list $margin_x $spine_y] $step $net]
set middle_net [trunk::line clk_trunk_spine $trunk_cell [list $margin_x $spine_y] [list $middle $spine_y] $step $net]

# West and east lines with a node at each tile column
set columns [lsort -real -unique [lmap iterm $tile_pins {lindex [trunk::center $iterm] 0}]]
set column_nets [lrepeat [llength $columns] {}]
foreach side {west east} {
  set order {}
  for {set column 0} {$column < [llength $columns]} {incr column} {
    if {($side eq "west") == ([lindex $columns $column] < $middle)} {
      lappend order $column
    }
  }
  if {$side eq "west"} {
    set order [lreverse $order]
  }
  set node_x $middle
  set node_net $middle_net
  foreach column $order {
    set column_x [lindex $columns $column]
    set node_net [trunk::line clk_trunk_${side}_$column $trunk_cell [list $node_x $spine_y] [list $column_x $spine_y] $step $node_net]
    lset column_nets $column $node_net
    set node_x $column_x
  }
}

# Tile taps
# Each tile pin gets a driver of its own at the spine's edge next to it, so
# that balance_tree.tcl can delay each tile alone. The tree builder leaves
# these nets alone.
foreach iterm $tile_pins {
  lassign [trunk::center $iterm] x y
  set column [lsearch $columns $x]
  set name clk_tile_tap_[[$iterm getInst] getName]
  set tap [trunk::buffer $name $tap_cell $x [expr {$spine_bottom + 4.0}] [lindex $column_nets $column] 0]
  $iterm connect $tap
  lappend trunk::trunk_insts [$block findInst $name]
}

# Slices of the spine
# The registers and the smaller clock gates go to the slice of the spine
# that they stand in. A gate with at least TOP_GATE_ROOT_SINKS registers
# (the operand buffers, 960 each), or whose registers spread over more than
# a slice, starts at the root of the register tree instead: the blend's
# state gate, whose 25 registers run from the blend to the fill buffer, came
# out 0.4 ns later than every other branch from a slice node, and every
# other tap was padded to it.
set slices $::env(TOP_REGISTER_TAPS)
set slice_width [expr {$die_width / $slices}]
set trunk::slices $slices
set trunk::slice_width $slice_width
proc trunk::slice_of {x} {
  variable slices
  variable slice_width
  expr {min($slices - 1, int($x / $slice_width))}
}
set slice_pins [dict create]
set spare_pins {}
foreach iterm $register_pins {
  if {[string match spare_*_flop [[$iterm getInst] getName]]} {
    lappend spare_pins $iterm
    continue
  }
  dict lappend slice_pins [trunk::slice_of [lindex [trunk::center [$iterm getInst]] 0]] $iterm
}
set root_gates {}
set slice_gates [dict create]
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  set sinks 0
  set xs {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set sinks [expr {[llength [[$output getNet] getITerms]] - 1}]
      foreach load [[$output getNet] getITerms] {
        lappend xs [lindex [trunk::center [$load getInst]] 0]
      }
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  if {$sinks >= $::env(TOP_GATE_ROOT_SINKS) || $spread > $slice_width} {
    lappend root_gates $iterm
  } else {
    dict lappend slice_gates [trunk::slice_of [lindex [trunk::center $inst] 0]] $iterm
  }
}
set used [lsort -integer -unique [concat [dict keys $slice_pins] [dict keys $slice_gates]]]

# Register tree along the spine
# It starts at the middle node and splits in halves down to the slices, so
# every tap lies the same way from the root. Only the branches that lead to
# a used slice are built.
set level_nodes [list [list $middle [trunk::buffer clk_tree_0 $trunk_cell $middle $spine_y $middle_net] 0 $slices]]
set width $die_width
set level 0
while {$width > $slice_width * 1.5} {
  incr level
  set width [expr {$width / 2.0}]
  set next {}
  foreach node $level_nodes {
    lassign $node x net first count
    set half [expr {$count / 2}]
    foreach side {-1 1} start [list $first [expr {$first + $half}]] {
      if {![llength [lmap slice $used {expr {$slice >= $start && $slice < $start + $half ? $slice : [continue]}}]]} {
        continue
      }
      set child_x [expr {$x + $side * $width / 2.0}]
      set name clk_tree_${level}_[llength $next]
      lappend next [list $child_x [trunk::line $name $trunk_cell [list $x $spine_y] [list $child_x $spine_y] $step $net] $start $half]
    }
  }
  set level_nodes $next
}
set slice_nodes [dict create]
foreach node $level_nodes {
  dict set slice_nodes [lindex $node 2] [lrange $node 0 1]
}

# Register taps, one per slice that holds registers
foreach slice [lsort -integer [dict keys $slice_pins]] {
  lassign [dict get $slice_nodes $slice] x net
  set tap [trunk::buffer clk_tap_$slice $tap_cell $x $spine_y $net 0]
  lappend trunk::trunk_insts [$block findInst clk_tap_$slice]
  foreach iterm [dict get $slice_pins $slice] {
    $iterm connect $tap
  }
  lappend trunk::leaf_nets $tap
  utl::info FLW 943 [format "clk_tap_%d at x = %.0f um: %d registers" $slice $x [llength [dict get $slice_pins $slice]]]
}

# Clock gates
# A gate gets its own tap, and the tree builder makes the tree behind it, so
# its registers can be balanced as one branch. The large and the spread
# gates hang from the root of the register tree, every other gate from the
# node of its own slice, so that the many small gates do not load the root
# with long wires.
set tree_root [$block findNet clk_tree_0_out]
foreach iterm [concat $root_gates {*}[dict values $slice_gates]] {
  set inst [$iterm getInst]
  lassign [trunk::center $inst] x y
  if {$iterm in $root_gates} {
    set feed $tree_root
  } else {
    set feed [lindex [dict get $slice_nodes [trunk::slice_of $x]] 1]
  }
  set name clk_gate_tap_[llength $trunk::leaf_nets]
  set tap [trunk::buffer $name $tap_cell $x $spine_y $feed 0]
  lappend trunk::trunk_insts [$block findInst $name]
  $iterm connect $tap
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend trunk::leaf_nets [$output getNet]
    }
  }
}

# Spare flops
# The row's own free-running registers stand in a few groups, and the spare
# clusters every 240 um along the spine, so spare flops on the register
# taps drew those trees out over the whole row (about 0.6 mW of leaf and
# tap trees in release 1.5). Each spare flop joins instead the gated tree
# whose register stands nearest, which runs only while its gate is open. An
# ECO that gives a spare flop a function moves its clock pin onto the
# nearest free-running leaf net in metal.
set gated_loads {}
foreach iterm $gate_pins {
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend gated_loads [concat [trunk::center [$load getInst]] [list [$output getNet]]]
      }
    }
  }
}
foreach iterm $spare_pins {
  lassign [trunk::center [$iterm getInst]] x y
  set nearest [lindex [lsort -real -index 0 [lmap load $gated_loads {
    list [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}] [lindex $load 2]
  }]] 0]
  $iterm connect [lindex $nearest 1]
  utl::info FLW 956 [format "%s joins %s, %.0f um from its nearest register" \
    [[$iterm getInst] getName] [[lindex $nearest 1] getName] [lindex $nearest 0]]
}

# fabric_clk from its pin on the north edge
# A root buffer just inside the pin drives the taps at the middle of the
# FIFO's write side below it.
set fabric_net [$block findNet fabric_clk]
set fabric_pin [lindex [$fabric_net getBTerms] 0]
set fabric_sinks {}
foreach iterm [$fabric_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fabric_sinks $iterm
  }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $fabric_sinks {
  lassign [trunk::center [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  $iterm disconnect
}
set fabric_x [expr {$sum_x / [llength $fabric_sinks]}]
set fabric_y [expr {$sum_y / [llength $fabric_sinks]}]
lassign [trunk::center [lindex [$fabric_pin getBPins] 0]] pin_x pin_y
set net [trunk::buffer fabric_clk_trunk_root $trunk_cell $pin_x [expr {$pin_y - 6.0}] $fabric_net]
# The registers and the FIFO's word gates get a tap each, so that
# balance_tree.tcl can pad the registers' branch to the gated one, and the
# tree builder makes a tree behind each gate as well.
set fabric_registers {}
set fabric_gate_pins {}
foreach iterm $fabric_sinks {
  set inst [$iterm getInst]
  if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
    lappend fabric_registers $iterm
  } else {
    lappend fabric_gate_pins $iterm
  }
}
set tap [trunk::buffer fabric_clk_tap $tap_cell $fabric_x $fabric_y $net 0]
lappend trunk::trunk_insts [$block findInst fabric_clk_tap]
foreach iterm $fabric_registers {
  $iterm connect $tap
}
lappend trunk::leaf_nets $tap
set fabric_gates [llength $fabric_gate_pins]
if {$fabric_gates > 0} {
  set gate_tap [trunk::buffer fabric_clk_gate_tap $tap_cell $fabric_x $fabric_y $net 0]
  lappend trunk::trunk_insts [$block findInst fabric_clk_gate_tap]
  foreach iterm $fabric_gate_pins {
    $iterm connect $gate_tap
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend trunk::leaf_nets [$output getNet]
      }
    }
  }
  lappend trunk::leaf_nets $gate_tap
}
utl::info FLW 944 [format "fabric_clk: %d sinks, %d of them clock gates, tap at %.0f %.0f um" \
  [llength $fabric_sinks] $fabric_gates $fabric_x $fabric_y]

# The trunks stay as built
# Repair must not resize or rebuffer them, and the leaf nets go to the tree
# builder in place of the clock ports.
foreach inst $trunk::trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat $trunk::trunk_nets [list $clk_net $fabric_net]] {
  set_dont_touch [get_nets [$net getName]]
}
set leaf_names [lmap net $trunk::leaf_nets {$net getName}]
if {![info exists ::env(CTS_ARGS)]} {
  set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_names \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]]
utl::info FLW 945 "[llength $trunk::trunk_insts] trunk and tap cells, [llength $leaf_names] leaf nets for the tree builder"
