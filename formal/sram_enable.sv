// The released tile beside a copy whose SRAM write enable ignores the read,
// both driven as the top drives them, with refill writes free in every cycle
// but those that the tile's write rule forbids. The copy differs only when a
// registered write meets an update read, and the two tiles' outputs must be
// equal in every cycle from reset. OPEN_WRITES drops the write rule and the
// check that it implies.
module sram_enable (
  input logic        clk,
  input logic        reset_n,
  input logic        start,
  input logic [11:0] cfg_slot_map,
  input logic [79:0] op_data,
  input logic        wr_en,
  input logic [8:0]  wr_addr,
  input logic [63:0] wr_data
);

  // Reset and start as the top makes them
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

  // Cycles since the last start
  // The count saturates at 336, and a reset ends it, since the reset also
  // stops the update's reads.
  localparam logic [8:0] READ_CYCLES = 9'd336;

  logic [8:0] since_start;
  logic       update_reads;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= READ_CYCLES;
    end else if (cmd_start) begin
      since_start <= 9'd1;
    end else if (since_start != READ_CYCLES) begin
      since_start <= since_start + 9'd1;
    end
  end

  assign update_reads = cmd_start || since_start != READ_CYCLES;

  // Tiles
  logic        reference_valid;
  logic [47:0] reference_data;
  logic        reference_scan;
  logic        variant_valid;
  logic [47:0] variant_data;
  logic        variant_scan;

  ssc_tile reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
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
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .res_valid    (variant_valid),
    .res_data     (variant_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (1'b0),
    .scan_out     (variant_scan)
  );

  // Environment
  // Both tiles start in reset with the same contents in every register and
  // latch that has no reset, and both SRAM models watch the same address.
  // An update starts only when the previous one is done, and wr_en is low
  // in cycles s to s+335 of every update.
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
      assume (reference.u_clock_gate.u_cell.enable_latched == variant.u_clock_gate.u_cell.enable_latched);
      assume (reference.u_sram.u_macro.watched_address == variant.u_sram.u_macro.watched_address);
      assume (reference.u_sram.u_macro.watched_word == variant.u_sram.u_macro.watched_word);
      assume (reference.u_sram.u_macro.read_register == variant.u_sram.u_macro.read_register);
    end
    assume (reference.u_sram.u_macro.other_word == variant.u_sram.u_macro.other_word);
    assume (!(cmd_start && reference.busy));
`ifndef OPEN_WRITES
    assume (!(wr_en && update_reads));
`endif
  end

  // Compressor trees
  // As in the tile variant proof, the script cuts the partial products and
  // compressor trees out of both tiles, and their last two rows are equal
  // in both tiles whenever the trees' inputs are.
  localparam int LANE_SUM = 45;
  localparam int LANE_CARRY = 46;
  localparam int REDUCE_SUM = 18;
  localparam int REDUCE_CARRY = 19;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic same_operands;
    logic same_products;

    assign same_operands = reference.g_lane[i].coefficient == variant.g_lane[i].coefficient &&
                           reference.g_lane[i].operand == variant.g_lane[i].operand;
    assign same_products = reference.g_lane[i].u_lane.sum_register == variant.g_lane[i].u_lane.sum_register &&
                           reference.g_lane[i].u_lane.carry_register == variant.g_lane[i].u_lane.carry_register;

    always_comb begin
      if (first) begin
        assume (same_operands);
        assume (same_products);
      end
      if (same_operands) begin
        assume (reference.g_lane[i].u_lane.row[LANE_SUM] == variant.g_lane[i].u_lane.row[LANE_SUM]);
        assume (reference.g_lane[i].u_lane.row[LANE_CARRY] == variant.g_lane[i].u_lane.row[LANE_CARRY]);
      end
      assert (same_operands);
      assert (same_products);
    end
  end

  always_comb begin
    if (reference.sum_rows == variant.sum_rows && reference.carry_rows == variant.carry_rows) begin
      assume (reference.u_reduce.row[REDUCE_SUM] == variant.u_reduce.row[REDUCE_SUM]);
      assume (reference.u_reduce.row[REDUCE_CARRY] == variant.u_reduce.row[REDUCE_CARRY]);
    end
  end

  // Induction invariant
  // Every register and latch of the two tiles holds the same value. A read
  // of step n comes in cycle s+1+n, so the feeder's step counters give the
  // cycles since the start, and the write register was loaded in a cycle
  // that the write rule keeps free.
  logic same_feeder;
  logic same_tags;
  logic same_accumulator;
  logic same_writes;
  logic same_macro;
  logic [8:0] read_step;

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
                     reference.u_feeder.reduce_last == variant.u_feeder.reduce_last &&
                     reference.u_feeder.step_valid == variant.u_feeder.step_valid &&
                     reference.u_feeder.row_clear == variant.u_feeder.row_clear &&
                     reference.u_feeder.accumulate_last == variant.u_feeder.accumulate_last &&
                     reference.u_feeder.window_end == variant.u_feeder.window_end;
  assign same_accumulator = reference.u_accumulator.acc == variant.u_accumulator.acc &&
                            reference.u_accumulator.res_data == variant.u_accumulator.res_data &&
                            reference.u_accumulator.res_valid == variant.u_accumulator.res_valid &&
                            reference.u_reduce.total == variant.u_reduce.total;
  assign same_writes = reference.write_en == variant.write_en &&
                       reference.write_addr == variant.write_addr &&
                       reference.write_data == variant.write_data &&
                       reference.u_write_gate.u_cell.enable_latched == variant.u_write_gate.u_cell.enable_latched &&
                       reference.u_clock_gate.u_cell.enable_latched == variant.u_clock_gate.u_cell.enable_latched;
  assign same_macro = reference.u_sram.u_macro.watched_address == variant.u_sram.u_macro.watched_address &&
                      reference.u_sram.u_macro.watched_word == variant.u_sram.u_macro.watched_word &&
                      reference.u_sram.u_macro.read_register == variant.u_sram.u_macro.read_register;
  assign read_step = 9'(48 * reference.u_feeder.row) + 9'(12 * reference.u_feeder.point) + 9'(reference.u_feeder.group);

  always_comb begin
    assert (same_feeder);
    assert (same_tags);
    assert (same_accumulator);
    assert (same_writes);
    assert (same_macro);
    assert (!reference.u_feeder.read_en || (reference.u_feeder.row <= 3'd6 && reference.u_feeder.group <= 4'd11 &&
                                            since_start == read_step + 9'd1));
`ifndef OPEN_WRITES
    assert (!(reference.write_en && reference.read_en));
`endif
  end

  // Outputs
  always_comb begin
    assert (reference_valid == variant_valid);
    assert (reference_data == variant_data);
    assert (reference_scan == variant_scan);
  end

endmodule
