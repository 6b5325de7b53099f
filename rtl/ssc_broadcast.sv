// Operand broadcast: one column group of the active buffer a cycle, to all six tiles
module ssc_broadcast (
  input  logic                    clk,
  input  logic [3:0]              step_group,
  input  logic                    active_select,
  input  logic                    states_zero,
  input  logic [1:0][47:0][19:0]  operand,
  output logic [79:0]             op_data
);

  localparam int SENSORS = 18;

  // Group k holds entries 4k to 4k+3, lane 0 lowest
  logic [1:0][11:0][79:0] group_words;
  logic [79:0]            selected;
  logic [3:0]             lane_zero;

  assign group_words = operand;

  always_comb begin
    selected = '0;
    for (int k = 0; k < 12; k++) begin
      if (step_group == 4'(k)) begin
        selected = group_words[active_select][k];
      end
    end
    for (int i = 0; i < 4; i++) begin
      lane_zero[i] = states_zero && {step_group, 2'(i)} >= 6'(SENSORS);
    end
  end

  // Source register
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      op_data[20*i +: 20] <= lane_zero[i] ? 20'd0 : selected[20*i +: 20];
    end
  end

endmodule
