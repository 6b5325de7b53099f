// Top level of the Bellingham-SSC engine
module ssc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        sens_valid,
  output logic        sens_ready,
  input  logic [19:0] sens_data,
  input  logic        wgt_valid,
  output logic        wgt_ready,
  input  logic [16:0] wgt_data,
  input  logic        wgt_bank,

  output logic        act_valid,
  input  logic        act_ready,
  output logic [19:0] act_data,
  output logic [3:0]  stat_error,

  input  logic        refill_valid,
  output logic        refill_ready,
  input  logic        refill_last,
  input  logic [63:0] refill_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int TILES = 6;

  // Compute reset
  logic rst_sync_n;

  ssc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // Refill FIFO and packet decoder
  logic        rd_valid;
  logic        rd_ready;
  logic [63:0] rd_data;
  logic        rd_last;
  logic        rd_flush;
  logic        run_valid;
  logic        run_bank;
  logic        last_valid;
  logic        last_bank;
  logic        fill_valid;
  logic        fill_bank;
  logic        wr_grant;
  logic [5:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [11:0] map_slots_a;
  logic [11:0] map_slots_b;
  logic [1:0]  map_ready;
  logic        state_clear;

  ssc_refill_fifo u_refill_fifo (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .refill_valid (refill_valid),
    .refill_last  (refill_last),
    .refill_data  (refill_data),
    .refill_ready (refill_ready),
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_last      (rd_last),
    .rd_flush     (rd_flush)
  );

  ssc_packet_decoder u_packet_decoder (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_mode   (test_mode),
    .rd_valid    (rd_valid),
    .rd_last     (rd_last),
    .rd_flush    (rd_flush),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .run_valid   (run_valid),
    .run_bank    (run_bank),
    .last_valid  (last_valid),
    .last_bank   (last_bank),
    .fill_valid  (fill_valid),
    .fill_bank   (fill_bank),
    .wr_grant    (wr_grant),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .map_slots_a (map_slots_a),
    .map_slots_b (map_slots_b),
    .map_ready   (map_ready),
    .state_clear (state_clear),
    .stat_error  (stat_error)
  );

  // Input stage and sequencer
  logic                   fill_complete;
  logic                   fill_near;
  logic                   active_select;
  logic                   states_zero;
  logic [1:0][47:0][19:0] operand;
  logic [3:0][16:0]       weight;
  logic                   cmd_start;
  logic [11:0]            cfg_slot_map;
  logic                   step_valid;
  logic [3:0]             step_group;
  logic                   fifo_empty;
  logic                   state_write;
  logic [4:0]             state_index;
  logic [19:0]            state_data;

  ssc_input_stage u_input_stage (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .sens_valid    (sens_valid),
    .sens_ready    (sens_ready),
    .sens_data     (sens_data),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .wgt_bank      (wgt_bank),
    .swap          (cmd_start),
    .state_clear   (state_clear),
    .state_write   (state_write),
    .state_index   (state_index),
    .state_data    (state_data),
    .fill_complete (fill_complete),
    .fill_near     (fill_near),
    .fill_valid    (fill_valid),
    .fill_bank     (fill_bank),
    .active_select (active_select),
    .states_zero   (states_zero),
    .operand       (operand),
    .weight        (weight)
  );

  ssc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .fill_complete (fill_complete),
    .fill_near     (fill_near),
    .fill_bank     (fill_bank),
    .map_ready     (map_ready),
    .map_slots_a   (map_slots_a),
    .map_slots_b   (map_slots_b),
    .fifo_empty    (fifo_empty),
    .state_write   (state_write),
    .state_index   (state_index),
    .cmd_start     (cmd_start),
    .cfg_slot_map  (cfg_slot_map),
    .step_valid    (step_valid),
    .step_group    (step_group),
    .wr_grant      (wr_grant),
    .run_valid     (run_valid),
    .run_bank      (run_bank),
    .last_valid    (last_valid),
    .last_bank     (last_bank)
  );

  // Operand broadcast
  logic [79:0] op_data;

  ssc_broadcast u_broadcast (
    .clk           (clk),
    .step_group    (step_group),
    .active_select (active_select),
    .states_zero   (states_zero),
    .operand       (operand),
    .op_data       (op_data)
  );

  // Tiles
  logic [TILES-1:0]       res_valid;
  logic [TILES-1:0][47:0] res_data;

  ssc_tile u_tile0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (wr_en[0]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0])
  );

  ssc_tile u_tile1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (wr_en[1]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1])
  );

  ssc_tile u_tile2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (wr_en[2]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2])
  );

  ssc_tile u_tile3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (wr_en[3]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3])
  );

  ssc_tile u_tile4 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (wr_en[4]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .res_valid    (res_valid[4]),
    .res_data     (res_data[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[4]),
    .scan_out     (scan_out[4])
  );

  ssc_tile u_tile5 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .cmd_start    (cmd_start),
    .cfg_slot_map (cfg_slot_map),
    .op_data      (op_data),
    .wr_en        (wr_en[5]),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .res_valid    (res_valid[5]),
    .res_data     (res_data[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5]),
    .scan_out     (scan_out[5])
  );

  // The top's own chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[11:TILES];
  assign scan_out[11:TILES] = '0;

  // Blend and actuator FIFO
  ssc_blend u_blend (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_mode   (test_mode),
    .res_valid   (res_valid[0]),
    .res_data    (res_data),
    .weight      (weight),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .fifo_empty  (fifo_empty),
    .state_write (state_write),
    .state_index (state_index),
    .state_data  (state_data)
  );

  // Checks
  a_tiles_lockstep: assert property (@(posedge clk iff rst_sync_n)
    |res_valid |-> &res_valid);
  a_no_write_in_reads: assert property (@(posedge clk iff rst_sync_n)
    cmd_start || step_valid |-> wr_en == '0);

endmodule
