// Update sequencer. We decide the start one cycle ahead, from the fill buffer as it will be at
// the end of the cycle, and register it as cmd_start, which also swaps the buffers. The refill
// write bus is granted only outside the SRAM reads. It is also withdrawn while one more word can
// complete a sample whose other start conditions hold, so that a start never finds a write in
// the bus register that would reach the SRAM in a read cycle.
module ssc_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_complete,
  input  logic        fill_near,
  input  logic        fill_bank,
  input  logic [1:0]  map_ready,
  input  logic [11:0] map_slots_a,
  input  logic [11:0] map_slots_b,
  input  logic        fifo_empty,
  input  logic        state_write,
  input  logic [4:0]  state_index,

  output logic        cmd_start,
  output logic [11:0] cfg_slot_map,
  output logic        step_valid,
  output logic [3:0]  step_group,
  output logic        wr_grant,

  output logic        run_valid,
  output logic        run_bank,
  output logic        last_valid,
  output logic        last_bank
);

  localparam int GROUPS = 12;
  localparam int WINDOWS = 28;
  localparam int LAST_STATE = 29;

  logic       running;
  logic       bank;
  logic [4:0] step_window;

  // Start conditions
  logic written_back;
  logic others_ready;
  logic start;

  assign written_back = !running || (state_write && state_index == 5'(LAST_STATE));
  assign others_ready = written_back && fifo_empty && map_ready[fill_bank];
  assign start = others_ready && fill_complete;

  // Write bus grant
  assign wr_grant = !(cmd_start || step_valid) && !(others_ready && fill_near);

  // Start register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      running <= 1'b0;
      last_valid <= 1'b0;
      bank <= 1'b0;
      cfg_slot_map <= '0;
    end else begin
      cmd_start <= start;
      running <= start || (running && !written_back);
      if (start) begin
        last_valid <= 1'b1;
        bank <= fill_bank;
        cfg_slot_map <= fill_bank ? map_slots_b : map_slots_a;
      end
    end
  end

  assign run_valid = running;
  assign run_bank = bank;
  assign last_bank = bank;

  // Update steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_group <= '0;
      step_window <= '0;
    end else if (cmd_start) begin
      step_valid <= 1'b1;
      step_group <= '0;
      step_window <= '0;
    end else if (step_valid) begin
      if (step_group == 4'(GROUPS - 1)) begin
        step_group <= '0;
        step_window <= step_window + 5'd1;
        if (step_window == 5'(WINDOWS - 1)) begin
          step_valid <= 1'b0;
        end
      end else begin
        step_group <= step_group + 4'd1;
      end
    end
  end

  // Checks
  a_start_idle: assert property (@(posedge clk iff rst_n)
    start |-> !cmd_start && !step_valid);
  a_grant_start: assert property (@(posedge clk iff rst_n)
    start |-> !wr_grant);
  a_write_back_running: assert property (@(posedge clk iff rst_n)
    state_write |-> running);

endmodule
