// ============================================================================
// acq_partition_tb.sv
// Port-level testbench of one acq_partition
// ============================================================================

`timescale 1ns / 1ps

module acq_partition_tb;

  import acq_reference_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int LANES          = 2;
  localparam int SLOTS          = 3;
  localparam int CHANNELS       = 32;
  localparam int BLOCK          = 512;
  localparam int SYMBOLS        = 249;
  localparam int RECORD_WORDS   = 20;

  localparam logic [1:0] CMD_CAPTURE = 2'd0;
  localparam logic [1:0] CMD_TRAIN   = 2'd1;
  localparam logic [1:0] CMD_DROP    = 2'd2;
  localparam logic [1:0] CTX_READ    = 2'd0;
  localparam logic [1:0] CTX_WRITE   = 2'd1;
  localparam logic [1:0] CTX_END     = 2'd2;

  // edges counted from the first edge after rst_n rises
  localparam int READY_LOW_UNTIL = 4;
  localparam int READY_BY        = 6;

  // edges for which a command, a visit start or a visit end may still be
  // travelling through the port registers
  localparam int COMMAND_SETTLE  = 8;
  localparam int VISIT_SETTLE    = 8;

  // idle edges after which sts_quiet must be 1
  localparam int QUIET_SETTLE    = 4;

  // a read is answered on the second edge after its grant
  localparam int READ_LATENCY    = 2;

  localparam int WATCHDOG_EDGES  = 90000;

  localparam int CHANNEL_A       = 5;
  localparam int CHANNEL_B       = 18;

  typedef logic [BLOCK-1:0][19:0] block_t;
  typedef logic [RECORD_WORDS-1:0][63:0] words_t;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================
  real          clk_period;
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         part_enable;
  logic [59:0]  cap_data;
  logic [5:0]   cap_sel;
  logic         cmd_valid;
  logic         cmd_lane;
  logic [1:0]   cmd_op;
  logic [4:0]   cmd_chan;
  logic         cmd_fresh;
  logic [31:0]  cmd_stamp;
  logic         sts_ready;
  logic         sts_quiet;
  logic [1:0]   sts_busy;
  logic [1:0]   sts_trained;
  logic         ctx_req_valid;
  logic         ctx_req_ready;
  logic         ctx_req_lane;
  logic [1:0]   ctx_req_op;
  logic [10:0]  ctx_req_addr;
  logic [63:0]  ctx_req_wdata;
  logic         ctx_rsp_valid;
  logic         ctx_rsp_lane;
  logic [63:0]  ctx_rsp_data;

  acq_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .part_enable   (part_enable),
    .cap_data      (cap_data),
    .cap_sel       (cap_sel),
    .cmd_valid     (cmd_valid),
    .cmd_lane      (cmd_lane),
    .cmd_op        (cmd_op),
    .cmd_chan      (cmd_chan),
    .cmd_fresh     (cmd_fresh),
    .cmd_stamp     (cmd_stamp),
    .sts_ready     (sts_ready),
    .sts_quiet     (sts_quiet),
    .sts_busy      (sts_busy),
    .sts_trained   (sts_trained),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_ready (ctx_req_ready),
    .ctx_req_lane  (ctx_req_lane),
    .ctx_req_op    (ctx_req_op),
    .ctx_req_addr  (ctx_req_addr),
    .ctx_req_wdata (ctx_req_wdata),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_lane  (ctx_rsp_lane),
    .ctx_rsp_data  (ctx_rsp_data)
  );

  function automatic real read_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 7.773;
    return period;
  endfunction

  initial begin
    clk = 1'b0;
    clk_period = read_period();
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================
  string test_name;
  int    checks;
  int    errors;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $error("%0.1f ns: %s", $realtime, what);
    end
  endfunction

  task automatic finish_bench();
    $display("SUMMARY %s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  logic [31:0] stall_random;
  logic [31:0] feed_random;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Configuration region and channel records
  // ==========================================================================
  logic [63:0]    config_words[3];
  engine_config_t engine_config;
  logic [63:0]    memory[CHANNELS][32];
  int             stall_percent;
  bit             first_fresh;

  function automatic logic [63:0] loop_word(int mu_cma, int mu_mma, int passes, int cma_passes, int bin_count);
    logic [63:0] word;
    word = '0;
    word[4:0]   = 5'(mu_cma);
    word[12:8]  = 5'(mu_mma);
    word[19:16] = 4'(passes);
    word[23:20] = 4'(cma_passes);
    word[30:24] = 7'(bin_count);
    return word;
  endfunction

  // Bits outside the record's fields, which a lane must ignore on a load.
  // Word 18 bit 32 is the sample parity and stays clear.
  function automatic logic [63:0] spare_bits(int word);
    if (word < 16) return 64'hFF00_0000_0000_0000;
    case (word)
      16:      return 64'hFFFF_0000_FF80_F080;
      17:      return 64'hFFFF_FFFF_0000_0000;
      18:      return 64'hFFFF_FFFE_0000_0000;
      19:      return 64'hFFFF_FFFF_0000_0000;
      default: return 64'h0;
    endcase
  endfunction

  function automatic void store_record(int channel, lane_record_t record);
    words_t words;
    words = record_to_words(record);
    for (int word = 0; word < RECORD_WORDS; word++) memory[channel][word] = words[word];
  endfunction

  function automatic words_t load_words(int channel);
    words_t words;
    for (int word = 0; word < RECORD_WORDS; word++) words[word] = memory[channel][word];
    return words;
  endfunction

  // records part-way through a sweep for the sweep run
  function automatic lane_record_t preset_record(int bin, int pass, int seed);
    lane_record_t record;
    record = fresh_record();
    record.taps[7]      = pack_tap(310 + seed, -120);
    record.taps[8]      = pack_tap(3900, 260 - seed);
    record.taps[9]      = pack_tap(-180, 95);
    record.best_taps[6] = pack_tap(-60, 44 + seed);
    record.best_taps[8] = pack_tap(4010, -75);
    record.bin          = 7'(bin);
    record.pass         = 4'(pass);
    record.best_bin     = 7'd0;
    record.best_freq    = 16'hF3CB;
    record.best_metric  = 16'(1200 + seed);
    record.last_metric  = 16'(2300 + seed);
    record.best_stamp   = 32'h0004_4C10 + 32'(seed);
    record.last_stamp   = 32'h0007_1A22 + 32'(seed);
    return record;
  endfunction

  task automatic set_up_test();
    logic [31:0] random;

    // stale bank contents, as after power-up
    random = 32'h5EED_1234;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int word = 0; word < 32; word++) begin
        random = xorshift(random);
        memory[c][word][31:0] = random;
        random = xorshift(random);
        memory[c][word][63:32] = random;
      end
    end

    case (test_name)
      // register defaults
      "visit": begin
        config_words[0] = loop_word(11, 12, 1, 1, 1);
        config_words[1] = {12'd0, 20'd60880, 12'd0, 20'd94871};
        config_words[2] = {32'd0, 16'd0, 16'd0};
        stall_percent   = 0;
        first_fresh     = 1'b1;
      end
      // two passes a bin over three bins, both errors, records part-way
      // through a sweep and a context port that stalls
      "sweep": begin
        config_words[0] = loop_word(10, 11, 2, 1, 3);
        config_words[1] = {12'd0, 20'd60880, 12'd0, 20'd94871};
        config_words[2] = {32'd0, 16'd2900, 16'hF3CB};
        stall_percent   = 30;
        first_fresh     = 1'b0;
        store_record(CHANNEL_A, preset_record(1, 1, 3));
        store_record(CHANNEL_B, preset_record(2, 1, 7));
      end
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    engine_config = config_from_words(config_words[0], config_words[1], config_words[2]);
  endtask

  // ==========================================================================
  // Port monitor and context port model
  // ==========================================================================
  typedef enum int {LANE_IDLE, LANE_STARTING, LANE_VISIT, LANE_ENDING} lane_state_t;

  longint       edge_count;
  longint       release_edge;
  longint       command_edge;
  bit           rst_seen_low;
  bit           ready_risen;

  // capture, as seen on the ports
  bit           capturing[LANES];
  int           captured[LANES];
  longint       capture_settle[LANES];
  block_t       capture_block[LANES];
  block_t       full_blocks[LANES][$];

  // visits
  lane_state_t  lane_state[LANES];
  longint       state_edge[LANES];
  int           visit_channel[LANES];
  int           trained_count[LANES];
  words_t       expected_words[LANES];
  bit           expected_done[LANES];
  int           visits_checked;

  // context port
  longint       response_due[$];
  logic         response_lane[$];
  logic [63:0]  response_data[$];
  int           owed;
  int           most_owed;
  bit           offer_waiting;
  bit           taken_before;
  logic [77:0]  offer_held;

  // sts_quiet runs
  int           idle_run;
  int           active_run;

  // outputs frozen while the root gate is off
  bit           gated;
  logic [84:0]  gated_outputs;

  function automatic logic [84:0] output_snapshot();
    return {sts_ready, sts_quiet, sts_busy, sts_trained, ctx_req_valid, ctx_req_lane, ctx_req_op, ctx_req_addr,
            ctx_req_wdata};
  endfunction

  function automatic void clear_port_state();
    for (int l = 0; l < LANES; l++) begin
      capturing[l]      = 1'b0;
      captured[l]       = 0;
      capture_settle[l] = 0;
      full_blocks[l].delete();
      lane_state[l]     = LANE_IDLE;
      state_edge[l]     = 0;
      trained_count[l]  = 0;
    end
    response_due.delete();
    response_lane.delete();
    response_data.delete();
    owed          = 0;
    offer_waiting = 1'b0;
    taken_before  = 1'b0;
    idle_run      = 0;
    active_run    = 0;
    gated         = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Commands and samples
  // --------------------------------------------------------------------------
  function automatic void take_command();
    int          lane;
    int          block_i[BLOCK];
    int          block_q[BLOCK];
    block_t      block;
    lane_record_t record;

    lane = int'(cmd_lane);
    command_edge = edge_count;
    case (cmd_op)
      CMD_CAPTURE: begin
        capturing[lane] = 1'b1;
        captured[lane]  = 0;
      end
      CMD_DROP: begin
        capturing[lane]      = 1'b0;
        capture_settle[lane] = edge_count;
      end
      CMD_TRAIN: begin
        check(full_blocks[lane].size() > 0, $sformatf("lane %0d holds a full block at TRAIN", lane));
        if (full_blocks[lane].size() == 0) return;
        block = full_blocks[lane].pop_front();
        for (int n = 0; n < BLOCK; n++) begin
          block_i[n] = int'($signed(block[n][9:0]));
          block_q[n] = int'($signed(block[n][19:10]));
        end
        visit_channel[lane] = int'(cmd_chan);
        record = cmd_fresh ? fresh_record() : record_from_words(load_words(int'(cmd_chan)));
        expected_done[lane]  = visit(engine_config, block_i, block_q, cmd_stamp, record);
        expected_words[lane] = record_to_words(record);
        lane_state[lane]     = LANE_STARTING;
        state_edge[lane]     = edge_count;
        trained_count[lane]  = 0;
      end
      default: check(1'b0, $sformatf("bench sent command op %0d", cmd_op));
    endcase
  endfunction

  function automatic void take_samples();
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (cap_sel[slot * LANES + lane] && capturing[lane]) begin
          capture_block[lane][captured[lane]] = cap_data[20 * slot +: 20];
          captured[lane]++;
          if (captured[lane] == BLOCK) begin
            full_blocks[lane].push_back(capture_block[lane]);
            capturing[lane]      = 1'b0;
            capture_settle[lane] = edge_count + 2;
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Context requests
  // --------------------------------------------------------------------------
  function automatic void end_visit(int lane, logic [63:0] wdata);
    words_t stored;
    int     channel;
    channel = visit_channel[lane];
    check(wdata[0] === expected_done[lane], $sformatf("lane %0d END carries sweep_done %0d, expected %0d", lane,
                                                       wdata[0], expected_done[lane]));
    stored = load_words(channel);
    for (int word = 0; word < RECORD_WORDS; word++) begin
      check(stored[word] === expected_words[lane][word],
            $sformatf("lane %0d channel %0d record word %0d is %h, expected %h", lane, channel, word, stored[word],
                      expected_words[lane][word]));
    end
    visits_checked++;
    $display("NOTE lane %0d channel %0d visit ends at edge %0d: sweep_done %0d, bin %0d, pass %0d, metric %0d, best %0d",
             lane, channel, edge_count, wdata[0], stored[16][6:0], stored[16][11:8], stored[17][31:16],
             stored[17][15:0]);
    lane_state[lane] = LANE_ENDING;
    state_edge[lane] = edge_count;
  endfunction

  function automatic void take_request();
    int          lane;
    int          channel;
    int          word;
    logic [63:0] data;

    check(!$isunknown({ctx_req_lane, ctx_req_op, ctx_req_addr, ctx_req_wdata}), "context request fields are known");
    lane    = int'(ctx_req_lane);
    channel = int'(ctx_req_addr[9:5]);
    word    = int'(ctx_req_addr[4:0]);
    check(lane_state[lane] == LANE_STARTING || lane_state[lane] == LANE_VISIT,
          $sformatf("lane %0d requests only during its visit", lane));
    if (!ctx_req_addr[10] && ctx_req_op != CTX_END) begin
      check(channel == visit_channel[lane], $sformatf("lane %0d addresses channel %0d in a visit of channel %0d",
                                                      lane, channel, visit_channel[lane]));
    end

    case (ctx_req_op)
      CTX_READ: begin
        if (ctx_req_addr[10]) data = (word < 3) ? config_words[word] : 64'd0;
        else data = memory[channel][word] | (spare_bits(word) & {stall_random, ~stall_random});
        response_due.push_back(edge_count + READ_LATENCY);
        response_lane.push_back(ctx_req_lane);
        response_data.push_back(data);
        owed++;
        if (owed > most_owed) most_owed = owed;
      end
      CTX_WRITE: begin
        if (!ctx_req_addr[10]) memory[channel][word] = ctx_req_wdata;
      end
      CTX_END: begin
        end_visit(lane, ctx_req_wdata);
      end
      default: check(1'b0, $sformatf("context request op %0d", ctx_req_op));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Status checks
  // --------------------------------------------------------------------------
  function automatic void check_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (sts_trained[lane]) trained_count[lane]++;
      case (lane_state[lane])
        LANE_IDLE: begin
          check(sts_busy[lane] === 1'b0, $sformatf("lane %0d is not busy outside a visit", lane));
          check(sts_trained[lane] === 1'b0, $sformatf("lane %0d trains no symbol outside a visit", lane));
        end
        LANE_STARTING: begin
          if (edge_count >= state_edge[lane] + VISIT_SETTLE) begin
            check(sts_busy[lane] === 1'b1, $sformatf("lane %0d is busy after TRAIN", lane));
            lane_state[lane] = LANE_VISIT;
          end
        end
        LANE_VISIT: begin
          check(sts_busy[lane] === 1'b1, $sformatf("lane %0d stays busy until its END", lane));
        end
        LANE_ENDING: begin
          if (edge_count >= state_edge[lane] + VISIT_SETTLE) begin
            check(sts_busy[lane] === 1'b0, $sformatf("lane %0d leaves busy after its END", lane));
            check(trained_count[lane] == SYMBOLS, $sformatf("lane %0d pulsed sts_trained %0d times in a visit",
                                                            lane, trained_count[lane]));
            lane_state[lane] = LANE_IDLE;
          end
        end
      endcase
    end
  endfunction

  function automatic void check_quiet();
    bit unsettled;
    bit active;

    unsettled = (edge_count <= release_edge + READY_BY) || (edge_count <= command_edge + COMMAND_SETTLE);
    active    = ctx_req_valid === 1'b1 || owed > 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state[lane] == LANE_STARTING || lane_state[lane] == LANE_ENDING) unsettled = 1'b1;
      if (lane_state[lane] == LANE_VISIT || capturing[lane] || edge_count <= capture_settle[lane]) active = 1'b1;
    end

    if (unsettled) begin
      idle_run   = 0;
      active_run = 0;
    end else if (active) begin
      idle_run = 0;
      active_run++;
      if (active_run >= 3) check(sts_quiet === 1'b0, "sts_quiet is 0 while a lane works or a request is open");
    end else begin
      active_run = 0;
      idle_run++;
      if (idle_run >= QUIET_SETTLE) check(sts_quiet === 1'b1, $sformatf("sts_quiet is 1 after %0d idle edges",
                                                                        idle_run));
    end
  endfunction

  function automatic void check_ready();
    longint since;
    since = edge_count - release_edge;
    if (since <= READY_LOW_UNTIL) check(sts_ready === 1'b0, $sformatf("sts_ready is 0 during wake-up (edge %0d)",
                                                                       since));
    if (since >= READY_BY) check(sts_ready === 1'b1, $sformatf("sts_ready is 1 from edge %0d after reset", since));
    if (sts_ready === 1'b1 && !ready_risen) $display("NOTE sts_ready seen at edge %0d after rst_n rises", since);
    if (sts_ready === 1'b1) ready_risen = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Edge process
  // --------------------------------------------------------------------------
  always @(negedge rst_n) begin
    ctx_req_ready <= 1'b0;
    ctx_rsp_valid <= 1'b0;
    clear_port_state();
    rst_seen_low = 1'b1;
    ready_risen  = 1'b0;
  end

  always @(posedge clk) begin
    logic taken;
    edge_count++;

    if (rst_n !== 1'b1) begin
      check(sts_quiet === 1'b1 && sts_ready === 1'b0 && sts_busy === 2'b00 && sts_trained === 2'b00 &&
            ctx_req_valid === 1'b0, "partition outputs hold their reset values during rst_n");
      ctx_req_ready <= 1'b0;
      ctx_rsp_valid <= 1'b0;
    end else begin
      if (rst_seen_low) begin
        release_edge = edge_count;
        rst_seen_low = 1'b0;
      end

      check(!$isunknown({sts_ready, sts_quiet, sts_busy, sts_trained, ctx_req_valid}), "status outputs are known");

      // frozen outputs behind the root gate
      if (gated) check(output_snapshot() === gated_outputs, "outputs hold while part_enable is 0");
      gated         = (part_enable === 1'b0) && (edge_count > release_edge + READY_BY);
      gated_outputs = output_snapshot();

      // response taken by the partition on this edge
      if (ctx_rsp_valid) owed--;

      if (cmd_valid === 1'b1) take_command();
      take_samples();

      // request held until it is taken
      if (offer_waiting) begin
        check(ctx_req_valid === 1'b1 && {ctx_req_lane, ctx_req_op, ctx_req_addr, ctx_req_wdata} === offer_held,
              "a context request is held until taken");
      end
      // The partition learns of a take one edge late, so the request shown
      // on the edge after a take is a copy that ready 0 keeps out.
      taken = (ctx_req_valid === 1'b1) && ctx_req_ready;
      offer_waiting = (ctx_req_valid === 1'b1) && !ctx_req_ready && !taken_before;
      taken_before  = taken;
      offer_held    = {ctx_req_lane, ctx_req_op, ctx_req_addr, ctx_req_wdata};
      if (taken) take_request();

      stall_random = xorshift(stall_random);
      ctx_req_ready <= !taken && (int'(stall_random[15:0] % 100) >= stall_percent);

      if (response_due.size() > 0 && response_due[0] == edge_count) begin
        void'(response_due.pop_front());
        ctx_rsp_valid <= 1'b1;
        ctx_rsp_lane  <= response_lane.pop_front();
        ctx_rsp_data  <= response_data.pop_front();
      end else begin
        ctx_rsp_valid <= 1'b0;
        ctx_rsp_lane  <= stall_random[16];
        ctx_rsp_data  <= {stall_random, xorshift(stall_random)};
      end

      check_ready();
      check_lanes();
      check_quiet();
    end

    if (edge_count > WATCHDOG_EDGES) begin
      check(1'b0, $sformatf("watchdog: %s still running after %0d edges", test_name, edge_count));
      finish_bench();
    end
  end

  // ==========================================================================
  // Sample feeder
  // ==========================================================================
  int feed_left[LANES];
  int feed_wait[LANES];
  int symbol_now_i[LANES];
  int symbol_now_q[LANES];
  int symbol_next_i[LANES];
  int symbol_next_q[LANES];
  bit odd_sample[LANES];

  function automatic int draw_level();
    feed_random = xorshift(feed_random);
    return (2 * int'(feed_random[3:0]) - 15) * 14;
  endfunction

  function automatic int draw_noise();
    feed_random = xorshift(feed_random);
    return int'(feed_random[2:0]) - 4;
  endfunction

  // 256-QAM levels at T/2, odd samples halfway between symbols
  function automatic logic [19:0] next_sample(int lane);
    int value_i;
    int value_q;
    if (!odd_sample[lane]) begin
      symbol_now_i[lane]  = symbol_next_i[lane];
      symbol_now_q[lane]  = symbol_next_q[lane];
      symbol_next_i[lane] = draw_level();
      symbol_next_q[lane] = draw_level();
      value_i = symbol_now_i[lane];
      value_q = symbol_now_q[lane];
    end else begin
      value_i = (symbol_now_i[lane] + symbol_next_i[lane]) / 2;
      value_q = (symbol_now_q[lane] + symbol_next_q[lane]) / 2;
    end
    odd_sample[lane] = !odd_sample[lane];
    value_i += draw_noise();
    value_q += draw_noise();
    return {10'(value_q), 10'(value_i)};
  endfunction

  always @(negedge clk) begin
    logic [59:0] data;
    logic [5:0]  select;
    bit          used[SLOTS];
    int          slot;

    feed_random = xorshift(feed_random);
    data = {feed_random[27:0], xorshift(feed_random)};
    select = '0;
    for (int s = 0; s < SLOTS; s++) used[s] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (feed_left[lane] > 0) begin
        if (feed_wait[lane] > 0) begin
          feed_wait[lane]--;
        end else begin
          feed_random = xorshift(feed_random);
          slot = int'(feed_random[7:0] % SLOTS);
          while (used[slot]) slot = (slot + 1) % SLOTS;
          used[slot] = 1'b1;
          data[20 * slot +: 20] = next_sample(lane);
          select[slot * LANES + lane] = 1'b1;
          feed_left[lane]--;
          // one sample every 12 cycles on average, in bursts down to one a cycle
          feed_wait[lane] = int'(feed_random[15:8] % 23);
        end
      end
    end
    cap_data = data;
    cap_sel  = select;
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (sts_ready !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic send_command(logic [1:0] op, int lane, int channel, bit fresh, logic [31:0] stamp);
    @(negedge clk);
    wait_ready();
    check(sts_ready === 1'b1, $sformatf("sts_ready is 1 for a command to lane %0d", lane));
    cmd_valid = 1'b1;
    cmd_op    = op;
    cmd_lane  = 1'(lane);
    cmd_chan  = 5'(channel);
    cmd_fresh = fresh;
    cmd_stamp = stamp;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_op    = 2'd3;
    cmd_lane  = ~cmd_lane;
    cmd_chan  = ~cmd_chan;
    cmd_stamp = ~cmd_stamp;
  endtask

  // samples leave a few cycles after the CAPTURE so that it has reached the lane
  task automatic capture(int lane, int samples);
    send_command(CMD_CAPTURE, lane, 0, 1'b0, '0);
    feed_wait[lane] = 6;
    feed_left[lane] = samples;
  endtask

  task automatic wait_feed(int lane);
    int waited;
    waited = 0;
    while (feed_left[lane] > 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(feed_left[lane] == 0, $sformatf("lane %0d block sent", lane));
    wait_cycles(4);
  endtask

  task automatic wait_visit(int lane);
    int waited;
    waited = 0;
    while (lane_state[lane] != LANE_IDLE && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(lane_state[lane] == LANE_IDLE, $sformatf("lane %0d visit ends", lane));
  endtask

  task automatic wait_quiet(string what);
    int waited;
    waited = 0;
    while (sts_quiet !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    check(sts_quiet === 1'b1, $sformatf("sts_quiet rises %s", what));
  endtask

  // a command leaves no earlier than two cycles after part_enable rises
  task automatic wake_partition();
    @(negedge clk);
    part_enable = 1'b1;
    wait_cycles(3);
  endtask

  task automatic sleep_partition(int cycles);
    @(negedge clk);
    part_enable = 1'b0;
    wait_cycles(cycles);
  endtask

  // rst_n falls between two edges, and the outputs must follow before the
  // next edge because every partition register clears asynchronously
  task automatic reset_in_cycle(int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    check(sts_quiet === 1'b0, "sts_quiet is 0 in mid-visit");
    rst_n = 1'b0;
    #(clk_period * 0.3);
    check(sts_quiet === 1'b1, "sts_quiet is 1 before the first edge in rst_n");
    check(sts_ready === 1'b0, "sts_ready is 0 before the first edge in rst_n");
    check(sts_busy === 2'b00, "sts_busy is 0 before the first edge in rst_n");
    check(sts_trained === 2'b00, "sts_trained is 0 before the first edge in rst_n");
    check(ctx_req_valid === 1'b0, "ctx_req_valid is 0 before the first edge in rst_n");
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "visit";
    checks         = 0;
    errors         = 0;
    edge_count     = 0;
    release_edge   = 0;
    command_edge   = 0;
    rst_seen_low   = 1'b0;
    ready_risen    = 1'b0;
    visits_checked = 0;
    most_owed      = 0;
    stall_random   = 32'h9E37_79B9;
    feed_random    = 32'h2545_F491;
    rst_n          = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;
    part_enable    = 1'b0;
    cap_data       = '0;
    cap_sel        = '0;
    cmd_valid      = 1'b0;
    cmd_lane       = 1'b0;
    cmd_op         = 2'd0;
    cmd_chan       = '0;
    cmd_fresh      = 1'b0;
    cmd_stamp      = '0;
    ctx_req_ready  = 1'b0;
    ctx_rsp_valid  = 1'b0;
    ctx_rsp_lane   = 1'b0;
    ctx_rsp_data   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      feed_left[lane]     = 0;
      feed_wait[lane]     = 0;
      odd_sample[lane]    = 1'b0;
      symbol_next_i[lane] = 0;
      symbol_next_q[lane] = 0;
      visit_channel[lane] = 0;
    end
    clear_port_state();
    set_up_test();

    // rst_n falls before the first edge with test_mode high for a moment,
    // as in the top's bench, so that the partition reset follows it too
    test_mode = 1'b1;
    #0.5;
    rst_n     = 1'b0;
    #0.5;
    test_mode = 1'b0;

    // power-up with the partition asleep
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(READY_BY + 10);
    check(ready_risen, "sts_ready rises after power-up with part_enable low");

    // one block for each lane
    wake_partition();
    capture(0, BLOCK);
    capture(1, BLOCK);
    wait_feed(0);
    wait_feed(1);
    wait_quiet("with both lanes holding a full block");
    sleep_partition(40);
    wake_partition();

    // both lanes train while the other buffers fill
    send_command(CMD_TRAIN, 0, CHANNEL_A, first_fresh, 32'h0012_3A40);
    send_command(CMD_TRAIN, 1, CHANNEL_B, first_fresh, 32'h0012_3A47);
    wait_cycles(300);
    capture(0, BLOCK);
    capture(1, BLOCK);
    wait_visit(0);
    wait_visit(1);
    wait_feed(0);
    wait_feed(1);
    wait_quiet("after the first visits");

    // both lanes load their records, and lane 0 drops a part-written block
    send_command(CMD_TRAIN, 1, CHANNEL_B, 1'b0, 32'h0015_0B13);
    send_command(CMD_TRAIN, 0, CHANNEL_A, 1'b0, 32'h0015_0B0E);
    capture(1, BLOCK);
    capture(0, 200);
    wait_feed(0);
    send_command(CMD_DROP, 0, 0, 1'b0, '0);
    wait_visit(0);
    wait_visit(1);
    wait_feed(1);
    wait_quiet("after the second visits");

    // rst_n in mid-visit, then a command in the first cycle of sts_ready
    send_command(CMD_TRAIN, 1, CHANNEL_B, 1'b0, 32'h0017_6600);
    wait_cycles(2500);
    reset_in_cycle(6);
    wait_ready();
    cmd_valid = 1'b1;
    cmd_op    = CMD_CAPTURE;
    cmd_lane  = 1'b0;
    check(sts_ready === 1'b1, "sts_ready is 1 for the first command after rst_n");
    @(negedge clk);
    cmd_valid = 1'b0;
    feed_wait[0] = 6;
    feed_left[0] = BLOCK;
    wait_feed(0);
    send_command(CMD_TRAIN, 0, CHANNEL_A, 1'b1, 32'h0001_0204);
    wait_visit(0);
    wait_quiet("after the visit that follows rst_n");

    $display("NOTE at most %0d context reads were outstanding", most_owed);
    check(visits_checked == 5, $sformatf("%0d visits ended with a record compared", visits_checked));
    check(most_owed >= 2, $sformatf("at most %0d context reads were outstanding", most_owed));
    wait_cycles(20);
    finish_bench();
  end

endmodule
