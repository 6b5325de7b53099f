// Reset synchronizer: asserts at once, releases after two edges of clk.
// In test mode the raw reset passes straight through, so the tester
// controls every register's reset.
module ssc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
