--- a/rtl/tpg_backend.v
+++ b/rtl/tpg_backend.v
@@ -58,6 +58,7 @@
     output wire [11:0]  be_free_beats,
 
     output wire         stat_replay,
+    output wire         stat_rollover,
     output wire [15:0]  cnt_tlp,
     output wire [15:0]  cnt_replay,
     output wire [15:0]  cnt_nak,
@@ -391,6 +392,7 @@
         .freed_entries      (freed_entries),
         .freed_beats        (freed_beats),
         .stat_replay        (stat_replay),
+        .stat_rollover      (stat_rollover),
         .cnt_replay         (cnt_replay),
         .cnt_nak            (cnt_nak),
         .cnt_ignored        (cnt_ignored),
--- a/rtl/tpg_replay.v
+++ b/rtl/tpg_replay.v
@@ -37,6 +37,7 @@
     output reg  [11:0]  freed_beats,
 
     output reg          stat_replay,
+    output reg          stat_rollover,
     output reg  [15:0]  cnt_replay,
     output reg  [15:0]  cnt_nak,
     output reg  [15:0]  cnt_ignored,
@@ -451,4 +452,30 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Replay-number rollover
+    // ------------------------------------------------------------------------
+
+    // Replays since the last Ack or Nak that freed a TLP. Both events are
+    // taken a cycle late, the Ack from freed_entries, so that the count's
+    // logic starts at registers. The Ack of a cycle goes first. clear_counts
+    // clears only the status bit, and a set in its cycle wins.
+    reg        replay_started;
+    reg  [1:0] replay_num;
+    wire       progress        = (freed_entries != 9'd0);
+    wire [1:0] replay_num_base = progress ? 2'd0 : replay_num;
+
+    always @(posedge clk)
+        replay_started <= replay_counted;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            replay_num    <= 2'd0;
+            stat_rollover <= 1'b0;
+        end else begin
+            replay_num    <= replay_num_base + {1'b0, replay_started};
+            stat_rollover <= (replay_started & (replay_num_base == 2'd3)) | (stat_rollover & ~cmd_clear_counts);
+        end
+    end
+
 endmodule
--- a/rtl/tpg_ring.v
+++ b/rtl/tpg_ring.v
@@ -37,6 +37,7 @@
     input  wire         stat_tags_held,
     input  wire         stat_all_idle,
     input  wire         stat_replay,
+    input  wire         stat_rollover,
     input  wire [9:0]   script_pc,
     input  wire [19:0]  stream_busy,
     input  wire [8:0]   free_tags,
@@ -521,7 +522,7 @@
 
 wire [15:0] status;
 
-assign status = {9'd0, stat_all_idle, stat_tags_held, stat_replay, control[3], gen1_active, gen3_active, stat_running};
+assign status = {8'd0, stat_rollover, stat_all_idle, stat_tags_held, stat_replay, control[3], gen1_active, gen3_active, stat_running};
 
 reg [15:0] read_data;
 
--- a/rtl/tpg_top.v
+++ b/rtl/tpg_top.v
@@ -108,6 +108,7 @@
 
 // back-end status
 wire         stat_replay;
+wire         stat_rollover;
 wire [15:0]  cnt_tlp;
 wire [15:0]  cnt_replay;
 wire [15:0]  cnt_nak;
@@ -199,6 +200,7 @@
     .stat_tags_held      (stat_tags_held),
     .stat_all_idle       (stat_all_idle),
     .stat_replay         (stat_replay),
+    .stat_rollover       (stat_rollover),
     .script_pc           (script_pc),
     .stream_busy         (stream_busy),
     .free_tags           (free_tags),
@@ -351,6 +353,7 @@
     .be_free_entries         (be_free_entries),
     .be_free_beats           (be_free_beats),
     .stat_replay             (stat_replay),
+    .stat_rollover           (stat_rollover),
     .cnt_tlp                 (cnt_tlp),
     .cnt_replay              (cnt_replay),
     .cnt_nak                 (cnt_nak),
