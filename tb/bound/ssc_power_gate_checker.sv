// Edges of the blend, decoder, refill FIFO and tile gates, the feeder while the datapath gate is closed and the tile's res_valid.
`timescale 1ns/1ps

// Blend gates, counted from res_valid
module ssc_blend_gate_checker (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic res_valid,
  input logic select_clk,
  input logic product_clk,
  input logic ring_clk,
  input logic state_clk,
  input logic fifo_clk
);

  // Edges of one update
  // The res_valid of a window in cycle c brings six results, one a tile, which load the select registers at
  // the ends of c to c+5, the products at the ends of c+1 to c+6 and the ring at the ends of c+2 to c+7. In
  // the windows of grid point 3 they also leave the ring rounded at the ends of c+3 to c+8, as the 12
  // commands from windows 3 and 7 (local rows 0 and 1) and the 30 states from windows 11 to 27. The 28
  // windows of an update therefore give 168 edges on each of the select, product and ring gates, 30 on
  // the state gate and 12 on the actuator FIFO gate.
  localparam int GATES = 5;
  localparam int SELECT = 0;
  localparam int PRODUCT = 1;
  localparam int RING = 2;
  localparam int STATE = 3;
  localparam int FIFO = 4;
  localparam int WINDOWS = 28;
  localparam int COMMAND_WINDOWS = 8;
  localparam int HISTORY = 9;
  localparam int REPORT_LIMIT = 10;

  function automatic int update_edges_expected(int gate);
    case (gate)
      STATE:   return 30;
      FIFO:    return 12;
      default: return 6 * WINDOWS;
    endcase
  endfunction

  function automatic string gate_name(int gate);
    case (gate)
      SELECT:  return "select";
      PRODUCT: return "product";
      RING:    return "ring";
      STATE:   return "state";
      default: return "actuator FIFO";
    endcase
  endfunction

  logic [GATES-1:0] gated_clk;

  assign gated_clk = {fifo_clk, state_clk, ring_clk, product_clk, select_clk};

  int edges[GATES];
  int checked_edges[GATES];
  int update_edges[GATES];
  int total_edges[GATES];
  bit wanted[GATES];
  int wanted_window[GATES];

  // Window of the res_valid 0 to 8 cycles back, or -1
  int window_at[HISTORY];
  int window = 0;
  int update_windows = 0;

  bit armed = 1'b0;
  bit judged = 1'b0;
  bit in_update = 1'b0;
  bit reset_pending = 1'b0;
  bit reset_cut = 1'b0;
  int updates = 0;
  int cut_updates = 0;
  int errors = 0;

  string where;

  initial begin
    where = $sformatf("%m");
    for (int g = 0; g < GATES; g++) begin
      edges[g] = 0;
      checked_edges[g] = 0;
      update_edges[g] = 0;
      total_edges[g] = 0;
      wanted[g] = 1'b0;
      wanted_window[g] = -1;
    end
    for (int i = 0; i < HISTORY; i++) window_at[i] = -1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $error("power gate check in %s: %s", where, message);
  endfunction

  function automatic bit results_pending();
    for (int i = 0; i < HISTORY; i++) begin
      if (window_at[i] >= 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void close_update(bit cut);
    if (!in_update) return;
    if (cut) begin
      cut_updates++;
    end else begin
      updates++;
      if (update_windows != WINDOWS) fail($sformatf("an update had %0d windows, expected %0d", update_windows, WINDOWS));
      for (int g = 0; g < GATES; g++) begin
        if (update_edges[g] != update_edges_expected(g)) begin
          fail($sformatf("an update had %0d edges of the %s gate, expected %0d", update_edges[g], gate_name(g),
                         update_edges_expected(g)));
        end
      end
    end
    in_update = 1'b0;
  endfunction

  function automatic void clear_windows();
    for (int i = 0; i < HISTORY; i++) window_at[i] = -1;
    window = 0;
  endfunction

  for (genvar g = 0; g < GATES; g++) begin : g_count
    always @(posedge gated_clk[g]) edges[g]++;
  end

  // A reset ends the update at once. It is judged only when all its windows and results had passed.
  always @(negedge rst_n) begin
    if (!reset_pending) reset_cut = in_update && (update_windows != WINDOWS || results_pending());
    reset_pending = 1'b1;
    armed = 1'b1;
    clear_windows();
  end

  // Expected edges at each edge of clk
  always @(posedge clk) begin
    if (rst_n === 1'b0) armed = 1'b1;
    judged = armed && test_mode === 1'b0;
    for (int g = 0; g < GATES; g++) begin
      wanted[g] = 1'b0;
      wanted_window[g] = -1;
    end
    if (armed) begin
      for (int i = HISTORY - 1; i > 0; i--) window_at[i] = window_at[i - 1];
      window_at[0] = -1;
      if (rst_n !== 1'b1) begin
        clear_windows();
      end else if ($isunknown(res_valid)) begin
        fail("res_valid unknown");
      end else if (res_valid) begin
        if (window == 0) begin
          close_update(1'b0);
          in_update = 1'b1;
          update_windows = 0;
          for (int g = 0; g < GATES; g++) update_edges[g] = 0;
        end
        window_at[0] = window;
        update_windows++;
        window = (window + 1) % WINDOWS;
      end

      for (int i = 0; i < HISTORY; i++) begin
        if (window_at[i] >= 0) begin
          if (i <= 5) begin
            wanted[SELECT] = 1'b1;
            wanted_window[SELECT] = window_at[i];
          end
          if (i >= 1 && i <= 6) begin
            wanted[PRODUCT] = 1'b1;
            wanted_window[PRODUCT] = window_at[i];
          end
          if (i >= 2 && i <= 7) begin
            wanted[RING] = 1'b1;
            wanted_window[RING] = window_at[i];
          end
          if (i >= 3 && window_at[i] % 4 == 3) begin
            if (window_at[i] < COMMAND_WINDOWS) begin
              wanted[FIFO] = 1'b1;
              wanted_window[FIFO] = window_at[i];
            end else begin
              wanted[STATE] = 1'b1;
              wanted_window[STATE] = window_at[i];
            end
          end
        end
      end
    end
  end

  // Edges seen, half a cycle later
  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      int seen;
      seen = edges[g] - checked_edges[g];
      if (judged) begin
        if (seen > 1) fail($sformatf("the %s gate's clock rose %0d times in one cycle", gate_name(g), seen));
        if (seen > 0 && !wanted[g]) fail($sformatf("the %s gate passed an edge that no window needs", gate_name(g)));
        if (seen == 0 && wanted[g]) begin
          fail($sformatf("the %s gate held back an edge that window %0d needs", gate_name(g), wanted_window[g]));
        end
        if (in_update) update_edges[g] += seen;
        total_edges[g] += seen;
      end
      checked_edges[g] = edges[g];
    end
    if (reset_pending) close_update(reset_cut);
    reset_pending = 1'b0;
  end

  final begin
    close_update(1'b0);
    if (updates == 0) fail("no update was seen");
    if (errors == 0) begin
      $display("power gate check passed in %s: %0d updates of %0d select, product and ring edges, %0d state and %0d actuator FIFO edges, updates cut by a compute reset: %0d",
               where, updates, update_edges_expected(RING), update_edges_expected(STATE),
               update_edges_expected(FIFO), cut_updates);
    end else begin
      $display("power gate check FAILED in %s: %0d errors", where, errors);
    end
  end

endmodule

// Decoder gates, counted from the FIFO's read handshake and the write bus
module ssc_decoder_gate_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        rd_valid,
  input logic        rd_ready,
  input logic        rd_last,
  input logic        rd_flush,
  input logic [5:0]  wr_en,
  input logic        header_clk,
  input logic        bus_clk,
  input logic        slot_clk,
  input logic [35:0] slot_valid,
  input logic [35:0] slot_valid_next,
  input logic [35:0] slot_stale,
  input logic [35:0] slot_stale_next,
  input logic [1:0]  map_valid,
  input logic [1:0]  map_valid_next,
  input logic [11:0] map_a,
  input logic [11:0] map_a_next,
  input logic [11:0] map_b,
  input logic [11:0] map_b_next,
  input logic [1:0]  map_ready,
  input logic [1:0]  map_ready_next
);

  // A word taken after a word with rd_last, a flush or a reset is a header. Its header gate edge comes at
  // the end of the cycle that takes it, and the slot gate's at the end of the next cycle, where it is
  // checked unless a flush came. A payload word that goes on the bus raises wr_en one cycle later, with the
  // bus gate's edge at the end of its take cycle. A refill ends when its 84th bus word carries rd_last, and
  // the slot gate passes one more edge at the end of the cycle in which that word is on the bus.
  //
  // In reset all three gates pass every edge. rst_n rises just after an edge of clk, from the reset
  // synchronizer's flop, and each gate latched its enable while clk was low before that edge, with rst_n
  // still low. So the edge at which rst_n rises is passed by every gate whatever the decoder does, and the
  // rules above start with the next one. Sampled at the edge, rst_n is still low there, so we expect an
  // open gate at every edge of clk with rst_n low before it.
  localparam int GATES = 3;
  localparam int HEADER = 0;
  localparam int BUS = 1;
  localparam int SLOT = 2;
  localparam int SLOT_WORDS = 84;
  localparam int REPORT_LIMIT = 10;

  function automatic string gate_name(int gate);
    case (gate)
      HEADER:  return "header";
      BUS:     return "bus";
      default: return "slot";
    endcase
  endfunction

  logic [GATES-1:0] gated_clk;

  assign gated_clk = {slot_clk, bus_clk, header_clk};

  int edges[GATES];
  int checked_edges[GATES];
  int total_edges[GATES];
  bit wanted[GATES];

  // Packet framing
  bit between_packets = 1'b1;
  bit header_taken = 1'b0;
  bit payload_taken = 1'b0;
  bit payload_taken_last = 1'b0;
  int bus_words = 0;

  // Slot and map state held while the slot gate is closed
  bit    slot_judged = 1'b0;
  string slot_changes = "";

  bit  armed = 1'b0;
  bit  judged = 1'b0;
  bit  in_reset = 1'b0;
  bit  reset_since_edge = 1'b0;
  real edge_time = 0.0;
  real fall_time = -1.0;
  bit  header_due = 1'b0;
  bit  check_due = 1'b0;
  bit  end_due = 1'b0;
  int  reset_cycles = 0;
  int headers = 0;
  int checks = 0;
  int refill_ends = 0;
  int bus_words_total = 0;
  int closed_cycles = 0;
  int errors = 0;

  string where;

  initial begin
    where = $sformatf("%m");
    for (int g = 0; g < GATES; g++) begin
      edges[g] = 0;
      checked_edges[g] = 0;
      total_edges[g] = 0;
      wanted[g] = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $error("power gate check in %s: %s", where, message);
  endfunction

  function automatic void clear_framing();
    between_packets = 1'b1;
    header_taken = 1'b0;
    payload_taken = 1'b0;
    payload_taken_last = 1'b0;
    bus_words = 0;
  endfunction

  function automatic string state_changes();
    string names;
    names = "";
    if (slot_valid_next !== slot_valid) names = {names, " slot_valid"};
    if (slot_stale_next !== slot_stale) names = {names, " slot_stale"};
    if (map_valid_next !== map_valid) names = {names, " map_valid"};
    if (map_a_next !== map_a) names = {names, " map_slots_a"};
    if (map_b_next !== map_b) names = {names, " map_slots_b"};
    if (map_ready_next !== map_ready) names = {names, " map_ready"};
    return names;
  endfunction

  for (genvar g = 0; g < GATES; g++) begin : g_count
    always @(posedge gated_clk[g]) edges[g]++;
  end

  always @(negedge rst_n) begin
    armed = 1'b1;
    reset_since_edge = 1'b1;
    fall_time = $realtime;
    clear_framing();
  end

  // Expected edges at each edge of clk
  always @(posedge clk) begin
    bit take;
    bit header;
    bit check;
    bit refill_end;

    if (rst_n === 1'b0) armed = 1'b1;
    judged = armed && test_mode === 1'b0;
    edge_time = $realtime;
    reset_since_edge = 1'b0;
    slot_judged = 1'b0;
    in_reset = 1'b0;
    header_due = 1'b0;
    check_due = 1'b0;
    end_due = 1'b0;
    for (int g = 0; g < GATES; g++) wanted[g] = 1'b0;

    if (armed && rst_n !== 1'b1) begin
      if (rst_n !== 1'b0) fail("rst_n unknown");
      clear_framing();
      in_reset = 1'b1;
      for (int g = 0; g < GATES; g++) wanted[g] = 1'b1;
    end else if (armed) begin
      if ($isunknown({rd_valid, rd_ready, rd_flush})) fail("the FIFO read handshake is unknown");
      if ($isunknown(wr_en)) fail("wr_en unknown");
      take = rd_valid === 1'b1 && rd_ready === 1'b1;
      if (take && $isunknown(rd_last)) fail("rd_last unknown in a word taken");
      if (take && rd_flush === 1'b1) fail("a word was taken in a flush");

      // The word taken in the last cycle is on the bus now, or was dropped
      if (wr_en != '0) begin
        bus_words++;
        bus_words_total++;
      end
      refill_end = payload_taken && payload_taken_last && wr_en != '0 && bus_words == SLOT_WORDS;
      check = header_taken && rd_flush !== 1'b1;
      header = take && between_packets;

      wanted[HEADER] = header;
      wanted[SLOT] = check || refill_end;
      header_due = header;
      check_due = check;
      end_due = refill_end;

      if (rd_flush === 1'b1) between_packets = 1'b1;
      if (take) begin
        if (header) bus_words = 0;
        between_packets = rd_last === 1'b1;
      end
      header_taken = header;
      payload_taken = take && !header;
      payload_taken_last = rd_last === 1'b1;

      slot_changes = state_changes();
      slot_judged = 1'b1;
    end
  end

  // Edges seen, half a cycle later. Out of reset the bus gate's edge is judged against wr_en, which its own
  // edge of clk has just loaded, unless a reset has cleared it since. A reset that falls in the same instant
  // as clk rises leaves the gates' view of that edge to the order of events, so that edge is not judged.
  always @(negedge clk) begin
    int seen[GATES];

    for (int g = 0; g < GATES; g++) begin
      seen[g] = edges[g] - checked_edges[g];
      checked_edges[g] = edges[g];
    end
    if (!in_reset) wanted[BUS] = wr_en !== '0;

    if (judged && fall_time != edge_time && in_reset) begin
      reset_cycles++;
      for (int g = 0; g < GATES; g++) begin
        if (seen[g] > 1) fail($sformatf("the %s gate's clock rose %0d times in one cycle", gate_name(g), seen[g]));
        if (seen[g] == 0) fail($sformatf("the %s gate was closed in reset", gate_name(g)));
      end
    end else if (judged && fall_time != edge_time) begin
      if (header_due) headers++;
      if (check_due) checks++;
      if (end_due) refill_ends++;
      for (int g = 0; g < GATES; g++) begin
        if (g == BUS && reset_since_edge) continue;
        if (seen[g] > 1) fail($sformatf("the %s gate's clock rose %0d times in one cycle", gate_name(g), seen[g]));
        if (seen[g] > 0 && !wanted[g]) begin
          case (g)
            HEADER:  fail("the header gate passed an edge without a header taken");
            BUS:     fail("the bus gate passed an edge without a word on the write bus");
            default: fail("the slot gate passed an edge without a header check or a refill end");
          endcase
        end
        if (seen[g] == 0 && wanted[g]) begin
          case (g)
            HEADER:  fail("the header gate held back the edge of a header taken");
            BUS:     fail("the bus gate held back the edge of a word on the write bus");
            default: fail("the slot gate held back the edge of a header check or a refill end");
          endcase
        end
        total_edges[g] += seen[g];
      end

      if (slot_judged && seen[SLOT] == 0) begin
        closed_cycles++;
        if (slot_changes != "") fail($sformatf("the slot gate was closed while the next state changes%s", slot_changes));
      end
    end
  end

  final begin
    if (headers == 0) fail("no header was taken");
    if (bus_words_total == 0) fail("no word was written on the bus");
    if (refill_ends == 0) fail("no refill ended");
    if (reset_cycles == 0) fail("no cycle in reset was judged");
    if (total_edges[HEADER] != headers) begin
      fail($sformatf("%0d header gate edges for %0d headers", total_edges[HEADER], headers));
    end
    if (total_edges[SLOT] != checks + refill_ends) begin
      fail($sformatf("%0d slot gate edges for %0d header checks and %0d refill ends", total_edges[SLOT], checks,
                     refill_ends));
    end
    if (errors == 0) begin
      $display("power gate check passed in %s: %0d headers, %0d bus words, %0d header checks and %0d refill ends, slot state held in %0d closed cycles, gates open in %0d reset cycles",
               where, headers, total_edges[BUS], checks, refill_ends, closed_cycles, reset_cycles);
    end else begin
      $display("power gate check FAILED in %s: %0d errors", where, errors);
    end
  end

endmodule

// Refill FIFO word gates, counted from the refill port
module ssc_fifo_gate_checker (
  input logic       fabric_clk,
  input logic       fabric_rst_n,
  input logic       rst_n,
  input logic       test_mode,
  input logic       refill_valid,
  input logic       refill_ready,
  input logic       refill_last,
  input logic [7:0] word_clk
);

  // Every word accepted at the port is pushed into the next word of the FIFO, except the rest of a packet
  // that a compute reset alone has cut, which is dropped up to and including its word with refill_last.
  // Either reset sends the write pointer back to word 0.
  localparam int WORDS = 8;
  localparam int REPORT_LIMIT = 10;

  int edges[WORDS];
  int checked_edges[WORDS];
  int pushes[WORDS];
  int wanted_word = -1;

  bit in_packet = 1'b0;
  bit discard = 1'b0;
  int write_word = 0;

  bit armed = 1'b0;
  bit judged = 1'b0;
  int words_taken = 0;
  int discarded = 0;
  int errors = 0;

  string where;

  initial begin
    where = $sformatf("%m");
    for (int w = 0; w < WORDS; w++) begin
      edges[w] = 0;
      checked_edges[w] = 0;
      pushes[w] = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $error("power gate check in %s: %s", where, message);
  endfunction

  for (genvar w = 0; w < WORDS; w++) begin : g_count
    always @(posedge word_clk[w]) edges[w]++;
  end

  // Packet flags follow the fabric reset only, and the fabric side still holds in_packet when a compute
  // reset alone cuts a packet.
  always @(negedge fabric_rst_n) begin
    armed = 1'b1;
    in_packet = 1'b0;
    discard = 1'b0;
    write_word = 0;
  end

  always @(negedge rst_n) begin
    discard = in_packet;
    write_word = 0;
  end

  // Expected edges at each edge of fabric_clk
  always @(posedge fabric_clk) begin
    bit take;

    judged = armed && test_mode === 1'b0;
    wanted_word = -1;
    if (armed) begin
      if ($isunknown(refill_ready)) fail("refill_ready unknown");
      if (refill_ready === 1'b1 && $isunknown({refill_valid, refill_last})) fail("refill_valid or refill_last unknown");
      take = refill_valid === 1'b1 && refill_ready === 1'b1;
      if (take) begin
        words_taken++;
        if (discard) begin
          discarded++;
        end else begin
          wanted_word = write_word;
          pushes[write_word]++;
          write_word = (write_word + 1) % WORDS;
        end
        if (refill_last === 1'b1) discard = 1'b0;
        in_packet = refill_last !== 1'b1;
      end
    end
  end

  // Edges seen, half a cycle later
  always @(negedge fabric_clk) begin
    for (int w = 0; w < WORDS; w++) begin
      int seen;
      seen = edges[w] - checked_edges[w];
      if (judged) begin
        if (seen > 1) fail($sformatf("the gate of word %0d rose %0d times in one cycle", w, seen));
        if (seen > 0 && wanted_word != w) begin
          if (wanted_word >= 0) fail($sformatf("the gate of word %0d passed an edge for a push into word %0d", w, wanted_word));
          else fail($sformatf("the gate of word %0d passed an edge without a push", w));
        end
        if (seen == 0 && wanted_word == w) fail($sformatf("the gate of word %0d held back the edge of a push into it", w));
      end
      checked_edges[w] = edges[w];
    end
  end

  final begin
    int least;
    int most;
    least = pushes[0];
    most = pushes[0];
    for (int w = 1; w < WORDS; w++) begin
      if (pushes[w] < least) least = pushes[w];
      if (pushes[w] > most) most = pushes[w];
    end
    if (least == 0) fail("a word of the FIFO was never written");
    if (errors == 0) begin
      $display("power gate check passed in %s: %0d words taken, %0d pushed (%0d to %0d a word), %0d dropped after a compute reset",
               where, words_taken, words_taken - discarded, least, most, discarded);
    end else begin
      $display("power gate check FAILED in %s: %0d errors", where, errors);
    end
  end

endmodule

// Tile write and datapath gates and the tile's results
module ssc_tile_gate_power_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        wr_en,
  input logic        res_valid,
  input logic        write_clk,
  input logic        gated_clk,
  input logic        cmd_start,
  input logic        busy,
  input logic        read_en,
  input logic [12:0] tags,
  input logic [2:0]  row,
  input logic [1:0]  point,
  input logic [3:0]  group
);

  // The write gate passes the edge at the end of every cycle with wr_en high and no other. The feeder runs
  // on the free-running clock and its reads and tags load the datapath, so the datapath gate may stop an
  // edge only while the feeder is idle: no start, busy and read_en low, every tag of the pipeline low and
  // the step counters back at zero.
  localparam int REPORT_LIMIT = 10;

  // An update started in cycle s raises res_valid for one cycle per window, the last in s+342, one cycle
  // after the datapath gate's last edge at the end of s+341. From s+343 it stays low until the next
  // cmd_start, which only a flop on the free-running clock can do.
  localparam int WINDOWS = 28;
  localparam int LAST_RESULT = 342;

  int write_edges = 0;
  int checked_write_edges = 0;
  int datapath_edges = 0;
  int checked_datapath_edges = 0;

  bit    armed = 1'b0;
  bit    judged = 1'b0;
  bit    write_wanted = 1'b0;
  bit    feeder_judged = 1'b0;
  bit    feeder_idle = 1'b0;
  string feeder_state = "";
  int    writes = 0;
  int    total_write_edges = 0;
  int    closed_cycles = 0;
  int    errors = 0;

  // Cycle since the last cmd_start, or -1 when none came since the reset
  int result_cycle = -1;
  bit result_open = 1'b0;
  int result_pulses = 0;
  int result_run = 0;
  bit late_result_reported = 1'b0;
  int result_updates = 0;
  int cut_result_updates = 0;

  string where;

  initial where = $sformatf("%m");

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $error("power gate check in %s: %s", where, message);
  endfunction

  always @(posedge write_clk) write_edges++;
  always @(posedge gated_clk) datapath_edges++;

  // A reset clears res_valid at once, so an update it cuts is not judged.
  always @(negedge rst_n) begin
    armed = 1'b1;
    if (result_open) cut_result_updates++;
    result_open = 1'b0;
    result_cycle = -1;
    result_run = 0;
    late_result_reported = 1'b0;
  end

  // Expected write edge, the feeder's state and res_valid at each edge of clk
  always @(posedge clk) begin
    if (rst_n === 1'b0) armed = 1'b1;
    judged = armed && test_mode === 1'b0;
    write_wanted = 1'b0;
    feeder_judged = 1'b0;
    if (armed && rst_n === 1'b1) begin
      if ($isunknown(wr_en)) fail("wr_en unknown");
      write_wanted = wr_en === 1'b1;
      if (write_wanted) writes++;
      feeder_idle = {cmd_start, busy, read_en, tags, row, point, group} === '0;
      if (!feeder_idle) begin
        feeder_state = $sformatf("cmd_start %b, busy %b, read_en %b, tags %b, row %0d, point %0d, group %0d",
                                 cmd_start, busy, read_en, tags, row, point, group);
      end
      feeder_judged = 1'b1;
    end

    // res_valid against the last cmd_start
    if (judged && rst_n === 1'b1) begin
      if ($isunknown({res_valid, cmd_start})) fail("res_valid or cmd_start unknown");
      if (result_cycle >= 0) result_cycle++;
      result_run = res_valid === 1'b1 ? result_run + 1 : 0;
      if (result_run == 2 && result_cycle < 0) fail("a res_valid pulse lasted more than one cycle after a reset");
      if (result_run == 2 && result_cycle >= 0) begin
        fail($sformatf("a res_valid pulse lasted more than one cycle, from cycle s+%0d", result_cycle - 1));
      end

      if (result_open) begin
        if (result_run == 1) result_pulses++;
        if (result_cycle == LAST_RESULT) begin
          if (res_valid !== 1'b1) begin
            fail($sformatf("res_valid low in cycle s+%0d, where the last result is due", LAST_RESULT));
          end
          if (result_pulses != WINDOWS) begin
            fail($sformatf("an update had %0d res_valid pulses, expected %0d", result_pulses, WINDOWS));
          end
          result_updates++;
          result_open = 1'b0;
        end
      end else if (res_valid === 1'b1 && !late_result_reported) begin
        late_result_reported = 1'b1;
        if (result_cycle < 0) fail("res_valid high before the first cmd_start after a reset");
        else fail($sformatf("res_valid high in cycle s+%0d, after the update's last result", result_cycle));
      end

      if (cmd_start === 1'b1) begin
        if (result_open) fail($sformatf("cmd_start in cycle s+%0d, before the update's last result", result_cycle));
        result_open = 1'b1;
        result_cycle = 0;
        result_pulses = 0;
        late_result_reported = 1'b0;
      end
    end
  end

  // Edges seen, half a cycle later
  always @(negedge clk) begin
    int seen_write;
    int seen_datapath;
    seen_write = write_edges - checked_write_edges;
    seen_datapath = datapath_edges - checked_datapath_edges;
    checked_write_edges = write_edges;
    checked_datapath_edges = datapath_edges;
    if (judged) begin
      if (seen_write > 1) fail($sformatf("the write gate's clock rose %0d times in one cycle", seen_write));
      if (seen_write > 0 && !write_wanted) fail("the write gate passed an edge without wr_en");
      if (seen_write == 0 && write_wanted) fail("the write gate held back the edge of a write");
      total_write_edges += seen_write;
      if (feeder_judged && seen_datapath == 0) begin
        closed_cycles++;
        if (!feeder_idle) fail($sformatf("the datapath gate was closed while the feeder was not idle (%s)", feeder_state));
      end
    end
  end

  final begin
    if (writes == 0) fail("the tile was never written");
    if (closed_cycles == 0) fail("the datapath gate was never closed");
    if (total_write_edges != writes) fail($sformatf("%0d write gate edges for %0d writes", total_write_edges, writes));
    if (result_open) fail($sformatf("the run ended in cycle s+%0d of an update, before its last result", result_cycle));
    if (result_updates == 0) fail("no update reached its last result");
    if (errors == 0) begin
      $display("power gate check passed in %s: %0d write edges for %0d writes, feeder idle in %0d closed cycles, %0d updates of %0d one-cycle res_valid pulses ending in s+%0d, updates cut by a compute reset: %0d",
               where, total_write_edges, writes, closed_cycles, result_updates, WINDOWS, LAST_RESULT,
               cut_result_updates);
    end else begin
      $display("power gate check FAILED in %s: %0d errors", where, errors);
    end
  end

endmodule
