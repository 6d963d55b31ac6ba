deliberate test bug: release 1.1's configuration crossing, with no read-window hold,
put back into the patched RTL copy; the bench run commit_window must fail on it
--- a/build/eco/rtl/acq_config_cdc.sv
+++ b/build/eco/rtl/acq_config_cdc.sv
@@ -8,7 +8,6 @@
 (
   input  logic                  clk,
   input  logic                  rst_n,
-  input  logic                  cfg_hold,
 
   input  logic                  cfg_req,
   output logic                  cfg_ack,
@@ -60,9 +59,7 @@
     .q     (req_sync)
   );
 
-  // A request edge is held, with its acknowledge, while a lane reads the
-  // configuration region, so that no visit reads two commits.
-  assign load = req_sync & ~ack_q & ~cfg_hold;
+  assign load = req_sync & ~ack_q;
 
   // a reset engine asks for the last committed set
   always_ff @(posedge clk or negedge rst_n) begin
@@ -71,7 +68,7 @@
       pull_q  <= 1'b1;
       valid_q <= 1'b0;
     end else begin
-      ack_q <= load | (req_sync & ack_q);
+      ack_q <= req_sync;
       if (load) begin
         pull_q  <= 1'b0;
         valid_q <= 1'b1;
--- a/build/eco/rtl/acq_context.sv
+++ b/build/eco/rtl/acq_context.sv
@@ -45,8 +45,7 @@
   output logic                                  end_valid,
   output logic [LANE_ID_BITS-1:0]               end_lane,
   output logic                                  end_sweep,
-  output logic [PARTITIONS-1:0]                 ctx_busy,
-  output logic                                  cfg_reading
+  output logic [PARTITIONS-1:0]                 ctx_busy
 );
 
   localparam int BANKS      = 4;
@@ -329,7 +328,6 @@
   logic [PARTITIONS-1:0]                cfg_late_valid_q;
   logic [PARTITIONS-1:0][LANE_BITS-1:0] cfg_late_lane_q;
   logic [PARTITIONS-1:0][4:0]           cfg_late_word_q;
-  logic [PARTITIONS-1:0][LANES-1:0]     cfg_window_q;
 
   for (genvar p = 0; p < PARTITIONS; p++) begin : g_config
     logic                 valid_q;
@@ -360,26 +358,6 @@
       end
     end
 
-    // Read windows
-    // A lane's window is open from the edge at which its word 0 enters the
-    // late stage to the edge at which its word 2 does. The configuration
-    // copy holds still while any window is open, so one visit never reads
-    // two commits.
-    logic [LANES-1:0] window_q;
-
-    always_ff @(posedge port_clk[p] or negedge rst_n) begin
-      if (!rst_n) begin
-        window_q <= '0;
-      end else if (valid_q) begin
-        if (word_q == 5'(CFG_WORD_LOOP)) begin
-          window_q[lane_q] <= 1'b1;
-        end else if (word_q == 5'(CFG_WORD_BINS)) begin
-          window_q[lane_q] <= 1'b0;
-        end
-      end
-    end
-
-    assign cfg_window_q[p]     = window_q;
     assign cfg_valid_q[p]      = valid_q;
     assign cfg_lane_q[p]       = lane_q;
     assign cfg_word_q[p]       = word_q;
@@ -520,30 +498,9 @@
     end
   end
 
-  assign cfg_reading = |cfg_window_q;
-
   // --------------------------------------------------------------------------
   // Assertions
   // --------------------------------------------------------------------------
-  // the copy holds still from the sampling of word 0 to that of word 2
-  copy_still_in_window: assert property (
-    @(posedge clk) disable iff (!rst_n)
-    (|cfg_window_q) |=> $stable(cfg_words)
-  );
-
-  // a lane opens its window once a visit and closes it in order
-  for (genvar p = 0; p < PARTITIONS; p++) begin : g_window_check
-    window_opens_closed: assert property (
-      @(posedge clk) disable iff (!rst_n)
-      (cfg_valid_q[p] && cfg_word_q[p] == 5'(CFG_WORD_LOOP)) |-> !cfg_window_q[p][cfg_lane_q[p]]
-    );
-
-    window_closes_open: assert property (
-      @(posedge clk) disable iff (!rst_n)
-      (cfg_valid_q[p] && cfg_word_q[p] != 5'(CFG_WORD_LOOP)) |-> cfg_window_q[p][cfg_lane_q[p]]
-    );
-  end
-
   for (genvar p = 0; p < PARTITIONS; p++) begin : g_port_check
     one_response_source: assert property (
       @(posedge clk) disable iff (!rst_n)
--- a/build/eco/rtl/hydrangea_acq.sv
+++ b/build/eco/rtl/hydrangea_acq.sv
@@ -94,7 +94,6 @@
   logic cfg_req;
   logic cfg_ack;
   logic cfg_pull;
-  logic cfg_reading;
   logic status_req;
   logic status_ack;
 
@@ -400,8 +399,7 @@
     .end_valid         (end_valid),
     .end_lane          (end_lane),
     .end_sweep         (end_sweep),
-    .ctx_busy          (ctx_busy),
-    .cfg_reading       (cfg_reading)
+    .ctx_busy          (ctx_busy)
   );
 
   // --------------------------------------------------------------------------
@@ -477,7 +475,6 @@
   acq_config_cdc u_config_cdc (
     .clk                  (clk),
     .rst_n                (rst_sync_n),
-    .cfg_hold             (cfg_reading),
     .cfg_req              (cfg_req),
     .cfg_ack              (cfg_ack),
     .cfg_pull             (cfg_pull),
