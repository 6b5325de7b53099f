// Clock gate cell for the formal runs
// The gate is always open, as with SCE high. Where the real gate would hold
// the lane and reduce registers, the model reloads them from free inputs,
// which can repeat the held values. The accumulator loads only with
// step_valid, and the real gate is open then as well.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic unused_enable;

  assign unused_enable = GATE | SCE;
  assign GCLK = CLK;

endmodule
