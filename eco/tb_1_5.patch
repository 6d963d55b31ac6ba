--- a/tb/hydrangea_acq_tb.sv
+++ b/tb/hydrangea_acq_tb.sv
@@ -3154,6 +3154,171 @@
   endtask
 
   // ==========================================================================
+  // Test: hand-off time-out of two channels (specification, section 4.1)
+  // ==========================================================================
+  // Two channels are handed off 2,000 to 3,200 cycles apart, so that the
+  // second enters HANDED while the time-out of the first runs. Each enters
+  // HANDED at the clk edge after the one that takes its own res_last, and
+  // must stay there for exactly TIMEOUT x 4096 cycles, which CHSTATE shows
+  // when it is read back to back.
+
+  localparam int TIMEOUT_UNIT = 4096;
+
+  // A read shows a change of state at most 29 clk cycles after it. The
+  // status registers are at most about 20 hclk cycles old (specification,
+  // section 6.4), the read data leaves them half a cycle before the bench
+  // takes it, and reads come one cycle apart: 21.5 hclk cycles, 215 ns or
+  // 28 clk cycles, and one more because the bench counts clk edges on the
+  // falling edge. A read that shows FRESH proves the change no later than
+  // the edge count at which it is taken, so the early side has no allowance.
+  localparam int STATE_LAG = 29;
+
+  localparam logic [2:0] STATE_FRESH  = 3'd1;
+  localparam logic [2:0] STATE_HANDED = 3'd5;
+
+  // both in CHSTATE0, so that every read shows both
+  localparam int HANDOFF_CHANNELS[2] = '{1, 6};
+
+  // Reads CHSTATE back to back from the first channel's hand-off until both
+  // channels of order have left HANDED, and checks each against its own
+  // entry. A channel in drop loses its status bit as soon as it reads FRESH.
+  // fresh_edge gives the edge count of each channel's first FRESH read.
+  task automatic handoff_watch(int timeout, int order[2], int base_frames[2], logic [31:0] drop, string what,
+                               output longint fresh_edge[2]);
+    logic [11:0] address;
+    logic [31:0] value;
+    logic [2:0]  state;
+    longint      due;
+    longint      limit;
+    longint      elapsed;
+    longint      entry_edge[2];
+    longint      last_handed[2];
+    bit          accepted[2];
+    bit          done[2];
+    int          c;
+
+    due     = longint'(timeout) * TIMEOUT_UNIT;
+    address = REG_CHSTATE0 + 12'(4 * (order[0] / 8));
+    for (int n = 0; n < 2; n++) begin
+      accepted[n]    = 1'b0;
+      done[n]        = 1'b0;
+      entry_edge[n]  = -1;
+      last_handed[n] = -1;
+      fresh_edge[n]  = -1;
+    end
+
+    limit = edge_count + CAPTURE_MIN + VISIT_MIN + 8000;
+    while (frames_received[order[0]] == base_frames[0] && edge_count < limit) @(posedge clk);
+    check(frames_received[order[0]] > base_frames[0],
+          $sformatf("%s: channel %0d hands off a frame within %0d cycles", what, order[0], CAPTURE_MIN + VISIT_MIN + 8000));
+    if (frames_received[order[0]] == base_frames[0]) return;
+
+    // the second frame comes within 6,000 cycles of the first
+    limit = edge_count + 6000 + due + STATE_LAG;
+    @(negedge hclk);
+    ahb_address(address, 1'b0, 3'd2);
+    while (!(done[0] && done[1]) && edge_count < limit) begin
+      @(negedge hclk);
+      ahb_address(address, 1'b0, 3'd2);
+      ahb_data_phase("CHSTATE read", value);
+      if ($isunknown(value)) check(1'b0, $sformatf("%s: CHSTATE reads unknown bits (%h)", what, value));
+      for (int n = 0; n < 2; n++) begin
+        c = order[n];
+        if (!accepted[n] && frames_received[c] > base_frames[n]) begin
+          accepted[n]   = 1'b1;
+          entry_edge[n] = last_frame_edge[c] + 1;
+        end
+        if (!accepted[n] || done[n]) continue;
+        state   = value[4 * (c % 8) +: 3];
+        elapsed = edge_count - entry_edge[n];
+        if (state === STATE_HANDED) begin
+          last_handed[n] = elapsed;
+          if (elapsed > due + STATE_LAG) begin
+            check(1'b0, $sformatf("%s: channel %0d still reads HANDED %0d cycles after its entry, more than %0d after the time-out",
+                                  what, c, elapsed, STATE_LAG));
+            done[n] = 1'b1;
+          end
+        end else if (elapsed <= STATE_LAG && last_handed[n] < 0) begin
+          // a snapshot taken before the hand-off
+        end else if (state === STATE_FRESH) begin
+          done[n]       = 1'b1;
+          fresh_edge[n] = edge_count;
+          check(elapsed >= due, $sformatf("%s: channel %0d leaves HANDED %0d cycles after its entry, before the time-out of %0d",
+                                          what, c, elapsed, due));
+          check(elapsed <= due + STATE_LAG,
+                $sformatf("%s: channel %0d reads FRESH %0d cycles after its entry, more than %0d after the time-out",
+                          what, c, elapsed, STATE_LAG));
+          note($sformatf("%s: channel %0d, res_last taken at edge %0d, read HANDED until %0d and FRESH %0d cycles after its entry",
+                         what, c, entry_edge[n] - 1, last_handed[n], elapsed));
+          if (drop[c]) unlocked_next[c] = 1'b0;
+        end else begin
+          check(1'b0, $sformatf("%s: channel %0d reads state %0d, neither HANDED nor FRESH, %0d cycles after its entry",
+                                what, c, state, elapsed));
+          done[n] = 1'b1;
+        end
+      end
+    end
+    @(negedge hclk);
+    ahb_idle();
+    ahb_data_phase("CHSTATE read", value);
+
+    for (int n = 0; n < 2; n++) begin
+      check(accepted[n], $sformatf("%s: channel %0d hands off a frame", what, order[n]));
+      check(done[n], $sformatf("%s: channel %0d leaves HANDED within %0d cycles of its entry", what, order[n],
+                               due + STATE_LAG));
+    end
+    if (accepted[1]) begin
+      check(entry_edge[1] > entry_edge[0] && entry_edge[1] < entry_edge[0] + due,
+            $sformatf("%s: channel %0d enters HANDED while the time-out of channel %0d runs (%0d cycles after)", what,
+                      order[1], order[0], entry_edge[1] - entry_edge[0]));
+    end
+  endtask
+
+  task automatic test_handoff_timeout();
+    engine_config_t config_value;
+    logic [31:0]    pair_mask;
+    longint         fresh_edge[2];
+    int             order[2];
+    int             base_frames[2];
+
+    watchdog_edges = 75000;
+    config_value           = frames_config();
+    config_value.bin_count = 7'd1;
+    config_value.passes    = 4'd1;
+    config_value.timeout   = 8'd2;
+    pair_mask = (32'd1 << HANDOFF_CHANNELS[0]) | (32'd1 << HANDOFF_CHANNELS[1]);
+    power_up();
+    commit_config(config_value, 1'b1);
+    expect_configs(config_value, "time-out 2");
+
+    // time-out 2, channel 1 handed off first
+    order       = HANDOFF_CHANNELS;
+    base_frames = '{frames_received[order[0]], frames_received[order[1]]};
+    allow_frames(pair_mask, 1);
+    set_unlocked(32'd1 << order[0]);
+    wait_cycles(3200);
+    set_unlocked(pair_mask);
+    handoff_watch(2, order, base_frames, pair_mask, "time-out 2", fresh_edge);
+
+    // Time-out 1, channel 6 handed off first. Each channel's bit fell when
+    // it read FRESH, and rises again only once the capture that its FRESH
+    // state began has surely ended, so that the next frame comes from a
+    // block taken after the rise.
+    config_value.timeout = 8'd1;
+    commit_config(config_value, 1'b1);
+    expect_configs(config_value, "time-out 1");
+    order       = '{HANDOFF_CHANNELS[1], HANDOFF_CHANNELS[0]};
+    base_frames = '{frames_received[order[0]], frames_received[order[1]]};
+    allow_frames(pair_mask, 1);
+    while (edge_count < fresh_edge[0] + CAPTURE_MIN + 300 || edge_count < fresh_edge[1] + CAPTURE_MIN + 300)
+      @(posedge clk);
+    set_unlocked(32'd1 << order[0]);
+    wait_cycles(2000);
+    set_unlocked(pair_mask);
+    handoff_watch(1, order, base_frames, pair_mask, "time-out 1", fresh_edge);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -3193,6 +3358,7 @@
       "config":       test_config();
       "commit_window": test_commit_window();
       "transfer_rule": test_transfer_rule();
+      "handoff_timeout": test_handoff_timeout();
       default:        check(1'b0, $sformatf("unknown test %s", test_name));
     endcase
 
