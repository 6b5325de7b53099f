# Ready-edge patch of the refill FIFO
# refill_ready and write_side_up move from the write side's reset to the
# fabric reset, and take the write side's reset as data, so that a compute
# reset reaches them at the next fabric_clk edge. One NAND and one inverter
# from the spares make the ready's next state.

# Nets read from the start layout: bit, register, pin
set patch_bindings {
  {ready_next   u_refill_fifo.refill_ready  D}
  {write_up     u_refill_fifo.write_side_up RESET_B}
  {packet_up    u_refill_fifo.in_packet     RESET_B}
}

# Spare cells: name, type, pins and their bits
set patch_cells {
  {ready_nand sg13g2_nand2_1 {A ready_next B write_up Y ready_low}}
  {ready_inv  sg13g2_inv_1   {A ready_low Y ready_in}}
}

# Register pins moved to a bit
set patch_pins {
  {u_refill_fifo.refill_ready  D       ready_in}
  {u_refill_fifo.refill_ready  RESET_B packet_up}
  {u_refill_fifo.write_side_up D       write_up}
  {u_refill_fifo.write_side_up RESET_B packet_up}
}
