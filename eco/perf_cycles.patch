--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -1,7 +1,10 @@
 // Register file, counters and table access
 module register_file
   import dso_pkg::*;
-(
+#(
+  // Must match the lane count of the segment engines
+  parameter int PACKER_LANES = 2
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic scan_en,
@@ -59,6 +62,7 @@
 
   // Counter events
   input  logic desc_accepted,
+  input  logic [1:0] desc_sub,
   input  logic desc_rejected,
   input  logic [SEGMENTS-1:0] done_valid,
   input  logic [SEGMENTS-1:0] done_acked,
@@ -86,8 +90,10 @@
   localparam logic [13:0] A_PERF_CYCLES = 14'h018;
   localparam logic [13:0] A_PERF_PACKED = 14'h019;
 
-  // Delay from a ring write leaving the router to the segments' report of that cycle
-  localparam int WRITE_REPORT_DELAY = 3;
+  // Delay from an accepted descriptor to the report of the decisions that its ring write empties
+  // The write reaches the ring a cycle after desc_accepted, the lane that lost its read decides
+  // nothing five cycles later, and that cycle reaches perf_qualified two cycles after that.
+  localparam int LOSS_REPORT_DELAY = 8;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -134,7 +140,10 @@
   logic drop_framing_q;
   logic [SUBCHANNELS-1:0] building_q;
   logic [SEGMENTS-1:0][2:0] packed_q;
-  logic [WRITE_REPORT_DELAY-1:0] write_history;
+  logic [1:0] turn;
+  logic [1:0] turn_offset;
+  logic write_in_turn;
+  logic [LOSS_REPORT_DELAY-1:0] turn_write_history;
   logic [2:0] acked_sum;
   logic [2:0] dropped_sum;
   logic [2:0] acked_sum_q;
@@ -314,7 +323,7 @@
       drop_framing_q <= 1'b0;
       building_q <= '0;
       packed_q <= '0;
-      write_history <= '0;
+      turn_write_history <= '0;
       acked_sum_q <= '0;
       dropped_sum_q <= '0;
       packed_sum_q <= '0;
@@ -326,7 +335,7 @@
       drop_framing_q <= drop_framing;
       building_q <= building;
       packed_q <= packed_count;
-      write_history <= {write_history[WRITE_REPORT_DELAY-2:0], desc_accepted};
+      turn_write_history <= {turn_write_history[LOSS_REPORT_DELAY-2:0], write_in_turn};
       acked_sum_q <= acked_sum;
       dropped_sum_q <= dropped_sum;
       packed_sum_q <= packed_sum;
@@ -350,8 +359,25 @@
     end
   end
 
-  // Count only cycles in which every subchannel builds and no ring is written
-  assign perf_qualified = (&building_q) & !write_history[WRITE_REPORT_DELAY-1];
+  // Follow the segments' lane rotation, one cycle ahead
+  // The packers leave reset two cycles after this file, because the top and then each segment
+  // register the reset, and then turn by PACKER_LANES from zero. Starting at -PACKER_LANES keeps
+  // turn equal to the rotation of the next cycle, the one in which an accepted descriptor reaches
+  // its ring.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      turn <= 2'(SEG_SUBS - PACKER_LANES);
+    end else begin
+      turn <= turn + 2'(PACKER_LANES);
+    end
+  end
+
+  // Find writes in their subchannel's turn, whose ring takes the port from a lane's read
+  assign turn_offset = desc_sub - turn;
+  assign write_in_turn = desc_accepted & (3'(turn_offset) < 3'(PACKER_LANES));
+
+  // Count only cycles in which every subchannel builds and no decision was lost to a ring write
+  assign perf_qualified = (&building_q) & !turn_write_history[LOSS_REPORT_DELAY-1];
 
   // Count events. Each counter keeps its low byte apart from its upper bits, and the upper
   // bits take a copy of themselves plus one, prepared a cycle ahead, when the byte wraps.
@@ -408,6 +434,16 @@
     end
   end
 
+  // Check that the cycle left out for an in-turn write lost a decision
+  // Turning lanes are never held, so the lane whose read the write took decides nothing in that
+  // cycle. A miss here means that turn no longer follows the segments' rotation.
+  always_ff @(posedge clk) begin
+    if (checks_on && rst_n && PACKER_LANES < SEG_SUBS && turn_write_history[LOSS_REPORT_DELAY-1]) begin
+      assert (packed_sum < 5'(SEGMENTS * PACKER_LANES))
+        else $error("no decision lost in the cycle left out for a ring write in its turn");
+    end
+  end
+
   // Check that a wrap of the low byte finds the prepared upper bits up to date
   always_ff @(posedge clk) begin
     for (int c = 0; c < COUNTERS; c++) begin
--- a/rtl/top/dso_scheduler.sv
+++ b/rtl/top/dso_scheduler.sv
@@ -594,6 +594,7 @@
     .mgmt_rvalid(mgmt_rvalid),
     .mgmt_rdata(mgmt_rdata),
     .desc_accepted(desc_accepted),
+    .desc_sub(dwr_sub),
     .desc_rejected(desc_rejected),
     .done_valid(done_valid),
     .done_acked(done_acked),
