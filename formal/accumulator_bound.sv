// Range proof of the tile accumulator
module accumulator_bound #(
  parameter int LIMIT_EXPONENT = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_start,
  input  logic [11:0] cfg_slot_map,
  input  logic [79:0] op_data
);

  // Bounds
  // A group sum is at most 2^36, but we carry 5 * 2^34 per step because z3
  // closes the looser bound in seconds and the exact one not in minutes.
  // Twelve steps of 5 * 2^34 are 15 * 2^36, still below 2^40.
  localparam logic signed [48:0] LIMIT = 49'sd1 <<< LIMIT_EXPONENT;
  localparam logic signed [48:0] PRODUCT_LIMIT = 49'sd1 <<< 34;
  localparam logic signed [48:0] STEP_LIMIT = 49'sd5 <<< 34;
  localparam logic signed [48:0] WINDOW_LIMIT = 12 * STEP_LIMIT;

  logic        res_valid;
  logic [47:0] res_data;
  logic        scan_out;

  // Refill writes are tied off, because the SRAM model returns free data on
  // every read.
  ssc_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (1'b0),
    .wr_addr      (9'd0),
    .wr_data      (64'd0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out)
  );

  function automatic logic bounded(input logic signed [48:0] value, input logic signed [48:0] limit);
    return value <= limit && value >= -limit;
  endfunction

  // Environment
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    assume (!(cmd_start && dut.busy));
  end

  // Group of each step in flight
  logic [3:0] fetch_group;
  logic [3:0] multiply_group;
  logic [3:0] reduce_group;
  logic [3:0] step_group;

  always_ff @(posedge clk) begin
    fetch_group <= dut.u_feeder.group;
    multiply_group <= fetch_group;
    reduce_group <= multiply_group;
    step_group <= reduce_group;
  end

  // The accumulator has no reset, so its range only counts after the first
  // accumulate step.
  logic acc_written = 1'b0;

  always_ff @(posedge clk) begin
    if (dut.step_valid) begin
      acc_written <= 1'b1;
    end
  end

  logic               read_en;
  logic [3:0]         group;
  logic               fetch_valid;
  logic               fetch_first;
  logic               multiply_valid;
  logic               multiply_first;
  logic               reduce_valid;
  logic               reduce_first;
  logic               step_valid;
  logic               row_clear;
  logic signed [48:0] group_sum;
  logic signed [48:0] accumulator;
  logic signed [48:0] total;
  logic signed [48:0] partial_limit;

  assign read_en = dut.u_feeder.read_en;
  assign group = dut.u_feeder.group;
  assign fetch_valid = dut.u_feeder.fetch_valid;
  assign fetch_first = dut.u_feeder.fetch_first;
  assign multiply_valid = dut.u_feeder.multiply_valid;
  assign multiply_first = dut.u_feeder.multiply_first;
  assign reduce_valid = dut.u_feeder.reduce_valid;
  assign reduce_first = dut.u_feeder.reduce_first;
  assign step_valid = dut.step_valid;
  assign row_clear = dut.row_clear;
  assign group_sum = dut.group_sum;
  assign accumulator = dut.u_accumulator.acc;
  assign total = dut.u_accumulator.total;
  assign partial_limit = STEP_LIMIT * $signed({1'b0, step_group});

  // Step order
  // Every step except a window's first follows the previous group one stage
  // further down the pipeline.
  always_comb begin
    assert (group <= 4'd11);
    assert (!read_en || group == 4'd0 || (fetch_valid && fetch_group + 1'b1 == group));

    assert (!fetch_valid || (fetch_group <= 4'd11 && fetch_first == (fetch_group == 4'd0)));
    assert (!fetch_valid || fetch_first || (multiply_valid && multiply_group + 1'b1 == fetch_group));

    assert (!multiply_valid || (multiply_group <= 4'd11 && multiply_first == (multiply_group == 4'd0)));
    assert (!multiply_valid || multiply_first || (reduce_valid && reduce_group + 1'b1 == multiply_group));

    assert (!reduce_valid || (reduce_group <= 4'd11 && reduce_first == (reduce_group == 4'd0)));
    assert (!reduce_valid || reduce_first || (step_valid && step_group + 1'b1 == reduce_group));

    assert (!step_valid || (step_group <= 4'd11 && row_clear == (step_group == 4'd0)));
  end

  // Lane products and group sums
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic signed [37:0] product;

    assign product = dut.sum_rows[38*i+:38] + dut.carry_rows[38*i+:38];

    always_comb begin
      assert (!reduce_valid || bounded(product, PRODUCT_LIMIT));
    end
  end

  always_comb begin
    assert (!step_valid || bounded(group_sum, STEP_LIMIT));
  end

  // Accumulator range
  // Before step k of a window the accumulator holds groups 0 to k-1.
  always_comb begin
    assert (!step_valid || row_clear || bounded(accumulator, partial_limit));
    assert (!acc_written || bounded(accumulator, WINDOW_LIMIT));
    assert (!acc_written || (accumulator < LIMIT && accumulator > -LIMIT));
  end

  // Saturation never selected
  always_comb begin
    assert (!(acc_written || step_valid) || total[48] == total[47]);
  end

endmodule
