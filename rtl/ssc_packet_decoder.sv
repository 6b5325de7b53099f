// Refill and configuration packet decoder.
// A header is taken from the refill FIFO into the header register and checked in the next cycle against the maps,
// the slot valid and stale bits and the banks in use, and its effects land at the end of that cycle. An accepted
// slot refill then sends its 84 payload words through the write-bus register whenever the sequencer grants the bus,
// while a dropped packet is read up to its last word without touching the bus. The header, the
// write-bus register and the slot and map state also run on clock gates that open only when
// they can change, and in reset.
module ssc_packet_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_valid,
  input  logic        rd_last,
  input  logic        rd_flush,
  input  logic [63:0] rd_data,
  output logic        rd_ready,
  input  logic        run_valid,
  input  logic        run_bank,
  input  logic        last_valid,
  input  logic        last_bank,
  input  logic        fill_valid,
  input  logic        fill_bank,
  input  logic        wr_grant,
  output logic [5:0]  wr_en,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [11:0] map_slots_a,
  output logic [11:0] map_slots_b,
  output logic [1:0]  map_ready,
  output logic        state_clear,
  output logic [3:0]  stat_error
);

  localparam logic [3:0] TYPE_REFILL      = 4'd1;
  localparam logic [3:0] TYPE_MAP_WRITE   = 4'd2;
  localparam logic [3:0] TYPE_STATE_CLEAR = 4'd3;
  localparam logic [3:0] TYPE_ERROR_CLEAR = 4'd4;

  localparam logic [6:0] LAST_PAYLOAD = 7'd83;
  localparam logic [8:0] SLOT_WORDS   = 9'd84;

  localparam logic [3:0] FLAG_FORMAT = 4'b0001;
  localparam logic [3:0] FLAG_RANGE  = 4'b0010;
  localparam logic [3:0] FLAG_IN_USE = 4'b0100;
  localparam logic [3:0] FLAG_MAP    = 4'b1000;

  typedef enum logic [1:0] {
    WAIT_HEADER,
    CHECK_HEADER,
    PAYLOAD,
    DROP
  } state_t;

  function automatic logic map_names(input logic [11:0] map, input logic [2:0] slot);
    map_names = (map[2:0] == slot) | (map[5:3] == slot) | (map[8:6] == slot) | (map[11:9] == slot);
  endfunction

  state_t state;

  // Header register
  // An error clear has no bank, so its header keeps mask bit 3 in header_bank and bits 2:0 in header_map.
  logic [3:0]  header_type;
  logic [2:0]  header_tile;
  logic [2:0]  header_slot;
  logic        header_bank;
  logic [11:0] header_map;
  logic        header_last;

  // Refill progress
  logic [6:0] payload_count;
  logic [8:0] payload_addr;

  // Slot and map state, indexed [tile][slot]
  logic [5:0][5:0] slot_valid;
  logic [5:0][5:0] slot_stale;
  logic [1:0]      map_valid;

  // FIFO handshake
  logic take;

  always_comb begin
    case (state)
      WAIT_HEADER: rd_ready = 1'b1;
      PAYLOAD:     rd_ready = wr_grant;
      DROP:        rd_ready = 1'b1;
      default:     rd_ready = 1'b0;
    endcase
    if (rd_flush) begin
      rd_ready = 1'b0;
    end
  end

  assign take = rd_valid & rd_ready;

  // Banks in use
  logic [1:0] bank_in_use;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic running;
      logic last_started;
      logic fill_selected;
      logic fill_moved_on;
      running       = run_valid & (run_bank == bank[0]);
      last_started  = last_valid & (last_bank == bank[0]);
      fill_selected = fill_valid & (fill_bank == bank[0]);
      fill_moved_on = ~run_valid & fill_valid & (fill_bank != bank[0]);
      bank_in_use[bank] = running | (last_started & ~fill_moved_on) | (fill_selected & map_valid[bank]);
    end
  end

  // Header decode
  logic is_refill;
  logic is_map_write;
  logic is_state_clear;
  logic is_error_clear;

  assign is_refill      = header_type == TYPE_REFILL;
  assign is_map_write   = header_type == TYPE_MAP_WRITE;
  assign is_state_clear = header_type == TYPE_STATE_CLEAR;
  assign is_error_clear = header_type == TYPE_ERROR_CLEAR;

  // Slots usable by a new map
  logic [7:0] slot_usable;

  always_comb begin
    slot_usable = '0;
    for (int slot = 0; slot < 6; slot++) begin
      slot_usable[slot] = 1'b1;
      for (int tile = 0; tile < 6; tile++) begin
        slot_usable[slot] &= slot_valid[tile][slot] & ~slot_stale[tile][slot];
      end
    end
  end

  // Header checks
  logic format_error;
  logic range_error;
  logic in_use_error;
  logic map_error;
  logic map_in_range;
  logic map_distinct;
  logic map_usable;

  assign map_in_range = (header_map[2:0] < 3'd6) & (header_map[5:3] < 3'd6) &
                        (header_map[8:6] < 3'd6) & (header_map[11:9] < 3'd6);

  assign map_distinct = (header_map[2:0] != header_map[5:3]) & (header_map[2:0] != header_map[8:6]) &
                        (header_map[2:0] != header_map[11:9]) & (header_map[5:3] != header_map[8:6]) &
                        (header_map[5:3] != header_map[11:9]) & (header_map[8:6] != header_map[11:9]);

  assign map_usable = slot_usable[header_map[2:0]] & slot_usable[header_map[5:3]] &
                      slot_usable[header_map[8:6]] & slot_usable[header_map[11:9]];

  // A refill must continue after its header and every other known type must end with it.
  assign format_error = ~(is_refill | is_map_write | is_state_clear | is_error_clear) | (is_refill == header_last);

  assign range_error = (is_refill & ((header_tile > 3'd5) | (header_slot > 3'd5))) |
                       (is_map_write & ~map_in_range);

  assign in_use_error = (is_refill & bank_in_use[0] & map_names(map_slots_a, header_slot)) |
                        (is_refill & bank_in_use[1] & map_names(map_slots_b, header_slot)) |
                        (is_map_write & bank_in_use[header_bank]);

  assign map_error = is_map_write & ~(map_distinct & map_usable);

  // Check outcome, first failing check decides the flag
  logic       checking;
  logic [3:0] header_flag;
  logic       header_accept;
  logic       stale_set;

  assign checking = (state == CHECK_HEADER) & ~rd_flush;

  always_comb begin
    if (format_error) begin
      header_flag = FLAG_FORMAT;
    end else if (range_error) begin
      header_flag = FLAG_RANGE;
    end else if (in_use_error) begin
      header_flag = FLAG_IN_USE;
    end else if (map_error) begin
      header_flag = FLAG_MAP;
    end else begin
      header_flag = 4'b0000;
    end
  end

  assign header_accept = checking & (header_flag == 4'b0000);
  assign stale_set = checking & is_refill & (header_flag == FLAG_IN_USE);

  // Payload words
  logic payload_take;
  logic payload_final;
  logic refill_done;
  logic length_error;

  assign payload_take = (state == PAYLOAD) & take;
  assign payload_final = payload_count == LAST_PAYLOAD;
  assign length_error = payload_take & (payload_final != rd_last);

  // The valid bit is set one cycle after the 84th word, to keep the FIFO handshake and the grant off the
  // map_ready path. The header register still holds the tile and slot in that cycle, and no header can be
  // checked before the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_done <= 1'b0;
    end else begin
      refill_done <= payload_take & payload_final & rd_last;
    end
  end

  // Next slot and map state
  logic [5:0][5:0] slot_valid_next;
  logic [5:0][5:0] slot_stale_next;
  logic [1:0]      map_valid_next;
  logic [11:0]     map_a_next;
  logic [11:0]     map_b_next;

  always_comb begin
    slot_valid_next = slot_valid;
    slot_stale_next = slot_stale;
    map_valid_next  = map_valid;
    map_a_next      = map_slots_a;
    map_b_next      = map_slots_b;

    if (header_accept & is_refill) begin
      slot_valid_next[header_tile][header_slot] = 1'b0;
      slot_stale_next[header_tile][header_slot] = 1'b0;
      if (map_names(map_slots_a, header_slot)) begin
        map_valid_next[0] = 1'b0;
      end
      if (map_names(map_slots_b, header_slot)) begin
        map_valid_next[1] = 1'b0;
      end
    end

    if (stale_set) begin
      slot_stale_next[header_tile][header_slot] = 1'b1;
    end

    if (refill_done) begin
      slot_valid_next[header_tile][header_slot] = 1'b1;
    end

    if (header_accept & is_map_write) begin
      map_valid_next[header_bank] = 1'b1;
      if (header_bank) begin
        map_b_next = header_map;
      end else begin
        map_a_next = header_map;
      end
    end
  end

  // Map ready from the next state
  // map_ready is registered but must drop in the same edge as the map-valid bit or a valid bit that a header
  // clears, or the sequencer could start one cycle on a map that is being refilled. So it is taken from the
  // next-state values rather than from the registers.
  logic [7:0] slot_loaded_next;
  logic [1:0] map_ready_next;

  always_comb begin
    slot_loaded_next = '0;
    for (int slot = 0; slot < 6; slot++) begin
      slot_loaded_next[slot] = 1'b1;
      for (int tile = 0; tile < 6; tile++) begin
        slot_loaded_next[slot] &= slot_valid_next[tile][slot];
      end
    end
  end

  assign map_ready_next[0] = map_valid_next[0] &
                             slot_loaded_next[map_a_next[2:0]] & slot_loaded_next[map_a_next[5:3]] &
                             slot_loaded_next[map_a_next[8:6]] & slot_loaded_next[map_a_next[11:9]];

  assign map_ready_next[1] = map_valid_next[1] &
                             slot_loaded_next[map_b_next[2:0]] & slot_loaded_next[map_b_next[5:3]] &
                             slot_loaded_next[map_b_next[8:6]] & slot_loaded_next[map_b_next[11:9]];

  // Packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
    end else if (rd_flush) begin
      state <= WAIT_HEADER;
    end else begin
      case (state)
        WAIT_HEADER: begin
          if (take) begin
            state <= CHECK_HEADER;
          end
        end
        CHECK_HEADER: begin
          if (header_last) begin
            state <= WAIT_HEADER;
          end else if (header_accept) begin
            state <= PAYLOAD;
          end else begin
            state <= DROP;
          end
        end
        PAYLOAD: begin
          if (take && rd_last) begin
            state <= WAIT_HEADER;
          end else if (take && payload_final) begin
            state <= DROP;
          end
        end
        default: begin
          if (take && rd_last) begin
            state <= WAIT_HEADER;
          end
        end
      endcase
    end
  end

  // Header capture
  // The decoder's gates are also open while rst_n is low. Their registers have an asynchronous
  // reset, and a simulator applies it at a clock edge unless it sees rst_n fall.
  logic header_clk;

  ssc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      ((state == WAIT_HEADER && take) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_type <= '0;
      header_tile <= '0;
      header_slot <= '0;
      header_bank <= 1'b0;
      header_map  <= '0;
      header_last <= 1'b0;
    end else if (state == WAIT_HEADER && take) begin
      header_type <= rd_data[63:60];
      header_tile <= rd_data[58:56];
      header_slot <= rd_data[54:52];
      if (rd_data[63:60] == TYPE_ERROR_CLEAR) begin
        header_bank <= rd_data[3];
      end else begin
        header_bank <= rd_data[48];
      end
      header_map  <= {rd_data[14:12], rd_data[10:8], rd_data[6:4], rd_data[2:0]};
      header_last <= rd_last;
    end
  end

  // Payload counter and address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_count <= '0;
      payload_addr  <= '0;
    end else if (header_accept && is_refill) begin
      payload_count <= '0;
      payload_addr  <= SLOT_WORDS * {6'b000000, header_slot};
    end else if (payload_take) begin
      payload_count <= payload_count + 7'd1;
      payload_addr  <= payload_addr + 9'd1;
    end
  end

  // Write bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en <= '0;
      if (payload_take) begin
        wr_en[header_tile] <= 1'b1;
      end
    end
  end

  logic bus_clk;

  ssc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (payload_take || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else if (payload_take) begin
      wr_addr <= payload_addr;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (payload_take) begin
      wr_data <= rd_data;
    end
  end

  // Slots, maps and map ready
  // Their next state differs from the present one only while a header is checked or in the
  // cycle after a refill's last word.
  logic slot_clk;

  ssc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (checking || refill_done || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_stale  <= '0;
      map_valid   <= '0;
      map_slots_a <= '0;
      map_slots_b <= '0;
      map_ready   <= '0;
    end else begin
      slot_valid  <= slot_valid_next;
      slot_stale  <= slot_stale_next;
      map_valid   <= map_valid_next;
      map_slots_a <= map_a_next;
      map_slots_b <= map_b_next;
      map_ready   <= map_ready_next;
    end
  end

  // Error clear mask
  logic [3:0] clear_mask;

  assign clear_mask = ({header_bank, header_map[2:0]} == 4'b0000) ? 4'b1111 : {header_bank, header_map[2:0]};

  // State clear and error flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_clear <= 1'b0;
      stat_error  <= '0;
    end else begin
      state_clear <= header_accept & is_state_clear;
      if (header_accept && is_error_clear) begin
        stat_error <= stat_error & ~clear_mask;
      end else begin
        stat_error <= stat_error | (checking ? header_flag : 4'b0000) | {3'b000, length_error};
      end
    end
  end

endmodule
