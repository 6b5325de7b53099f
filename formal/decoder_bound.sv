// Flag and error-clear timing of the packet decoder, and what a fabric reset does to them
module decoder_bound (
  input logic        clk,
  input logic        rst_n,
  input logic        rd_valid,
  input logic        rd_last,
  input logic        rd_flush,
  input logic [63:0] rd_data,
  input logic        run_valid,
  input logic        run_bank,
  input logic        last_valid,
  input logic        last_bank,
  input logic        fill_valid,
  input logic        fill_bank,
  input logic        wr_grant
);

  logic        rd_ready;
  logic [5:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [11:0] map_slots_a;
  logic [11:0] map_slots_b;
  logic [1:0]  map_ready;
  logic        state_clear;
  logic [3:0]  stat_error;

  ssc_packet_decoder u_decoder (
    .clk, .rst_n, .test_mode(1'b0), .rd_valid, .rd_last, .rd_flush, .rd_data, .rd_ready,
    .run_valid, .run_bank, .last_valid, .last_bank, .fill_valid, .fill_bank, .wr_grant,
    .wr_en, .wr_addr, .wr_data, .map_slots_a, .map_slots_b, .map_ready, .state_clear, .stat_error
  );

  // Start in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Packet framing seen at the FIFO port
  // The phases are in the order of the decoder's states, so the two can be compared as numbers.
  typedef enum logic [1:0] {
    HEADER_NEXT,
    CHECKING,
    PAYLOAD,
    DROPPING
  } phase_t;

  phase_t      phase;
  logic [63:0] header;
  logic        header_last;
  logic [6:0]  payload_words;
  logic        take;
  logic        header_flagged;

  assign take = rd_valid & rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= HEADER_NEXT;
      header        <= '0;
      header_last   <= 1'b0;
      payload_words <= '0;
    end else if (rd_flush) begin
      phase <= HEADER_NEXT;
    end else begin
      case (phase)
        HEADER_NEXT: begin
          if (take) begin
            phase       <= CHECKING;
            header      <= rd_data;
            header_last <= rd_last;
          end
        end
        CHECKING: begin
          payload_words <= '0;
          if (header_last) begin
            phase <= HEADER_NEXT;
          end else if (header_flagged || header[63:60] != 4'd1) begin
            phase <= DROPPING;
          end else begin
            phase <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (take) begin
            payload_words <= payload_words + 7'd1;
            if (rd_last) begin
              phase <= HEADER_NEXT;
            end else if (payload_words == 7'd83) begin
              phase <= DROPPING;
            end
          end
        end
        default: begin
          if (take && rd_last) begin
            phase <= HEADER_NEXT;
          end
        end
      endcase
    end
  end

  // Header fields
  logic [3:0] header_type;
  logic [2:0] header_tile;
  logic [2:0] header_slot;
  logic       header_bank;
  logic [2:0] grid_slot [4];
  logic [3:0] header_mask;

  assign header_type = header[63:60];
  assign header_tile = header[58:56];
  assign header_slot = header[54:52];
  assign header_bank = header[48];
  assign grid_slot[0] = header[2:0];
  assign grid_slot[1] = header[6:4];
  assign grid_slot[2] = header[10:8];
  assign grid_slot[3] = header[14:12];
  assign header_mask = header[3:0];

  // Banks and slots in use
  // The slot and map-valid bits have no port, so they are read inside the decoder.
  logic [1:0] bank_in_use;
  logic       slot_in_use;
  logic [7:0] slot_usable;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_in_use[bank] = (run_valid && run_bank == bank[0]) ||
                          (last_valid && last_bank == bank[0] && !(!run_valid && fill_valid && fill_bank != bank[0])) ||
                          (fill_valid && fill_bank == bank[0] && u_decoder.map_valid[bank]);
    end

    slot_in_use = 1'b0;
    for (int point = 0; point < 4; point++) begin
      slot_in_use |= bank_in_use[0] && map_slots_a[3 * point +: 3] == header_slot;
      slot_in_use |= bank_in_use[1] && map_slots_b[3 * point +: 3] == header_slot;
    end

    slot_usable = '0;
    for (int slot = 0; slot < 6; slot++) begin
      slot_usable[slot] = 1'b1;
      for (int tile = 0; tile < 6; tile++) begin
        slot_usable[slot] &= u_decoder.slot_valid[tile][slot] && !u_decoder.slot_stale[tile][slot];
      end
    end
  end

  // Expected flag of the header being checked
  logic       format_error;
  logic       range_error;
  logic       in_use_error;
  logic       map_error;
  logic       grid_in_range;
  logic       grid_distinct;
  logic       grid_usable;
  logic [3:0] header_flag;

  always_comb begin
    grid_in_range = 1'b1;
    grid_usable   = 1'b1;
    grid_distinct = 1'b1;
    for (int point = 0; point < 4; point++) begin
      grid_in_range &= grid_slot[point] < 3'd6;
      grid_usable   &= slot_usable[grid_slot[point]];
      for (int other = point + 1; other < 4; other++) begin
        grid_distinct &= grid_slot[point] != grid_slot[other];
      end
    end

    format_error = header_type == 4'd0 || header_type > 4'd4 || (header_type == 4'd1) == header_last;
    range_error  = (header_type == 4'd1 && (header_tile > 3'd5 || header_slot > 3'd5)) ||
                   (header_type == 4'd2 && !grid_in_range);
    in_use_error = (header_type == 4'd1 && slot_in_use) || (header_type == 4'd2 && bank_in_use[header_bank]);
    map_error    = header_type == 4'd2 && !(grid_distinct && grid_usable);

    if (format_error) begin
      header_flag = 4'b0001;
    end else if (range_error) begin
      header_flag = 4'b0010;
    end else if (in_use_error) begin
      header_flag = 4'b0100;
    end else if (map_error) begin
      header_flag = 4'b1000;
    end else begin
      header_flag = 4'b0000;
    end
  end

  assign header_flagged = header_flag != 4'b0000;

  // Flags and clears due, by the cycle that took their word
  // A header is checked in the cycle after it is taken, so its outcome is known one cycle later than that of a
  // payload word. Both are lined up on the cycle after the take, and a flush in the check cycle drops the header.
  logic       checked;
  logic       length_error;
  logic       length_error_taken;
  logic [3:0] set_due;
  logic [3:0] clear_due;

  assign checked = phase == CHECKING && !rd_flush;
  assign length_error = phase == PAYLOAD && take && ((payload_words == 7'd83) != rd_last);

  always_ff @(posedge clk) begin
    length_error_taken <= length_error;
  end

  assign set_due = (checked ? header_flag : 4'b0000) | {3'b000, length_error_taken};
  assign clear_due = (checked && header_type == 4'd4 && !header_flagged) ?
                     ((header_mask == 4'b0000) ? 4'b1111 : header_mask) : 4'b0000;

  // History of the last three cycles
  logic [3:1][3:0] set_due_history;
  logic [3:1][3:0] clear_due_history;
  logic [3:1] reset_history;
  logic       flush_before;
  logic [3:0] stat_error_before;

  always_ff @(posedge clk) begin
    set_due_history[1]   <= set_due;
    clear_due_history[1] <= clear_due;
    reset_history[1]     <= !rst_n;
    for (int age = 2; age <= 3; age++) begin
      set_due_history[age]   <= set_due_history[age - 1];
      clear_due_history[age] <= clear_due_history[age - 1];
      reset_history[age]     <= reset_history[age - 1];
    end
    flush_before      <= rd_flush;
    stat_error_before <= stat_error;
  end

  // Words taken in the three cycles after the one taken four cycles ago
  logic [3:0] set_after;
  logic [3:0] clear_after;
  logic       reset_within;

  assign set_after = set_due | set_due_history[1] | set_due_history[2];
  assign clear_after = clear_due | clear_due_history[1] | clear_due_history[2];
  assign reset_within = !rst_n || reset_history != 3'b000;

  // Framing invariants
  always_comb begin
    if (!first) begin
      assert (2'(phase) == 2'(u_decoder.state));
      assert (phase != CHECKING || !take);
      assert (phase != PAYLOAD || (payload_words <= 7'd83 && payload_words == u_decoder.payload_count));
    end
  end

  // Flags and clears within 4 cycles of their word
  // A later packet may already have cleared or set the same flag by then, so the check leaves those out.
  always_comb begin
    if (!first && !reset_within) begin
      assert ((stat_error & set_due_history[3] & ~clear_after) == (set_due_history[3] & ~clear_after));
      assert ((stat_error & clear_due_history[3] & ~set_after) == 4'b0000);
    end
  end

  // Flags change only for a word taken in the last 4 cycles or a compute reset
  always_comb begin
    if (!first) begin
      assert ((stat_error & ~stat_error_before & ~(set_due | set_due_history[1] | set_due_history[2] |
                                                   set_due_history[3])) == 4'b0000);
      if (rst_n) begin
        assert ((~stat_error & stat_error_before & ~(clear_due | clear_due_history[1] | clear_due_history[2] |
                                                     clear_due_history[3])) == 4'b0000);
      end
    end
  end

  // A flush cycle leaves the flags as they are
  always_comb begin
    if (!first && rst_n && flush_before) begin
      assert (stat_error == stat_error_before);
    end
  end

endmodule
