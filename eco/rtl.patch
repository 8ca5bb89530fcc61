--- a/rtl/common/teq_revision.sv
+++ b/rtl/common/teq_revision.sv
@@ -5,7 +5,7 @@
 );
 
   // Raised by each metal-only change
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Each bit has a low and a high tie cell side by side, and only the one
   // that REVISION selects drives it. The other stays placed with its output
--- a/rtl/top/osorno_teq.sv
+++ b/rtl/top/osorno_teq.sv
@@ -201,6 +201,7 @@
   logic [3:0]  lane_llr_pass;
   logic [3:0]  lane_llr_last;
   logic        restart_sent;
+  logic        apr_framing_error;
   logic [2:0]  passes_sent;
 
   teq_llr_merger u_llr_merger (
@@ -234,8 +235,10 @@
     .apr_data     (apr_data),
     .apr_valid    (apr_valid),
     .apr_ready    (apr_ready),
+    .apr_last     (apr_last),
     .apr_restart  (apr_restart),
     .restart_sent (restart_sent),
+    .framing_error (apr_framing_error),
     .lane_valid   (lane_apr_valid),
     .lane_data    (lane_apr_data),
     .lane_room    (lane_apr_room)
@@ -354,6 +357,7 @@
     .acknowledge_data (ring_acknowledge_data),
     .frame_started    (frame_started),
     .framing_error    (framing_error),
+    .apr_framing_error (apr_framing_error),
     .passes_sent      (passes_sent),
     .bist_done        (bist_done),
     .bist_busy        (bist_busy),
@@ -362,8 +366,7 @@
 
   // Lanes
   // A lane counts its a-priori beats and never reads apr_last, so its pins
-  // are tied. In revision 0 the port's apr_last is not read either; revision 1
-  // checks the framing with spare cells beside the splitter.
+  // are tied. The splitter checks the framing.
   teq_lane u_lane0 (
     .clk        (clk),
     .rst_n      (lane_rst_n[0]),
--- a/rtl/top/teq_apr_splitter.sv
+++ b/rtl/top/teq_apr_splitter.sv
@@ -4,7 +4,8 @@
 // each lane. Each field is captured under its lane without waiting for the
 // handshake, and the decision to pass the beat on follows a cycle later. After
 // a core reset, beats are taken and dropped until our own llr_restart beat has
-// left and a beat arrives with apr_restart.
+// left and a beat arrives with apr_restart. Used beats are counted modulo 810,
+// and one whose apr_last disagrees with the count raises framing_error.
 
 module teq_apr_splitter (
   input  logic         clk,
@@ -14,9 +15,11 @@
   input  logic [119:0] apr_data,
   input  logic         apr_valid,
   output logic         apr_ready,
+  input  logic         apr_last,
   input  logic         apr_restart,
 
   input  logic         restart_sent,
+  output logic         framing_error,
 
   output logic [3:0]   lane_valid,
   output logic [29:0]  lane_data [4],
@@ -30,7 +33,10 @@
   logic       paired;
   logic       taken;
   logic       taken_marked;
+  logic       taken_last;
   logic       use_beat;
+  logic [9:0] beat_count;
+  logic       beat_final;
 
   // Room seen from the lanes
   for (genvar lane = 0; lane < 4; lane++) begin : g_room
@@ -67,6 +73,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    taken_last <= apr_last;
+  end
+
   // Restart pairing
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -84,6 +94,23 @@
 
   assign use_beat = taken & (paired | taken_marked);
 
+  // Framing check
+  // The count runs whatever apr_last says, as the lanes' counts do, so a
+  // misframed frame is flagged again in every later frame until a core reset.
+  assign beat_final = beat_count == 10'd809;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      beat_count    <= '0;
+      framing_error <= 1'b0;
+    end else begin
+      if (use_beat) begin
+        beat_count <= beat_final ? 10'd0 : beat_count + 10'd1;
+      end
+      framing_error <= use_beat & (taken_last != beat_final);
+    end
+  end
+
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     logic [29:0] field;
 
--- a/rtl/top/teq_regs.sv
+++ b/rtl/top/teq_regs.sv
@@ -1,8 +1,8 @@
 // Control and status registers, core side of the ring handshake.
 // A request is executed once the synchronized request level is seen high and
 // answered by raising acknowledge with the read data, which stays stable until
-// the request falls. The counters and the framing error come from the
-// distributor and the LLR merger as single-cycle pulses.
+// the request falls. The counters and the framing errors come from the
+// distributor, the a-priori splitter and the LLR merger as single-cycle pulses.
 
 module teq_regs (
   input  logic        clk,
@@ -17,6 +17,7 @@
 
   input  logic        frame_started,
   input  logic        framing_error,
+  input  logic        apr_framing_error,
   input  logic [2:0]  passes_sent,
 
   input  logic        bist_done,
@@ -38,6 +39,7 @@
   logic        write_now;
   logic [15:0] scratch;
   logic        status_framing;
+  logic        status_apr_framing;
   logic [15:0] frames_in;
   logic [15:0] passes_out;
   logic [15:0] read_value;
@@ -73,7 +75,7 @@
     case (request_addr)
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_SCRATCH:    read_value = scratch;
-      ADDR_STATUS:     read_value = {15'd0, status_framing};
+      ADDR_STATUS:     read_value = {14'd0, status_apr_framing, status_framing};
       ADDR_FRAMES_IN:  read_value = frames_in;
       ADDR_PASSES_OUT: read_value = passes_out;
       ADDR_BIST:       read_value = {bist_done, bist_busy, bist_fail};
@@ -95,6 +97,7 @@
     if (!rst_n) begin
       scratch        <= '0;
       status_framing <= 1'b0;
+      status_apr_framing <= 1'b0;
       frames_in      <= '0;
       passes_out     <= '0;
     end else begin
@@ -109,6 +112,12 @@
         status_framing <= 1'b0;
       end
 
+      if (apr_framing_error) begin
+        status_apr_framing <= 1'b1;
+      end else if (write_now && request_addr == ADDR_STATUS && request_data[1]) begin
+        status_apr_framing <= 1'b0;
+      end
+
       if (frame_started) begin
         frames_in <= frames_in + 16'd1;
       end
