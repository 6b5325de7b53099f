// Scan shift through every chain of the tile or the top netlist

`timescale 1ns/1ps

`ifndef TOP_MODULE
`define TOP_MODULE ssc_top
`endif
`ifndef TILE_MODULE
`define TILE_MODULE ssc_tile
`endif

module scan_shift_tb;

  // CHAINS, LENGTH and INVERTED, traced from the same netlist
  `include "chains.svh"

  localparam real SHIFT_HALF_NS = 20.0;
  localparam int  FILL_GAP      = 8;
  localparam int  MARKER_GAP    = 8;
  localparam int  TAIL          = 16;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Design in shift mode, functional inputs held low
`ifdef SHIFT_TOP
  `TOP_MODULE dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .fabric_clk   (clk),
    .fabric_rst_n (1'b1),
    .sens_valid   (1'b0),
    .sens_ready   (),
    .sens_data    (20'd0),
    .wgt_valid    (1'b0),
    .wgt_ready    (),
    .wgt_data     (17'd0),
    .wgt_bank     (1'b0),
    .act_valid    (),
    .act_ready    (1'b0),
    .act_data     (),
    .stat_error   (),
    .refill_valid (1'b0),
    .refill_ready (),
    .refill_last  (1'b0),
    .refill_data  (64'd0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  `TILE_MODULE dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cmd_start    (1'b0),
    .cfg_slot_map (12'd0),
    .op_data      (80'd0),
    .wr_en        (1'b0),
    .wr_addr      (9'd0),
    .wr_data      (64'd0),
    .res_valid    (),
    .res_data     (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0])
  );
`endif

  // Stream of chain c at shift k: 0011 repeated until the chain is full,
  // then zeros with a single 1 as the last one. The pattern checks every
  // flop at both values and both transitions, and the marker pins the
  // length down exactly.
  function automatic logic stream(int c, int k);
    int marker;
    marker = LENGTH[c] + FILL_GAP + MARKER_GAP;
    if (k < LENGTH[c] + FILL_GAP) begin
      return logic'((k / 2) % 2);
    end
    return logic'(k == marker);
  endfunction

  function automatic int shifts(int c);
    return 2 * LENGTH[c] + FILL_GAP + MARKER_GAP + TAIL;
  endfunction

  // Both clock domains shift together on one 25 MHz clock. scan_in changes
  // and scan_out is read at the falling edge, half a cycle from either
  // rising edge.
  int total;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int last_one [CHAINS];
  int first_error [CHAINS];
  logic expected;
  logic seen;
  int errors;

  initial begin
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total = shifts(c) > total ? shifts(c) : total;
      mismatches[c] = 0;
      unknowns[c] = 0;
      last_one[c] = -1;
      first_error[c] = -1;
    end

    for (int k = 0; k <= total; k++) begin
      #SHIFT_HALF_NS;
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c] && k < shifts(c)) begin
          expected = stream(c, k - LENGTH[c]) ^ INVERTED[c];
          seen = scan_out[c];
          if ($isunknown(seen)) begin
            unknowns[c]++;
          end else if (seen !== expected) begin
            mismatches[c]++;
          end
          if (seen !== expected && first_error[c] < 0) begin
            first_error[c] = k;
          end
        end
        if (k < shifts(c) && (scan_out[c] ^ INVERTED[c]) === 1'b1) begin
          last_one[c] = k;
        end
        scan_in[c] = k < shifts(c) ? stream(c, k) : 1'b0;
      end
      clk = 1'b1;
      #SHIFT_HALF_NS;
      clk = 1'b0;
    end

    // One line a chain; the marker's exit gives the length that the chain
    // really has
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && unknowns[c] == 0) begin
        $display("chain %0d: length %0d, %0d bits out as shifted in", c, LENGTH[c], shifts(c) - LENGTH[c]);
      end else begin
        errors++;
        $display("chain %0d: FAIL, length %0d traced, %0d wrong and %0d unknown bits from shift %0d, marker out after %0d shifts",
                 c, LENGTH[c], mismatches[c], unknowns[c], first_error[c],
                 last_one[c] - (LENGTH[c] + FILL_GAP + MARKER_GAP));
      end
    end
    if (errors == 0) begin
      $display("scan shift passed: %0d chains, %0d shifts", CHAINS, total);
    end else begin
      $error("scan shift failed on %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
