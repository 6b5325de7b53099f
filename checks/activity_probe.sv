// Register and clock gate activity of the RTL over one testbench run, bound into the design
`timescale 1ns/1ps

// Counts of every group and gate, printed together at the end
package ssc_activity;

  string  group_name[$];
  string  group_clock[$];
  int     group_bits[$];
  longint group_changes[$];

  string  gate_name[$];
  longint gate_open[$];
  longint gate_edges[$];

  function automatic int add_group(string name, string clock, int bits);
    group_name.push_back(name);
    group_clock.push_back(clock);
    group_bits.push_back(bits);
    group_changes.push_back(0);
    return group_name.size() - 1;
  endfunction

  function automatic int add_gate(string name);
    gate_name.push_back(name);
    gate_open.push_back(0);
    gate_edges.push_back(0);
    return gate_name.size() - 1;
  endfunction

endpackage

// Edges of the group's clock at which any of its bits takes a new value. The value is read
// before the edge's nonblocking updates, so each edge compares the settled values of two cycles.
module ssc_activity_group #(
  parameter string NAME   = "",
  parameter int    INDEX  = -1,
  parameter string SUFFIX = "",
  parameter string CLOCK  = "clk",
  parameter int    WIDTH  = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  int               entry;
  logic [WIDTH-1:0] previous;

  initial entry = ssc_activity::add_group(INDEX < 0 ? NAME : $sformatf("%s[%0d]%s", NAME, INDEX, SUFFIX), CLOCK, WIDTH);

  always @(posedge clk) begin
    if (value !== previous) ssc_activity::group_changes[entry]++;
    previous = value;
  end

endmodule

// Edges of a clock gate's input clock, and those with the enable high, which it passes
module ssc_activity_gate (
  input logic clk,
  input logic enable
);

  int    entry;
  string path;

  // Named after the gate, one level up
  initial begin
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    entry = ssc_activity::add_gate(path);
  end

  always @(posedge clk) begin
    ssc_activity::gate_edges[entry]++;
    if (enable === 1'b1) ssc_activity::gate_open[entry]++;
  end

endmodule

// Groups of the top's units and of tile 0
module ssc_activity_probe (
  input logic clk,
  input logic fabric_clk,
  input logic cmd_start,
  input logic push
);

  longint clk_cycles = 0;
  longint fabric_cycles = 0;
  longint starts = 0;
  longint pushes = 0;

  always @(posedge clk) begin
    clk_cycles++;
    if (cmd_start === 1'b1) starts++;
    if (push === 1'b1) pushes++;
  end

  always @(posedge fabric_clk) fabric_cycles++;

  // Blend
  ssc_activity_group #(.NAME("u_blend.select_data"), .WIDTH(48)) u_select_data (clk, u_blend.select_data);
  ssc_activity_group #(.NAME("u_blend.select_weight"), .WIDTH(17)) u_select_weight (clk, u_blend.select_weight);
  ssc_activity_group #(.NAME("u_blend.product_low"), .WIDTH(57)) u_product_low (clk, u_blend.product_low);
  ssc_activity_group #(.NAME("u_blend.product_high"), .WIDTH(56)) u_product_high (clk, u_blend.product_high);
  ssc_activity_group #(.NAME("u_blend.ring"), .WIDTH(402)) u_ring (clk, u_blend.ring);
  ssc_activity_group #(.NAME("u_blend.state_index"), .WIDTH(5)) u_state_index (clk, u_blend.state_index);
  ssc_activity_group #(.NAME("u_blend.state_data"), .WIDTH(20)) u_state_data (clk, u_blend.state_data);
  ssc_activity_group #(.NAME("u_blend.fifo_word"), .WIDTH(240)) u_fifo_word (clk, u_blend.fifo_word);

  for (genvar word = 0; word < 12; word++) begin : g_fifo_word
    ssc_activity_group #(.NAME("u_blend.fifo_word"), .INDEX(word), .WIDTH(20)) u_word (clk, u_blend.fifo_word[word]);
  end

  ssc_activity_group #(.NAME("u_blend.result_index"), .WIDTH(6)) u_result_index (clk, u_blend.result_index);
  ssc_activity_group #(.NAME("u_blend.grid"), .WIDTH(2)) u_grid (clk, u_blend.grid);
  ssc_activity_group #(.NAME("u_blend.pick"), .WIDTH(5)) u_pick (clk, u_blend.pick);
  ssc_activity_group #(.NAME("u_blend.select_valid"), .WIDTH(1)) u_select_valid (clk, u_blend.select_valid);
  ssc_activity_group #(.NAME("u_blend.multiply_valid"), .WIDTH(1)) u_multiply_valid (clk, u_blend.multiply_valid);
  ssc_activity_group #(.NAME("u_blend.add_valid"), .WIDTH(1)) u_add_valid (clk, u_blend.add_valid);
  ssc_activity_group #(.NAME("u_blend.state_write"), .WIDTH(1)) u_state_write (clk, u_blend.state_write);
  ssc_activity_group #(.NAME("u_blend.read_pointer"), .WIDTH(4)) u_read_pointer (clk, u_blend.read_pointer);
  ssc_activity_group #(.NAME("u_blend.fifo_count"), .WIDTH(4)) u_fifo_count (clk, u_blend.fifo_count);

  // Refill FIFO storage, counted in both clocks
  logic [511:0] word_data;
  logic [7:0]   word_last;

  for (genvar word = 0; word < 8; word++) begin : g_refill_word
    assign word_data[64*word +: 64] = u_refill_fifo.word_data[word];
    assign word_last[word] = u_refill_fifo.word_last[word];

    ssc_activity_group #(.NAME("u_refill_fifo.word_data"), .INDEX(word), .CLOCK("fabric_clk"), .WIDTH(64))
      u_data (fabric_clk, u_refill_fifo.word_data[word]);
    ssc_activity_group #(.NAME("u_refill_fifo.word_data"), .INDEX(word), .WIDTH(64)) u_data_clk (clk, u_refill_fifo.word_data[word]);
  end

  ssc_activity_group #(.NAME("u_refill_fifo.word_data"), .CLOCK("fabric_clk"), .WIDTH(512)) u_word_data (fabric_clk, word_data);
  ssc_activity_group #(.NAME("u_refill_fifo.word_data"), .WIDTH(512)) u_word_data_clk (clk, word_data);
  ssc_activity_group #(.NAME("u_refill_fifo.word_last"), .CLOCK("fabric_clk"), .WIDTH(8)) u_word_last (fabric_clk, word_last);
  ssc_activity_group #(.NAME("u_refill_fifo.word_last"), .WIDTH(8)) u_word_last_clk (clk, word_last);

  // Refill FIFO pointers and synchronizers
  ssc_activity_group #(.NAME("u_refill_fifo.write_count"), .CLOCK("fabric_clk"), .WIDTH(4))
    u_write_count (fabric_clk, u_refill_fifo.write_count);
  ssc_activity_group #(.NAME("u_refill_fifo.write_gray"), .CLOCK("fabric_clk"), .WIDTH(4))
    u_write_gray (fabric_clk, u_refill_fifo.write_gray);
  ssc_activity_group #(.NAME("u_refill_fifo.refill_ready"), .CLOCK("fabric_clk"), .WIDTH(1))
    u_refill_ready (fabric_clk, u_refill_fifo.refill_ready);
  ssc_activity_group #(.NAME("u_refill_fifo.in_packet"), .CLOCK("fabric_clk"), .WIDTH(1))
    u_in_packet (fabric_clk, u_refill_fifo.in_packet);
  ssc_activity_group #(.NAME("u_refill_fifo.discard"), .CLOCK("fabric_clk"), .WIDTH(1))
    u_discard (fabric_clk, u_refill_fifo.discard);
  ssc_activity_group #(.NAME("u_refill_fifo.write_side_up"), .CLOCK("fabric_clk"), .WIDTH(1))
    u_write_side_up (fabric_clk, u_refill_fifo.write_side_up);
  ssc_activity_group #(.NAME("u_refill_fifo.u_write_rst_sync"), .CLOCK("fabric_clk"), .WIDTH(2))
    u_write_rst_sync (fabric_clk, {u_refill_fifo.u_write_rst_sync.first, u_refill_fifo.u_write_rst_sync.second});
  ssc_activity_group #(.NAME("u_refill_fifo.u_packet_rst_sync"), .CLOCK("fabric_clk"), .WIDTH(2))
    u_packet_rst_sync (fabric_clk, {u_refill_fifo.u_packet_rst_sync.first, u_refill_fifo.u_packet_rst_sync.second});
  ssc_activity_group #(.NAME("u_refill_fifo.u_read_gray_sync.stage"), .CLOCK("fabric_clk"), .WIDTH(8))
    u_read_gray_sync (fabric_clk, {u_refill_fifo.u_read_gray_sync.stage[0], u_refill_fifo.u_read_gray_sync.stage[1]});
  ssc_activity_group #(.NAME("u_refill_fifo.read_count"), .WIDTH(4)) u_read_count (clk, u_refill_fifo.read_count);
  ssc_activity_group #(.NAME("u_refill_fifo.read_gray"), .WIDTH(4)) u_read_gray (clk, u_refill_fifo.read_gray);
  ssc_activity_group #(.NAME("u_refill_fifo.write_gray_seen"), .WIDTH(4)) u_write_gray_seen (clk, u_refill_fifo.write_gray_seen);
  ssc_activity_group #(.NAME("u_refill_fifo.u_write_gray_sync.stage"), .WIDTH(12)) u_write_gray_sync (clk,
    {u_refill_fifo.u_write_gray_sync.stage[0], u_refill_fifo.u_write_gray_sync.stage[1], u_refill_fifo.u_write_gray_sync.stage[2]});
  ssc_activity_group #(.NAME("u_refill_fifo.u_flush_sync.stage"), .WIDTH(2)) u_flush_sync (clk,
    {u_refill_fifo.u_flush_sync.stage[0], u_refill_fifo.u_flush_sync.stage[1]});

  // Packet decoder
  ssc_activity_group #(.NAME("u_packet_decoder.header_type"), .WIDTH(4)) u_header_type (clk, u_packet_decoder.header_type);
  ssc_activity_group #(.NAME("u_packet_decoder.header_tile"), .WIDTH(3)) u_header_tile (clk, u_packet_decoder.header_tile);
  ssc_activity_group #(.NAME("u_packet_decoder.header_slot"), .WIDTH(3)) u_header_slot (clk, u_packet_decoder.header_slot);
  ssc_activity_group #(.NAME("u_packet_decoder.header_bank"), .WIDTH(1)) u_header_bank (clk, u_packet_decoder.header_bank);
  ssc_activity_group #(.NAME("u_packet_decoder.header_map"), .WIDTH(12)) u_header_map (clk, u_packet_decoder.header_map);
  ssc_activity_group #(.NAME("u_packet_decoder.header_last"), .WIDTH(1)) u_header_last (clk, u_packet_decoder.header_last);
  ssc_activity_group #(.NAME("u_packet_decoder.payload_count"), .WIDTH(7)) u_payload_count (clk, u_packet_decoder.payload_count);
  ssc_activity_group #(.NAME("u_packet_decoder.payload_addr"), .WIDTH(9)) u_payload_addr (clk, u_packet_decoder.payload_addr);
  ssc_activity_group #(.NAME("u_packet_decoder.wr_en"), .WIDTH(6)) u_wr_en (clk, u_packet_decoder.wr_en);
  ssc_activity_group #(.NAME("u_packet_decoder.wr_addr"), .WIDTH(9)) u_wr_addr (clk, u_packet_decoder.wr_addr);
  ssc_activity_group #(.NAME("u_packet_decoder.wr_data"), .WIDTH(64)) u_wr_data (clk, u_packet_decoder.wr_data);
  ssc_activity_group #(.NAME("u_packet_decoder.slot_valid"), .WIDTH(36)) u_slot_valid (clk, u_packet_decoder.slot_valid);
  ssc_activity_group #(.NAME("u_packet_decoder.slot_stale"), .WIDTH(36)) u_slot_stale (clk, u_packet_decoder.slot_stale);
  ssc_activity_group #(.NAME("u_packet_decoder.map_valid"), .WIDTH(2)) u_map_valid (clk, u_packet_decoder.map_valid);
  ssc_activity_group #(.NAME("u_packet_decoder.map_slots_a"), .WIDTH(12)) u_map_slots_a (clk, u_packet_decoder.map_slots_a);
  ssc_activity_group #(.NAME("u_packet_decoder.map_slots_b"), .WIDTH(12)) u_map_slots_b (clk, u_packet_decoder.map_slots_b);
  ssc_activity_group #(.NAME("u_packet_decoder.map_ready"), .WIDTH(2)) u_map_ready (clk, u_packet_decoder.map_ready);
  ssc_activity_group #(.NAME("u_packet_decoder.stat_error"), .WIDTH(4)) u_stat_error (clk, u_packet_decoder.stat_error);
  ssc_activity_group #(.NAME("u_packet_decoder.state"), .WIDTH(2)) u_state (clk, u_packet_decoder.state);
  ssc_activity_group #(.NAME("u_packet_decoder.refill_done"), .WIDTH(1)) u_refill_done (clk, u_packet_decoder.refill_done);
  ssc_activity_group #(.NAME("u_packet_decoder.state_clear"), .WIDTH(1)) u_state_clear (clk, u_packet_decoder.state_clear);

  // Broadcast and sequencer
  ssc_activity_group #(.NAME("u_broadcast.op_data"), .WIDTH(80)) u_op_data (clk, u_broadcast.op_data);
  ssc_activity_group #(.NAME("u_sequencer.cmd_start"), .WIDTH(1)) u_cmd_start (clk, u_sequencer.cmd_start);
  ssc_activity_group #(.NAME("u_sequencer.running"), .WIDTH(1)) u_running (clk, u_sequencer.running);
  ssc_activity_group #(.NAME("u_sequencer.last_valid"), .WIDTH(1)) u_last_valid (clk, u_sequencer.last_valid);
  ssc_activity_group #(.NAME("u_sequencer.bank"), .WIDTH(1)) u_bank (clk, u_sequencer.bank);
  ssc_activity_group #(.NAME("u_sequencer.cfg_slot_map"), .WIDTH(12)) u_cfg_slot_map (clk, u_sequencer.cfg_slot_map);
  ssc_activity_group #(.NAME("u_sequencer.step_valid"), .WIDTH(1)) u_step_valid (clk, u_sequencer.step_valid);
  ssc_activity_group #(.NAME("u_sequencer.step_group"), .WIDTH(4)) u_step_group (clk, u_sequencer.step_group);
  ssc_activity_group #(.NAME("u_sequencer.step_window"), .WIDTH(5)) u_step_window (clk, u_sequencer.step_window);

  // Input stage, entries 0 to 17 sensors and 18 to 47 states
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    ssc_activity_group #(.NAME("u_input_stage.g_buffer"), .INDEX(buffer), .SUFFIX(".entry"), .WIDTH(960))
      u_entry (clk, u_input_stage.g_buffer[buffer].entry);
    ssc_activity_group #(.NAME("u_input_stage.g_buffer"), .INDEX(buffer), .SUFFIX(".entry[17:0]"), .WIDTH(360))
      u_sensors (clk, u_input_stage.g_buffer[buffer].entry[17:0]);
    ssc_activity_group #(.NAME("u_input_stage.g_buffer"), .INDEX(buffer), .SUFFIX(".entry[47:18]"), .WIDTH(600))
      u_states (clk, u_input_stage.g_buffer[buffer].entry[47:18]);
    ssc_activity_group #(.NAME("u_input_stage.g_buffer"), .INDEX(buffer), .SUFFIX(".word"), .WIDTH(68))
      u_word (clk, u_input_stage.g_buffer[buffer].word);
  end

  ssc_activity_group #(.NAME("u_input_stage.fill_select"), .WIDTH(1)) u_fill_select (clk, u_input_stage.fill_select);
  ssc_activity_group #(.NAME("u_input_stage.sensor_count"), .WIDTH(5)) u_sensor_count (clk, u_input_stage.sensor_count);
  ssc_activity_group #(.NAME("u_input_stage.weight_loaded"), .WIDTH(4)) u_weight_loaded (clk, u_input_stage.weight_loaded);
  ssc_activity_group #(.NAME("u_input_stage.sens_ready"), .WIDTH(1)) u_sens_ready (clk, u_input_stage.sens_ready);
  ssc_activity_group #(.NAME("u_input_stage.wgt_ready"), .WIDTH(1)) u_wgt_ready (clk, u_input_stage.wgt_ready);
  ssc_activity_group #(.NAME("u_input_stage.fill_bank"), .WIDTH(1)) u_fill_bank (clk, u_input_stage.fill_bank);
  ssc_activity_group #(.NAME("u_input_stage.clear_pending"), .WIDTH(1)) u_clear_pending (clk, u_input_stage.clear_pending);
  ssc_activity_group #(.NAME("u_input_stage.states_zero"), .WIDTH(1)) u_states_zero (clk, u_input_stage.states_zero);

  // Compute reset synchronizer
  ssc_activity_group #(.NAME("u_rst_sync"), .WIDTH(2)) u_compute_rst_sync (clk, {u_rst_sync.first, u_rst_sync.second});

  // Tile 0, its lanes taken together
  ssc_activity_group #(.NAME("u_tile0.write_en"), .WIDTH(1)) u_write_en (clk, u_tile0.write_en);
  ssc_activity_group #(.NAME("u_tile0.write_addr"), .WIDTH(9)) u_write_addr (clk, u_tile0.write_addr);
  ssc_activity_group #(.NAME("u_tile0.write_data"), .WIDTH(64)) u_write_data (clk, u_tile0.write_data);
  ssc_activity_group #(.NAME("u_tile0.u_feeder.read_en"), .WIDTH(1)) u_read_en (clk, u_tile0.u_feeder.read_en);
  ssc_activity_group #(.NAME("u_tile0.u_feeder.read_addr"), .WIDTH(9)) u_read_addr (clk, u_tile0.u_feeder.read_addr);
  ssc_activity_group #(.NAME("u_tile0.u_feeder.slot_map"), .WIDTH(12)) u_slot_map (clk, u_tile0.u_feeder.slot_map);
  ssc_activity_group #(.NAME("u_tile0.u_feeder.row"), .WIDTH(3)) u_row (clk, u_tile0.u_feeder.row);
  ssc_activity_group #(.NAME("u_tile0.u_feeder.point"), .WIDTH(2)) u_point (clk, u_tile0.u_feeder.point);
  ssc_activity_group #(.NAME("u_tile0.u_feeder.group"), .WIDTH(4)) u_group (clk, u_tile0.u_feeder.group);
  ssc_activity_group #(.NAME("u_tile0.u_feeder tag pipeline"), .WIDTH(13)) u_tags (clk, {
    u_tile0.u_feeder.fetch_valid, u_tile0.u_feeder.fetch_first, u_tile0.u_feeder.fetch_last,
    u_tile0.u_feeder.multiply_valid, u_tile0.u_feeder.multiply_first, u_tile0.u_feeder.multiply_last,
    u_tile0.u_feeder.reduce_valid, u_tile0.u_feeder.reduce_first, u_tile0.u_feeder.reduce_last,
    u_tile0.u_feeder.step_valid, u_tile0.u_feeder.row_clear, u_tile0.u_feeder.accumulate_last,
    u_tile0.u_feeder.window_end});
  ssc_activity_group #(.NAME("u_tile0.u_feeder.busy"), .WIDTH(1)) u_busy (clk, u_tile0.u_feeder.busy);
  ssc_activity_group #(.NAME("u_tile0.g_lane[*].coefficient"), .WIDTH(64)) u_coefficient (clk, {
    u_tile0.g_lane[0].coefficient, u_tile0.g_lane[1].coefficient, u_tile0.g_lane[2].coefficient, u_tile0.g_lane[3].coefficient});
  ssc_activity_group #(.NAME("u_tile0.g_lane[*].operand"), .WIDTH(80)) u_operand (clk, {
    u_tile0.g_lane[0].operand, u_tile0.g_lane[1].operand, u_tile0.g_lane[2].operand, u_tile0.g_lane[3].operand});
  ssc_activity_group #(.NAME("u_tile0.g_lane[*].u_lane.sum_register"), .WIDTH(144)) u_sum_register (clk, {
    u_tile0.g_lane[0].u_lane.sum_register, u_tile0.g_lane[1].u_lane.sum_register,
    u_tile0.g_lane[2].u_lane.sum_register, u_tile0.g_lane[3].u_lane.sum_register});
  ssc_activity_group #(.NAME("u_tile0.g_lane[*].u_lane.carry_register"), .WIDTH(128)) u_carry_register (clk, {
    u_tile0.g_lane[0].u_lane.carry_register, u_tile0.g_lane[1].u_lane.carry_register,
    u_tile0.g_lane[2].u_lane.carry_register, u_tile0.g_lane[3].u_lane.carry_register});
  ssc_activity_group #(.NAME("u_tile0.u_reduce.total"), .WIDTH(38)) u_total (clk, u_tile0.u_reduce.total);
  ssc_activity_group #(.NAME("u_tile0.u_accumulator.acc"), .WIDTH(48)) u_acc (clk, u_tile0.u_accumulator.acc);
  ssc_activity_group #(.NAME("u_tile0.u_accumulator.res_data"), .WIDTH(48)) u_res_data (clk, u_tile0.u_accumulator.res_data);
  ssc_activity_group #(.NAME("u_tile0.u_accumulator.res_valid"), .WIDTH(1)) u_res_valid (clk, u_tile0.u_accumulator.res_valid);

  // Tables
  function automatic string pad(string text, int width, bit right);
    string fill = "";
    for (int i = text.len(); i < width; i++) fill = {fill, " "};
    return right ? {fill, text} : {text, fill};
  endfunction

  function automatic string rule(int width);
    string line = "";
    for (int i = 0; i < width; i++) line = {line, "="};
    return line;
  endfunction

  function automatic void print_table(string header[$], string cells[$][$]);
    int    width[$];
    string line;
    foreach (header[column]) width.push_back(header[column].len());
    for (int row = 0; row < cells.size(); row++) begin
      for (int column = 0; column < width.size(); column++) begin
        if (cells[row][column].len() > width[column]) width[column] = cells[row][column].len();
      end
    end
    line = "";
    foreach (width[column]) line = {line, column > 0 ? "  " : "", rule(width[column])};
    $display("%s", line);
    $display("%s", format_row(header, width));
    $display("%s", line);
    foreach (cells[row]) $display("%s", format_row(cells[row], width));
    $display("%s", line);
  endfunction

  function automatic string format_row(string row[$], int width[$]);
    string text = "";
    foreach (row[column]) text = {text, column > 0 ? "  " : "", pad(row[column], width[column], column > 0)};
    return text;
  endfunction

  function automatic string per_sample(longint count);
    return $sformatf("%0.1f", real'(count) / real'(starts));
  endfunction

  function automatic string share(longint count, longint cycles);
    return $sformatf("%0.2f%%", 100.0 * real'(count) / real'(cycles));
  endfunction

  // Name without its indices, and its first component
  function automatic string base_name(string name);
    string text = "";
    int    depth = 0;
    foreach (name[i]) begin
      if (name[i] == "[") depth++;
      if (depth == 0) text = {text, name.substr(i, i)};
      if (name[i] == "]") depth--;
    end
    return text;
  endfunction

  function automatic string unit_name(string name);
    foreach (name[i]) if (name[i] == "." || name[i] == " ") return name.substr(0, i - 1);
    return name;
  endfunction

  // Place of a key among those seen so far, added at the end when new
  function automatic int rank(ref string seen[$], input string key);
    int found[$];
    found = seen.find_first_index(item) with (item == key);
    if (found.size() > 0) return found[0];
    seen.push_back(key);
    return seen.size() - 1;
  endfunction

  // Groups made in generate loops register after the others, so every group is moved up
  // behind the first group of its unit and of its base name.
  function automatic void order_groups(ref int order[$]);
    string units[$];
    string bases[$];
    int    unit_rank[$];
    int    base_rank[$];
    foreach (ssc_activity::group_name[i]) begin
      unit_rank.push_back(rank(units, unit_name(ssc_activity::group_name[i])));
      base_rank.push_back(rank(bases, base_name(ssc_activity::group_name[i])));
    end
    order.delete();
    foreach (ssc_activity::group_name[i]) begin
      int place = order.size();
      while (place > 0 && (unit_rank[order[place - 1]] > unit_rank[i] ||
                           unit_rank[order[place - 1]] == unit_rank[i] && base_rank[order[place - 1]] > base_rank[i])) begin
        place--;
      end
      order.insert(place, i);
    end
  endfunction

  function automatic string literal(string name);
    foreach (name[i]) if (name[i] == " ") return name;
    return {"``", name, "``"};
  endfunction

  final begin
    string header[$];
    string cells[$][$];
    string prefix;
    longint cycles;
    int     order[$];
    int     group;

    prefix = $sformatf("%m");
    for (int i = prefix.len() - 1; i >= 0; i--) begin
      if (prefix[i] == ".") begin
        prefix = prefix.substr(0, i);
        break;
      end
    end

    $display("activity: %0d samples (starts), %0d actuator FIFO pushes (%0.2f samples), %0d clk cycles, %0d fabric_clk cycles",
             starts, pushes, real'(pushes) / 12.0, clk_cycles, fabric_cycles);
    if (starts == 0) begin
      $error("activity: no sample was started, so no figure per sample can be given");
      $display("activity: FAIL, no samples");
    end else begin
      header = '{"Register group", "Bits", "Clock", "Edges with a change", "Per sample", "Share of edges"};
      order_groups(order);
      foreach (order[k]) begin
        group = order[k];
        cycles = ssc_activity::group_clock[group] == "clk" ? clk_cycles : fabric_cycles;
        cells.push_back('{literal(ssc_activity::group_name[group]), $sformatf("%0d", ssc_activity::group_bits[group]),
                          ssc_activity::group_clock[group], $sformatf("%0d", ssc_activity::group_changes[group]),
                          per_sample(ssc_activity::group_changes[group]), share(ssc_activity::group_changes[group], cycles)});
      end
      print_table(header, cells);
      $display("");

      header = '{"Clock gate", "Edges passed", "Per sample", "Share of edges"};
      cells.delete();
      foreach (ssc_activity::gate_name[i]) begin
        string name;
        name = ssc_activity::gate_name[i];
        if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix) name = name.substr(prefix.len(), name.len() - 1);
        cells.push_back('{literal(name), $sformatf("%0d", ssc_activity::gate_open[i]), per_sample(ssc_activity::gate_open[i]),
                          share(ssc_activity::gate_open[i], ssc_activity::gate_edges[i])});
      end
      print_table(header, cells);
      $display("activity: table written");
    end
  end

endmodule

bind ssc_top ssc_activity_probe u_activity_probe (
  .clk        (clk),
  .fabric_clk (fabric_clk),
  .cmd_start  (u_sequencer.cmd_start),
  .push       (u_blend.push)
);

bind ssc_clock_gate ssc_activity_gate u_activity_gate (
  .clk    (clk),
  .enable (enable)
);
