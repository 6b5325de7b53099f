// SRAM enable states at every clock edge of the macro, bound into the SRAM wrapper
`timescale 1ns/1ps

module ssc_sram_power_probe (
  input logic clk,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);

  longint edges = 0;
  longint unknown = 0;
  longint state_count [8] = '{default: 0};

  // The pins are read before the edge's nonblocking updates, so each edge sees the
  // values that the macro samples. States are indexed {A_MEN, A_WEN, A_REN}.
  always @(posedge clk) begin
    edges++;
    if ($isunknown({memory_enable, write_enable, read_enable})) unknown++;
    else state_count[{memory_enable, write_enable, read_enable}]++;
  end

  final begin
    string counts;
    counts = "";
    for (int state = 0; state < 8; state++) counts = {counts, $sformatf(" %03b=%0d", state[2:0], state_count[state])};
    $display("sram_power: %m time_ns=%0.3f edges=%0d unknown=%0d A_MEN.A_WEN.A_REN%s", $realtime, edges, unknown, counts);
  end

endmodule

bind ssc_sram ssc_sram_power_probe u_power_probe (
  .clk           (u_macro.A_CLK),
  .memory_enable (u_macro.A_MEN),
  .write_enable  (u_macro.A_WEN),
  .read_enable   (u_macro.A_REN)
);
