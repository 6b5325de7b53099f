// Refill FIFO from fabric_clk into clk.
// Eight words of data and last are held in flops written on fabric_clk, each word behind its own clock gate, and read through a mux on the clk side,
// with Gray pointers crossing each way. The write side also tracks packet boundaries, so that after a compute reset
// alone we can throw away the rest of a packet that the reset cut. A fabric reset reaches the read side as a level
// (rd_flush) that blocks reads and clears the read side, which the decoder also uses to drop its packet state.
module ssc_refill_fifo (
  input  logic        fabric_clk,
  // The fabric reset also crosses into clk as a level through its own synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        fabric_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        refill_valid,
  input  logic        refill_last,
  input  logic [63:0] refill_data,
  output logic        refill_ready,
  input  logic        clk,
  input  logic        rst_sync_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output logic        rd_flush
);

  // Write side resets
  logic write_rst_in_n;
  logic write_rst_n;
  logic packet_rst_n;

  assign write_rst_in_n = fabric_rst_n & rst_n;

  ssc_reset_sync u_write_rst_sync (
    .clk       (fabric_clk),
    .rst_in_n  (write_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  ssc_reset_sync u_packet_rst_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (packet_rst_n)
  );

  // Write pointer and ready
  logic       take;
  logic       push;
  logic       discard;
  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_next;
  logic [3:0] read_gray_fabric;
  logic       full_next;
  logic       write_side_up;

  assign take = refill_valid & refill_ready;
  assign push = take & ~discard;

  assign write_count_next = write_count + {3'b000, push};
  assign write_gray_next = write_count_next ^ (write_count_next >> 1);
  assign full_next = write_gray_next == {~read_gray_fabric[3:2], read_gray_fabric[1:0]};

  always_ff @(posedge fabric_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count   <= '0;
      write_gray    <= '0;
      refill_ready  <= 1'b0;
      write_side_up <= 1'b0;
    end else begin
      write_count   <= write_count_next;
      write_gray    <= write_gray_next;
      refill_ready  <= ~full_next;
      write_side_up <= 1'b1;
    end
  end

  // Packet boundary flags
  // These two survive a compute reset, which holds the write side in reset. While that reset is on, and in the
  // first cycle after it, write_side_up is low and discard takes the in-packet flag, so a packet that the reset
  // cut is dropped up to its last word. Nothing can be taken in that cycle because refill_ready is still low.
  // A compute reset asserted next to a fabric_clk edge can catch take as it falls. discard is loaded again in
  // every cycle of the reset, so only in_packet keeps that doubt, which the sender has too.
  logic in_packet;

  always_ff @(posedge fabric_clk or negedge packet_rst_n) begin
    if (!packet_rst_n) begin
      in_packet <= 1'b0;
      discard   <= 1'b0;
    end else begin
      if (take) begin
        in_packet <= ~refill_last;
      end

      if (!write_side_up) begin
        discard <= in_packet;
      end else if (take && refill_last) begin
        discard <= 1'b0;
      end
    end
  end

  // Storage
  // Each word also has its own clock gate, open only in the cycle that writes it.
  // Packed, so that the words on their eight gated clocks stay plain flops
  // and are never taken for a memory.
  logic [7:0][63:0] word_data;
  logic [7:0]       word_last;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic word_write;
    logic word_clk;

    assign word_write = push && write_count[2:0] == 3'(w);

    ssc_clock_gate u_word_gate (
      .clk         (fabric_clk),
      .enable      (word_write),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_write) begin
        word_data[w] <= refill_data;
        word_last[w] <= refill_last;
      end
    end
  end

  // Read pointer back to the write side
  logic [3:0] read_gray;

  ssc_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_read_gray_sync (
    .clk   (fabric_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_fabric)
  );

  // Fabric reset level on the read side
  // The synchronizer resets to "fabric in reset", so the read side stays flushed for two cycles after a compute
  // reset too, until it has sampled fabric_rst_n.
  logic fabric_running;

  ssc_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_flush_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (fabric_rst_n),
    .q     (fabric_running)
  );

  assign rd_flush = ~fabric_running;

  // Write pointer into the read side
  // Three stages against two for the flush level. A fabric reset can move several Gray bits at once, and the extra
  // stage makes sure the read side is flushed before any such value can arrive.
  logic [3:0] write_gray_clk;
  logic [3:0] write_gray_seen;

  ssc_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (write_gray),
    .q     (write_gray_clk)
  );

  // Read pointer
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic       pop;

  assign rd_valid = ~rd_flush & (write_gray_seen != read_gray);
  assign pop = rd_valid & rd_ready;
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      read_count      <= '0;
      read_gray       <= '0;
      write_gray_seen <= '0;
    end else if (rd_flush) begin
      read_count      <= '0;
      read_gray       <= '0;
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_clk;
      if (pop) begin
        read_count <= read_count_next;
        read_gray  <= read_count_next ^ (read_count_next >> 1);
      end
    end
  end

  // Read mux
  assign rd_data = word_data[read_count[2:0]];
  assign rd_last = word_last[read_count[2:0]];

endmodule
