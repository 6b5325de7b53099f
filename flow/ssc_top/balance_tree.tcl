# Balance of the taps of clk, once the leaf trees are built

namespace eval balance {
  variable block [ord::get_db_block]
}

# The tile's insertion delay as a table over the slew at its clock pin, in
# ns, from max_clock_tree_path in its slow timing view. A view with none
# (the placed tile's, with ideal clocks) gives a flat zero.
proc balance::insertion_table {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set at [string first max_clock_tree_path $text $start]
  if {$start < 0 || $at < 0} {
    return {{0.0 0.0}}
  }
  regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} [string range $text $at end] -> template values
  if {[llength [split $values ,]] == 1} {
    return [list [list 0.0 [string trim $values]]]
  }
  set table [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]*)"} [string range $text $table end] -> index
  return [lmap slew [split $index ,] delay [split $values ,] {list [string trim $slew] [string trim $delay]}]
}

proc balance::interpolate {table x} {
  set previous [lindex $table 0]
  if {$x <= [lindex $previous 0]} {
    return [lindex $previous 1]
  }
  foreach point [lrange $table 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    if {$x <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
    set previous $point
  }
  return [lindex $previous 1]
}

# The tap net that a clock pin hangs from, walking up through the tree's
# buffers and clock gates
proc balance::tap_of {iterm taps} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $taps [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" \
        && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      foreach candidate [[$driver getInst] getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input $candidate
          break
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc balance::center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc balance::arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# The clock's arrival at a sink; a tile's pin counts with the tile's own
# insertion delay at the slew that reaches it
proc balance::sink_arrival {iterm table} {
  set time [arrival $iterm]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set time [expr {$time + [interpolate $table [get_property $pin slew_max_rise]]}]
  }
  return $time
}

# Mean arrival of each branch, tiles with their insertion delay added
proc balance::measure {taps insertion} {
  set means {}
  dict for {tap sinks} $taps {
    set total 0.0
    foreach iterm $sinks {
      set total [expr {$total + [sink_arrival $iterm $insertion]}]
    }
    dict set means $tap [expr {$total / [llength $sinks]}]
  }
  return $means
}

set block $balance::block
set insertion [balance::insertion_table $::env(TILE_SLOW_LIB)]
utl::info FLW 946 [format "tile insertion delay %.3f to %.3f ns over the clock pin's slew, from the slow view" \
  [lindex $insertion 0 1] [lindex $insertion end 1]]

# Branches and their sinks
# Every tap of clk starts a branch: the register taps, the clock gates' taps
# and one tap for each tile pin. A tile counts with its own insertion delay
# from its slow view, so that the tiles' registers meet the top's.
set taps [dict create]
foreach net [$block getNets] {
  if {[string match clk_tap_*_out [$net getName]] || [string match clk_gate_tap_*_out [$net getName]] \
    || [string match clk_tile_tap_*_out [$net getName]]} {
    dict set taps [$net getName] {}
  }
}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  set tap [balance::tap_of $iterm $taps]
  if {$tap ne ""} {
    dict lappend taps $tap $iterm
  }
}
dict for {tap sinks} $taps {
  if {![llength $sinks]} {
    dict unset taps $tap
  }
}

# Pad the early branches
# Pads go ahead of the tap, so the tap still drives its leaf tree or tile
# pin as built, and every tile pin sees the same driver and slew. Each pad
# takes the size from TOP_PAD_BUFFERS that lands its branch nearest the
# latest one, and a branch stops once the gap is under half the smallest pad
# seen so far.
proc balance::even {taps insertion} {
  set block [ord::get_db_block]
  set pad_cells $::env(TOP_PAD_BUFFERS)
  estimate_parasitics -placement
  set start [balance::measure $taps $insertion]
  set target [tcl::mathfunc::max {*}[dict values $start]]
  set pads 0
  set smallest 0.05
  set added [dict create]
  dict for {tap sinks} $taps {
    set branch [dict create $tap $sinks]
    set tap_inst [[[$block findNet $tap] getFirstOutput] getInst]
    set tap_input [get_pins [$tap_inst getName]/A]
    set location [lmap value [balance::center $tap_inst] {format %.2f $value}]
    dict set added $tap 0
    for {set round 0} {$round < 40} {incr round} {
      set before [dict get [balance::measure $branch $insertion] $tap]
      if {$target - $before < 0.5 * $smallest} {
        break
      }
      set feed [get_nets -of_objects $tap_input]
      unset_dont_touch $feed
      unset_dont_touch [get_cells [$tap_inst getName]]
      set pad [insert_buffer -load_pins $tap_input -buffer_cell [lindex $pad_cells 0] \
        -location $location -buffer_name ${tap}_pad -net_name ${tap}_pad]
      set_dont_touch $feed
      set_dont_touch [get_cells [$tap_inst getName]]
      estimate_parasitics -placement
      set best ""
      foreach cell $pad_cells {
        replace_cell $pad [get_lib_cells */$cell]
        set after [dict get [balance::measure $branch $insertion] $tap]
        if {$after > $before} {
          set smallest [expr {min($smallest, $after - $before)}]
        }
        if {$best eq "" || abs($target - $after) < abs($target - [lindex $best 1])} {
          set best [list $cell $after]
        }
      }
      replace_cell $pad [get_lib_cells */[lindex $best 0]]
      set_dont_touch $pad
      set_dont_touch [get_nets -of_objects $tap_input]
      incr pads
      dict incr added $tap
    }
  }

  # Tap sizes
  # A pad moves a branch by 70 to 100 ps. Last, each tap takes the size from
  # TOP_TAP_SIZES (by default the pads' cells) that lands its branch nearest
  # the target, which closes most of what the pads leave.
  set tap_cells $pad_cells
  if {[info exists ::env(TOP_TAP_SIZES)]} {
    set tap_cells $::env(TOP_TAP_SIZES)
  }
  dict for {tap sinks} $taps {
    set branch [dict create $tap $sinks]
    set tap_cell [get_cells [[[[$block findNet $tap] getFirstOutput] getInst] getName]]
    unset_dont_touch $tap_cell
    set best ""
    foreach cell $tap_cells {
      replace_cell $tap_cell [get_lib_cells */$cell]
      set after [dict get [balance::measure $branch $insertion] $tap]
      if {$best eq "" || abs($target - $after) < abs($target - [lindex $best 1])} {
        set best [list $cell $after]
      }
    }
    replace_cell $tap_cell [get_lib_cells */[lindex $best 0]]
    set_dont_touch $tap_cell
  }
  return [list $start $target $added $pads]
}

set pad_cells $::env(TOP_PAD_BUFFERS)
lassign [balance::even $taps $insertion] start target added pads
utl::info FLW 947 "$pads pad buffers ahead of the taps of clk"

# Tile taps, finer
# A pad and a tap of the sizes above still leave a tile's branch up to 70 ps
# off, and the six tile pins share only 0.1 ns of skew. Where
# TOP_TILE_TAP_TRIM is set, each tile tap with a pad takes the pair of pad
# and tap sizes that lands its branch nearest the latest tile branch.
if {[info exists ::env(TOP_TILE_TAP_TRIM)] && $::env(TOP_TILE_TAP_TRIM)} {
  set tile_taps [lsearch -all -inline -glob [dict keys $taps] clk_tile_tap_*]
  set tile_means [balance::measure [dict filter $taps key clk_tile_tap_*] $insertion]
  set tile_target [tcl::mathfunc::max {*}[dict values $tile_means]]
  foreach tap $tile_taps {
    if {[dict get $added $tap] == 0} {
      continue
    }
    set branch [dict create $tap [dict get $taps $tap]]
    set tap_inst [[[$block findNet $tap] getFirstOutput] getInst]
    set tap_cell [get_cells [$tap_inst getName]]
    set pad_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [$tap_inst getName]/A]] \
      -filter "direction == output"]]
    unset_dont_touch $tap_cell
    unset_dont_touch $pad_cell
    set best ""
    foreach pad_size $pad_cells {
      replace_cell $pad_cell [get_lib_cells */$pad_size]
      foreach tap_size $pad_cells {
        replace_cell $tap_cell [get_lib_cells */$tap_size]
        set after [dict get [balance::measure $branch $insertion] $tap]
        if {$best eq "" || abs($tile_target - $after) < abs($tile_target - [lindex $best 2])} {
          set best [list $pad_size $tap_size $after]
        }
      }
    }
    replace_cell $pad_cell [get_lib_cells */[lindex $best 0]]
    replace_cell $tap_cell [get_lib_cells */[lindex $best 1]]
    set_dont_touch $pad_cell
    set_dont_touch $tap_cell
  }
}

# Report
set means [balance::measure $taps $insertion]
set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $report [format "tile insertion delay %.3f to %.3f ns over the clock pin's slew" \
  [lindex $insertion 0 1] [lindex $insertion end 1]]
puts $report [format "%-36s %6s %8s %8s %8s %8s %5s" branch sinks built mean earliest latest pads]
set earliest {}
set latest {}
dict for {tap sinks} $taps {
  set times {}
  foreach iterm $sinks {
    set time [balance::sink_arrival $iterm $insertion]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend earliest $time
      lappend latest $time
    }
    lappend times $time
  }
  puts $report [format "%-36s %6d %8.3f %8.3f %8.3f %8.3f %5d" $tap [llength $sinks] [dict get $start $tap] \
    [dict get $means $tap] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $added $tap]]
}
set spread [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
puts $report [format "top registers from %.3f to %.3f ns, spread %.3f ns" \
  [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] $spread]
close $report
utl::info FLW 948 [format "top registers of clk within %.3f ns at the slow corner, latest branch %.3f ns" $spread $target]

# Taps of fabric_clk
# The FIFO's word gates have a tap of their own beside the registers' tap.
# The registers' branch is padded to the gated one, so that the port
# registers of the refill stream stay within the port skew.
set fabric_taps [dict create]
foreach name {fabric_clk_tap_out fabric_clk_gate_tap_out} {
  if {[$block findNet $name] ne "NULL"} {
    dict set fabric_taps $name {}
  }
}
foreach pin [all_registers -clock_pins -clock [get_clocks fabric_clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  set tap [balance::tap_of $iterm $fabric_taps]
  if {$tap ne ""} {
    dict lappend fabric_taps $tap $iterm
  }
}
dict for {tap sinks} $fabric_taps {
  if {![llength $sinks]} {
    dict unset fabric_taps $tap
  }
}
if {[dict size $fabric_taps] > 1} {
  lassign [balance::even $fabric_taps $insertion] fabric_start fabric_target fabric_added fabric_pads
  set fabric_means [balance::measure $fabric_taps $insertion]
  set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt a]
  dict for {tap sinks} $fabric_taps {
    set times [lmap iterm $sinks {balance::sink_arrival $iterm $insertion}]
    puts $report [format "%-36s %6d %8.3f %8.3f %8.3f %8.3f %5d" $tap [llength $sinks] [dict get $fabric_start $tap] \
      [dict get $fabric_means $tap] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $fabric_added $tap]]
  }
  close $report
  utl::info FLW 949 [format "%d pad buffers ahead of the taps of fabric_clk, latest branch %.3f ns" $fabric_pads $fabric_target]
}
