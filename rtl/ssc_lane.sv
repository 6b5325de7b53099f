// A lane multiplies a Q2.14 coefficient by a Q0.19 operand into a registered
// carry-save pair. We form the Baugh-Wooley partial products, add their sign
// constant as one more row and reduce the rows with 3:2 compressors. Every row
// is 38 bits and all sums are taken modulo 2^38, which is exact because the
// sum of a tile's four products fits in 38 bits signed.
module ssc_lane (
  input  logic        clk,
  input  logic [15:0] coefficient,
  input  logic [19:0] operand,
  output logic [37:0] sum_row,
  output logic [37:0] carry_row
);

  localparam int WIDTH = 38;
  localparam int ROWS  = 17;
  localparam int NODES = 3 * ROWS - 4;

  // Bits 15 and 19 undo the inverted sign terms of rows 0 to 15, and bits 35
  // to 37 are -2^35 modulo 2^38.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = (38'd1 << 15) | (38'd1 << 19) | (38'd7 << 35);

  logic [WIDTH-1:0] row [NODES];

  // Partial products of coefficient bits 0 to 14
  for (genvar i = 0; i < 15; i++) begin : g_product
    assign row[i] = {18'd0, ~(coefficient[i] & operand[19]), operand[18:0] & {19{coefficient[i]}}} << i;
  end

  // Coefficient sign bit
  assign row[15] = {18'd0, coefficient[15] & operand[19], ~(operand[18:0] & {19{coefficient[15]}})} << 15;

  assign row[16] = SIGN_CONSTANT;

  // 3:2 compressor tree
  // Compressor c takes rows 3c to 3c+2 and appends its sum and carry rows, so
  // the rows are used in the order they appear and the last two are left.
  for (genvar c = 0; c < ROWS - 2; c++) begin : g_compress
    assign row[ROWS+2*c] = row[3*c] ^ row[3*c+1] ^ row[3*c+2];
    assign row[ROWS+2*c+1] = ((row[3*c] & row[3*c+1]) | (row[3*c] & row[3*c+2]) | (row[3*c+1] & row[3*c+2])) << 1;
  end

  // Output register
  // With this order of compressors the sum row always has bits 36 and 37 set,
  // and the carry row always has bits 0 to 4 and 37 clear. We register only
  // the other bits, so synthesis is not left with constant registers.
  logic [35:0] sum_register;
  logic [36:5] carry_register;

  always_ff @(posedge clk) begin
    sum_register <= row[NODES-2][35:0];
    carry_register <= row[NODES-1][36:5];
  end

  assign sum_row = {2'b11, sum_register};
  assign carry_row = {1'b0, carry_register, 5'd0};

endmodule
