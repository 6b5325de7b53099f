// Clock gate checkers of the blend, decoder, refill FIFO and tiles
`timescale 1ns/1ps

bind ssc_blend ssc_blend_gate_checker u_power_gate_checker (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .res_valid   (res_valid),
  .select_clk  (select_clk),
  .product_clk (product_clk),
  .ring_clk    (ring_clk),
  .state_clk   (state_clk),
  .fifo_clk    (fifo_clk)
);

bind ssc_packet_decoder ssc_decoder_gate_checker u_power_gate_checker (
  .clk             (clk),
  .rst_n           (rst_n),
  .test_mode       (test_mode),
  .rd_valid        (rd_valid),
  .rd_ready        (rd_ready),
  .rd_last         (rd_last),
  .rd_flush        (rd_flush),
  .wr_en           (wr_en),
  .header_clk      (header_clk),
  .bus_clk         (bus_clk),
  .slot_clk        (slot_clk),
  .slot_valid      (slot_valid),
  .slot_valid_next (slot_valid_next),
  .slot_stale      (slot_stale),
  .slot_stale_next (slot_stale_next),
  .map_valid       (map_valid),
  .map_valid_next  (map_valid_next),
  .map_a           (map_slots_a),
  .map_a_next      (map_a_next),
  .map_b           (map_slots_b),
  .map_b_next      (map_b_next),
  .map_ready       (map_ready),
  .map_ready_next  (map_ready_next)
);

bind ssc_refill_fifo ssc_fifo_gate_checker u_power_gate_checker (
  .fabric_clk   (fabric_clk),
  .fabric_rst_n (fabric_rst_n),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .refill_valid (refill_valid),
  .refill_ready (refill_ready),
  .refill_last  (refill_last),
  .word_clk     ({g_word[7].word_clk, g_word[6].word_clk, g_word[5].word_clk, g_word[4].word_clk,
                  g_word[3].word_clk, g_word[2].word_clk, g_word[1].word_clk, g_word[0].word_clk})
);

bind ssc_tile ssc_tile_gate_power_checker u_power_gate_checker (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .wr_en     (wr_en),
  .res_valid (res_valid),
  .write_clk (write_clk),
  .gated_clk (gated_clk),
  .cmd_start (cmd_start),
  .busy      (busy),
  .read_en   (read_en),
  .tags      ({u_feeder.fetch_valid, u_feeder.fetch_first, u_feeder.fetch_last,
               u_feeder.multiply_valid, u_feeder.multiply_first, u_feeder.multiply_last,
               u_feeder.reduce_valid, u_feeder.reduce_first, u_feeder.reduce_last,
               step_valid, row_clear, u_feeder.accumulate_last, window_end}),
  .row       (u_feeder.row),
  .point     (u_feeder.point),
  .group     (u_feeder.group)
);
