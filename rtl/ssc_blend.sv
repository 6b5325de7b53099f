// Blend, round and state write-back. The six tiles present one window (one grid point of one
// local row) together and hold it for 12 cycles, so we pick tile 0 to 5 in turn over a 6:1
// select, multiply by the grid point's weight in two stages and add into a ring of six exact
// 67-bit sums. After grid point 3 each sum is rounded and saturated, then goes to the actuator
// FIFO (local rows 0 and 1) or back to the fill buffer as a state (rows 2 to 6). Each register
// group also runs on a clock gate that opens only with the group's own load enable.
module ssc_blend (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                res_valid,
  input  logic [5:0][47:0]    res_data,
  input  logic [3:0][16:0]    weight,

  output logic                act_valid,
  input  logic                act_ready,
  output logic [19:0]         act_data,
  output logic                fifo_empty,

  output logic                state_write,
  output logic [4:0]          state_index,
  output logic [19:0]         state_data
);

  localparam int RESULTS = 42;
  localparam int COMMANDS = 12;
  localparam int DEPTH = 12;
  localparam logic [66:0] ROUND_HALF = 67'd1 << 29;

  // Window tracking
  // grid is the grid point of the window in the pipeline. It resets to 3 so that the first
  // window of an update counts as grid point 0, and 28 windows bring it back to 3.
  logic [1:0] grid;
  logic [5:1] pick;
  logic [5:0] select;

  assign select = {pick, res_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid <= 2'd3;
      pick <= '0;
    end else begin
      pick <= select[4:0];
      if (res_valid) begin
        grid <= grid + 2'd1;
      end
    end
  end

  // Result select
  logic [47:0] picked;
  logic [47:0] select_data;
  logic [16:0] select_weight;
  logic        select_valid;

  always_comb begin
    picked = '0;
    for (int t = 0; t < 6; t++) begin
      picked = picked | (res_data[t] & {48{select[t]}});
    end
  end

  logic select_clk;

  ssc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (|select),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (|select) begin
      select_data <= picked;
    end
    if (res_valid) begin
      select_weight <= weight[grid + 2'd1];
    end
  end

  // Multiply, first stage: two partial products on halves of the weight
  logic signed [56:0] product_low;
  logic signed [55:0] product_high;
  logic               multiply_valid;

  logic product_clk;

  ssc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (select_valid) begin
      product_low <= $signed(select_data) * $signed({1'b0, select_weight[8:0]});
      product_high <= $signed(select_data) * $signed({1'b0, select_weight[16:9]});
    end
  end

  // Multiply, second stage, merged with the blend add
  logic [5:0][66:0] ring;
  logic [66:0]      addend;
  logic [66:0]      low_term;
  logic [66:0]      high_term;
  logic [66:0]      total;
  logic             add_valid;

  assign addend = grid == 2'd0 ? ROUND_HALF : ring[5];
  assign low_term = {{10{product_low[56]}}, product_low};
  assign high_term = {{2{product_high[55]}}, product_high, 9'd0};
  assign total = addend + low_term + high_term;

  logic ring_clk;

  ssc_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (multiply_valid) begin
      ring <= {ring[4:0], total};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      multiply_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      select_valid <= |select;
      multiply_valid <= select_valid;
      add_valid <= multiply_valid;
    end
  end

  // Round and saturate
  // The sum already holds half an output step, so only a negative tie needs a correction.
  logic [36:0] quotient;
  logic        tie_down;
  logic [37:0] rounded;
  logic [19:0] result;
  logic        result_valid;

  assign quotient = ring[0][66:30];
  assign tie_down = ring[0][29:0] == '0 && (ring[0][66] || quotient == '0);
  assign rounded = {quotient[36], quotient} - 38'(tie_down);

  always_comb begin
    if (rounded[37:19] == '0 || rounded[37:19] == '1) begin
      result = rounded[19:0];
    end else if (rounded[37]) begin
      result = 20'h80000;
    end else begin
      result = 20'h7ffff;
    end
  end

  assign result_valid = add_valid && grid == 2'd3;

  // Results leave in the order 6j + t: commands 0 to 11, then states 0 to 29
  logic [5:0] result_index;
  logic       command;

  assign command = result_index < 6'(COMMANDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index <= '0;
      state_write <= 1'b0;
    end else begin
      state_write <= result_valid && !command;
      if (result_valid) begin
        result_index <= result_index == 6'(RESULTS - 1) ? 6'd0 : result_index + 6'd1;
      end
    end
  end

  logic state_clk;

  ssc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (result_valid && !command),
    .test_enable (test_mode),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (result_valid && !command) begin
      state_index <= 5'(result_index - 6'(COMMANDS));
      state_data <= result;
    end
  end

  // Actuator FIFO
  // It is empty at every start and takes exactly 12 words an update, so the command index
  // serves as its write address.
  logic [DEPTH-1:0][19:0] fifo_word;
  logic [3:0]             read_pointer;
  logic [3:0]             fifo_count;
  logic                   push;
  logic                   pop;

  assign push = result_valid && command;
  assign pop = act_valid && act_ready;

  // One gate serves all twelve words, since each update writes each word once
  logic fifo_clk;

  ssc_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_word[result_index[3:0]] <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer == 4'(DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  always_comb begin
    act_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        act_data = fifo_word[i];
      end
    end
  end

  assign act_valid = fifo_count != '0;
  assign fifo_empty = !act_valid;

  // Checks
  a_window_spacing: assert property (@(posedge clk iff rst_n)
    res_valid |-> pick == '0 && !select_valid && !multiply_valid && !add_valid);
  a_update_aligned: assert property (@(posedge clk iff rst_n)
    res_valid && grid == 2'd3 |-> result_index % 6'd6 == '0);
  a_fifo_overflow: assert property (@(posedge clk iff rst_n)
    push |-> fifo_count < 4'(DEPTH) || pop);
  a_fifo_address: assert property (@(posedge clk iff rst_n)
    push |-> 5'(result_index[3:0]) == (5'(read_pointer) + 5'(fifo_count)) % 5'(DEPTH));

endmodule
