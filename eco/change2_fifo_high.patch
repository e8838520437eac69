Revision B, change 2: STATUS bit 4 (FIFO_HIGH) is set when a lane FIFO passes 192 words.

--- a/rtl/lane_fifo.sv
+++ b/rtl/lane_fifo.sv
@@ -9,7 +9,8 @@
   output logic [31:0] read_data,
   output logic        read_available,
   output logic [8:0]  fill,
-  output logic        room
+  output logic        room,
+  output logic        high_event
 );
 
   // Room is judged on the fill after this clock's write and read, and s_pix_tready follows it one clock later, so
@@ -20,6 +21,8 @@
   // in pix_input's three pipeline stages leave only two clocks of that argument, so we keep four words more.
   localparam int RESERVE = 24;
 
+  localparam int HIGH_LEVEL = 192;
+
   logic [7:0] write_pointer;
   logic [7:0] read_pointer;
   logic [8:0] fill_next;
@@ -37,6 +40,14 @@
 
   assign fill_next = fill + 9'(write) - 9'(read);
 
+  // The fill moves by at most one word a clock, so it passes the high level exactly when it goes from HIGH_LEVEL to
+  // HIGH_LEVEL + 1. The event is taken from registers only, one clock after that edge, since the read enable comes
+  // late in the cycle and the event crosses the block to the event toggle in ahb_regs. at_high_level is high in
+  // the clock after one in which the fill stood at HIGH_LEVEL.
+  logic at_high_level;
+
+  assign high_event = at_high_level & (fill == 9'(HIGH_LEVEL + 1));
+
   // pointers and fill
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -45,6 +56,7 @@
       fill <= 9'd0;
       read_available <= 1'b0;
       room <= 1'b1;
+      at_high_level <= 1'b0;
     end else begin
       if (write) begin
         write_pointer <= write_pointer + 8'd1;
@@ -55,6 +67,7 @@
       fill <= fill_next;
       read_available <= fill_next != 9'd0;
       room <= fill_next <= 9'(256 - RESERVE);
+      at_high_level <= fill == 9'(HIGH_LEVEL);
       assert (!(write && fill == 9'd256))
         else $error("FIFO written when full");
       assert (!(read && !read_available))
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -21,6 +21,7 @@
   output logic [31:0] ahb_hrdata,
   input  logic        event_frame_error,
   input  logic        event_beat_dropped,
+  input  logic        event_fifo_high,
   input  logic        frame_done,
   input  logic [31:0] done_number,
   input  logic [31:0] done_bytes,
@@ -34,9 +35,9 @@
   localparam logic [1:0] NUMBER_WORD = 2'd2;
   localparam logic [1:0] BYTES_WORD = 2'd3;
 
-  // Event order in the toggle vectors, which is also STATUS bits 1 to 3
+  // Event order in the toggle vectors, which is also STATUS bits 1 to 4
   localparam int DONE = 0;
-  localparam int EVENTS = 3;
+  localparam int EVENTS = 4;
 
   // An event that reaches the comparison here has already spent about four clk_fab cycles on its way, so we
   // record nothing for 12 cycles after a fabric reset. Events in the first 7 cycles stay unrecorded, and those from
@@ -75,7 +76,7 @@
   logic [31:0]       frame_bytes;
 
   // Event toggles and their synchronizers
-  assign pixel_event = {event_beat_dropped, event_frame_error, frame_done};
+  assign pixel_event = {event_fifo_high, event_beat_dropped, event_frame_error, frame_done};
 
   for (genvar i = 0; i < EVENTS; i++) begin : g_event
     event_toggle u_toggle (
@@ -216,7 +217,7 @@
     if (data_phase_read) begin
       case (data_phase_word)
         CTRL_WORD: ahb_hrdata = {31'd0, ctrl_enable};
-        STATUS_WORD: ahb_hrdata = {28'd0, sticky, status_busy};
+        STATUS_WORD: ahb_hrdata = {(31 - EVENTS)'(0), sticky, status_busy};
         NUMBER_WORD: ahb_hrdata = frame_number;
         BYTES_WORD: ahb_hrdata = frame_bytes;
       endcase
--- a/rtl/halite_fcmp.sv
+++ b/rtl/halite_fcmp.sv
@@ -79,6 +79,7 @@
   logic [3:0][31:0]  fifo_read_data;
   logic [3:0]        fifo_read_available;
   logic [3:0][8:0]   fifo_fill;
+  logic [3:0]        fifo_high_event;
 
   for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
     logic        mapped_valid;
@@ -138,7 +139,8 @@
       .read_data     (fifo_read_data[lane]),
       .read_available(fifo_read_available[lane]),
       .fill          (fifo_fill[lane]),
-      .room          (lane_room[lane])
+      .room          (lane_room[lane]),
+      .high_event    (fifo_high_event[lane])
     );
   end
 
@@ -233,6 +235,7 @@
     .ahb_hrdata        (ahb_hrdata),
     .event_frame_error (event_frame_error),
     .event_beat_dropped(event_beat_dropped),
+    .event_fifo_high   (|fifo_high_event),
     .frame_done        (frame_done),
     .done_number       (done_number),
     .done_bytes        (done_bytes),
