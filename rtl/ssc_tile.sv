// After cmd_start the feeder reads one coefficient word a cycle for 336
// cycles, and each word meets the four operand entries broadcast for the same
// step. The lanes multiply, the reduction adds the four products, and the
// accumulator sums each window of 12 steps and hands the result to the top.
// The datapath runs on a gated clock that is open only while an update is in
// flight, and the refill write register on one that is open only when the
// tile is written.
module ssc_tile #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cmd_start,
  input  logic [11:0]           cfg_slot_map,
  input  logic [20*LANES-1:0]   op_data,
  input  logic                  wr_en,
  input  logic [8:0]            wr_addr,
  input  logic [16*LANES-1:0]   wr_data,
  output logic                  res_valid,
  output logic [47:0]           res_data,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  scan_in,
  output logic                  scan_out
);

  logic                  gated_clk;
  logic                  busy;
  logic                  read_en;
  logic [8:0]            read_addr;
  logic [16*LANES-1:0]   read_data;
  logic                  step_valid;
  logic                  row_clear;
  logic                  window_end;
  logic [38*LANES-1:0]   sum_rows;
  logic [38*LANES-1:0]   carry_rows;
  logic signed [37:0]    group_sum;

  logic                  write_en;
  logic [8:0]            write_addr;
  logic [16*LANES-1:0]   write_data;

  // Scan chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = scan_en ^ scan_in;
  assign scan_out = 1'b0;

  // Refill write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= wr_en;
    end
  end

  logic write_clk;

  ssc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (wr_en) begin
      write_addr <= wr_addr;
      write_data <= wr_data;
    end
  end

  // Feeder and SRAM
  ssc_feeder #(
    .LANES (LANES)
  ) u_feeder (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .step_valid   (step_valid),
    .row_clear    (row_clear),
    .window_end   (window_end),
    .busy         (busy)
  );

  ssc_sram #(
    .WIDTH (16 * LANES)
  ) u_sram (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Datapath clock
  // cmd_start joins busy so that the edge at the end of the start cycle is
  // passed as well.
  ssc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | cmd_start),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Lanes
  // The coefficient register is the only load on the SRAM outputs, because
  // the read leaves little of the cycle for anything else.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [15:0] coefficient;
    logic [19:0] operand;

    always_ff @(posedge gated_clk) begin
      coefficient <= read_data[16*i+:16];
      operand <= op_data[20*i+:20];
    end

    ssc_lane u_lane (
      .clk         (gated_clk),
      .coefficient (coefficient),
      .operand     (operand),
      .sum_row     (sum_rows[38*i+:38]),
      .carry_row   (carry_rows[38*i+:38])
    );
  end

  ssc_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk        (gated_clk),
    .sum_rows   (sum_rows),
    .carry_rows (carry_rows),
    .total      (group_sum)
  );

  ssc_accumulator u_accumulator (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst_n      (rst_n),
    .step_valid (step_valid),
    .row_clear  (row_clear),
    .window_end (window_end),
    .sum        (group_sum),
    .res_valid  (res_valid),
    .res_data   (res_data)
  );

  // Interface rules
  // The update reads in s+1 to s+336, so a registered write in one of those
  // cycles means wr_en was high in s to s+335. Both rules hold only once the
  // reset has been seen, since the registers start at random.
  assert property (@(posedge clk) !rst_n || !(write_en && read_en))
    else $error("wr_en high in the cycles s to s+335 of an update");

  assert property (@(posedge clk) !rst_n || !(cmd_start && busy))
    else $error("cmd_start while the previous update is busy");

endmodule
