// The reduction compresses the lanes' carry-save pairs to one pair with 3:2
// compressors and finishes with a carry-propagate add, so it registers the
// exact 38-bit sum of the four products. We take the carry-propagate add out
// of the accumulate loop this way, which leaves that loop with the 48-bit add,
// the saturation and the row clear.
module ssc_reduce #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic [38*LANES-1:0]   sum_rows,
  input  logic [38*LANES-1:0]   carry_rows,
  output logic signed [37:0]    total
);

  localparam int WIDTH = 38;
  localparam int ROWS  = 2 * LANES;
  localparam int NODES = 3 * ROWS - 4;

  logic [WIDTH-1:0] row [NODES];

  for (genvar i = 0; i < LANES; i++) begin : g_input
    assign row[2*i] = sum_rows[WIDTH*i+:WIDTH];
    assign row[2*i+1] = carry_rows[WIDTH*i+:WIDTH];
  end

  // 3:2 compressor tree, rows taken in order as in the lanes
  for (genvar c = 0; c < ROWS - 2; c++) begin : g_compress
    assign row[ROWS+2*c] = row[3*c] ^ row[3*c+1] ^ row[3*c+2];
    assign row[ROWS+2*c+1] = ((row[3*c] & row[3*c+1]) | (row[3*c] & row[3*c+2]) | (row[3*c+1] & row[3*c+2])) << 1;
  end

  always_ff @(posedge clk) begin
    total <= row[NODES-2] + row[NODES-1];
  end

endmodule
