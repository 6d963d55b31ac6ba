--- a/tb/hydrangea_acq_tb.sv
+++ b/tb/hydrangea_acq_tb.sv
@@ -2635,6 +2635,525 @@
 
 
   // ==========================================================================
+  // Test: STATUS.TRANSFER as a driver uses it (specification, section 6.5)
+  // ==========================================================================
+  // Each round writes a set, commits it in one case of the rule, reads STATUS
+  // from data phase 1 until TRANSFER reads 0, and then checks what software
+  // relies on: TRANSFER stays 0 until the next COMMIT, and the engine's next
+  // visits use that set alone.
+
+  // hclk cycles of back-to-back STATUS reads after a driver ends; longer than
+  // the settle cycles, a transfer and the longest hold of a load
+  localparam int RULE_QUIET = 160;
+
+  // reads before a driver gives up
+  localparam int RULE_POLL_LIMIT = 400;
+
+  // data phase after a COMMIT's at which TRANSFER still reads 1 only for a
+  // load that a read window holds: a transfer that none holds read 0 by data
+  // phase 13 in this run, and one held by the cluster below until phase 21
+  localparam int RULE_HELD_AFTER = 16;
+
+  // poll intervals in hclk cycles, from back to back to the datasheet's slowest
+  localparam int RULE_GAPS[3] = '{1, 3, 12};
+
+  int rule_channel;
+
+  // Consecutive sets differ in each of the three words that a round writes.
+  function automatic engine_config_t rule_config(int index);
+    engine_config_t config_value;
+    config_value           = frames_config();
+    config_value.mu_cma    = 5'(10 + index % 4);
+    config_value.cma_r2    = 20'(86000 + 1900 * (index % 6));
+    config_value.bin_first = 16'(300 * (index % 5) - 600);
+    return config_value;
+  endfunction
+
+  // The COMMIT's address phase at the next negedge, or two COMMITs one hclk
+  // cycle apart, with STATUS read in data phase 1 after the last COMMIT's
+  // data phase and then with an address phase every gap cycles until
+  // TRANSFER reads 0. With release_reset the first COMMIT's address phase is
+  // the first cycle after hresetn. Returns the data phase of the read that
+  // gave 0, and the value of the first read.
+  task automatic rule_commit(bit twice, int gap, bit release_reset, string what, output int zero_phase,
+                             output logic [31:0] first_status);
+    logic [31:0] ignored;
+    logic [31:0] value;
+    int          phase;
+    int          issued;
+    bit          outstanding;
+    bit          done;
+
+    @(negedge hclk);
+    if (release_reset) hresetn = 1'b1;
+    ahb_address(REG_COMMIT, 1'b1, 3'd2);
+    if (twice) begin
+      @(negedge hclk);
+      ahb_hwdata = 32'd1;
+      ahb_address(REG_COMMIT, 1'b1, 3'd2);
+      ahb_data_phase("first COMMIT", ignored);
+    end
+    @(negedge hclk);
+    ahb_hwdata = 32'd1;
+    ahb_address(REG_STATUS, 1'b0, 3'd2);
+    ahb_data_phase("COMMIT", ignored);
+    phase       = 0;
+    issued      = 0;
+    outstanding = 1'b1;
+    done        = 1'b0;
+    zero_phase  = -1;
+    first_status = 'x;
+    while (!done || outstanding) begin
+      @(negedge hclk);
+      phase++;
+      if (outstanding) begin
+        ahb_data_phase("STATUS read after COMMIT", value);
+        outstanding = 1'b0;
+        if (phase == 1) first_status = value;
+        if (!done && value[STATUS_TRANSFER] === 1'b0) begin
+          done       = 1'b1;
+          zero_phase = phase;
+          check(value[STATUS_COMMITTED] === 1'b1,
+                $sformatf("%s: STATUS.COMMITTED reads 1 when TRANSFER reads 0 (data phase %0d)", what, phase));
+        end
+      end
+      if (!done && phase >= RULE_POLL_LIMIT) done = 1'b1;
+      if (!done && phase - issued >= gap) begin
+        ahb_address(REG_STATUS, 1'b0, 3'd2);
+        issued      = phase;
+        outstanding = 1'b1;
+      end else begin
+        ahb_idle();
+      end
+    end
+    check(zero_phase > 0, $sformatf("%s: TRANSFER reads 0 within %0d data phases", what, RULE_POLL_LIMIT));
+    check(first_status[STATUS_TRANSFER] === 1'b1,
+          $sformatf("%s: TRANSFER reads 1 in data phase 1 after the COMMIT", what));
+  endtask
+
+  // Back-to-back STATUS reads: TRANSFER stays 0, and COMMITTED 1, until the
+  // next COMMIT.
+  task automatic rule_quiet(string what);
+    logic [31:0] value;
+    int          ones;
+    int          first_one;
+    int          uncommitted;
+    ones        = 0;
+    first_one   = -1;
+    uncommitted = 0;
+    @(negedge hclk);
+    ahb_address(REG_STATUS, 1'b0, 3'd2);
+    for (int n = 0; n < RULE_QUIET; n++) begin
+      @(negedge hclk);
+      if (n < RULE_QUIET - 1) ahb_address(REG_STATUS, 1'b0, 3'd2);
+      else ahb_idle();
+      ahb_data_phase("STATUS read after the driver ends", value);
+      if (value[STATUS_TRANSFER] !== 1'b0) begin
+        ones++;
+        if (first_one < 0) first_one = n + 1;
+      end
+      if (value[STATUS_COMMITTED] !== 1'b1) uncommitted++;
+    end
+    check(ones == 0, $sformatf("%s: TRANSFER stays 0 for %0d hclk cycles after the driver ends (1 in %0d reads, the first %0d cycles after)",
+                               what, RULE_QUIET, ones, first_one));
+    check(uncommitted == 0, $sformatf("%s: COMMITTED stays 1 after the driver ends (0 in %0d reads)", what, uncommitted));
+  endtask
+
+  // Channels that no round has used lately send one frame each, and every
+  // frame must be computed with one of the accepted sets; returns the hits.
+  task automatic rule_visits(int count, string what);
+    logic [31:0] mask;
+    int          expected;
+    mask = '0;
+    for (int n = 0; n < count; n++) begin
+      mask[rule_channel] = 1'b1;
+      rule_channel = (rule_channel + 5) % CHANNELS;
+    end
+    expected = frames_total + count;
+    allow_frames(mask, 1);
+    set_unlocked(mask);
+    wait_more_frames(count, CAPTURE_MIN + 2 * VISIT_MIN + 6000, what);
+    set_unlocked(32'h0);
+    check(frames_total == expected, $sformatf("%s: %0d frames", what, count));
+  endtask
+
+  task automatic rule_visits_use(engine_config_t config_value, string name, int count, string what);
+    expect_configs(config_value, name);
+    rule_visits(count, what);
+    check(candidate_hits[0] == count, $sformatf("%s: the next visits use %s", what, name));
+  endtask
+
+  task automatic write_rule_set(engine_config_t config_value);
+    ahb_write(REG_STEP, {19'd0, config_value.mu_mma, 3'd0, config_value.mu_cma});
+    ahb_write(REG_CMA_R2, {12'd0, config_value.cma_r2});
+    ahb_write(REG_BIN_FIRST, {16'd0, config_value.bin_first});
+  endtask
+
+  task automatic assert_hresetn(int cycles);
+    @(negedge hclk);
+    hresetn = 1'b0;
+    repeat (cycles) @(negedge hclk);
+  endtask
+
+  // STATUS read back to back from the first cycle after hresetn: the slave
+  // has no data phase in reset, so the first address phase is that cycle.
+  // TRANSFER may read 1 in one run within the first 6 cycles, while the cut
+  // transfer's synchronized acknowledge falls, and COMMITTED reads 0.
+  task automatic rule_after_hresetn(string what);
+    logic [31:0] value;
+    int          runs;
+    int          last_one;
+    bit          previous;
+    runs     = 0;
+    last_one = 0;
+    previous = 1'b0;
+    @(negedge hclk);
+    hresetn = 1'b1;
+    ahb_address(REG_STATUS, 1'b0, 3'd2);
+    for (int n = 1; n <= 20; n++) begin
+      @(negedge hclk);
+      if (n < 20) ahb_address(REG_STATUS, 1'b0, 3'd2);
+      else ahb_idle();
+      ahb_data_phase("STATUS read after hresetn", value);
+      check(value[STATUS_COMMITTED] === 1'b0, $sformatf("%s: COMMITTED reads 0 in cycle %0d after hresetn", what, n));
+      if (value[STATUS_TRANSFER] === 1'b1) begin
+        if (!previous) runs++;
+        last_one = n;
+      end else if (value[STATUS_TRANSFER] !== 1'b0) begin
+        check(1'b0, $sformatf("%s: TRANSFER is unknown in cycle %0d after hresetn", what, n));
+      end
+      previous = (value[STATUS_TRANSFER] === 1'b1);
+    end
+    check(runs <= 1 && last_one <= 6,
+          $sformatf("%s: after hresetn TRANSFER reads 1 in %0d runs, the last in cycle %0d", what, runs, last_one));
+  endtask
+
+  // rst_n for the given clk cycles, then STATUS read with its address phase
+  // in the first hclk cycle after the release
+  task automatic pulse_rst_n_read(int cycles, output logic [31:0] value);
+    @(posedge clk);
+    rst_n_next = 1'b0;
+    wait_cycles(cycles);
+    rst_n_next = 1'b1;
+    while (rst_n !== 1'b1) @(negedge clk);
+    ahb_read(REG_STATUS, value);
+  endtask
+
+  // Eight channels whose blocks start at even samples 3 cycles apart, armed
+  // from idle as in the commit-window test, so that the eight lanes' read
+  // windows overlap; returns the first block's end.
+  task automatic rule_cluster(output logic [31:0] mask, output longint first_end);
+    int     channel[8];
+    longint start[8];
+    longint reference;
+    longint target;
+    longint candidate;
+    logic [31:0] pending;
+    int     c;
+    int     last;
+    reference = even_run_start(edge_count + 100);
+    mask = '0;
+    for (int lane = 0; lane < 8; lane++) begin
+      target = reference + 3 * lane;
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
+    end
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
+    first_end = start[0] + BLOCK_SPAN;
+  endtask
+
+  // COMMIT of the written set 17 cycles after the cluster's first block end,
+  // among the eight windows, and STATUS reads until RULE_HELD_AFTER: the
+  // load is held if TRANSFER still reads 1 then.
+  task automatic rule_held_commit(longint first_end, string what);
+    logic [31:0] value;
+    while (edge_count < first_end + 14) @(negedge hclk);
+    ahb_write(REG_COMMIT, 32'd1);
+    repeat (RULE_HELD_AFTER - 2) @(negedge hclk);
+    ahb_read(REG_STATUS, value);
+    check(value[STATUS_TRANSFER] === 1'b1, $sformatf("%s: a read window holds the load (TRANSFER reads 1 %0d cycles after the COMMIT)",
+                                                     what, RULE_HELD_AFTER));
+  endtask
+
+  // the 14.2 workaround of the integration datasheet
+  task automatic workaround_wait(int gap, string what);
+    logic [31:0] value;
+    int          polls;
+    repeat (8) @(negedge hclk);
+    polls = 0;
+    ahb_read(REG_STATUS, value);
+    while (value[STATUS_TRANSFER] !== 1'b0 && polls < RULE_POLL_LIMIT) begin
+      repeat (gap - 1) @(negedge hclk);
+      ahb_read(REG_STATUS, value);
+      polls++;
+    end
+    check(value[STATUS_TRANSFER] === 1'b0, $sformatf("%s: the second poll ends", what));
+  endtask
+
+  task automatic test_transfer_rule();
+    engine_config_t sets[64];
+    logic [31:0]    status;
+    logic [31:0]    mask;
+    longint         first_end;
+    int             index;
+    int             zero_phase;
+    int             gap;
+    string          what;
+    logic [31:0]    counts[LANES];
+    logic [31:0]    later[LANES];
+
+    watchdog_edges = 1200000;
+    for (int n = 0; n < 64; n++) sets[n] = rule_config(n);
+    rule_channel = 0;
+    power_up();
+    commit_config(sets[0], 1'b1);
+    index = 0;
+
+    // COMMIT with no transfer in flight
+    for (int round = 0; round < 3; round++) begin
+      gap  = RULE_GAPS[round];
+      what = $sformatf("no transfer in flight, poll every %0d", gap);
+      index++;
+      write_rule_set(sets[index]);
+      rule_commit(1'b0, gap, 1'b0, what, zero_phase, status);
+      note($sformatf("%s: TRANSFER read 0 in data phase %0d", what, zero_phase));
+      rule_quiet(what);
+      rule_visits_use(sets[index], $sformatf("set %0d", index), 2, what);
+    end
+
+    // COMMIT while a transfer is in flight: the first COMMIT's transfer has
+    // raised its request when the second set's word and COMMIT come
+    for (int round = 0; round < 3; round++) begin
+      gap  = RULE_GAPS[round];
+      what = $sformatf("a transfer in flight, poll every %0d", gap);
+      index++;
+      write_rule_set(sets[index]);
+      ahb_write(REG_COMMIT, 32'd1);
+      repeat (2 + 2 * round) @(negedge hclk);
+      index++;
+      write_rule_set(sets[index]);
+      rule_commit(1'b0, gap, 1'b0, what, zero_phase, status);
+      note($sformatf("%s: TRANSFER read 0 in data phase %0d", what, zero_phase));
+      rule_quiet(what);
+      rule_visits_use(sets[index], $sformatf("set %0d", index), 2, what);
+    end
+
+    // two COMMITs one hclk cycle apart
+    for (int round = 0; round < 3; round++) begin
+      gap  = RULE_GAPS[round];
+      what = $sformatf("two COMMITs one cycle apart, poll every %0d", gap);
+      index++;
+      write_rule_set(sets[index]);
+      rule_commit(1'b1, gap, 1'b0, what, zero_phase, status);
+      note($sformatf("%s: TRANSFER read 0 in data phase %0d", what, zero_phase));
+      rule_quiet(what);
+      rule_visits_use(sets[index], $sformatf("set %0d", index), 2, what);
+    end
+
+    // COMMIT in the first cycle after hresetn: it commits the reset values,
+    // whose CTRL.ENABLE is 0, so no lane is given work after the load
+    for (int round = 0; round < 2; round++) begin
+      gap  = RULE_GAPS[2 * round];
+      what = $sformatf("COMMIT in the first cycle after hresetn, poll every %0d", gap);
+      assert_hresetn(3);
+      rule_commit(1'b0, gap, 1'b1, what, zero_phase, status);
+      note($sformatf("%s: TRANSFER read 0 in data phase %0d", what, zero_phase));
+      check(zero_phase > 8, $sformatf("%s: TRANSFER reads 1 through the 8 settle cycles", what));
+      rule_quiet(what);
+      read_symcounts(counts);
+      mask = 32'h0000_0101 << round;
+      set_unlocked(mask);
+      wait_cycles(CAPTURE_MIN + 1000);
+      read_symcounts(later);
+      set_unlocked(32'h0);
+      check(symbol_sum(later) == symbol_sum(counts), $sformatf("%s: no lane trains with the committed reset values", what));
+      index++;
+      write_working(sets[index], 1'b1);
+      rule_commit(1'b0, 1, 1'b0, $sformatf("%s, next set", what), zero_phase, status);
+      rule_quiet($sformatf("%s, next set", what));
+      rule_visits_use(sets[index], $sformatf("set %0d", index), 2, $sformatf("%s, next set", what));
+    end
+
+    // a load that the lanes' read windows hold
+    for (int round = 0; round < 2; round++) begin
+      gap  = RULE_GAPS[2 * round];
+      what = $sformatf("load held by read windows, poll every %0d", gap);
+      index++;
+      write_rule_set(sets[index]);
+      expect_configs(sets[index - 1], $sformatf("set %0d", index - 1));
+      also_accept(sets[index], $sformatf("set %0d", index));
+      rule_cluster(mask, first_end);
+      allow_frames(mask, 1);
+      while (edge_count < first_end + 14) @(negedge hclk);
+      rule_commit(1'b0, gap, 1'b0, what, zero_phase, status);
+      note($sformatf("%s: TRANSFER read 0 in data phase %0d", what, zero_phase));
+      check(zero_phase > RULE_HELD_AFTER, $sformatf("%s: TRANSFER reads 1 while the load is held", what));
+      rule_quiet(what);
+      wait_more_frames(8, 2 * VISIT_MIN + 4000, $sformatf("%s: the cluster's frames", what));
+      set_unlocked(32'h0);
+      note($sformatf("%s: the cluster's visits used set %0d %0d times and set %0d %0d times", what, index - 1,
+                     candidate_hits[0], index, candidate_hits[1]));
+      rule_visits_use(sets[index], $sformatf("set %0d", index), 2, what);
+    end
+
+    // a transfer that the clk side pulls after rst_n, with a COMMIT while
+    // the pull is in flight and the engine still in reset
+    for (int round = 0; round < 2; round++) begin
+      gap  = RULE_GAPS[2 * round];
+      what = $sformatf("COMMIT behind the pull after rst_n, poll every %0d", gap);
+      index++;
+      write_rule_set(sets[index]);
+      @(posedge clk);
+      rst_n_next = 1'b0;
+      repeat (6) @(negedge hclk);
+      fork
+        begin
+          wait_cycles(40);
+          rst_n_next = 1'b1;
+        end
+        rule_commit(1'b0, gap, 1'b0, what, zero_phase, status);
+      join
+      note($sformatf("%s: TRANSFER read 0 in data phase %0d", what, zero_phase));
+      check(rst_n === 1'b1, $sformatf("%s: the driver ends after the release", what));
+      rule_quiet(what);
+      reset_frame_counts();
+      rule_visits_use(sets[index], $sformatf("set %0d", index), 2, what);
+    end
+
+    // The datasheet's workaround (section 14.2): poll until 0, wait 8 hclk
+    // cycles, poll until 0. It ends after the load in each case.
+    for (int round = 0; round < 3; round++) begin
+      gap = RULE_GAPS[round];
+      what = $sformatf("workaround, no transfer in flight, poll every %0d", gap);
+      index++;
+      write_rule_set(sets[index]);
+      rule_commit(1'b0, gap, 1'b0, what, zero_phase, status);
+      workaround_wait(gap, what);
+      rule_quiet(what);
+
+      what = $sformatf("workaround, a transfer in flight, poll every %0d", gap);
+      index++;
+      write_rule_set(sets[index]);
+      ahb_write(REG_COMMIT, 32'd1);
+      repeat (3) @(negedge hclk);
+      index++;
+      write_rule_set(sets[index]);
+      rule_commit(1'b0, gap, 1'b0, what, zero_phase, status);
+      workaround_wait(gap, what);
+      rule_quiet(what);
+
+      what = $sformatf("workaround, COMMIT in the first cycle after hresetn, poll every %0d", gap);
+      assert_hresetn(3);
+      rule_commit(1'b0, gap, 1'b1, what, zero_phase, status);
+      workaround_wait(gap, what);
+      rule_quiet(what);
+      index++;
+      write_working(sets[index], 1'b1);
+      rule_commit(1'b0, gap, 1'b0, $sformatf("%s, next set", what), zero_phase, status);
+      workaround_wait(gap, $sformatf("%s, next set", what));
+      rule_quiet($sformatf("%s, next set", what));
+      rule_visits_use(sets[index], $sformatf("set %0d", index), 2, what);
+    end
+
+    // hresetn alone while a transfer is in flight: the engine keeps one
+    // whole set, the old or the new
+    what = "hresetn while a transfer is in flight";
+    index++;
+    write_rule_set(sets[index]);
+    ahb_write(REG_COMMIT, 32'd1);
+    repeat (3) @(negedge hclk);
+    assert_hresetn(3);
+    rule_after_hresetn(what);
+    expect_configs(sets[index - 1], $sformatf("set %0d", index - 1));
+    also_accept(sets[index], $sformatf("set %0d", index));
+    rule_visits(4, what);
+    check(candidate_hits[0] == 0 || candidate_hits[1] == 0, $sformatf("%s: the engine keeps one whole set", what));
+    index++;
+    write_working(sets[index], 1'b1);
+    rule_commit(1'b0, 1, 1'b0, $sformatf("%s, next set", what), zero_phase, status);
+    rule_quiet($sformatf("%s, next set", what));
+    rule_visits_use(sets[index], $sformatf("set %0d", index), 2, $sformatf("%s, next set", what));
+
+    // hresetn alone while a read window holds the load
+    what = "hresetn while a read window holds the load";
+    index++;
+    write_rule_set(sets[index]);
+    expect_configs(sets[index - 1], $sformatf("set %0d", index - 1));
+    also_accept(sets[index], $sformatf("set %0d", index));
+    rule_cluster(mask, first_end);
+    allow_frames(mask, 1);
+    rule_held_commit(first_end, what);
+    assert_hresetn(3);
+    rule_after_hresetn(what);
+    wait_more_frames(8, 2 * VISIT_MIN + 4000, $sformatf("%s: the cluster's frames", what));
+    set_unlocked(32'h0);
+    note($sformatf("%s: the cluster's visits used set %0d %0d times and set %0d %0d times", what, index - 1,
+                   candidate_hits[0], index, candidate_hits[1]));
+    rule_visits(4, what);
+    index++;
+    write_working(sets[index], 1'b1);
+    rule_commit(1'b0, 3, 1'b0, $sformatf("%s, next set", what), zero_phase, status);
+    rule_quiet($sformatf("%s, next set", what));
+    rule_visits_use(sets[index], $sformatf("set %0d", index), 2, $sformatf("%s, next set", what));
+
+    // rst_n alone while a transfer is in flight: it stays in flight until
+    // the engine loads after the release
+    what = "rst_n while a transfer is in flight";
+    index++;
+    write_rule_set(sets[index]);
+    ahb_write(REG_COMMIT, 32'd1);
+    repeat (3) @(negedge hclk);
+    pulse_rst_n_read(30, status);
+    check(status[STATUS_TRANSFER] === 1'b1 && status[STATUS_COMMITTED] === 1'b1,
+          $sformatf("%s: TRANSFER and COMMITTED read 1 in the first cycle after rst_n (%h)", what, status));
+    wait_status(STATUS_TRANSFER, 1'b0, $sformatf("%s: the transfer ends", what));
+    rule_quiet(what);
+    reset_frame_counts();
+    rule_visits_use(sets[index], $sformatf("set %0d", index), 2, what);
+
+    // rst_n alone while a read window holds the load: the window flags
+    // clear with the lanes, the held request loads after the release, and
+    // the first visits read that commit
+    what = "rst_n while a read window holds the load";
+    index++;
+    write_rule_set(sets[index]);
+    expect_configs(sets[index - 1], $sformatf("set %0d", index - 1));
+    rule_cluster(mask, first_end);
+    rule_held_commit(first_end, what);
+    pulse_rst_n_read(30, status);
+    check(status[STATUS_TRANSFER] === 1'b1, $sformatf("%s: TRANSFER reads 1 in the first cycle after rst_n", what));
+    wait_status(STATUS_TRANSFER, 1'b0, $sformatf("%s: the transfer ends", what));
+    rule_quiet(what);
+    reset_frame_counts();
+    expect_configs(sets[index], $sformatf("set %0d", index));
+    allow_frames(mask, 1);
+    wait_more_frames(8, CAPTURE_MIN + 2 * VISIT_MIN + 8000, $sformatf("%s: the cluster's first visits", what));
+    set_unlocked(32'h0);
+    check(candidate_hits[0] == 8, $sformatf("%s: the first visits after rst_n use set %0d", what, index));
+    note($sformatf("%0d sets committed", index + 1));
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -2673,6 +3192,7 @@
       "phase":        test_phase();
       "config":       test_config();
       "commit_window": test_commit_window();
+      "transfer_rule": test_transfer_rule();
       default:        check(1'b0, $sformatf("unknown test %s", test_name));
     endcase
 
