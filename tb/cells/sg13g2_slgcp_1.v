// Simulation model of the kit's clock gate for the project's own runs.
// The enable is caught by a latch that is open while the clock is low.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
