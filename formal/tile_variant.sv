// A tile beside a copy with one change, both driven as the top drives them.
// The copy loses the reset of one feeder tag, or its datapath gate passes
// edges beyond its enable, for which GATE_OPEN selects the invariants. The
// two tiles' outputs must be equal in every cycle from reset. TILE names the
// tile's module and SLOT_MAP_BITS the width of its slot map.
module tile_variant (
  input logic                      clk,
  input logic                      reset_n,
  input logic                      start,
  input logic [`SLOT_MAP_BITS-1:0] cfg_slot_map,
  input logic [79:0]               op_data
);

  // Reset and start as the top makes them
  // The tile's reset comes through the top's synchronizer, so it is low at
  // two clock edges at least, and cmd_start is a sequencer register on the
  // same reset.
  logic rst_n;
  logic cmd_start;

  ssc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (reset_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
    end else begin
      cmd_start <= start;
    end
  end

  // Tiles
  // Refill writes are tied off, because the SRAM model returns free data on
  // every read, the same in both tiles.
  logic        reference_valid;
  logic [47:0] reference_data;
  logic        reference_scan;
  logic        variant_valid;
  logic [47:0] variant_data;
  logic        variant_scan;

  `TILE reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (1'b0),
    .wr_addr      ('0),
    .wr_data      (64'd0),
    .res_valid    (reference_valid),
    .res_data     (reference_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (1'b0),
    .scan_out     (reference_scan)
  );

  ssc_tile_variant variant (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (1'b0),
    .wr_addr      ('0),
    .wr_data      (64'd0),
    .res_valid    (variant_valid),
    .res_data     (variant_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (1'b0),
    .scan_out     (variant_scan)
  );

  // Environment
  // Both tiles start in reset with the same contents in every register and
  // latch that has no reset. An update starts only when the previous one is
  // done.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!reset_n);
      assume (reference.u_reduce.total == variant.u_reduce.total);
      assume (reference.u_accumulator.acc == variant.u_accumulator.acc);
      assume (reference.u_accumulator.res_data == variant.u_accumulator.res_data);
      assume (reference.write_addr == variant.write_addr);
      assume (reference.write_data == variant.write_data);
      assume (reference.u_write_gate.u_cell.enable_latched == variant.u_write_gate.u_cell.enable_latched);
`ifndef GATE_OPEN
      assume (reference.u_clock_gate.u_cell.enable_latched == variant.u_clock_gate.u_cell.enable_latched);
`endif
    end
    assume (reference.read_data == variant.read_data);
    assume (!(cmd_start && reference.busy));
  end

  // Compressor trees
  // The script cuts the partial products and compressor trees of the lanes
  // and of the reduction out of both tiles, leaving their registers and the
  // reduction's final adder. The trees' last two rows are then free, and
  // are equal in both tiles whenever the trees' inputs are.
  localparam int LANE_SUM = 45;
  localparam int LANE_CARRY = 46;
  localparam int REDUCE_SUM = 18;
  localparam int REDUCE_CARRY = 19;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    always_comb begin
      if (first) begin
        assume (reference.g_lane[i].coefficient == variant.g_lane[i].coefficient);
        assume (reference.g_lane[i].operand == variant.g_lane[i].operand);
        assume (reference.g_lane[i].u_lane.sum_register == variant.g_lane[i].u_lane.sum_register);
        assume (reference.g_lane[i].u_lane.carry_register == variant.g_lane[i].u_lane.carry_register);
      end
      if (reference.g_lane[i].coefficient == variant.g_lane[i].coefficient &&
          reference.g_lane[i].operand == variant.g_lane[i].operand) begin
        assume (reference.g_lane[i].u_lane.row[LANE_SUM] == variant.g_lane[i].u_lane.row[LANE_SUM]);
        assume (reference.g_lane[i].u_lane.row[LANE_CARRY] == variant.g_lane[i].u_lane.row[LANE_CARRY]);
      end
    end
  end

  always_comb begin
    if (reference.sum_rows == variant.sum_rows && reference.carry_rows == variant.carry_rows) begin
      assume (reference.u_reduce.row[REDUCE_SUM] == variant.u_reduce.row[REDUCE_SUM]);
      assume (reference.u_reduce.row[REDUCE_CARRY] == variant.u_reduce.row[REDUCE_CARRY]);
    end
  end

  // Induction invariant
  // The feeders and accumulators hold the same state, except that the tag
  // whose reset the copy drops may differ in reset until the first edge.
  logic same_feeder;
  logic same_tags;
  logic same_accumulator;

  assign same_feeder = reference.u_feeder.read_en == variant.u_feeder.read_en &&
                       reference.u_feeder.read_addr == variant.u_feeder.read_addr &&
                       reference.u_feeder.slot_map == variant.u_feeder.slot_map &&
                       reference.u_feeder.row == variant.u_feeder.row &&
                       reference.u_feeder.point == variant.u_feeder.point &&
                       reference.u_feeder.group == variant.u_feeder.group &&
                       reference.u_feeder.busy == variant.u_feeder.busy;
  assign same_tags = reference.u_feeder.fetch_valid == variant.u_feeder.fetch_valid &&
                     reference.u_feeder.fetch_first == variant.u_feeder.fetch_first &&
                     reference.u_feeder.fetch_last == variant.u_feeder.fetch_last &&
                     reference.u_feeder.multiply_valid == variant.u_feeder.multiply_valid &&
                     reference.u_feeder.multiply_first == variant.u_feeder.multiply_first &&
                     reference.u_feeder.multiply_last == variant.u_feeder.multiply_last &&
                     reference.u_feeder.reduce_valid == variant.u_feeder.reduce_valid &&
                     reference.u_feeder.reduce_first == variant.u_feeder.reduce_first &&
                     reference.u_feeder.step_valid == variant.u_feeder.step_valid &&
                     reference.u_feeder.row_clear == variant.u_feeder.row_clear &&
                     reference.u_feeder.accumulate_last == variant.u_feeder.accumulate_last;
  assign same_accumulator = reference.u_accumulator.acc == variant.u_accumulator.acc &&
                            reference.u_accumulator.res_data == variant.u_accumulator.res_data &&
                            reference.u_accumulator.res_valid == variant.u_accumulator.res_valid;

  always_comb begin
    assert (same_feeder);
    assert (same_tags);
    assert (reference.u_feeder.reduce_last == variant.u_feeder.reduce_last || !rst_n);
    assert (reference.u_feeder.window_end == variant.u_feeder.window_end || !rst_n);
    assert (same_accumulator);
    assert (!reference.write_en && !variant.write_en);
    assert (reference.u_write_gate.u_cell.enable_latched == variant.u_write_gate.u_cell.enable_latched);
  end

  // Datapath registers
  // With the gate held open the copy also loads them between updates, so
  // they are equal only in the cycles in which the next stage reads them.
  // The reference's gate is open in every cycle that holds a step.
  logic reference_steps;

  assign reference_steps = reference.u_feeder.read_en || reference.u_feeder.fetch_valid ||
                           reference.u_feeder.multiply_valid || reference.u_feeder.reduce_valid ||
                           reference.step_valid || reference.window_end;

  always_comb begin
    assert (!reference_steps || reference.busy);
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane_state
    logic same_operands;
    logic same_products;

    assign same_operands = reference.g_lane[i].coefficient == variant.g_lane[i].coefficient &&
                           reference.g_lane[i].operand == variant.g_lane[i].operand;
    assign same_products = reference.g_lane[i].u_lane.sum_register == variant.g_lane[i].u_lane.sum_register &&
                           reference.g_lane[i].u_lane.carry_register == variant.g_lane[i].u_lane.carry_register;

    always_comb begin
`ifdef GATE_OPEN
      assert (!reference.u_feeder.multiply_valid || same_operands);
      assert (!reference.u_feeder.reduce_valid || same_products);
`else
      assert (same_operands);
      assert (same_products);
`endif
    end
  end

  always_comb begin
`ifdef GATE_OPEN
    assert (!reference.step_valid || reference.u_reduce.total == variant.u_reduce.total);
`else
    assert (reference.u_reduce.total == variant.u_reduce.total);
    assert (reference.u_clock_gate.u_cell.enable_latched == variant.u_clock_gate.u_cell.enable_latched);
`endif
  end

  // Outputs
  always_comb begin
    assert (reference_valid == variant_valid);
    assert (reference_data == variant_data);
    assert (reference_scan == variant_scan);
  end

endmodule
