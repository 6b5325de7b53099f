// Two packet decoders of the error-mask ECO on one stream, one of which loads
// a free bit into header_bank for the headers named by the proof's variant.
// Their outputs must never differ, so header_bank is read only where the
// variant keeps it.
module error_mask_bank (
  input logic        clk,
  input logic        rst_n,
  input logic        rd_valid,
  input logic        rd_last,
  input logic        rd_flush,
  input logic [63:0] rd_data,
  input logic        run_valid,
  input logic        run_bank,
  input logic        last_valid,
  input logic        last_bank,
  input logic        fill_valid,
  input logic        fill_bank,
  input logic        wr_grant,
  input logic        bank_junk
);

  typedef struct packed {
    logic        rd_ready;
    logic [5:0]  wr_en;
    logic [8:0]  wr_addr;
    logic [63:0] wr_data;
    logic [11:0] map_slots_a;
    logic [11:0] map_slots_b;
    logic [1:0]  map_ready;
    logic        state_clear;
    logic [3:0]  stat_error;
  } outputs_t;

  outputs_t design_out;
  outputs_t junk_out;

  ssc_packet_decoder u_design (
    .clk, .rst_n, .test_mode(1'b0), .rd_valid, .rd_last, .rd_flush, .rd_data, .rd_ready(design_out.rd_ready),
    .run_valid, .run_bank, .last_valid, .last_bank, .fill_valid, .fill_bank, .wr_grant,
    .wr_en(design_out.wr_en), .wr_addr(design_out.wr_addr), .wr_data(design_out.wr_data),
    .map_slots_a(design_out.map_slots_a), .map_slots_b(design_out.map_slots_b),
    .map_ready(design_out.map_ready), .state_clear(design_out.state_clear),
    .stat_error(design_out.stat_error)
  );

  ssc_packet_decoder_junk u_junk (
    .clk, .rst_n, .test_mode(1'b0), .rd_valid, .rd_last, .rd_flush, .rd_data, .rd_ready(junk_out.rd_ready),
    .run_valid, .run_bank, .last_valid, .last_bank, .fill_valid, .fill_bank, .wr_grant, .bank_junk,
    .wr_en(junk_out.wr_en), .wr_addr(junk_out.wr_addr), .wr_data(junk_out.wr_data),
    .map_slots_a(junk_out.map_slots_a), .map_slots_b(junk_out.map_slots_b),
    .map_ready(junk_out.map_ready), .state_clear(junk_out.state_clear),
    .stat_error(junk_out.stat_error)
  );

  // Both start in reset, and the write-data register, which has no reset,
  // starts equal in both
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (design_out.wr_data == junk_out.wr_data);
    end
  end

  // Induction invariant: both copies hold the same state, but for the bank
  // bit of a header that the proof frees, and with free bits on error clears
  // also for the flags
  logic same_state;

  assign same_state = u_design.state == u_junk.state && u_design.header_type == u_junk.header_type &&
                      u_design.header_tile == u_junk.header_tile && u_design.header_slot == u_junk.header_slot &&
                      u_design.header_map == u_junk.header_map && u_design.header_last == u_junk.header_last &&
                      u_design.payload_count == u_junk.payload_count &&
                      u_design.payload_addr == u_junk.payload_addr && u_design.slot_valid == u_junk.slot_valid &&
                      u_design.slot_stale == u_junk.slot_stale && u_design.map_valid == u_junk.map_valid &&
                      u_design.refill_done == u_junk.refill_done;

  always_ff @(posedge clk) begin
    if (!first) begin
      assert (same_state);
`ifdef ERROR_CLEARS
      assert (u_design.header_type != 4'd2 || u_design.header_bank == u_junk.header_bank);
`else
      assert (u_design.header_type != 4'd2 && u_design.header_type != 4'd4 ||
              u_design.header_bank == u_junk.header_bank);
`endif
    end
  end

  // With free bits on error clears too, only the flags may differ
  always_ff @(posedge clk) begin
    if (!first) begin
`ifdef ERROR_CLEARS
      assert (design_out.rd_ready == junk_out.rd_ready);
      assert (design_out.wr_en == junk_out.wr_en);
      assert (design_out.wr_addr == junk_out.wr_addr);
      assert (design_out.wr_data == junk_out.wr_data);
      assert (design_out.map_slots_a == junk_out.map_slots_a);
      assert (design_out.map_slots_b == junk_out.map_slots_b);
      assert (design_out.map_ready == junk_out.map_ready);
      assert (design_out.state_clear == junk_out.state_clear);
`else
      assert (design_out == junk_out);
`endif
    end
  end

endmodule
