// Coefficient SRAM, one port shared by the feeder's reads and refill writes
module ssc_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             read_en,
  input  logic [8:0]       read_addr,
  input  logic             write_en,
  input  logic [8:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [8:0]  address;
  logic [63:0] macro_din;
  logic [63:0] macro_dout;

  // Port select
  // A read wins over a write. The two never meet in normal use because the
  // top keeps refill writes away from an update's reads.
  assign address = read_en ? read_addr : write_addr;

  always_comb begin
    macro_din = '0;
    macro_din[WIDTH-1:0] = write_data;
  end

  assign read_data = macro_dout[WIDTH-1:0];

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_en | write_en),
    .A_WEN       (write_en & ~read_en),
    .A_REN       (read_en),
    .A_ADDR      (address),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
