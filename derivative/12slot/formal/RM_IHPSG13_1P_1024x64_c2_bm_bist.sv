// SRAM macro for the tile_variant proof
// The read data is an undriven net, which the proof flow turns into a free
// value on every cycle. It is a net rather than a variable, since the
// front end gives an undriven variable a separate unknown at every reader,
// and the proof must hold one value equal in both tiles.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  wire [63:0] read_value;

  assign A_DOUT = read_value;

endmodule
