# Balance the taps, then time the ports against the built tree and repair

# Taps left without a tree
# The tree builder leaves a tap of ten registers or fewer as it is, which
# breaks the library's fanout limit of 8 on the tap's buffer. Such a tap's
# registers are split, by x, into groups of at most CTS_CLUSTER_SIZE, each
# behind a buffer of its own, before the taps are balanced.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(CTS_CLUSTER_SIZE)
foreach net [$block getNets] {
  if {![string match clk_*tap_*_out [$net getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $limit} {
    continue
  }
  set loads [lsort -integer -index 1 [lmap iterm $loads {list $iterm [[[$iterm getInst] getBBox] xMin]}]]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  unset_dont_touch [get_nets [$net getName]]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins [lmap entry $group {
      set iterm [lindex $entry 0]
      get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }]
    set xs [lmap entry $group {[[[lindex $entry 0] getInst] getBBox] xMin}]
    set ys [lmap entry $group {[[[lindex $entry 0] getInst] getBBox] yMin}]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
    insert_buffer -load_pins $pins -buffer_cell $::env(TOP_TAP_BUFFER) -location [list $x $y] \
      -buffer_name [$net getName]_split -net_name [$net getName]_split
  }
  utl::info FLW 985 "[$net getName]: [llength $loads] registers split over $groups buffers"
}

source $::env(TOP_FLOW_DIR)/balance_tree.tcl
detailed_placement

# Port buffers
# Every port that switches must meet a buffer before any logic, and repair
# takes out or rebuilds buffers that gain no time, port buffers too. A port
# that has lost its buffer gets a new one, and all of them stay as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  set loads [lmap iterm $iterms {$iterm getInst}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    set_dont_touch [get_cells [[lindex $loads 0] getName]]
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(TOP_PORT_BUFFER) \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffered]
  set_dont_touch $buffer
  utl::info FLW 949 "new buffer at port [$bterm getName]"
}

# Constraints again
# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
