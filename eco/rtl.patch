--- a/rtl/common/teq_revision.sv
+++ b/rtl/common/teq_revision.sv
@@ -5,7 +5,7 @@
 );
 
   // Raised by each metal-only change
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Each bit has a low and a high tie cell side by side, and only the one
   // that REVISION selects drives it. The other stays placed with its output
--- a/rtl/common/teq_spare_group.sv
+++ b/rtl/common/teq_spare_group.sv
@@ -4,8 +4,17 @@
 // already on a chain. The flow places each group on its region's grid and
 // keeps it through every repair.
 
-module teq_spare_group (
-  input logic clk
+//
+// Revision 1: a metal-only change takes flops 0 and 1 of some groups for its
+// registers. TAKEN names them, and a taken flop's next state comes in on
+// taken_d; every flop's QN leaves on taken_qn, and only a taken one's is read.
+
+module teq_spare_group #(
+  parameter logic [1:0] TAKEN = 2'b00
+) (
+  input  logic       clk,
+  input  logic [1:0] taken_d,
+  output logic [1:0] taken_qn
 );
 
   logic tie;
@@ -13,8 +22,8 @@
   (* keep *) TIELOx1_ASAP7_75t_L u_tie (.L(tie));
 
   // Flops
-  (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(tie), .QN());
-  (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(tie), .QN());
+  (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(TAKEN[0] ? taken_d[0] : tie), .QN(taken_qn[0]));
+  (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(TAKEN[1] ? taken_d[1] : tie), .QN(taken_qn[1]));
   (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_2 (.CLK(clk), .D(tie), .QN());
   (* keep *) DFFHQNx1_ASAP7_75t_L u_flop_3 (.CLK(clk), .D(tie), .QN());
 
--- a/rtl/lane/teq_lane.sv
+++ b/rtl/lane/teq_lane.sv
@@ -462,7 +462,9 @@
   // Spare cells
   for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
     teq_spare_group u_group (
-      .clk (clk)
+      .clk      (clk),
+      .taken_d  (2'b00),
+      .taken_qn ()
     );
   end
 
--- a/rtl/top/osorno_teq.sv
+++ b/rtl/top/osorno_teq.sv
@@ -201,6 +201,12 @@
   logic [3:0]  lane_llr_pass;
   logic [3:0]  lane_llr_last;
   logic        restart_sent;
+  logic        apr_framing_error;
+  logic        apr_framing_error_d;
+  logic [9:0]  apr_beat_count;
+  logic [9:0]  apr_beat_count_d;
+  logic        apr_taken_last;
+  logic        apr_taken_last_d;
   logic [2:0]  passes_sent;
 
   teq_llr_merger u_llr_merger (
@@ -234,8 +240,14 @@
     .apr_data     (apr_data),
     .apr_valid    (apr_valid),
     .apr_ready    (apr_ready),
+    .apr_last     (apr_last),
     .apr_restart  (apr_restart),
     .restart_sent (restart_sent),
+    .beat_count_d (apr_beat_count_d),
+    .beat_count   (apr_beat_count),
+    .taken_last_d (apr_taken_last_d),
+    .taken_last   (apr_taken_last),
+    .framing_error_d (apr_framing_error_d),
     .lane_valid   (lane_apr_valid),
     .lane_data    (lane_apr_data),
     .lane_room    (lane_apr_room)
@@ -343,6 +355,9 @@
     .acknowledge_data (ring_acknowledge_data)
   );
 
+  logic        status_apr_framing;
+  logic        status_apr_framing_d;
+
   teq_regs u_regs (
     .clk              (clk),
     .rst_n            (control_rst_n),
@@ -354,7 +369,10 @@
     .acknowledge_data (ring_acknowledge_data),
     .frame_started    (frame_started),
     .framing_error    (framing_error),
+    .apr_framing_error (apr_framing_error),
     .passes_sent      (passes_sent),
+    .status_apr_framing_d (status_apr_framing_d),
+    .status_apr_framing (status_apr_framing),
     .bist_done        (bist_done),
     .bist_busy        (bist_busy),
     .bist_fail        (bist_fail)
@@ -362,8 +380,7 @@
 
   // Lanes
   // A lane counts its a-priori beats and never reads apr_last, so its pins
-  // are tied. In revision 0 the port's apr_last is not read either; revision 1
-  // checks the framing with spare cells beside the splitter.
+  // are tied. The splitter checks the framing.
   teq_lane u_lane0 (
     .clk        (clk),
     .rst_n      (lane_rst_n[0]),
@@ -507,9 +524,40 @@
   // Spare cells
   // One group for each point of the flow's spare grid over the control
   // region, the spine slices and the merger and splitter region.
+  // Revision 1 holds its new registers in spare flops, flops 0 and 1 of a
+  // group, each read back from its QN: STATUS bit 1 in group 0, the a-priori
+  // beat count two bits a group in groups 10 to 14, and framing_error and
+  // taken_last in group 15.
+  localparam logic [2*SPARE_GROUPS-1:0] SPARE_TAKEN = {8'b0, 12'b11_11_11_11_11_11, 18'b0, 2'b01};
+
+  logic [1:0] spare_d  [SPARE_GROUPS];
+  logic [1:0] spare_qn [SPARE_GROUPS];
+
+  always_comb begin
+    for (int group = 0; group < SPARE_GROUPS; group++) begin
+      spare_d[group] = 2'b00;
+    end
+    spare_d[0]  = {1'b0, status_apr_framing_d};
+    spare_d[10] = apr_beat_count_d[1:0];
+    spare_d[11] = apr_beat_count_d[3:2];
+    spare_d[12] = apr_beat_count_d[5:4];
+    spare_d[13] = apr_beat_count_d[7:6];
+    spare_d[14] = apr_beat_count_d[9:8];
+    spare_d[15] = {apr_taken_last_d, apr_framing_error_d};
+  end
+
+  assign status_apr_framing = ~spare_qn[0][0];
+  assign apr_beat_count     = ~{spare_qn[14], spare_qn[13], spare_qn[12], spare_qn[11], spare_qn[10]};
+  assign apr_framing_error  = ~spare_qn[15][0];
+  assign apr_taken_last     = ~spare_qn[15][1];
+
   for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
-    teq_spare_group u_group (
-      .clk (clk)
+    teq_spare_group #(
+      .TAKEN (SPARE_TAKEN[2*group +: 2])
+    ) u_group (
+      .clk      (clk),
+      .taken_d  (spare_d[group]),
+      .taken_qn (spare_qn[group])
     );
   end
 
--- a/rtl/top/teq_apr_splitter.sv
+++ b/rtl/top/teq_apr_splitter.sv
@@ -4,7 +4,10 @@
 // each lane. Each field is captured under its lane without waiting for the
 // handshake, and the decision to pass the beat on follows a cycle later. After
 // a core reset, beats are taken and dropped until our own llr_restart beat has
-// left and a beat arrives with apr_restart.
+// left and a beat arrives with apr_restart. Used beats are counted modulo 810,
+// and one whose apr_last disagrees with the count raises framing_error.
+// Revision 1 makes the count, taken_last and framing_error in metal, in spare
+// flops of the top: this unit gives their next states and reads their values.
 
 module teq_apr_splitter (
   input  logic         clk,
@@ -14,10 +17,17 @@
   input  logic [119:0] apr_data,
   input  logic         apr_valid,
   output logic         apr_ready,
+  input  logic         apr_last,
   input  logic         apr_restart,
 
   input  logic         restart_sent,
 
+  output logic [9:0]   beat_count_d,
+  input  logic [9:0]   beat_count,
+  output logic         taken_last_d,
+  input  logic         taken_last,
+  output logic         framing_error_d,
+
   output logic [3:0]   lane_valid,
   output logic [29:0]  lane_data [4],
   input  logic [3:0]   lane_room
@@ -31,6 +41,7 @@
   logic       taken;
   logic       taken_marked;
   logic       use_beat;
+  logic       beat_final;
 
   // Room seen from the lanes
   for (genvar lane = 0; lane < 4; lane++) begin : g_room
@@ -67,6 +78,8 @@
     end
   end
 
+  assign taken_last_d = apr_last;
+
   // Restart pairing
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -84,6 +97,24 @@
 
   assign use_beat = taken & (paired | taken_marked);
 
+  // Framing check
+  // The count runs whatever apr_last says, as the lanes' counts do, so a
+  // misframed frame is flagged again in every later frame until a core reset.
+  assign beat_final = beat_count == 10'd809;
+
+  always_comb begin
+    if (!rst_n) begin
+      beat_count_d    = '0;
+      framing_error_d = 1'b0;
+    end else begin
+      beat_count_d = beat_count;
+      if (use_beat) begin
+        beat_count_d = beat_final ? 10'd0 : beat_count + 10'd1;
+      end
+      framing_error_d = use_beat & (taken_last != beat_final);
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
@@ -17,8 +17,13 @@
 
   input  logic        frame_started,
   input  logic        framing_error,
+  input  logic        apr_framing_error,
   input  logic [2:0]  passes_sent,
 
+  // Revision 1 holds STATUS bit 1 in a spare flop of the top
+  output logic        status_apr_framing_d,
+  input  logic        status_apr_framing,
+
   input  logic        bist_done,
   input  logic        bist_busy,
   input  logic [13:0] bist_fail
@@ -73,7 +78,7 @@
     case (request_addr)
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_SCRATCH:    read_value = scratch;
-      ADDR_STATUS:     read_value = {15'd0, status_framing};
+      ADDR_STATUS:     read_value = {14'd0, status_apr_framing, status_framing};
       ADDR_FRAMES_IN:  read_value = frames_in;
       ADDR_PASSES_OUT: read_value = passes_out;
       ADDR_BIST:       read_value = {bist_done, bist_busy, bist_fail};
@@ -116,4 +121,17 @@
     end
   end
 
+  // STATUS bit 1, as bit 0: a new error wins over a clear in the same cycle
+  always_comb begin
+    if (!rst_n) begin
+      status_apr_framing_d = 1'b0;
+    end else if (apr_framing_error) begin
+      status_apr_framing_d = 1'b1;
+    end else if (write_now && request_addr == ADDR_STATUS && request_data[1]) begin
+      status_apr_framing_d = 1'b0;
+    end else begin
+      status_apr_framing_d = status_apr_framing;
+    end
+  end
+
 endmodule
