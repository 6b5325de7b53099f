// The feeder walks the update's steps by local row j, then grid point g, then
// group k, and presents step n's word address 84*slot[g] + 12*j + k from its
// address register in cycle s+1+n. Each step's tags follow its data down the
// pipeline, so the accumulator gets step valid and row clear in s+5+n and the
// window end one cycle after the window's last step. Busy holds the datapath
// clock gate open until the last window's result has been taken.
module ssc_feeder #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_start,
  input  logic [11:0] cfg_slot_map,
  output logic        read_en,
  output logic [8:0]  read_addr,
  output logic        step_valid,
  output logic        row_clear,
  output logic        window_end,
  output logic        busy
);

  localparam int GROUPS     = 48 / LANES;
  localparam int SLOT_WORDS = 7 * GROUPS;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [11:0]           slot_map;
  logic [2:0]            row;
  logic [1:0]            point;
  logic [GROUP_BITS-1:0] group;

  logic                  last_group;
  logic                  last_point;
  logic                  last_row;
  logic                  last_step;
  logic [2:0]            row_next;
  logic [1:0]            point_next;
  logic [GROUP_BITS-1:0] group_next;

  logic [11:0]           window_map;
  logic [1:0]            window_point;
  logic [2:0]            window_row;
  logic [2:0]            window_slot;
  logic [8:0]            window_address;

  // Step order
  assign last_group = group == GROUP_BITS'(GROUPS - 1);
  assign last_point = point == 2'd3;
  assign last_row = row == 3'd6;
  assign last_step = last_group & last_point & last_row;

  assign group_next = last_group ? '0 : group + 1'b1;
  assign point_next = last_group ? point + 1'b1 : point;
  assign row_next = (last_group & last_point) ? (last_row ? 3'd0 : row + 1'b1) : row;

  // First word of the next window
  // At cmd_start the map comes straight from the port, because the captured
  // copy is not there until the next cycle.
  assign window_map = cmd_start ? cfg_slot_map : slot_map;
  assign window_point = cmd_start ? 2'd0 : point_next;
  assign window_row = cmd_start ? 3'd0 : row_next;
  assign window_slot = window_map[3*window_point+:3];
  assign window_address = 9'(window_slot * SLOT_WORDS) + 9'(window_row * GROUPS);

  // Address register and step counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= '0;
      slot_map <= '0;
      row <= '0;
      point <= '0;
      group <= '0;
    end else if (cmd_start) begin
      read_en <= 1'b1;
      read_addr <= window_address;
      slot_map <= cfg_slot_map;
      row <= '0;
      point <= '0;
      group <= '0;
    end else if (read_en) begin
      read_en <= !last_step;
      read_addr <= last_group ? window_address : read_addr + 1'b1;
      row <= row_next;
      point <= point_next;
      group <= group_next;
    end
  end

  // Step tags along the datapath
  logic fetch_valid;
  logic fetch_first;
  logic fetch_last;
  logic multiply_valid;
  logic multiply_first;
  logic multiply_last;
  logic reduce_valid;
  logic reduce_first;
  logic reduce_last;
  logic accumulate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      reduce_valid <= 1'b0;
      reduce_first <= 1'b0;
      reduce_last <= 1'b0;
      step_valid <= 1'b0;
      row_clear <= 1'b0;
      accumulate_last <= 1'b0;
      window_end <= 1'b0;
    end else begin
      fetch_valid <= read_en;
      fetch_first <= read_en & (group == '0);
      fetch_last <= read_en & last_group;
      multiply_valid <= fetch_valid;
      multiply_first <= fetch_first;
      multiply_last <= fetch_last;
      reduce_valid <= multiply_valid;
      reduce_first <= multiply_first;
      reduce_last <= multiply_last;
      step_valid <= reduce_valid;
      row_clear <= reduce_first;
      accumulate_last <= reduce_last;
      window_end <= accumulate_last;
    end
  end

  // Datapath clock enable
  // The terms are the next states of the stages that need a gated edge
  // (fetch, multiply, reduce, accumulate and window end), so busy rises in
  // s+1 and falls in the cycle after the last window end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= cmd_start | read_en | fetch_valid | multiply_valid | reduce_valid | accumulate_last;
    end
  end

endmodule
