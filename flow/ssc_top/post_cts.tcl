# Balance the taps, then time the ports against the built tree and repair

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
