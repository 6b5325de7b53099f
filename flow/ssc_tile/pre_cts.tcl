# SRAM clock ahead of the coefficient registers

# The coefficient registers take the SRAM's read data, so their clock must
# not come earlier than the SRAM's. A negative latency on the SRAM's clock
# pin asks the tree to reach it that much before the registers. The tree
# builds the latency into its buffers and then removes it from the pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
  }
}
set_clock_latency -$::env(TILE_SRAM_CLOCK_LEAD) [get_pins [$sram getName]/$::env(TILE_SRAM_CLOCK)]

source $::env(TOOL_CTS_TCL)
