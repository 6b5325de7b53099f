// Four-state reset check of ssc_top: no control output is unknown once reset has acted

`timescale 1ns/1ps

`ifndef TOP_MODULE
`define TOP_MODULE ssc_top
`endif

module four_state_tb;

  localparam real CLK_HALF_NS         = 4.3475;
  localparam real FABRIC_HALF_NS      = 8.0;
  localparam real FABRIC_PHASE_NS     = 5.311;
  localparam int  RESET_CLK_CYCLES    = 8;
  localparam int  RESET_FABRIC_CYCLES = 6;
  localparam real RESET_START_NS      = 1.7;
  localparam int  IDLE_CLK_CYCLES     = 400;

  logic        clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        fabric_rst_n = 1'bx;
  logic        sens_ready;
  logic        wgt_ready;
  logic        act_valid;
  logic [19:0] act_data;
  logic [3:0]  stat_error;
  logic        refill_ready;
  logic [11:0] scan_out;

  // Inputs idle in the functional mode
  `TOP_MODULE dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .sens_valid   (1'b0),
    .sens_ready   (sens_ready),
    .sens_data    (20'd0),
    .wgt_valid    (1'b0),
    .wgt_ready    (wgt_ready),
    .wgt_data     (17'd0),
    .wgt_bank     (1'b0),
    .act_valid    (act_valid),
    .act_ready    (1'b1),
    .act_data     (act_data),
    .stat_error   (stat_error),
    .refill_valid (1'b0),
    .refill_ready (refill_ready),
    .refill_last  (1'b0),
    .refill_data  (64'd0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  initial forever #CLK_HALF_NS clk = !clk;

  initial begin
    #FABRIC_PHASE_NS;
    forever #FABRIC_HALF_NS fabric_clk = !fabric_clk;
  end

  // Control outputs, one bit each, with their names for the report
  localparam int OUTPUTS = 21;

  logic [OUTPUTS-1:0] controls;
  assign controls = {scan_out, stat_error, refill_ready, act_valid, wgt_ready, sens_ready};

  function automatic string output_name(int i);
    if (i == 0) return "sens_ready";
    if (i == 1) return "wgt_ready";
    if (i == 2) return "act_valid";
    if (i == 3) return "refill_ready";
    if (i < 8) return $sformatf("stat_error[%0d]", i - 4);
    return $sformatf("scan_out[%0d]", i - 8);
  endfunction

  // Sampling
  // Every control output is read at each falling edge of either clock, half
  // a cycle after the rising edges that drive it.
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown_count [OUTPUTS];
  real  first_unknown [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
    end
  end

  task automatic sample();
    if (checking) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_count[i]++;
        end
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge fabric_clk) sample();

  // Reset sequence
  // Every register and both resets start unknown. Both resets are asserted
  // together before the first clock edge, for the longer of the two minimum
  // lengths, 8 cycles of clk and 6 of fabric_clk, and released together away
  // from any edge. Checking starts at the release. The resets are not left
  // unknown across a clock edge, because the tile's interface assertions
  // would then fail on the unknown reset itself.
  real reset_ns;
  real released_ns;
  int  errors;

  initial begin
    reset_ns = 2.0 * FABRIC_HALF_NS * RESET_FABRIC_CYCLES;
    if (2.0 * CLK_HALF_NS * RESET_CLK_CYCLES > reset_ns) begin
      reset_ns = 2.0 * CLK_HALF_NS * RESET_CLK_CYCLES;
    end

    #RESET_START_NS;
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #reset_ns;
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    released_ns = $realtime;
    checking = 1'b1;

    repeat (IDLE_CLK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    errors = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        errors++;
        $display("%s: FAIL, unknown in %0d samples, first at %0.3f ns (reset released at %0.3f ns)",
                 output_name(i), unknown_count[i], first_unknown[i], released_ns);
      end
    end
    if (samples == 0) begin
      $error("four-state check took no samples");
    end else if (errors == 0) begin
      $display("four-state check passed: %0d control outputs known in all %0d samples over %0d cycles of clk after reset",
               OUTPUTS, samples, IDLE_CLK_CYCLES);
    end else begin
      $error("four-state check failed: %0d of %0d control outputs unknown after reset", errors, OUTPUTS);
    end
    $finish;
  end

endmodule
