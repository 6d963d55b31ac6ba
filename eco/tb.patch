diff -u a/tb/hydrangea_acq_tb.sv b/tb/hydrangea_acq_tb.sv
--- a/tb/hydrangea_acq_tb.sv
+++ b/tb/hydrangea_acq_tb.sv
@@ -2354,6 +2354,285 @@
     check(symbol_sum(later) > symbol_sum(counts), "lanes keep training after the configuration change");
   endtask
 
+  // ==========================================================================
+  // Test: commits landing among the configuration reads of visits
+  // ==========================================================================
+  localparam int WINDOW_ROUNDS = 12;
+  localparam int SWEEP_LANES   = 7;
+  localparam int BLOCK_SPAN    = 511 * 12;
+
+  // block ends of the sweep lanes after the first: three more in the same
+  // run of even samples, three in the next
+  localparam int SWEEP_END[SWEEP_LANES] = '{0, 3, 6, 9, 24, 27, 30};
+
+  // The late block ends beyond the longest hold of a load (8 windows of 16
+  // cycles) and the handshakes of two transfers.
+  localparam int LATE_BLOCK    = 288;
+
+  // Blocks that end this close may reach their first configuration read in
+  // either order, since the scheduler and the partition arbiters order them.
+  localparam int ORDER_SLACK   = 8;
+
+  // Consecutive sets differ in each of the three configuration words, so a
+  // visit that mixes words of two commits gives a frame of its own.
+  function automatic engine_config_t window_config(int index);
+    engine_config_t config_value;
+    config_value           = frames_config();
+    config_value.mu_cma    = 5'(10 + index % 4);
+    config_value.cma_r2    = 20'(88000 + 1700 * (index % 7));
+    config_value.bin_first = 16'(400 * (index % 5) - 800);
+    return config_value;
+  endfunction
+
+  function automatic engine_config_t mixed_config(engine_config_t word0, engine_config_t word1,
+                                                  engine_config_t word2);
+    engine_config_t config_value;
+    config_value           = word0;
+    config_value.cma_r2    = word1.cma_r2;
+    config_value.mma_r2    = word1.mma_r2;
+    config_value.bin_first = word2.bin_first;
+    config_value.bin_step  = word2.bin_step;
+    return config_value;
+  endfunction
+
+  // port edge of channel c's even sample nearest to edge target, on the
+  // 12-cycle grid from its last sample
+  function automatic longint even_sample_near(int c, longint target);
+    int     last;
+    longint sample_edge;
+    longint steps;
+    last        = (log_count[c] - 1) % RING;
+    sample_edge = log_edge[c][last];
+    steps       = (target - sample_edge + 6) / 12;
+    if ((longint'(log_order[c][last]) + steps) % 2 != 0) steps += (sample_edge + 12 * steps < target) ? 1 : -1;
+    return sample_edge + 12 * steps;
+  endfunction
+
+  // Group g of three channels is sent g cycles into each 12-cycle slot frame,
+  // and the groups sent before and after the first edge that takes samples
+  // after rst_n have opposite sample parities. The even samples of all
+  // channels therefore fall on 11 consecutive cycles of every 24, and this
+  // returns the first cycle of such a run at or after edge from.
+  function automatic longint even_run_start(longint from);
+    bit taken[24];
+    int gap;
+    int widest;
+    int first;
+    for (int r = 0; r < 24; r++) taken[r] = 1'b0;
+    for (int n = 0; n < CHANNELS; n++) taken[int'((even_sample_near(n, from + 12) - from) % 24)] = 1'b1;
+    widest = -1;
+    first  = 0;
+    for (int r = 0; r < 24; r++) begin
+      if (taken[r]) begin
+        gap = 0;
+        while (gap < 23 && !taken[(r + 23 - gap) % 24]) gap++;
+        if (gap > widest) begin
+          widest = gap;
+          first  = r;
+        end
+      end
+    end
+    return from + longint'(first);
+  endfunction
+
+  task automatic write_window_set(engine_config_t config_value);
+    ahb_write(REG_STEP, {19'd0, config_value.mu_mma, 3'd0, config_value.mu_cma});
+    ahb_write(REG_CMA_R2, {12'd0, config_value.cma_r2});
+    ahb_write(REG_BIN_FIRST, {16'd0, config_value.bin_first});
+  endtask
+
+  // COMMIT, the second set's fields and a second COMMIT, back to back. The
+  // second COMMIT comes 4 hclk cycles after the first, while the first
+  // transfer is still in flight, so it is held until that transfer ends.
+  task automatic commit_twice(engine_config_t second, output longint commit_edge);
+    logic [11:0] addresses[5];
+    logic [31:0] values[5];
+    logic [31:0] ignored;
+    addresses = '{REG_COMMIT, REG_STEP, REG_CMA_R2, REG_BIN_FIRST, REG_COMMIT};
+    values    = '{32'd1, {19'd0, second.mu_mma, 3'd0, second.mu_cma}, {12'd0, second.cma_r2},
+                  {16'd0, second.bin_first}, 32'd1};
+    @(negedge hclk);
+    ahb_address(addresses[0], 1'b1, 3'd2);
+    for (int n = 0; n < 5; n++) begin
+      @(negedge hclk);
+      ahb_hwdata = values[n];
+      if (n < 4) ahb_address(addresses[n + 1], 1'b1, 3'd2);
+      else ahb_idle();
+      ahb_data_phase("back-to-back write", ignored);
+      if (n == 0) commit_edge = edge_count;
+    end
+  endtask
+
+  // One round: seven lanes take blocks that end as SWEEP_END gives, an eighth
+  // lane one that ends LATE_BLOCK cycles after the first, and the commit
+  // lands offset cycles after the first block end.
+  task automatic window_round(int round, int offset, bit twice, inout int current, inout int reads[4]);
+    engine_config_t sets[3];
+    string          names[3];
+    int             channel[8];
+    longint         start[8];
+    longint         block_end[8];
+    int             read[8];
+    int             received[8];
+    logic [31:0]    mask;
+    logic [31:0]    pending;
+    longint         reference;
+    longint         target;
+    longint         candidate;
+    longint         commit_edge;
+    int             c;
+    int             last;
+    int             first;
+    int             hits;
+    int             words[3];
+    bit             whole;
+
+    for (int n = 0; n < 3; n++) sets[n] = window_config(current + n);
+    names = '{"the previous set", twice ? "the first set" : "the new set", "the second set"};
+    expect_configs(sets[0], names[0]);
+    also_accept(sets[1], names[1]);
+    if (twice) also_accept(sets[2], names[2]);
+    write_window_set(sets[1]);
+
+    // channels whose even samples fall nearest the wanted block starts
+    reference = even_run_start(edge_count + 100);
+    mask = '0;
+    for (int lane = 0; lane < 8; lane++) begin
+      target = reference + ((lane < SWEEP_LANES) ? SWEEP_END[lane] : LATE_BLOCK);
+      channel[lane] = -1;
+      for (int n = 0; n < CHANNELS; n++) begin
+        if (mask[n]) continue;
+        candidate = even_sample_near(n, target);
+        if (channel[lane] < 0 || (candidate > target ? candidate - target : target - candidate)
+                                 < (start[lane] > target ? start[lane] - target : target - start[lane])) begin
+          channel[lane] = n;
+          start[lane]   = candidate;
+        end
+      end
+      mask[channel[lane]] = 1'b1;
+      received[lane] = frames_received[channel[lane]];
+    end
+    allow_frames(mask, 1);
+
+    // Each status bit rises on the edge after the channel's previous even
+    // sample, so the capture is armed long before the next one.
+    pending = mask;
+    while (pending != 0) begin
+      @(posedge clk);
+      for (int lane = 0; lane < 8; lane++) begin
+        c    = channel[lane];
+        last = (log_count[c] - 1) % RING;
+        if (pending[c] && log_edge[c][last] >= start[lane] - 30 && log_order[c][last] % 2 == 0) begin
+          unlocked_next[c] = 1'b1;
+          pending[c]       = 1'b0;
+        end
+      end
+    end
+
+    // commit
+    target = start[0] + BLOCK_SPAN + offset;
+    while (edge_count < target - 3) @(negedge hclk);
+    if (twice) begin
+      commit_twice(sets[2], commit_edge);
+    end else begin
+      ahb_write(REG_COMMIT, 32'd1);
+      commit_edge = edge_count;
+    end
+    wait_more_frames(8, LATE_BLOCK + VISIT_MIN + 2000, $sformatf("round %0d: a frame from every lane", round));
+    set_unlocked(32'h0);
+
+    // which commit each visit read
+    for (int lane = 0; lane < 8; lane++) begin
+      c = channel[lane];
+      read[lane] = -1;
+      block_end[lane] = 0;
+      check(frames_received[c] == received[lane] + 1, $sformatf("round %0d: one frame from channel %0d", round, c));
+      if (frames_received[c] != received[lane] + 1) continue;
+      first = find_sample(c, last_block_edge[c]);
+      if (first < 0 || !block_usable(c, first)) continue;
+      block_end[lane] = log_edge[c][(first + 511) % RING];
+      if (last_block_edge[c] > start[lane] + 2 || last_block_edge[c] < start[lane] - 2) begin
+        note($sformatf("round %0d: channel %0d's block started %0d cycles from the predicted sample", round, c,
+                       last_block_edge[c] - start[lane]));
+      end
+
+      hits = 0;
+      for (int index = 0; index < 27; index++) begin
+        int word0;
+        int word1;
+        int word2;
+        word0 = index / 9;
+        word1 = (index / 3) % 3;
+        word2 = index % 3;
+        if (word0 < candidate_count && word1 < candidate_count && word2 < candidate_count) begin
+          if (expected_first_visit(c, first, mixed_config(sets[word0], sets[word1], sets[word2]))
+              === last_frame[c]) begin
+            hits++;
+            words = '{word0, word1, word2};
+          end
+        end
+      end
+      whole = (hits == 1 && words[0] == words[1] && words[1] == words[2]);
+      if (whole) begin
+        read[lane] = words[0];
+        reads[read[lane]]++;
+      end else if (hits == 1) begin
+        reads[3]++;
+      end
+      if (hits == 1) begin
+        check(whole, {$sformatf("round %0d: channel %0d took words 0, 1 and 2 from %s, %s and %s", round, c,
+                                names[words[0]], names[words[1]], names[words[2]]),
+                      $sformatf(" (commit %0d cycles after its block end)", commit_edge - block_end[lane])});
+      end else begin
+        check(1'b0, $sformatf("round %0d: channel %0d's frame matches %0d mixtures of the sets", round, c, hits));
+      end
+      note($sformatf("round %0d: channel %2d, block end %0d, commit %0d cycles after it, %s", round, c,
+                     block_end[lane], commit_edge - block_end[lane],
+                     (read[lane] >= 0) ? names[read[lane]] : "no whole set"));
+    end
+
+    // order of the sweep and the late visit
+    check(read[0] == 0, $sformatf("round %0d: the first block of the sweep is read with the previous set", round));
+    check(block_end[SWEEP_LANES] > commit_edge + LATE_BLOCK - 60,
+          $sformatf("round %0d: the late block ends well after the commit", round));
+    check(read[SWEEP_LANES] == (twice ? 2 : 1),
+          $sformatf("round %0d: the visit that starts well after the commit reads %s", round, names[twice ? 2 : 1]));
+    for (int early = 0; early < 8; early++) begin
+      for (int later = 0; later < 8; later++) begin
+        if (read[early] >= 0 && read[later] >= 0 && block_end[later] > block_end[early] + ORDER_SLACK) begin
+          check(read[later] >= read[early],
+                $sformatf("round %0d: channel %0d reads no older set than channel %0d, %0d cycles ahead of it",
+                          round, channel[later], channel[early], block_end[later] - block_end[early]));
+        end
+      end
+    end
+
+    current += twice ? 2 : 1;
+    wait_status(STATUS_TRANSFER, 1'b0, "the round's transfers end");
+  endtask
+
+  task automatic test_commit_window();
+    int current;
+    int reads[4];
+
+    watchdog_edges = WINDOW_ROUNDS * 20000 + 20000;
+    power_up();
+    current = 0;
+    commit_config(window_config(current), 1'b1);
+    reads = '{0, 0, 0, 0};
+
+    // A visit samples its configuration words 8 to 17 cycles after its block
+    // end, counted to the end of the COMMIT data phase. A commit 17 to 20
+    // cycles after the first block end of a round therefore spreads the
+    // first four visits over every order of their reads, and the last three
+    // read after the load. Every third round commits twice.
+    for (int round = 0; round < WINDOW_ROUNDS; round++) begin
+      window_round(round, 17 + round % 4, round % 3 == 2, current, reads);
+    end
+    note($sformatf("visits read the previous set %0d times, the new or first %0d, the second %0d and a mixture %0d",
+                   reads[0], reads[1], reads[2], reads[3]));
+  endtask
+
 
   // ==========================================================================
   // Main
@@ -2393,6 +2672,7 @@
       "stall":        test_stall();
       "phase":        test_phase();
       "config":       test_config();
+      "commit_window": test_commit_window();
       default:        check(1'b0, $sformatf("unknown test %s", test_name));
     endcase
 
