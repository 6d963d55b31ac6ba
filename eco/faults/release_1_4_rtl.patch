deliberate test bug: release 1.4's hand-off time-out, counted in ticks of one prescaler that every
HANDED channel shares, put back into the release 1.5 RTL copy; the bench run handoff_timeout must
fail on it
--- a/build/relayout/rtl/acq_scheduler.sv
+++ b/build/relayout/rtl/acq_scheduler.sv
@@ -145,7 +145,7 @@
   logic [4:0]                     judge_chan_q;
   logic                           judge_valid_q;
   logic [CHANNELS-1:0]            ahead_q;
-  logic [CHANNELS-1:0][PRESCALE_BITS-1:0] prescale_q;
+  logic [PRESCALE_BITS-1:0]       prescale_q;
 
   // --------------------------------------------------------------------------
   // Lane commands
@@ -443,8 +443,8 @@
   // Channel table
   // --------------------------------------------------------------------------
   logic [4:0] end_chan;
-  logic [CHANNELS-1:0] tick;
-  logic [CHANNELS-1:0] expired;
+  logic       tick;
+  logic [CHANNELS-1:0] handed;
 
   logic [CHANNELS-1:0] end_hit;
   logic [CHANNELS-1:0] verdict_hit;
@@ -453,6 +453,7 @@
   logic [CHANNELS-1:0] release_hit;
 
   assign end_chan = visit_chan_q[end_lane];
+  assign tick     = (prescale_q == {PRESCALE_BITS{1'b1}});
 
   always_comb begin
     for (int c = 0; c < CHANNELS; c++) begin
@@ -554,7 +555,7 @@
           CH_HANDED: begin
             if (!unlocked_q[c]) begin
               state_q[c] <= CH_LOCKED;
-            end else if (expired[c]) begin
+            end else if (timeout_q[c] == 8'd0) begin
               state_q[c] <= CH_FRESH;
             end
           end
@@ -566,30 +567,34 @@
     end
   end
 
-  // Hand-off time-out. Each channel counts its own time-out from the edge
-  // that accepts its frame: the prescaler wraps every 4096 cycles in HANDED
-  // and each wrap counts the time-out down, so the channel leaves HANDED
-  // exactly TIMEOUT x 4096 cycles after that edge (one cycle for TIMEOUT 0).
-  // HANDED is entered only from PENDING, so both counts load there and hold
-  // in the other states, where nothing reads them.
-  always_comb begin
+  // Hand-off time-out, counted down in ticks of the shared prescaler. A
+  // channel leaves HANDED when its count reaches 0, so the time-out lasts
+  // between TIMEOUT - 1 and TIMEOUT prescaler periods. HANDED is entered only
+  // from PENDING, so the count loads there and holds in the other states,
+  // where nothing reads it.
+  always_ff @(posedge clk) begin
     for (int c = 0; c < CHANNELS; c++) begin
-      tick[c]    = (prescale_q[c] == {PRESCALE_BITS{1'b1}});
-      expired[c] = (timeout_q[c] == 8'd0) | ((timeout_q[c] == 8'd1) & tick[c]);
+      if (state_q[c] == CH_PENDING) begin
+        timeout_q[c] <= cfg_timeout;
+      end else if (state_q[c] == CH_HANDED && tick && timeout_q[c] != 8'd0) begin
+        timeout_q[c] <= timeout_q[c] - 8'd1;
+      end
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_comb begin
     for (int c = 0; c < CHANNELS; c++) begin
-      if (state_q[c] == CH_PENDING) begin
-        timeout_q[c]  <= cfg_timeout;
-        prescale_q[c] <= '0;
-      end else if (state_q[c] == CH_HANDED) begin
-        prescale_q[c] <= prescale_q[c] + 1'b1;
-        if (tick[c] && timeout_q[c] != 8'd0) begin
-          timeout_q[c] <= timeout_q[c] - 8'd1;
-        end
-      end
+      handed[c] = (state_q[c] == CH_HANDED);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      prescale_q <= '0;
+    end else if (|handed) begin
+      prescale_q <= prescale_q + 1'b1;
+    end else begin
+      prescale_q <= '0;
     end
   end
 
