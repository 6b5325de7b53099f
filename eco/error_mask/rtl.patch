--- a/rtl/ssc_packet_decoder.sv
+++ b/rtl/ssc_packet_decoder.sv
@@ -55,6 +55,7 @@
   state_t state;
 
   // Header register
+  // An error clear has no bank, so its header keeps mask bit 3 in header_bank and bits 2:0 in header_map.
   logic [3:0]  header_type;
   logic [2:0]  header_tile;
   logic [2:0]  header_slot;
@@ -325,7 +326,11 @@
       header_type <= rd_data[63:60];
       header_tile <= rd_data[58:56];
       header_slot <= rd_data[54:52];
-      header_bank <= rd_data[48];
+      if (rd_data[63:60] == TYPE_ERROR_CLEAR) begin
+        header_bank <= rd_data[3];
+      end else begin
+        header_bank <= rd_data[48];
+      end
       header_map  <= {rd_data[14:12], rd_data[10:8], rd_data[6:4], rd_data[2:0]};
       header_last <= rd_last;
     end
@@ -384,6 +389,11 @@
     end
   end
 
+  // Error clear mask
+  logic [3:0] clear_mask;
+
+  assign clear_mask = ({header_bank, header_map[2:0]} == 4'b0000) ? 4'b1111 : {header_bank, header_map[2:0]};
+
   // State clear and error flags
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -392,7 +402,7 @@
     end else begin
       state_clear <= header_accept & is_state_clear;
       if (header_accept && is_error_clear) begin
-        stat_error <= '0;
+        stat_error <= stat_error & ~clear_mask;
       end else begin
         stat_error <= stat_error | (checking ? header_flag : 4'b0000) | {3'b000, length_error};
       end
