diff -u a/rtl/acq_ahb_regs.sv b/rtl/acq_ahb_regs.sv
--- a/rtl/acq_ahb_regs.sv
+++ b/rtl/acq_ahb_regs.sv
@@ -252,7 +252,8 @@
   logic copy_now;
 
   // After hresetn the clk side may still hold an old request edge in its
-  // synchronizer, so commits wait 8 cycles for that load to finish.
+  // synchronizer, so commits and status requests wait 8 cycles for that
+  // load to finish.
   logic [3:0] settle_q;
 
   always_ff @(posedge hclk or negedge hresetn) begin
@@ -342,7 +343,10 @@
   // Status transfer
   // --------------------------------------------------------------------------
   // The request runs continuously. The snapshot holds still from the clk
-  // edge that raises the acknowledge until the request falls.
+  // edge that raises the acknowledge until the request falls. After hresetn
+  // the clk side may still answer the request that the reset cut, so a new
+  // request waits, as a commit does, for the 8 settle cycles and then for
+  // the acknowledge to read 0.
   logic                       status_req_q;
   logic                       status_load;
   logic [LANE_TOTAL-1:0][31:0] symcount_q;
@@ -360,7 +364,7 @@
       frames_q     <= '0;
       configured_q <= 1'b0;
     end else begin
-      if (!status_req_q && !status_ack_sync) begin
+      if (!status_req_q && !status_ack_sync && settle_q == 4'd0) begin
         status_req_q <= 1'b1;
       end else if (status_load) begin
         status_req_q <= 1'b0;
diff -u a/rtl/acq_capture.sv b/rtl/acq_capture.sv
--- a/rtl/acq_capture.sv
+++ b/rtl/acq_capture.sv
@@ -240,10 +240,17 @@
     end
   end
 
-  always_ff @(posedge capture_clk) begin
-    for (int c = 0; c < CHANNELS; c++) begin
-      if (!shift_frozen[c] && shift_q[c] != cfg_shift[c*4 +: 4]) begin
-        shift_q[c] <= cfg_shift[c*4 +: 4];
+  // The copy is reset, and so is the engine's shift that it follows, since
+  // it loads only a value that differs from its own: from an unknown start
+  // a four-state simulation would never load it.
+  always_ff @(posedge capture_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shift_q <= '0;
+    end else begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (!shift_frozen[c] && shift_q[c] != cfg_shift[c*4 +: 4]) begin
+          shift_q[c] <= cfg_shift[c*4 +: 4];
+        end
       end
     end
   end
diff -u a/rtl/acq_config_cdc.sv b/rtl/acq_config_cdc.sv
--- a/rtl/acq_config_cdc.sv
+++ b/rtl/acq_config_cdc.sv
@@ -86,6 +86,17 @@
   // --------------------------------------------------------------------------
   // Configuration copy
   // --------------------------------------------------------------------------
+  // The shift field is reset with the engine, because the capture shift copy
+  // compares against it at the capture gate's wake-up edges after reset,
+  // before any transfer has loaded it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_shift <= '0;
+    end else if (load) begin
+      cfg_shift <= committed_shift;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (load) begin
       cfg_enable     <= committed_enable;
@@ -100,7 +111,6 @@
       cfg_cma_passes <= committed_cma_passes;
       cfg_threshold  <= committed_threshold;
       cfg_timeout    <= committed_timeout;
-      cfg_shift      <= committed_shift;
     end
   end
 
diff -u a/rtl/acq_scheduler.sv b/rtl/acq_scheduler.sv
--- a/rtl/acq_scheduler.sv
+++ b/rtl/acq_scheduler.sv
@@ -145,7 +145,7 @@
   logic [4:0]                     judge_chan_q;
   logic                           judge_valid_q;
   logic [CHANNELS-1:0]            ahead_q;
-  logic [PRESCALE_BITS-1:0]       prescale_q;
+  logic [CHANNELS-1:0][PRESCALE_BITS-1:0] prescale_q;
 
   // --------------------------------------------------------------------------
   // Lane commands
@@ -443,8 +443,8 @@
   // Channel table
   // --------------------------------------------------------------------------
   logic [4:0] end_chan;
-  logic       tick;
-  logic [CHANNELS-1:0] handed;
+  logic [CHANNELS-1:0] tick;
+  logic [CHANNELS-1:0] expired;
 
   logic [CHANNELS-1:0] end_hit;
   logic [CHANNELS-1:0] verdict_hit;
@@ -453,7 +453,6 @@
   logic [CHANNELS-1:0] release_hit;
 
   assign end_chan = visit_chan_q[end_lane];
-  assign tick     = (prescale_q == {PRESCALE_BITS{1'b1}});
 
   always_comb begin
     for (int c = 0; c < CHANNELS; c++) begin
@@ -555,7 +554,7 @@
           CH_HANDED: begin
             if (!unlocked_q[c]) begin
               state_q[c] <= CH_LOCKED;
-            end else if (timeout_q[c] == 8'd0) begin
+            end else if (expired[c]) begin
               state_q[c] <= CH_FRESH;
             end
           end
@@ -567,34 +566,30 @@
     end
   end
 
-  // Hand-off time-out, counted down in ticks of the shared prescaler. A
-  // channel leaves HANDED when its count reaches 0, so the time-out lasts
-  // between TIMEOUT - 1 and TIMEOUT prescaler periods. HANDED is entered only
-  // from PENDING, so the count loads there and holds in the other states,
-  // where nothing reads it.
-  always_ff @(posedge clk) begin
-    for (int c = 0; c < CHANNELS; c++) begin
-      if (state_q[c] == CH_PENDING) begin
-        timeout_q[c] <= cfg_timeout;
-      end else if (state_q[c] == CH_HANDED && tick && timeout_q[c] != 8'd0) begin
-        timeout_q[c] <= timeout_q[c] - 8'd1;
-      end
-    end
-  end
-
+  // Hand-off time-out. Each channel counts its own time-out from the edge
+  // that accepts its frame: the prescaler wraps every 4096 cycles in HANDED
+  // and each wrap counts the time-out down, so the channel leaves HANDED
+  // exactly TIMEOUT x 4096 cycles after that edge (one cycle for TIMEOUT 0).
+  // HANDED is entered only from PENDING, so both counts load there and hold
+  // in the other states, where nothing reads them.
   always_comb begin
     for (int c = 0; c < CHANNELS; c++) begin
-      handed[c] = (state_q[c] == CH_HANDED);
+      tick[c]    = (prescale_q[c] == {PRESCALE_BITS{1'b1}});
+      expired[c] = (timeout_q[c] == 8'd0) | ((timeout_q[c] == 8'd1) & tick[c]);
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      prescale_q <= '0;
-    end else if (|handed) begin
-      prescale_q <= prescale_q + 1'b1;
-    end else begin
-      prescale_q <= '0;
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (state_q[c] == CH_PENDING) begin
+        timeout_q[c]  <= cfg_timeout;
+        prescale_q[c] <= '0;
+      end else if (state_q[c] == CH_HANDED) begin
+        prescale_q[c] <= prescale_q[c] + 1'b1;
+        if (tick[c] && timeout_q[c] != 8'd0) begin
+          timeout_q[c] <= timeout_q[c] - 8'd1;
+        end
+      end
     end
   end
 
