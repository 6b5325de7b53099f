// Sensor and weight input stage. The next sample's words and the running update's next states
// go into the fill buffer while the update reads the active one, and a start swaps the two. The
// state flops are never cleared. Instead a pending state clear, which a reset also leaves, makes
// the states of the new active buffer read as zero for one update.
module ssc_input_stage (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    sens_valid,
  output logic                    sens_ready,
  input  logic [19:0]             sens_data,
  input  logic                    wgt_valid,
  output logic                    wgt_ready,
  input  logic [16:0]             wgt_data,
  input  logic                    wgt_bank,

  input  logic                    swap,
  input  logic                    state_clear,
  input  logic                    state_write,
  input  logic [4:0]              state_index,
  input  logic [19:0]             state_data,

  output logic                    fill_complete,
  output logic                    fill_near,
  output logic                    fill_valid,
  output logic                    fill_bank,

  output logic                    active_select,
  output logic                    states_zero,
  output logic [1:0][47:0][19:0]  operand,
  output logic [3:0][16:0]        weight
);

  localparam int SENSORS = 18;
  localparam int STATES = 30;
  localparam int WEIGHTS = 4;

  logic       fill_select;
  logic [4:0] sensor_count;
  logic [3:0] weight_loaded;
  logic       clear_pending;

  logic sens_fire;
  logic wgt_fire;

  assign sens_fire = sens_valid && sens_ready;
  assign wgt_fire = wgt_valid && wgt_ready;
  assign active_select = !fill_select;

  // Fill progress
  logic [4:0] sensor_count_next;
  logic [3:0] weight_loaded_next;

  always_comb begin
    sensor_count_next = sensor_count + 5'(sens_fire);
    weight_loaded_next = weight_loaded;
    if (wgt_fire) begin
      weight_loaded_next = {weight_loaded[2:0], 1'b1};
    end
    if (swap) begin
      sensor_count_next = '0;
      weight_loaded_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      sensor_count <= '0;
      weight_loaded <= '0;
      sens_ready <= 1'b0;
      wgt_ready <= 1'b0;
    end else begin
      if (swap) begin
        fill_select <= !fill_select;
      end
      sensor_count <= sensor_count_next;
      weight_loaded <= weight_loaded_next;
      sens_ready <= sensor_count_next != 5'(SENSORS);
      wgt_ready <= !weight_loaded_next[3];
    end
  end

  // Sample complete at the end of this cycle, or one word short of it
  assign fill_complete = (sensor_count == 5'(SENSORS) || (sensor_count == 5'(SENSORS - 1) && sens_fire))
                      && (weight_loaded[3] || (weight_loaded[2] && wgt_fire));
  assign fill_near = sensor_count >= 5'(SENSORS - 1) && weight_loaded[2];

  // Bank of the fill sample
  assign fill_valid = weight_loaded[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else if (wgt_fire && !weight_loaded[0]) begin
      fill_bank <= wgt_bank;
    end
  end

  // State clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      states_zero <= 1'b1;
    end else if (swap) begin
      clear_pending <= 1'b0;
      states_zero <= clear_pending || state_clear;
    end else if (state_clear) begin
      clear_pending <= 1'b1;
    end
  end

  // Entry decode
  logic [SENSORS-1:0] sensor_entry;
  logic [STATES-1:0]  state_entry;
  logic [WEIGHTS-1:0] weight_entry;

  always_comb begin
    for (int e = 0; e < SENSORS; e++) begin
      sensor_entry[e] = sens_fire && sensor_count == 5'(e);
    end
    for (int e = 0; e < STATES; e++) begin
      state_entry[e] = state_write && state_index == 5'(e);
    end
    weight_entry = {weight_loaded[2:0], 1'b1} & ~weight_loaded & {WEIGHTS{wgt_fire}};
  end

  // Buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                   selected;
    logic                   operand_enable;
    logic                   weight_enable;
    logic                   operand_clk;
    logic                   weight_clk;
    logic [47:0][19:0]      entry;
    logic [WEIGHTS-1:0][16:0] word;

    assign selected = fill_select == 1'(b);
    assign operand_enable = selected && (sens_fire || state_write);
    assign weight_enable = selected && wgt_fire;

    ssc_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_enable),
      .test_enable (test_mode),
      .gated_clk   (operand_clk)
    );

    ssc_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_enable),
      .test_enable (test_mode),
      .gated_clk   (weight_clk)
    );

    // The entries need no reset. Sensor words are written before every start, and states
    // read as zero until the first update has written them back.
    always_ff @(posedge operand_clk) begin
      for (int e = 0; e < SENSORS; e++) begin
        if (selected && sensor_entry[e]) begin
          entry[e] <= sens_data;
        end
      end
      for (int e = 0; e < STATES; e++) begin
        if (selected && state_entry[e]) begin
          entry[SENSORS+e] <= state_data;
        end
      end
    end

    always_ff @(posedge weight_clk) begin
      for (int i = 0; i < WEIGHTS; i++) begin
        if (selected && weight_entry[i]) begin
          word[i] <= wgt_data;
        end
      end
    end

    assign operand[b] = entry;
  end

  assign weight = fill_select ? g_buffer[0].word : g_buffer[1].word;

  // Checks
  a_swap_full: assert property (@(posedge clk iff rst_n)
    swap |-> sensor_count == 5'(SENSORS) && weight_loaded[3]);
  a_state_range: assert property (@(posedge clk iff rst_n)
    state_write |-> state_index < 5'(STATES));

endmodule
