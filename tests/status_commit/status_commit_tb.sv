// ============================================================================
// status_commit_tb.sv
// STATUS and the engine's copy around configuration commits
// ============================================================================

`timescale 1ns / 1ps

// Release whose STATUS.TRANSFER the bench expects, 13 or 14
`ifndef STATUS_COMMIT_RELEASE
`define STATUS_COMMIT_RELEASE 13
`endif

module status_commit_tb;

  import acq_pkg::CMD_TRAIN;

  localparam real HCLK_PERIOD = 10.0;

  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_COMMIT    = 12'h008;
  localparam logic [11:0] REG_STATUS    = 12'h00C;
  localparam logic [11:0] REG_STEP      = 12'h010;
  localparam logic [11:0] REG_CMA_R2    = 12'h014;
  localparam logic [11:0] REG_MMA_R2    = 12'h018;
  localparam logic [11:0] REG_BIN_FIRST = 12'h01C;
  localparam logic [11:0] REG_BIN_STEP  = 12'h020;
  localparam logic [11:0] REG_BIN_COUNT = 12'h024;
  localparam logic [11:0] REG_PASSES    = 12'h028;
  localparam logic [11:0] REG_THRESHOLD = 12'h02C;
  localparam logic [11:0] REG_TIMEOUT   = 12'h030;
  localparam logic [11:0] REG_SHIFT0    = 12'h040;

  localparam int COMMITTED  = 0;
  localparam int TRANSFER   = 1;
  localparam int RESET      = 2;
  localparam int CONFIGURED = 3;

  // From release 1.4, TRANSFER also shows a commit that waits to be copied
  // or to raise its request.
  localparam int RELEASE    = `STATUS_COMMIT_RELEASE;
  localparam bit SHOWS_WAIT = (RELEASE >= 14);

  // Bounds of a reset of one domain alone: cycles of a cut transfer's
  // acknowledge after hresetn, cycles from rst_n to the pull's request, and
  // reads of 0 when rst_n cuts a loaded transfer with its acknowledge up.
  localparam int HRESETN_ACK_CYCLES = 6;
  localparam int PULL_CYCLES        = 4;
  localparam int PULL_GAP_READS     = 3;
  localparam int WINDOW_HOLD_EDGES  = 128;
  localparam longint NO_END         = 64'h7FFF_FFFF_FFFF_FFFF;

  // STATUS read spacings of the simple poll, and reset lengths in hclk
  // cycles around a COMMIT
  localparam int POLL_SPACINGS[3]   = '{1, 3, 12};
  localparam int HRESETN_LENGTHS[2] = '{1, 4};
  localparam int RST_N_LENGTHS[2]   = '{1, 6};

  // The slave holds every commit for 8 hclk cycles after hresetn. Reads of
  // TRANSFER = 0 while a commit waits come in one run of at most that many
  // data phases; elsewhere the run is 2 (the copy and the request cycle).
  localparam int SETTLE_CYCLES = 8;
  localparam int RULE_WAIT     = SETTLE_CYCLES;

  // A visit's read window opens about 7 clk edges after its TRAIN command
  // and lasts 4. A COMMIT whose address phase starts in the first hclk
  // cycle after TRAIN brings the synchronized request in at its start.
  localparam int TRAIN_TO_COMMIT = 0;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic [2:0]   smp_valid;
  logic [14:0]  smp_chan;
  logic [47:0]  smp_i;
  logic [47:0]  smp_q;
  logic [31:0]  dmd_unlocked;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hydrangea_acq dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_chan      (smp_chan),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .dmd_unlocked  (dmd_unlocked),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clk_period;
  real hclk_offset;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("clk_period_ns=%f", clk_period)) clk_period = 7.773;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    if (!$value$plusargs("hclk_offset_ns=%f", hclk_offset)) hclk_offset = 3.1;
    #(hclk_offset);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // cycle n of hclk starts at its n-th rising edge
  longint hcycle;

  initial hcycle = 0;

  always @(posedge hclk) hcycle <= hcycle + 1;

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks;
  int errors;

  // The sequence takes about 0.7 ms; a run that stops waiting for a TRAIN
  // or a transfer ends here without a summary.
  initial begin
    #5ms;
    $error("status-commit: time-out at %0.1f us", $realtime / 1000.0);
    $finish;
  end

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $error("status-commit: mismatch: %s", what);
    end
  endfunction

  function automatic void report(string what);
    $display("status-commit: %s", what);
  endfunction

  // ==========================================================================
  // Configuration sets
  // ==========================================================================
  typedef struct {
    logic         enable;
    logic [4:0]   mu_cma;
    logic [4:0]   mu_mma;
    logic [19:0]  cma_r2;
    logic [19:0]  mma_r2;
    logic [15:0]  bin_first;
    logic [15:0]  bin_step;
    logic [6:0]   bin_count;
    logic [3:0]   passes;
    logic [3:0]   cma_passes;
    logic [15:0]  threshold;
    logic [7:0]   timeout;
    logic [127:0] shift;
  } config_t;

  function automatic config_t default_set();
    config_t value;
    value.enable     = 1'b0;
    value.mu_cma     = 5'd11;
    value.mu_mma     = 5'd12;
    value.cma_r2     = 20'd94871;
    value.mma_r2     = 20'd60880;
    value.bin_first  = 16'd0;
    value.bin_step   = 16'd0;
    value.bin_count  = 7'd1;
    value.passes     = 4'd1;
    value.cma_passes = 4'd1;
    value.threshold  = 16'd4200;
    value.timeout    = 8'd255;
    value.shift      = {32{4'd6}};
    return value;
  endfunction

  // A set differs from the base in the three fields that these tests
  // rewrite: STEP, CMA_R2 and BIN_FIRST.
  function automatic config_t variant(config_t base, int tag);
    config_t value;
    value           = base;
    value.mu_cma    = 5'(8 + tag % 8);
    value.cma_r2    = 20'(90000 + 17 * tag);
    value.bin_first = 16'(16'h0100 + 16'(tag));
    return value;
  endfunction

  function automatic bit same_set(config_t a, config_t b);
    return a.enable === b.enable && a.mu_cma === b.mu_cma && a.mu_mma === b.mu_mma && a.cma_r2 === b.cma_r2
           && a.mma_r2 === b.mma_r2 && a.bin_first === b.bin_first && a.bin_step === b.bin_step
           && a.bin_count === b.bin_count && a.passes === b.passes && a.cma_passes === b.cma_passes
           && a.threshold === b.threshold && a.timeout === b.timeout && a.shift === b.shift;
  endfunction

  // which of two sets each rewritten field comes from
  function automatic string field_sources(config_t value, config_t first, config_t second, string first_name,
                                          string second_name);
    string text;
    text = $sformatf("STEP %s, CMA_R2 %s, BIN_FIRST %s",
                     value.mu_cma === first.mu_cma ? first_name : (value.mu_cma === second.mu_cma ? second_name : "?"),
                     value.cma_r2 === first.cma_r2 ? first_name : (value.cma_r2 === second.cma_r2 ? second_name : "?"),
                     value.bin_first === first.bin_first ? first_name
                                                         : (value.bin_first === second.bin_first ? second_name : "?"));
    return text;
  endfunction

  // ==========================================================================
  // Engine probes
  // ==========================================================================
  // The engine's copy is the clk-side register set that lanes read at the
  // start of a visit. These probes only watch; every stimulus goes through
  // the ports.
  function automatic config_t engine_set();
    config_t value;
    value.enable     = dut.u_config_cdc.cfg_enable;
    value.mu_cma     = dut.u_config_cdc.cfg_mu_cma;
    value.mu_mma     = dut.u_config_cdc.cfg_mu_mma;
    value.cma_r2     = dut.u_config_cdc.cfg_cma_r2;
    value.mma_r2     = dut.u_config_cdc.cfg_mma_r2;
    value.bin_first  = dut.u_config_cdc.cfg_bin_first;
    value.bin_step   = dut.u_config_cdc.cfg_bin_step;
    value.bin_count  = dut.u_config_cdc.cfg_bin_count;
    value.passes     = dut.u_config_cdc.cfg_passes;
    value.cma_passes = dut.u_config_cdc.cfg_cma_passes;
    value.threshold  = dut.u_config_cdc.cfg_threshold;
    value.timeout    = dut.u_config_cdc.cfg_timeout;
    value.shift      = dut.u_config_cdc.cfg_shift;
    return value;
  endfunction

  int     loads;
  int     held_edges;
  longint load_cycles[$];
  longint copy_edges[$];

  initial begin
    loads      = 0;
    held_edges = 0;
  end

  // a load at a clk edge inside hclk cycle n is counted in cycle n
  always @(posedge clk) begin
    if (dut.u_config_cdc.load === 1'b1) begin
      loads++;
      load_cycles.push_back(hcycle);
    end
    if (dut.u_config_cdc.req_sync === 1'b1 && dut.u_config_cdc.ack_q === 1'b0
        && dut.u_config_cdc.cfg_hold === 1'b1) begin
      held_edges++;
    end
  end

  // the committed copy loads at the edge that ends a cycle with copy_now
  always @(negedge hclk) begin
    if (dut.u_ahb_regs.copy_now === 1'b1) copy_edges.push_back(hcycle + 1);
  end

  // ==========================================================================
  // SRAM models
  // ==========================================================================
  always @(negedge clk) begin
    if (rst_n === 1'b1) acq_memory_watch_pkg::armed = 1'b1;
    acq_memory_watch_pkg::idle   = (rst_n !== 1'b1);
    acq_memory_watch_pkg::sample = ~acq_memory_watch_pkg::sample;
  end

  // ==========================================================================
  // Sample source
  // ==========================================================================
  // Channel 3g + m is sent on slot m in cycle g of every 12-cycle frame, so
  // each channel gives one sample every 12 cycles. Values are noise; no
  // frame is compared here.
  int          slot_cycle;
  logic [31:0] noise;

  initial begin
    slot_cycle = 0;
    noise      = 32'h1357_9BDF;
  end

  always @(negedge clk) begin
    smp_valid = '0;
    smp_chan  = '0;
    smp_i     = '0;
    smp_q     = '0;
    if (slot_cycle < 11) begin
      for (int member = 0; member < 3; member++) begin
        int c;
        c = 3 * slot_cycle + member;
        if (c < 32) begin
          noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
          smp_valid[member]          = 1'b1;
          smp_chan[5*member +: 5]    = 5'(c);
          smp_i[16*member +: 16]     = 16'(signed'(noise[11:0]));
          smp_q[16*member +: 16]     = 16'(signed'(noise[23:12]));
        end
      end
    end
    slot_cycle = (slot_cycle == 11) ? 0 : slot_cycle + 1;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    bit          active;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  // a completed data phase, with the engine's copy and the hclk side of
  // the handshake seen in its middle
  typedef struct {
    transfer_t   transfer;
    logic [31:0] data;
    longint      cycle;
    int          loads;
    config_t     engine;
    bit          request;
    bit          acknowledge;
  } phase_t;

  function automatic transfer_t write_of(logic [11:0] address, logic [31:0] data);
    transfer_t value;
    value.active  = 1'b1;
    value.write   = 1'b1;
    value.address = address;
    value.data    = data;
    return value;
  endfunction

  function automatic transfer_t read_of(logic [11:0] address);
    transfer_t value;
    value.active  = 1'b1;
    value.write   = 1'b0;
    value.address = address;
    value.data    = '0;
    return value;
  endfunction

  function automatic transfer_t idle_of();
    transfer_t value;
    value.active  = 1'b0;
    value.write   = 1'b0;
    value.address = '0;
    value.data    = '0;
    return value;
  endfunction

  config_t   working;
  transfer_t in_data_phase;
  phase_t    last_phase;
  bit        release_hresetn;

  function automatic void track_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CTRL: begin
        working.enable = data[0];
      end
      REG_STEP: begin
        working.mu_cma = data[4:0];
        working.mu_mma = data[12:8];
      end
      REG_CMA_R2: begin
        working.cma_r2 = data[19:0];
      end
      REG_MMA_R2: begin
        working.mma_r2 = data[19:0];
      end
      REG_BIN_FIRST: begin
        working.bin_first = data[15:0];
      end
      REG_BIN_STEP: begin
        working.bin_step = data[15:0];
      end
      REG_BIN_COUNT: begin
        working.bin_count = data[6:0];
      end
      REG_PASSES: begin
        working.passes     = data[3:0];
        working.cma_passes = data[11:8];
      end
      REG_THRESHOLD: begin
        working.threshold = data[15:0];
      end
      REG_TIMEOUT: begin
        working.timeout = data[7:0];
      end
      default: begin
        if (address >= REG_SHIFT0 && address < REG_SHIFT0 + 12'd16) begin
          working.shift[32 * int'((address - REG_SHIFT0) >> 2) +: 32] = data;
        end
      end
    endcase
  endfunction

  // One hclk cycle: the transfer in its data phase completes at the next
  // rising edge, and the next transfer's address phase is driven.
  task automatic bus_cycle(transfer_t next);
    @(negedge hclk);
    last_phase.transfer    = in_data_phase;
    last_phase.cycle       = hcycle;
    last_phase.loads       = loads;
    last_phase.engine      = engine_set();
    last_phase.data        = ahb_hrdata;
    last_phase.request     = (dut.u_ahb_regs.cfg_req_q === 1'b1);
    last_phase.acknowledge = (dut.u_ahb_regs.cfg_ack_sync === 1'b1);
    if (in_data_phase.active) begin
      if (in_data_phase.write) begin
        ahb_hwdata = in_data_phase.data;
        track_write(in_data_phase.address, in_data_phase.data);
      end
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
            $sformatf("transfer to %h completes OKAY with no wait state", in_data_phase.address));
      if (!in_data_phase.write) begin
        check(!$isunknown(last_phase.data), $sformatf("read of %h is known", in_data_phase.address));
      end
    end
    if (release_hresetn) begin
      hresetn         = 1'b1;
      release_hresetn = 1'b0;
    end
    ahb_hsel      = next.active;
    ahb_haddr     = next.address;
    ahb_htrans    = next.active ? 2'b10 : 2'b00;
    ahb_hwrite    = next.write;
    ahb_hsize     = 3'd2;
    in_data_phase = next;
  endtask

  // Transfers back to back. With open the last one is left in its data
  // phase, for a driver to complete with its first read.
  task automatic run_bus(transfer_t transfers[$], bit open, output phase_t phases[$]);
    phases.delete();
    bus_cycle(transfers[0]);
    for (int n = 1; n < transfers.size() + (open ? 0 : 1); n++) begin
      bus_cycle((n < transfers.size()) ? transfers[n] : idle_of());
      phases.push_back(last_phase);
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) bus_cycle(idle_of());
  endtask

  function automatic void push_fields(ref transfer_t transfers[$], input config_t value);
    transfers.push_back(write_of(REG_STEP, {19'd0, value.mu_mma, 3'd0, value.mu_cma}));
    transfers.push_back(write_of(REG_CMA_R2, {12'd0, value.cma_r2}));
    transfers.push_back(write_of(REG_BIN_FIRST, {16'd0, value.bin_first}));
  endfunction

  task automatic write_set(config_t value);
    transfer_t transfers[$];
    phase_t    phases[$];
    transfers.push_back(write_of(REG_CTRL, {31'd0, value.enable}));
    push_fields(transfers, value);
    transfers.push_back(write_of(REG_MMA_R2, {12'd0, value.mma_r2}));
    transfers.push_back(write_of(REG_BIN_STEP, {16'd0, value.bin_step}));
    transfers.push_back(write_of(REG_BIN_COUNT, {25'd0, value.bin_count}));
    transfers.push_back(write_of(REG_PASSES, {20'd0, value.cma_passes, 4'd0, value.passes}));
    transfers.push_back(write_of(REG_THRESHOLD, {16'd0, value.threshold}));
    transfers.push_back(write_of(REG_TIMEOUT, {24'd0, value.timeout}));
    for (int word = 0; word < 4; word++) begin
      transfers.push_back(write_of(REG_SHIFT0 + 12'(4 * word), value.shift[32 * word +: 32]));
    end
    run_bus(transfers, 1'b0, phases);
  endtask

  task automatic write_fields(config_t value);
    transfer_t transfers[$];
    phase_t    phases[$];
    push_fields(transfers, value);
    run_bus(transfers, 1'b0, phases);
  endtask

  function automatic string status_text(logic [31:0] value);
    return $sformatf("COMMITTED %b TRANSFER %b ENGINE_RESET %b ENGINE_CONFIGURED %b", value[COMMITTED],
                     value[TRANSFER], value[RESET], value[CONFIGURED]);
  endfunction

  // ==========================================================================
  // Quiet points and triggers
  // ==========================================================================
  task automatic wait_quiet();
    idle_cycles(200);
    check(dut.u_ahb_regs.commit_pending_q === 1'b0 && dut.u_ahb_regs.cfg_req_q === 1'b0
          && dut.u_ahb_regs.cfg_ack_sync === 1'b0, "no commit or transfer is left in flight");
  endtask

  int train_to_commit;

  initial if (!$value$plusargs("train_to_commit=%d", train_to_commit)) train_to_commit = TRAIN_TO_COMMIT;

  task automatic wait_train();
    do @(posedge clk); while (!(dut.cmd_valid !== '0 && dut.cmd_op === CMD_TRAIN));
    repeat (train_to_commit) @(posedge clk);
  endtask

  task automatic pulse_hresetn();
    idle_cycles(1);
    hresetn = 1'b0;
    working = default_set();
    idle_cycles(3);
    release_hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Commit cases
  // ==========================================================================
  // IDLE: one COMMIT with nothing in flight. IN_FLIGHT: COMMIT, three
  // fields of the second set and a second COMMIT 4 cycles after the first,
  // while the first transfer is in flight. WINDOW: the same, with the first
  // transfer's load held by a lane's read window. SETTLE: COMMIT in the
  // first cycle after hresetn. MERGED: two COMMITs back to back with nothing
  // in flight.
  typedef enum int {IDLE, IN_FLIGHT, WINDOW, SETTLE, MERGED} case_t;

  function automatic string case_name(case_t kind);
    case (kind)
      IDLE:      return "idle";
      IN_FLIGHT: return "in flight";
      WINDOW:    return "window";
      MERGED:    return "merged";
      default:   return "settle";
    endcase
  endfunction

  int tag;

  // Builds the case up to its last COMMIT. committed is the set that the
  // last COMMIT must bring to the engine, previous the set it replaces.
  task automatic start_case(case_t kind, output transfer_t transfers[$], output config_t committed,
                            output config_t previous, output int loads_before);
    config_t first;
    config_t second;
    transfers.delete();
    wait_quiet();
    previous = engine_set();
    tag += 2;
    first  = variant(working, tag);
    second = variant(working, tag + 1);
    if (kind == SETTLE) begin
      pulse_hresetn();
      committed = default_set();
    end else begin
      write_fields(first);
      committed = first;
    end
    transfers.push_back(write_of(REG_COMMIT, 32'd1));
    if (kind == MERGED) transfers.push_back(write_of(REG_COMMIT, 32'd1));
    if (kind == IN_FLIGHT || kind == WINDOW) begin
      push_fields(transfers, second);
      transfers.push_back(write_of(REG_COMMIT, 32'd1));
      previous  = first;
      committed = second;
    end
    if (kind == WINDOW) wait_train();
    loads_before = loads;
    copy_edges.delete();
  endtask

  // loads that bring the case's last commit in
  function automatic int own_loads(case_t kind);
    return (kind == IN_FLIGHT || kind == WINDOW) ? 2 : 1;
  endfunction

  // runs of equal TRANSFER values, "0011100" as "0:2 1:3 0:2"
  function automatic string run_lengths(string trace);
    string text;
    int    length;
    text   = "";
    length = 1;
    for (int n = 1; n <= trace.len(); n++) begin
      if (n < trace.len() && trace[n] == trace[n - 1]) begin
        length++;
      end else begin
        text   = {text, (text == "") ? "" : " ", $sformatf("%s:%0d", (trace[n - 1] == "1") ? "1" : "0", length)};
        length = 1;
      end
    end
    return text;
  endfunction

  // the load count that includes the first load in hclk cycle first_cycle
  // or later
  function automatic int load_after(longint first_cycle);
    foreach (load_cycles[n]) begin
      if (load_cycles[n] >= first_cycle) return n + 1;
    end
    return loads + 1;
  endfunction

  // TRANSFER = 1 as "1", 0 as "0" and any other read as "-", one character a
  // data phase from the one after from_cycle
  function automatic string transfer_trace(phase_t phases[$], longint from_cycle);
    string text;
    text = "";
    foreach (phases[n]) begin
      if (phases[n].cycle <= from_cycle) continue;
      if (!phases[n].transfer.active || phases[n].transfer.write || phases[n].transfer.address != REG_STATUS) begin
        text = {text, "-"};
      end else begin
        text = {text, (phases[n].data[TRANSFER] === 1'b1) ? "1" : "0"};
      end
    end
    return text;
  endfunction

  // ==========================================================================
  // Release 1.4 rule
  // ==========================================================================
  // Every STATUS read from the data phase after from_cycle up to the one in
  // which the bench first sees load number target reads TRANSFER = 1. After
  // the load TRANSFER stays 1 while the handshake is busy, falls once with
  // the handshake idle and stays 0. Reads from until_cycle on are left out.
  // The load's data phase, the last data phase of 1 and the first of 0 after
  // the load are returned counted from from_cycle, or -1.
  function automatic void check_shown(string name, phase_t phases[$], longint from_cycle, int target,
                                      longint until_cycle, bit must_load, bit must_fall, output int load_phase,
                                      output int last_one, output int first_zero);
    phase_t read;
    int     phase;
    bit     value;
    load_phase = -1;
    last_one   = -1;
    first_zero = -1;
    foreach (phases[n]) begin
      read = phases[n];
      if (read.cycle <= from_cycle || read.cycle >= until_cycle) continue;
      phase = int'(read.cycle - from_cycle);
      if (load_phase < 0 && read.loads >= target) load_phase = phase;
      if (!read.transfer.active || read.transfer.write || read.transfer.address != REG_STATUS) continue;
      value = (read.data[TRANSFER] === 1'b1);
      if (value) last_one = phase;
      if (load_phase < 0 || phase == load_phase) begin
        check(value, $sformatf("%s: TRANSFER reads 1 in data phase %0d, before the engine holds the commit",
                               name, phase));
      end else if (value) begin
        check(first_zero < 0, $sformatf("%s: TRANSFER stays 0 once it has fallen (1 in data phase %0d)", name,
                                        phase));
        check(read.request || read.acknowledge,
              $sformatf("%s: TRANSFER reads 1 after the load only while the handshake is busy (data phase %0d)",
                        name, phase));
      end else if (first_zero < 0) begin
        first_zero = phase;
        check(!read.request && !read.acknowledge,
              $sformatf("%s: TRANSFER falls with the handshake idle (data phase %0d)", name, phase));
      end
    end
    if (must_load) check(load_phase > 0, $sformatf("%s: the engine loads the commit within the reads", name));
    if (must_fall) check(first_zero > 0, $sformatf("%s: TRANSFER falls after the load within the reads", name));
  endfunction

  // ==========================================================================
  // STATUS in the data phases after a COMMIT
  // ==========================================================================
  // STATUS_COMMIT_EXPECT_AT_ONCE is the negative test's bad input: it
  // expects TRANSFER = 1 from the first data phase, as a driver would.
  function automatic bit expected_transfer(int phase, bit in_flight);
`ifdef STATUS_COMMIT_EXPECT_AT_ONCE
    return 1'b1;
`else
    return SHOWS_WAIT || in_flight || phase >= 3;
`endif
  endfunction

  task automatic status_table(case_t kind, bit first_commit);
    transfer_t transfers[$];
    phase_t    phases[$];
    config_t   committed;
    config_t   previous;
    int        loads_before;
    int        held_before;
    int        first_read;
    int        own;
    int        load_phase;
    int        committed_phase;
    int        configured_phase;
    int        shown_load;
    int        last_one;
    int        first_zero;
    string     trace;
    string     runs;
    string     expected_runs;
    string     name;

    name = $sformatf("table %s%s", case_name(kind), first_commit ? " first" : "");
    start_case(kind, transfers, committed, previous, loads_before);
    held_before = held_edges;
    first_read  = transfers.size();
    repeat (40) transfers.push_back(read_of(REG_STATUS));
    run_bus(transfers, 1'b0, phases);
    idle_cycles(100);

    own   = own_loads(kind);
    trace = "";
    for (int n = first_read; n < phases.size(); n++) begin
      trace = {trace, (phases[n].data[TRANSFER] === 1'b1) ? "1" : "0"};
    end

    // the first four data phases
    for (int phase = 1; phase <= 4; phase++) begin
      phase_t read;
      bit     transfer;
      bit     committed_bit;
      bit     configured;
      string  engine;
      read = phases[first_read + phase - 1];
      case (kind)
        IDLE:    transfer = expected_transfer(phase, 1'b0);
        SETTLE:  transfer = SHOWS_WAIT;
        default: transfer = expected_transfer(phase, 1'b1);
      endcase
      case (kind)
        IDLE:    committed_bit = !first_commit || phase >= 2;
        SETTLE:  committed_bit = 1'b0;
        default: committed_bit = 1'b1;
      endcase
      configured    = !first_commit;
      if (read.loads >= loads_before + own) engine = "the commit";
      else if (read.loads > loads_before)  engine = "the first COMMIT's set";
      else                                 engine = "the set before";
      report($sformatf("%s, data phase %0d: %s, engine copy %s", name, phase, status_text(read.data), engine));
      check(read.data[TRANSFER] === transfer, $sformatf("%s: TRANSFER in data phase %0d", name, phase));
      check(read.data[COMMITTED] === committed_bit, $sformatf("%s: COMMITTED in data phase %0d", name, phase));
      check(read.data[RESET] === 1'b0, $sformatf("%s: ENGINE_RESET in data phase %0d", name, phase));
      if (kind != SETTLE) begin
        check(read.data[CONFIGURED] === configured, $sformatf("%s: ENGINE_CONFIGURED in data phase %0d", name, phase));
      end else if (phase <= 2) begin
        check(read.data[CONFIGURED] === 1'b0, $sformatf("%s: ENGINE_CONFIGURED in data phase %0d", name, phase));
      end
      check(read.loads < loads_before + own,
            $sformatf("%s: the engine has not loaded the commit in data phase %0d", name, phase));
    end

    // the whole transfer
    load_phase       = -1;
    committed_phase  = -1;
    configured_phase = -1;
    for (int n = first_read; n < phases.size(); n++) begin
      if (load_phase < 0 && phases[n].loads >= loads_before + own) load_phase = n - first_read + 1;
      if (committed_phase < 0 && phases[n].data[COMMITTED] === 1'b1) committed_phase = n - first_read + 1;
      if (configured_phase < 0 && phases[n].data[CONFIGURED] === 1'b1) configured_phase = n - first_read + 1;
    end
    runs = run_lengths(trace);
    report($sformatf("%s: TRANSFER in data phases 1 to 40: %s, runs %s", name, trace, runs));
    report($sformatf("%s: load first seen in data phase %0d, COMMITTED reads 1 from %0d, ENGINE_CONFIGURED from %0d",
                     name, load_phase, committed_phase, configured_phase));
    check(loads == loads_before + own, $sformatf("%s: %0d loads", name, own));
    check(same_set(engine_set(), committed), $sformatf("%s: the engine holds the committed set", name));
    if (first_commit) begin
      check(configured_phase > load_phase, $sformatf("%s: ENGINE_CONFIGURED reads 1 after the load", name));
    end
    if (kind == SETTLE) begin
      check(committed_phase == SETTLE_CYCLES,
            $sformatf("%s: COMMITTED reads 1 from data phase %0d", name, SETTLE_CYCLES));
    end
    case (kind)
      IDLE:    expected_runs = SHOWS_WAIT ? "1:" : "0:2 1:";
      SETTLE:  expected_runs = SHOWS_WAIT ? "1:" : $sformatf("0:%0d 1:", SETTLE_CYCLES);
      default: expected_runs = "1:";
    endcase
    check(runs.substr(0, expected_runs.len() - 1) == expected_runs,
          $sformatf("%s: TRANSFER trace starts %s", name, expected_runs));
    if (SHOWS_WAIT) begin
      check_shown(name, phases, phases[first_read - 1].cycle, loads_before + own, NO_END, 1'b1, 1'b1, shown_load,
                  last_one, first_zero);
      report($sformatf("%s: TRANSFER reads 1 in data phases 1 to %0d, the load in data phase %0d", name, last_one,
                       shown_load));
      if (kind == IN_FLIGHT || kind == WINDOW) begin
        check(copy_edges.size() == 2, $sformatf("%s: each COMMIT copies once", name));
        if (copy_edges.size() == 2) begin
          report($sformatf("%s: the held COMMIT copies at the edge that ends data phase %0d", name,
                           copy_edges[1] - 1 - phases[first_read - 1].cycle));
        end
      end
      if (kind == WINDOW) begin
        check(held_edges - held_before <= WINDOW_HOLD_EDGES,
              $sformatf("%s: a window holds the load at most %0d clk edges", name, WINDOW_HOLD_EDGES));
      end
    end
    if (!SHOWS_WAIT && (kind == IN_FLIGHT || kind == WINDOW)) begin
      int ones;
      int gap;
      ones = 0;
      while (ones < trace.len() && trace[ones] == "1") ones++;
      gap = 0;
      while (ones + gap < trace.len() && trace[ones + gap] == "0") gap++;
      report($sformatf("%s: TRANSFER reads 0 in data phases %0d to %0d between the transfers, engine copy %s",
                       name, ones + 1, ones + gap,
                       same_set(phases[first_read + ones].engine, previous) ? "the first COMMIT's set"
                                                                            : "another set"));
      check(gap == 2, $sformatf("%s: two data phases of TRANSFER = 0 between the transfers", name));
      check(phases[first_read + ones].loads == loads_before + 1
            && same_set(phases[first_read + ones].engine, previous),
            $sformatf("%s: in the gap the engine holds the first COMMIT's set", name));
      check(copy_edges.size() == 2 && copy_edges[1] == phases[first_read + ones].cycle + 1,
            $sformatf("%s: the held COMMIT copies at the end of the gap's first cycle", name));
    end
    if (kind == WINDOW) begin
      report($sformatf("%s: the first transfer's load was held for %0d clk edges", name, held_edges - held_before));
      check(held_edges > held_before, $sformatf("%s: the first transfer's load is held by a read window", name));
    end
  endtask

  // ==========================================================================
  // Two COMMITs, then new field values
  // ==========================================================================
  // COMMIT, a second COMMIT spacing cycles later, the three fields of set Y
  // back to back and no further COMMIT. A field reaches the engine only if
  // its write ends before the second COMMIT's copy.
  task automatic double_commit(int spacing);
    transfer_t transfers[$];
    phase_t    phases[$];
    config_t   x;
    config_t   y;
    config_t   expected;
    config_t   engine;
    int        loads_before;
    int        first_read;
    longint    second_commit;
    longint    copy_edge;
    bit        merged;
    bit        at_once;
    int        shown_load;
    int        last_one;
    int        first_zero;
    string     trace;
    string     outcome;
    string     second;

    wait_quiet();
    tag += 2;
    x = variant(working, tag);
    y = variant(working, tag + 1);
    write_fields(x);
    loads_before = loads;
    copy_edges.delete();
    transfers.push_back(write_of(REG_COMMIT, 32'd1));
    repeat (spacing - 1) transfers.push_back(idle_of());
    transfers.push_back(write_of(REG_COMMIT, 32'd1));
    push_fields(transfers, y);
    first_read = transfers.size();
    repeat (40) transfers.push_back(read_of(REG_STATUS));
    run_bus(transfers, 1'b0, phases);
    wait_quiet();

    second_commit = phases[spacing].cycle;
    trace = "";
    for (int n = first_read; n < phases.size(); n++) begin
      trace = {trace, (phases[n].data[TRANSFER] === 1'b1) ? "1" : "0"};
    end
    check(copy_edges.size() == 2, $sformatf("spacing %0d: each COMMIT copies once", spacing));
    if (copy_edges.size() != 2) return;
    copy_edge = copy_edges[1];
    merged    = (copy_edges[1] == copy_edges[0] + 1);
    at_once   = (copy_edge == second_commit + 2);

    expected = x;
    if (phases[spacing + 1].cycle + 1 < copy_edge) begin
      expected.mu_cma = y.mu_cma;
      expected.mu_mma = y.mu_mma;
    end
    if (phases[spacing + 2].cycle + 1 < copy_edge) expected.cma_r2 = y.cma_r2;
    if (phases[spacing + 3].cycle + 1 < copy_edge) expected.bin_first = y.bin_first;
    engine = engine_set();
    if (same_set(engine, x))      outcome = "X";
    else if (same_set(engine, y)) outcome = "Y";
    else                          outcome = "mixed";
    if (merged)       second = "merged";
    else if (at_once) second = "copied at once";
    else              second = $sformatf("held, copied %0d cycles after", copy_edge - second_commit - 1);
    report($sformatf("double commit, spacing %2d: second COMMIT %s, %0d load(s), engine %s (%s)", spacing, second,
                     loads - loads_before, outcome, field_sources(engine, x, y, "X", "Y")));
    report($sformatf("double commit, spacing %2d: TRANSFER after the field writes: %s", spacing, trace));
    if (SHOWS_WAIT) begin
      check_shown($sformatf("spacing %0d", spacing), phases, second_commit, loads_before + (merged ? 1 : 2), NO_END,
                  1'b1, 1'b1, shown_load, last_one, first_zero);
      report($sformatf("double commit, spacing %2d: the second COMMIT's load in data phase %0d, TRANSFER 1 to %0d",
                       spacing, shown_load, last_one));
    end
    check(same_set(engine, expected), $sformatf("spacing %0d: the engine holds the fields written before the copy",
                                                spacing));
    check(loads - loads_before == (merged ? 1 : 2), $sformatf("spacing %0d: one transfer a copy unless merged",
                                                               spacing));
    check(phases[phases.size() - 1].data[TRANSFER] === 1'b0
          && phases[phases.size() - 1].data[COMMITTED] === 1'b1,
          $sformatf("spacing %0d: STATUS ends with COMMITTED 1 and TRANSFER 0", spacing));

    // An unheld transfer shows TRANSFER = 1 for 7 to 9 data phases, so a
    // COMMIT 2 to 6 cycles after the first is held and takes all three
    // fields, and one 12 or more cycles after is copied at once.
    if (spacing == 1) check(merged && outcome == "X", "spacing 1: the COMMITs merge and the engine runs set X");
    if (spacing >= 2 && spacing <= 6) begin
      check(!merged && !at_once && outcome == "Y",
            $sformatf("spacing %0d: the second COMMIT is held and takes set Y", spacing));
    end
    if (spacing >= 12) check(at_once && outcome == "X", $sformatf("spacing %0d: the engine runs set X", spacing));
  endtask

  // COMMIT in the first cycle after hresetn and a STEP write in the given
  // data phase after it. The COMMIT copies at the ninth rising edge after
  // the release, which ends data phase 7.
  task automatic settle_write(int phase);
    transfer_t transfers[$];
    phase_t    phases[$];
    config_t   committed;
    config_t   previous;
    config_t   stepped;
    int        loads_before;
    bit        taken;

    start_case(SETTLE, transfers, committed, previous, loads_before);
    stepped        = committed;
    stepped.mu_cma = 5'd29;
    repeat (phase - 1) transfers.push_back(idle_of());
    transfers.push_back(write_of(REG_STEP, {19'd0, stepped.mu_mma, 3'd0, stepped.mu_cma}));
    run_bus(transfers, 1'b0, phases);
    wait_quiet();
    taken = same_set(engine_set(), stepped);
    report($sformatf("settle, STEP written in data phase %0d: %s", phase,
                     taken ? "taken by the COMMIT" : "not taken"));
    check(same_set(engine_set(), (phase < SETTLE_CYCLES - 1) ? stepped : committed),
          $sformatf("settle: a STEP in data phase %0d is %s", phase,
                    (phase < SETTLE_CYCLES - 1) ? "taken" : "not taken"));
  endtask

  // ==========================================================================
  // Software drivers
  // ==========================================================================
  typedef enum int {POLL_ZERO, POLL_ONE_ZERO, POLL_RULE} driver_t;

  function automatic string driver_name(driver_t driver, int spacing, int wait_cycles);
    case (driver)
      POLL_ZERO:     return $sformatf("poll until 0, every %0d", spacing);
      POLL_ONE_ZERO: return $sformatf("poll until 1 then 0, every %0d", spacing);
      default:       return $sformatf("poll until 0, wait %0d, poll until 0, every %0d", wait_cycles, spacing);
    endcase
  endfunction

  // STATUS is read every spacing cycles from the cycle after the COMMIT's
  // data phase. The driver takes its commit as delivered at done_phase.
  task automatic run_driver(driver_t driver, int spacing, int wait_cycles, int limit, output bit done,
                            output phase_t done_phase, output longint commit_cycle);
    bit     seen_one;
    bit     seen_zero;
    longint zero_cycle;
    done      = 1'b0;
    seen_one  = 1'b0;
    seen_zero = 1'b0;
    for (int n = 0; n < limit && !done; n++) begin
      bit issue;
      issue = (n % spacing == 0);

      // the next read's data phase is two cycles after the last one seen
      if (n > 0 && driver == POLL_RULE && seen_zero && last_phase.cycle + 2 < zero_cycle + wait_cycles) begin
        issue = 1'b0;
      end
      bus_cycle(issue ? read_of(REG_STATUS) : idle_of());
      if (n == 0) commit_cycle = last_phase.cycle;

      if (last_phase.transfer.active && !last_phase.transfer.write && n > 0) begin
        case (driver)
          POLL_ZERO: begin
            done = (last_phase.data[TRANSFER] === 1'b0);
          end
          POLL_ONE_ZERO: begin
            if (last_phase.data[TRANSFER] === 1'b1) seen_one = 1'b1;
            done = seen_one && last_phase.data[TRANSFER] === 1'b0;
          end
          default: begin
            if (last_phase.data[TRANSFER] === 1'b0) begin
              if (!seen_zero) begin
                seen_zero  = 1'b1;
                zero_cycle = last_phase.cycle;
              end else if (last_phase.cycle >= zero_cycle + wait_cycles) begin
                done = 1'b1;
              end
            end
          end
        endcase
        if (done) done_phase = last_phase;
      end
    end
    idle_cycles(1);
  endtask

  // The driver writes a new STEP as soon as it takes the commit as
  // delivered, as it would to prepare the next one. fooled: the engine had
  // not loaded the commit then. leaked: that STEP reached the engine. The
  // expectations given are release 1.3's; from release 1.4 every driver
  // ends after the load.
  task automatic driver_case(case_t kind, driver_t driver, int spacing, int wait_cycles, bit expect_fooled,
                             bit expect_leaked);
    transfer_t transfers[$];
    transfer_t step[$];
    phase_t    phases[$];
    phase_t    done_phase;
    config_t   committed;
    config_t   previous;
    config_t   leaked_set;
    config_t   next;
    int        loads_before;
    int        held_before;
    int        own;
    longint    commit_cycle;
    longint    load_cycle;
    bit        done;
    bit        fooled;
    bit        leaked;
    string     name;

    name = $sformatf("driver %s, %s", case_name(kind), driver_name(driver, spacing, wait_cycles));
    if (SHOWS_WAIT) begin
      expect_fooled = 1'b0;
      expect_leaked = 1'b0;
    end
    start_case(kind, transfers, committed, previous, loads_before);
    held_before = held_edges;
    run_bus(transfers, 1'b1, phases);
    run_driver(driver, spacing, wait_cycles, 400, done, done_phase, commit_cycle);
    check(done, $sformatf("%s: the driver ends", name));
    if (!done) return;

    next        = committed;
    next.mu_cma = 5'd20 + 5'(tag % 8);
    next.mu_mma = 5'd3;
    step.push_back(write_of(REG_STEP, {19'd0, next.mu_mma, 3'd0, next.mu_cma}));
    run_bus(step, 1'b0, phases);
    wait_quiet();

    own        = own_loads(kind);
    load_cycle = (load_cycles.size() >= loads_before + own) ? load_cycles[loads_before + own - 1] : -1;
    fooled     = !(done_phase.loads >= loads_before + own && same_set(done_phase.engine, committed));
    leaked_set = committed;
    leaked_set.mu_cma = next.mu_cma;
    leaked_set.mu_mma = next.mu_mma;
    leaked     = same_set(engine_set(), leaked_set);
    report($sformatf("%s: ends in data phase %0d, load in cycle %0d, %s, %s", name, done_phase.cycle - commit_cycle,
                     load_cycle - commit_cycle, fooled ? "fooled" : "right",
                     leaked ? "the later STEP reached the engine" : "the engine runs the commit"));
    check(fooled == expect_fooled, $sformatf("%s: %s", name, expect_fooled ? "fooled" : "not fooled"));
    if (kind == WINDOW) begin
      check(held_edges > held_before, $sformatf("%s: the first load is held by a read window", name));
    end
    check(same_set(engine_set(), expect_leaked ? leaked_set : committed), $sformatf("%s: %s", name,
          expect_leaked ? "the later STEP reaches the engine" : "the engine runs the commit"));
  endtask

  // ==========================================================================
  // Reset of one domain around a COMMIT
  // ==========================================================================
  // STATUS is read in every cycle after a COMMIT, and hresetn falls in the
  // cycle after delay reads, for length cycles. Then STATUS is read in every
  // cycle from the first after the release, or a COMMIT is written there.
  task automatic hresetn_case(int delay, int length, bit commit_after);
    transfer_t transfers[$];
    transfer_t post[$];
    phase_t    phases[$];
    phase_t    after[$];
    config_t   committed;
    config_t   previous;
    config_t   expected;
    int        loads_before;
    int        shown_load;
    int        last_one;
    int        first_zero;
    int        last_acknowledge;
    int        post_loads;
    bit        seen_one;
    bit        run_ended;
    longint    release_cycle;
    longint    cycle;
    string     name;
    string     trace;
    string     outcome;

    name = $sformatf("hresetn for %0d after %0d reads%s", length, delay, commit_after ? ", COMMIT at once" : "");
    wait_quiet();
    previous = engine_set();
    tag += 2;
    committed = variant(working, tag);
    write_fields(committed);
    loads_before = loads;
    copy_edges.delete();
    transfers.push_back(write_of(REG_COMMIT, 32'd1));
    repeat (delay) transfers.push_back(read_of(REG_STATUS));
    run_bus(transfers, 1'b0, phases);
    check_shown(name, phases, phases[0].cycle, loads_before + 1, NO_END, 1'b0, 1'b0, shown_load, last_one,
                first_zero);

    // reset, with no transfer in its data phase
    idle_cycles(1);
    hresetn = 1'b0;
    working = default_set();
    repeat (length - 1) begin
      bus_cycle(idle_of());
      check(last_phase.data === 32'd0, $sformatf("%s: ahb_hrdata is 0 in reset", name));
    end

    // The address phase driven at the release is sampled at the first rising
    // edge with hresetn high, which starts cycle 1 after the release.
    release_hresetn = 1'b1;
    if (commit_after) post.push_back(write_of(REG_COMMIT, 32'd1));
    repeat (40) post.push_back(read_of(REG_STATUS));
    for (int n = 0; n <= post.size(); n++) begin
      bus_cycle((n < post.size()) ? post[n] : idle_of());
      if (n == 0) begin
        check(last_phase.data === 32'd0, $sformatf("%s: ahb_hrdata is 0 in reset", name));
        release_cycle = hcycle;
      end else begin
        after.push_back(last_phase);
      end
    end
    wait_quiet();

    trace            = transfer_trace(after, release_cycle);
    last_acknowledge = 0;
    last_one         = 0;
    seen_one         = 1'b0;
    run_ended        = 1'b0;
    foreach (after[n]) begin
      cycle = after[n].cycle - release_cycle;
      if (after[n].acknowledge) last_acknowledge = int'(cycle);
    end
    if (commit_after) begin
      check(copy_edges.size() >= 1, $sformatf("%s: the COMMIT after the release copies", name));
      post_loads = load_after(copy_edges[copy_edges.size() - 1]);
      check_shown(name, after, after[0].cycle, post_loads, NO_END, 1'b1, 1'b1, shown_load, last_one, first_zero);
      expected = working;
      report($sformatf("%s: TRANSFER after the release: %s, load in data phase %0d of the COMMIT", name,
                       trace.substr(0, 23), shown_load));
    end else begin
      // The acknowledge synchronizer restarts from 0 at hresetn, so a cut
      // acknowledge can show from the second cycle after the release.
      foreach (after[n]) begin
        cycle = after[n].cycle - release_cycle;
        if (after[n].data[TRANSFER] === 1'b1) begin
          last_one = int'(cycle);
          seen_one = 1'b1;
          check(!run_ended, $sformatf("%s: TRANSFER reads 1 in one run at most after the release", name));
          check(after[n].acknowledge,
                $sformatf("%s: TRANSFER reads 1 after the release only with the cut transfer's acknowledge", name));
        end else if (seen_one) begin
          run_ended = 1'b1;
        end
        check(after[n].data[COMMITTED] === 1'b0, $sformatf("%s: COMMITTED reads 0 after the release", name));
      end
      check(last_one <= HRESETN_ACK_CYCLES, $sformatf("%s: TRANSFER reads 0 from cycle %0d after the release", name,
                                                      HRESETN_ACK_CYCLES + 1));
      expected = (loads > loads_before) ? committed : previous;
      report($sformatf("%s: TRANSFER after the release: %s, 1 to cycle %0d, acknowledge to cycle %0d", name,
                       trace.substr(0, 11), last_one, last_acknowledge));
    end
    if (commit_after)                           outcome = "the set committed after the release";
    else if (same_set(engine_set(), committed)) outcome = "the cut commit";
    else if (same_set(engine_set(), previous))  outcome = "the set before";
    else                                        outcome = "another set";
    report($sformatf("%s: %0d load(s), engine %s", name, loads - loads_before, outcome));
    check(loads - loads_before <= (commit_after ? 2 : 1), $sformatf("%s: the cut commit loads at most once", name));
    check(same_set(engine_set(), expected), $sformatf("%s: the engine keeps the set that it last loaded", name));
  endtask

  // STATUS is read in every cycle after a COMMIT, and rst_n falls in the
  // middle of the cycle after delay reads, for length hclk cycles.
  task automatic rst_n_case(int delay, int length);
    transfer_t transfers[$];
    phase_t    phases[$];
    config_t   committed;
    int        loads_before;
    int        shown_load;
    int        last_one;
    int        first_zero;
    int        pull_load;
    int        gap_reads;
    bit        loaded;
    bit        busy;
    bit        acknowledge_up;
    bit        request;
    bit        fell;
    longint    commit_cycle;
    longint    assert_cycle;
    longint    release_cycle;
    longint    pull_cycle;
    string     state;
    string     name;

    name = $sformatf("rst_n for %0d after %0d reads", length, delay);
    wait_quiet();
    tag += 2;
    committed = variant(working, tag);
    write_fields(committed);
    loads_before = loads;
    copy_edges.delete();
    transfers.push_back(write_of(REG_COMMIT, 32'd1));
    run_bus(transfers, 1'b1, phases);
    for (int n = 0; n <= 80; n++) begin
      bus_cycle((n < 80) ? read_of(REG_STATUS) : idle_of());
      phases.push_back(last_phase);
      if (n == delay + 1) begin
        assert_cycle   = hcycle;
        loaded         = (loads > loads_before);
        busy           = dut.u_ahb_regs.commit_pending_q === 1'b1 || dut.u_ahb_regs.transfer_due_q === 1'b1
                         || dut.u_ahb_regs.cfg_req_q === 1'b1 || dut.u_ahb_regs.cfg_ack_sync === 1'b1;
        acknowledge_up = dut.u_config_cdc.ack_q === 1'b1 || dut.u_ahb_regs.cfg_ack_sync === 1'b1;
        rst_n          = 1'b0;
      end
      if (n == delay + 1 + length) begin
        release_cycle = hcycle;
        rst_n         = 1'b1;
      end
    end
    wait_quiet();
    commit_cycle = phases[0].cycle;

    if (!loaded) state = "commit not loaded";
    else if (acknowledge_up || busy) state = "loaded, acknowledge up";
    else state = "no transfer in flight";

    // a commit that the engine has not loaded keeps TRANSFER at 1 through the reset
    if (!loaded) begin
      check_shown(name, phases, commit_cycle, loads_before + 1, NO_END, 1'b1, 1'b1, shown_load, last_one, first_zero);
      check(loads > loads_before && load_cycles[loads_before] >= release_cycle,
            $sformatf("%s: the engine loads after the release", name));
      report($sformatf("%s, %s: TRANSFER %s, load in data phase %0d, 1 to %0d", name, state,
                       transfer_trace(phases, commit_cycle).substr(0, 39), shown_load, last_one));
    end else begin
      check_shown(name, phases, commit_cycle, loads_before + 1, assert_cycle + 1, 1'b1, 1'b0, shown_load, last_one,
                  first_zero);

      // The pull's request is the next rise of cfg_req, or the cut request
      // itself if it stays up until the engine loads again.
      pull_cycle = -1;
      gap_reads  = 0;
      request    = 1'b0;
      fell       = 1'b0;
      foreach (phases[n]) begin
        if (phases[n].cycle == assert_cycle) request = phases[n].request;
        if (phases[n].cycle <= assert_cycle) continue;
        if (phases[n].request && !request) begin
          pull_cycle = phases[n].cycle;
          break;
        end
        if (!phases[n].request) fell = 1'b1;
        if (!fell && phases[n].loads >= loads_before + 2) begin
          pull_cycle = assert_cycle + 1;
          break;
        end
        if (phases[n].transfer.active && phases[n].data[TRANSFER] !== 1'b1) gap_reads++;
        request = phases[n].request;
      end
      check(pull_cycle > 0, $sformatf("%s: the hclk side raises cfg_req for the pull", name));
      if (!busy && !acknowledge_up) begin
        check(pull_cycle - assert_cycle <= PULL_CYCLES,
              $sformatf("%s: the pull's cfg_req within %0d hclk cycles of rst_n", name, PULL_CYCLES));
      end else begin
        check(gap_reads <= PULL_GAP_READS,
              $sformatf("%s: at most %0d reads of 0 before the pull's cfg_req", name, PULL_GAP_READS));
      end
      check_shown($sformatf("%s, pull", name), phases, pull_cycle - 1, loads_before + 2, NO_END, 1'b1, 1'b1,
                  pull_load, last_one, first_zero);
      check(loads >= loads_before + 2 && load_cycles[loads_before + 1] >= release_cycle,
            $sformatf("%s: the pulled set loads after the release", name));
      report($sformatf("%s, %s: TRANSFER %s, rst_n in data phase %0d, cfg_req %0d cycles after it, %0d reads of 0",
                       name, state, transfer_trace(phases, commit_cycle).substr(0, 39), assert_cycle - commit_cycle,
                       pull_cycle - assert_cycle, gap_reads));
      report($sformatf("%s, %s: the commit's load in data phase %0d, the pulled load in %0d, 1 to %0d", name, state,
                       shown_load, pull_load + int'(pull_cycle - 1 - commit_cycle),
                       last_one + int'(pull_cycle - 1 - commit_cycle)));
    end
    check(loads == loads_before + (loaded ? 2 : 1), $sformatf("%s: %0d load(s)", name, loaded ? 2 : 1));
    check(same_set(engine_set(), committed), $sformatf("%s: the engine holds the committed set", name));
  endtask

  // rst_n with STATUS.COMMITTED at 0 pulls nothing, and the next COMMIT then
  // follows the rule.
  task automatic rst_n_uncommitted();
    transfer_t transfers[$];
    phase_t    phases[$];
    int        loads_before;
    int        shown_load;
    int        last_one;
    int        first_zero;
    bit        requested;
    bit        shown;
    bit        committed_bit;

    wait_quiet();
    pulse_hresetn();
    idle_cycles(20);
    loads_before  = loads;
    requested     = 1'b0;
    shown         = 1'b0;
    committed_bit = 1'b0;
    for (int n = 0; n < 40; n++) begin
      bus_cycle(read_of(REG_STATUS));
      if (n > 0) begin
        if (last_phase.request) requested = 1'b1;
        if (last_phase.data[TRANSFER] !== 1'b0) shown = 1'b1;
        if (last_phase.data[COMMITTED] !== 1'b0) committed_bit = 1'b1;
      end
      if (n == 5) rst_n = 1'b0;
      if (n == 11) rst_n = 1'b1;
    end
    idle_cycles(1);
    report($sformatf("rst_n with COMMITTED 0: %s, %s, %0d load(s)", requested ? "cfg_req rises" : "no cfg_req",
                     shown ? "TRANSFER reads 1" : "TRANSFER reads 0", loads - loads_before));
    check(!requested && !shown && !committed_bit && loads == loads_before,
          "rst_n with COMMITTED 0: nothing is pulled and TRANSFER reads 0");

    transfers.push_back(write_of(REG_COMMIT, 32'd1));
    repeat (40) transfers.push_back(read_of(REG_STATUS));
    run_bus(transfers, 1'b0, phases);
    wait_quiet();
    check_shown("COMMIT after rst_n with COMMITTED 0", phases, phases[0].cycle, loads_before + 1, NO_END, 1'b1,
                1'b1, shown_load, last_one, first_zero);
    report($sformatf("COMMIT after rst_n with COMMITTED 0: TRANSFER reads 1 in data phases 1 to %0d, the load in %0d",
                     last_one, shown_load));
    check(same_set(engine_set(), working), "COMMIT after rst_n with COMMITTED 0: the engine runs the commit");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    config_t running;

    checks          = 0;
    errors          = 0;
    tag             = 0;
    release_hresetn = 1'b0;
    working         = default_set();
    in_data_phase   = idle_of();
    smp_valid       = '0;
    smp_chan        = '0;
    smp_i           = '0;
    smp_q           = '0;
    dmd_unlocked    = '0;
    res_ready       = 1'b1;
    ahb_hsel        = 1'b0;
    ahb_haddr       = '0;
    ahb_htrans      = 2'b00;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'd2;
    ahb_hwdata      = '0;
    scan_en         = 1'b0;
    scan_in         = '0;

    // Both resets fall with test_mode high for a moment, so that the reset
    // synchronizers' bypasses carry the fall to the registers behind them.
    test_mode = 1'b1;
    #0.5;
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    #0.5;
    test_mode = 1'b0;
    idle_cycles(4);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(40);

    // STATUS after a COMMIT
    status_table(IDLE, 1'b1);
    status_table(IDLE, 1'b0);
    status_table(IN_FLIGHT, 1'b0);
    status_table(SETTLE, 1'b0);

    // two COMMITs, and writes behind a held one
    for (int spacing = 1; spacing <= 14; spacing++) double_commit(spacing);
    double_commit(20);
    double_commit(40);
    settle_write(SETTLE_CYCLES - 2);
    settle_write(SETTLE_CYCLES - 1);

    // drivers with the engine idle
    driver_case(IDLE, POLL_ZERO, 1, 0, 1'b1, 1'b0);
    driver_case(IDLE, POLL_ONE_ZERO, 1, 0, 1'b0, 1'b0);
    driver_case(IDLE, POLL_RULE, 1, RULE_WAIT, 1'b0, 1'b0);
    driver_case(IDLE, POLL_RULE, 3, RULE_WAIT, 1'b0, 1'b0);
    driver_case(IDLE, POLL_RULE, 12, RULE_WAIT, 1'b0, 1'b0);
    driver_case(IN_FLIGHT, POLL_ZERO, 1, 0, 1'b1, 1'b0);
    driver_case(IN_FLIGHT, POLL_ONE_ZERO, 1, 0, 1'b1, 1'b0);
    driver_case(IN_FLIGHT, POLL_RULE, 1, RULE_WAIT, 1'b0, 1'b0);
    driver_case(IN_FLIGHT, POLL_RULE, 3, RULE_WAIT, 1'b0, 1'b0);
    driver_case(IN_FLIGHT, POLL_RULE, 12, RULE_WAIT, 1'b0, 1'b0);
    driver_case(SETTLE, POLL_ZERO, 1, 0, 1'b1, 1'b1);
    driver_case(SETTLE, POLL_ONE_ZERO, 1, 0, 1'b0, 1'b0);
    driver_case(SETTLE, POLL_RULE, 1, RULE_WAIT - 1, 1'b1, 1'b0);
    driver_case(SETTLE, POLL_RULE, 1, RULE_WAIT, 1'b0, 1'b0);
    driver_case(SETTLE, POLL_RULE, 3, RULE_WAIT, 1'b0, 1'b0);
    driver_case(SETTLE, POLL_RULE, 12, RULE_WAIT, 1'b0, 1'b0);

    // release 1.4: merged COMMITs, the simple poll at every spacing, and a
    // reset of either domain alone around a COMMIT
    if (SHOWS_WAIT) begin
      status_table(MERGED, 1'b0);
      foreach (POLL_SPACINGS[n]) begin
        driver_case(IDLE, POLL_ZERO, POLL_SPACINGS[n], 0, 1'b0, 1'b0);
        driver_case(IN_FLIGHT, POLL_ZERO, POLL_SPACINGS[n], 0, 1'b0, 1'b0);
        driver_case(SETTLE, POLL_ZERO, POLL_SPACINGS[n], 0, 1'b0, 1'b0);
        driver_case(MERGED, POLL_ZERO, POLL_SPACINGS[n], 0, 1'b0, 1'b0);
      end
      driver_case(MERGED, POLL_ONE_ZERO, 1, 0, 1'b0, 1'b0);
      driver_case(MERGED, POLL_RULE, 1, RULE_WAIT, 1'b0, 1'b0);
      driver_case(IDLE, POLL_RULE, 1, RULE_WAIT - 1, 1'b0, 1'b0);
      driver_case(IN_FLIGHT, POLL_RULE, 1, RULE_WAIT - 1, 1'b0, 1'b0);
      for (int delay = 0; delay <= 15; delay++) begin
        foreach (HRESETN_LENGTHS[n]) begin
          hresetn_case(delay, HRESETN_LENGTHS[n], 1'b0);
          hresetn_case(delay, HRESETN_LENGTHS[n], 1'b1);
        end
      end
      for (int delay = 0; delay <= 15; delay++) begin
        foreach (RST_N_LENGTHS[n]) rst_n_case(delay, RST_N_LENGTHS[n]);
      end
      foreach (RST_N_LENGTHS[n]) rst_n_case(30, RST_N_LENGTHS[n]);
      rst_n_uncommitted();
    end

    // a lane trains on channel 0, so every TRAIN opens a read window
    wait_quiet();
    running        = working;
    running.enable = 1'b1;
    write_set(running);
    driver_case(IDLE, POLL_RULE, 1, RULE_WAIT, 1'b0, 1'b0);
    @(negedge clk);
    dmd_unlocked = 32'h0000_0001;
    status_table(WINDOW, 1'b0);
    driver_case(WINDOW, POLL_ZERO, 1, 0, 1'b1, 1'b0);
    driver_case(WINDOW, POLL_ONE_ZERO, 1, 0, 1'b1, 1'b0);
    driver_case(WINDOW, POLL_RULE, 1, RULE_WAIT, 1'b0, 1'b0);
    driver_case(WINDOW, POLL_RULE, 3, RULE_WAIT, 1'b0, 1'b0);
    driver_case(WINDOW, POLL_RULE, 12, RULE_WAIT, 1'b0, 1'b0);
    if (SHOWS_WAIT) begin
      driver_case(WINDOW, POLL_ZERO, 3, 0, 1'b0, 1'b0);
      driver_case(WINDOW, POLL_ZERO, 12, 0, 1'b0, 1'b0);
    end
    @(negedge clk);
    dmd_unlocked = '0;

    check(acq_memory_watch_pkg::armed, "the SRAM models were armed");
    check(acq_memory_watch_pkg::errors == 0,
          $sformatf("no SRAM pin or record order error (%0d)", acq_memory_watch_pkg::errors));
    report($sformatf("simulated %0.1f us", $realtime / 1000.0));
    report($sformatf("%0d checks, %0d mismatches", checks, errors));
    $finish;
  end

endmodule
