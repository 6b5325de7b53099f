// Each step adds the sign-extended group sum to the accumulator, or to zero on
// the first step of a window, and saturates to 48 bits signed. At a window end
// the result register takes the finished sum and holds it for the top until
// the next window ends. res_valid runs on the free-running clock, so that it
// falls after one cycle even when the gated clock stops after the last window.
module ssc_accumulator (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst_n,
  input  logic               step_valid,
  input  logic               row_clear,
  input  logic               window_end,
  input  logic signed [37:0] sum,
  output logic               res_valid,
  output logic signed [47:0] res_data
);

  localparam logic signed [47:0] MOST_POSITIVE = {1'b0, {47{1'b1}}};
  localparam logic signed [47:0] MOST_NEGATIVE = {1'b1, {47{1'b0}}};

  logic signed [47:0] acc;
  logic signed [47:0] addend;
  logic signed [48:0] total;
  logic signed [47:0] acc_next;

  // Accumulate step
  assign addend = row_clear ? 48'sd0 : acc;
  assign total = 49'(addend) + 49'(sum);

  always_comb begin
    if (total[48] == total[47]) begin
      acc_next = total[47:0];
    end else if (total[48]) begin
      acc_next = MOST_NEGATIVE;
    end else begin
      acc_next = MOST_POSITIVE;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_valid) begin
      acc <= acc_next;
    end
  end

  // Result register
  always_ff @(posedge gated_clk) begin
    if (window_end) begin
      res_data <= acc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= window_end;
    end
  end

endmodule
