Revision B, change 1: the merger pads each row of the coded stream with zeros to a 32-bit boundary.

--- a/rtl/merge_funnel.sv
+++ b/rtl/merge_funnel.sv
@@ -4,8 +4,9 @@
 // so the window has a beat ready in every clock while blocks wait and the intake runs ahead of the output, and a
 // short last intake of a block costs no output clock then. The intake size, its word mask and whether it ends the
 // block are registered a cycle ahead from the prefetch offers, so that the next state of fill is only a few
-// gates and an adder deep. After the frame's last block the window is sent out with zeros up to the next 64-bit
-// boundary, and its last beat is marked.
+// gates and an adder deep. After each row's last block fill is rounded up to a multiple of 32, which pads the row
+// with zeros to a 32-bit boundary of the stream. After the frame's last block the window is sent out with zeros up
+// to the next 64-bit boundary, and its last beat is marked.
 module merge_funnel (
   input  logic                   clk,
   input  logic                   rst_n,
@@ -49,6 +50,7 @@
   logic          last_beat;
   logic          intake;
   logic          block_done;
+  logic          row_last_block;
   logic          frame_last_block;
 
   assign loop_beat      = beat_ready & (fill[7] | fill[6] | frame_end);
@@ -60,7 +62,8 @@
   assign intake     = intake_valid & ((fill_copy <= 8'd128) | (beat_ready & (fill_copy <= 8'd192)));
   assign block_done = intake & intake_end;
 
-  assign frame_last_block = (row == 8'd255) & (position == 4'd15) & (lane == 2'd3);
+  assign row_last_block   = (position == 4'd15) & (lane == 2'd3);
+  assign frame_last_block = (row == 8'd255) & row_last_block;
 
   assign beat_valid = loop_beat;
   assign beat_data  = window[63:0];
@@ -71,17 +74,24 @@
   end
 
   // Offset
+  logic [7:0]    fill_sum;
+  logic          row_padding;
   logic [7:0]    fill_next;
 
   always_comb begin
     case ({loop_beat, loop_intake})
-      2'b01:   fill_next = fill + {1'b0, intake_bits};
-      2'b10:   fill_next = loop_last_beat ? 8'd0 : fill - 8'd64;
-      2'b11:   fill_next = fill + {1'b0, intake_bits} - 8'd64;
-      default: fill_next = fill;
+      2'b01:   fill_sum = fill + {1'b0, intake_bits};
+      2'b10:   fill_sum = loop_last_beat ? 8'd0 : fill - 8'd64;
+      2'b11:   fill_sum = fill + {1'b0, intake_bits} - 8'd64;
+      default: fill_sum = fill;
     endcase
   end
 
+  // Row padding. A beat moves the window by 64 bits, so fill modulo 32 is the stream position modulo 32, and
+  // rounding fill up pads the stream. The select comes from the copy's intake, which keeps the added load off fill.
+  assign row_padding = block_done & row_last_block;
+  assign fill_next   = row_padding ? {fill_sum[7:5] + {2'd0, |fill_sum[4:0]}, 5'd0} : fill_sum;
+
   // Window
   logic [2:0][31:0]  lane_word;
   logic [95:0]       intake_data;
