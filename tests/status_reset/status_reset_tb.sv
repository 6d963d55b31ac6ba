// ============================================================================
// status_reset_tb.sv
// Status crossing across short resets of either domain
// ============================================================================

`timescale 1ns / 1ps

module status_reset_tb;

  // Edge times are kept in integer picoseconds, so that both clocks run at
  // exactly their rated periods over the whole run.
  localparam longint CLK_PERIOD_PS  = 7773;
  localparam longint HCLK_PERIOD_PS = 10000;
  localparam real    CLK_PERIOD     = 7.773;

  // offsets of hclk's rising edges within its period, and the lengths of
  // the pulses in cycles of the reset's own clock
  localparam longint HCLK_OFFSETS_PS[8] = '{0, 1250, 2500, 3750, 5000, 6250, 7500, 8750};
  localparam int     HRESETN_LENGTHS[3] = '{1, 2, 3};
  localparam int     RST_N_LENGTHS[3]   = '{1, 2, 4};

  // One pulse is placed k cycles after a rise of the status request, for k
  // from 0 to one cycle short of these counts, which span a whole handshake.
  localparam int HRESETN_DELAYS = 11;
  localparam int RST_N_DELAYS   = 14;

  // pulses of each length at each offset
  localparam int PULSES = 1000;

  // Copies after a pulse before the next. The count varies from pulse to
  // pulse, because the running handshake meets the clk edges at phases that
  // the pulses would otherwise repeat.
  localparam int  STEADY_COPIES = 3;
  localparam int  STEADY_SPREAD = 8;
  localparam int  STALL_CYCLES  = 100;
  localparam int  TRACES        = 2;
  localparam real NONE          = -1.0;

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
  // clk rises at 3.887 + 7.773 k ns. hclk rises at its offset + 10 n ns; a
  // new offset takes effect by stretching one low phase.
  longint hclk_offset_ps = HCLK_OFFSETS_PS[0];

  initial begin
    longint count;
    longint now_ps;
    longint next_ps;
    clk    = 1'b0;
    count  = 0;
    now_ps = 0;
    forever begin
      count++;
      next_ps = (count * CLK_PERIOD_PS + 1) / 2;
      #((next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      clk    = ~clk;
    end
  end

  initial begin
    longint now_ps;
    longint rise_ps;
    longint late_ps;
    hclk    = 1'b0;
    now_ps  = 0;
    rise_ps = HCLK_PERIOD_PS + hclk_offset_ps;
    forever begin
      #((rise_ps - now_ps) / 1000.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_PS / 2000.0);
      hclk    = 1'b0;
      now_ps  = rise_ps + HCLK_PERIOD_PS / 2;
      rise_ps = rise_ps + HCLK_PERIOD_PS;
      late_ps = (hclk_offset_ps - rise_ps) % HCLK_PERIOD_PS;
      if (late_ps < 0) late_ps += HCLK_PERIOD_PS;
      rise_ps += late_ps;
    end
  end

  // ==========================================================================
  // Event record
  // ==========================================================================
  typedef struct {
    real   time_ns;
    string text;
  } event_t;

  event_t history[$];

  function automatic void note(string text);
    event_t entry;
    entry.time_ns = $realtime;
    entry.text    = text;
    history.push_back(entry);
    if (history.size() > 96) void'(history.pop_front());
  endfunction

  function automatic void print_history(real from_ns, real to_ns);
    foreach (history[n]) begin
      if (history[n].time_ns >= from_ns && history[n].time_ns <= to_ns) begin
        $display("status-reset:   %10.3f ns  %s", history[n].time_ns, history[n].text);
      end
    end
  endfunction

  real load_times[$];
  real ack_rise_times[$];
  real request_rise;
  real last_copy;
  bit  load_due;

  // clk side
  always @(negedge clk) load_due = (dut.u_status_cdc.load === 1'b1);

  always @(posedge clk) begin
    if (load_due) begin
      load_times.push_back($realtime);
      if (load_times.size() > 16) void'(load_times.pop_front());
      if (last_copy != NONE) note_load_gap($realtime - last_copy);
      note("clk side loads the snapshot");
    end
  end

  always @(posedge dut.status_ack) begin
    ack_rise_times.push_back($realtime);
    if (ack_rise_times.size() > 16) void'(ack_rise_times.pop_front());
    note("clk side raises the acknowledge");
  end

  always @(negedge dut.status_ack) note("clk side drops the acknowledge");

  // hclk side
  always @(posedge dut.status_req) begin
    request_rise = $realtime;
    note("hclk side raises the request");
  end

  always @(negedge dut.status_req) note("hclk side drops the request");

  function automatic real latest_before(real times[$], real limit);
    for (int n = times.size() - 1; n >= 0; n--) begin
      if (times[n] <= limit) return times[n];
    end
    return NONE;
  endfunction

  // ==========================================================================
  // Copies and their checks
  // ==========================================================================
  // Each stage of the hclk side's acknowledge synchronizer is tagged with the
  // rise time of the acknowledge pulse that it holds, so that a copy can be
  // traced to the pulse that it answers.
  typedef struct {
    real time_ns;
    real acknowledge;
    real request;
  } copy_t;

  real   hclk_rise;
  real   stage_one_tag;
  real   stage_two_tag;
  bit    copy_due;
  real   copy_tag;
  copy_t judged[$];
  int    copies;

  // current pulse, for the traces
  string pulse_text;
  real   pulse_start;
  int    pulse_count;
  int    failed_pulse;

  // group and run figures
  int  group_copies;
  int  group_old;
  int  group_close;
  int  group_traces;
  int  group_failed_pulses;
  real group_closest;
  real group_load_gap;
  int  total_pulses;
  int  total_copies;
  int  total_failures;
  int  total_old;
  int  total_close;
  real total_closest;
  bit  counting;

  function automatic void note_load_gap(real gap);
    if (counting && (group_load_gap == NONE || gap < group_load_gap)) group_load_gap = gap;
  endfunction

  always @(posedge hclk) begin
    hclk_rise = $realtime;
    if (copy_due) begin
      copy_t copy;
      copy.time_ns     = $realtime;
      copy.acknowledge = copy_tag;
      copy.request     = request_rise;
      judged.push_back(copy);
      last_copy = $realtime;
      copies++;
      note("hclk side copies the snapshot");
    end
  end

  always @(negedge hclk) begin
    logic stage_one;
    logic stage_two;

    // loads at the copy's own edge are recorded by now
    while (judged.size() > 0) judge(judged.pop_front());

    stage_one = dut.u_ahb_regs.u_status_ack_sync.stage1;
    stage_two = dut.u_ahb_regs.status_ack_sync;
    if (stage_two === 1'b1 && stage_one_tag == NONE) begin
      total_failures++;
      $error("status-reset: the second synchronizer stage holds 1 at %0.3f ns with no acknowledge behind it",
             $realtime);
    end
    stage_two_tag = (stage_two === 1'b1) ? stage_one_tag : NONE;
    stage_one_tag = (stage_one === 1'b1) ? latest_before(ack_rise_times, hclk_rise) : NONE;

    copy_due = (dut.u_ahb_regs.status_load === 1'b1);
    copy_tag = stage_two_tag;
  end

  function automatic void judge(copy_t copy);
    real load;
    real distance;
    bit  old;
    bit  close;

    load     = latest_before(load_times, copy.time_ns);
    distance = (load == NONE) ? NONE : copy.time_ns - load;
    old      = !(copy.acknowledge > copy.request);
    close    = (load != NONE && distance < CLK_PERIOD);
    if (!counting) begin
      if (old || close) begin
        $error("status-reset: copy at %0.3f ns, between groups of pulses, fails", copy.time_ns);
        total_failures++;
      end
      return;
    end

    group_copies++;
    if (distance != NONE && (group_closest == NONE || distance < group_closest)) group_closest = distance;
    if (old) group_old++;
    if (close) group_close++;
    if (old || close) begin
      total_failures++;
      if (failed_pulse != pulse_count) group_failed_pulses++;
      failed_pulse = pulse_count;
      $error("status-reset: %s: copy at %0.3f ns, %0.3f ns after the load at %0.3f ns, takes the acknowledge of %0.3f ns for the request of %0.3f ns",
             pulse_text, copy.time_ns, distance, load, copy.acknowledge, copy.request);
      if (group_traces < TRACES) begin
        group_traces++;
        print_history(pulse_start - 40.0, copy.time_ns);
      end
    end
  endfunction

  // ==========================================================================
  // Handshake points
  // ==========================================================================
  // The point of a pulse is the handshake's state when the reset is asserted:
  // request, the clk side's two request stages, acknowledge and the hclk
  // side's two acknowledge stages. A running handshake passes through these
  // twelve states in order.
  localparam logic [5:0] POINTS[12] = '{6'b100000, 6'b110000, 6'b111000, 6'b111100, 6'b111110, 6'b111111,
                                        6'b011111, 6'b001111, 6'b000111, 6'b000011, 6'b000001, 6'b000000};

  // A state that differs from the one before it only by a move of the other
  // domain in the 0.5 ns between the edge and the assertion acts on the
  // domain in reset as that earlier state. The handshake's own timing puts
  // such a move there seldom (rst_n) or never (hresetn), so these states are
  // counted but not required.
  localparam bit REQUIRED[2][12] = '{'{1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1},
                                     '{0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1}};

  // pulses by reset (hresetn, rst_n), length and point, and off the ring
  int hits[2][3][13];

  function automatic logic [5:0] handshake_state();
    return {dut.status_req, dut.u_status_cdc.u_req_sync.stage1, dut.u_status_cdc.req_sync, dut.status_ack,
            dut.u_ahb_regs.u_status_ack_sync.stage1, dut.u_ahb_regs.status_ack_sync};
  endfunction

  function automatic int point_of(logic [5:0] state);
    foreach (POINTS[n]) begin
      if (state === POINTS[n]) return n;
    end
    return 12;
  endfunction

  // ==========================================================================
  // Pulses
  // ==========================================================================
  // The handshake must go on after every pulse, each copy within
  // STALL_CYCLES of the one before.
  task automatic wait_copies(int count);
    int start;
    int cycles;
    for (int copy = 0; copy < count; copy++) begin
      start  = copies;
      cycles = 0;
      while (copies == start && cycles < STALL_CYCLES) begin
        @(posedge hclk);
        cycles++;
      end
      if (copies == start) begin
        total_failures++;
        $error("status-reset: %s: no copy %0d hclk cycles after copy %0d of the pulse", pulse_text, STALL_CYCLES,
               copy);
        return;
      end
    end
  endtask

  // hresetn falls 0.5 ns after the rising hclk edge that is delay cycles
  // after a request rise, and rises 0.5 ns after the edge length cycles later.
  task automatic hresetn_pulse(int length_index, int delay, int steady);
    logic [5:0] state;
    @(posedge dut.status_req);
    repeat (delay) @(posedge hclk);
    #0.5;
    state = handshake_state();
    hits[0][length_index][point_of(state)]++;
    pulse_count++;
    pulse_start = $realtime;
    pulse_text  = $sformatf("hresetn of %0d at %0.3f ns, point %b", HRESETN_LENGTHS[length_index], $realtime,
                            state);
    hresetn = 1'b0;
    note($sformatf("hresetn falls, point %b", state));
    repeat (HRESETN_LENGTHS[length_index]) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    note("hresetn rises");
    wait_copies(steady);
  endtask

  // The same for rst_n, counted in clk cycles from the first rising clk edge
  // after a request rise.
  task automatic rst_n_pulse(int length_index, int delay, int steady);
    logic [5:0] state;
    @(posedge dut.status_req);
    repeat (delay + 1) @(posedge clk);
    #0.5;
    state = handshake_state();
    hits[1][length_index][point_of(state)]++;
    pulse_count++;
    pulse_start = $realtime;
    pulse_text  = $sformatf("rst_n of %0d at %0.3f ns, point %b", RST_N_LENGTHS[length_index], $realtime, state);
    rst_n = 1'b0;
    note($sformatf("rst_n falls, point %b", state));
    repeat (RST_N_LENGTHS[length_index]) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    note("rst_n rises");
    wait_copies(steady);
  endtask

  function automatic string distance_text(real value, string what);
    return (value == NONE) ? $sformatf("no %s", what) : $sformatf("%0.3f ns", value);
  endfunction

  task automatic run_group(bit clk_side, int length_index);
    string name;

    name = clk_side ? $sformatf("rst_n of %0d clk", RST_N_LENGTHS[length_index])
                  : $sformatf("hresetn of %0d hclk", HRESETN_LENGTHS[length_index]);
    group_copies        = 0;
    group_old           = 0;
    group_close         = 0;
    group_traces        = 0;
    group_failed_pulses = 0;
    group_closest       = NONE;
    group_load_gap      = NONE;
    counting            = 1'b1;
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      if (clk_side) begin
        rst_n_pulse(length_index, pulse % RST_N_DELAYS, STEADY_COPIES + pulse / RST_N_DELAYS % STEADY_SPREAD);
      end else begin
        hresetn_pulse(length_index, pulse % HRESETN_DELAYS, STEADY_COPIES + pulse / HRESETN_DELAYS % STEADY_SPREAD);
      end
    end
    @(negedge hclk);
    counting = 1'b0;

    total_pulses += PULSES;
    total_copies += group_copies;
    total_old    += group_old;
    total_close  += group_close;
    if (group_closest != NONE && (total_closest == NONE || group_closest < total_closest)) begin
      total_closest = group_closest;
    end
    $display("status-reset: %s, hclk offset %0.2f ns: %0d pulses, %0d copies, closest copy %s after a load, closest load %s after a copy, %0d old acknowledges, %0d copies within a clk period, %0d pulses with a failure",
             name, hclk_offset_ps / 1000.0, PULSES, group_copies, distance_text(group_closest, "load"),
             distance_text(group_load_gap, "copy"), group_old, group_close, group_failed_pulses);
  endtask

  // ==========================================================================
  // SRAM models
  // ==========================================================================
  always @(negedge clk) begin
    if (rst_n === 1'b1) acq_memory_watch_pkg::armed = 1'b1;
    acq_memory_watch_pkg::idle   = (rst_n !== 1'b1);
    acq_memory_watch_pkg::sample = ~acq_memory_watch_pkg::sample;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    #50ms;
    $error("status-reset: time-out at %0.1f us", $realtime / 1000.0);
    $finish;
  end

  initial begin
    int unhit;

    request_rise   = NONE;
    last_copy      = NONE;
    hclk_rise      = NONE;
    stage_one_tag  = NONE;
    stage_two_tag  = NONE;
    copy_due       = 1'b0;
    load_due       = 1'b0;
    copies         = 0;
    counting       = 1'b0;
    total_pulses   = 0;
    total_copies   = 0;
    total_failures = 0;
    total_old      = 0;
    total_close    = 0;
    total_closest  = NONE;
    pulse_text     = "reset of both domains";
    pulse_start    = 0.0;
    pulse_count    = 0;
    failed_pulse   = -1;
    smp_valid      = '0;
    smp_chan       = '0;
    smp_i          = '0;
    smp_q          = '0;
    dmd_unlocked   = '0;
    res_ready      = 1'b1;
    ahb_hsel       = 1'b0;
    ahb_haddr      = '0;
    ahb_htrans     = 2'b00;
    ahb_hwrite     = 1'b0;
    ahb_hsize      = 3'd2;
    ahb_hwdata     = '0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Both resets fall with test_mode high for a moment, so that the reset
    // synchronizers' bypasses carry the fall to the registers behind them.
    test_mode = 1'b1;
    #0.5;
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    #0.5;
    test_mode = 1'b0;
    repeat (4) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    wait_copies(STEADY_COPIES);

    foreach (HCLK_OFFSETS_PS[phase]) begin
      hclk_offset_ps = HCLK_OFFSETS_PS[phase];
      repeat (2) @(posedge hclk);
      wait_copies(STEADY_COPIES);
      foreach (HRESETN_LENGTHS[length]) run_group(1'b0, length);
      foreach (RST_N_LENGTHS[length]) run_group(1'b1, length);
    end

    // every point of the handshake is met by pulses of every length
    unhit = 0;
    for (int clk_side = 0; clk_side < 2; clk_side++) begin
      for (int length = 0; length < 3; length++) begin
        string counts;
        counts = "";
        for (int point = 0; point < 13; point++) counts = {counts, $sformatf(" %0d", hits[clk_side][length][point])};
        $display("status-reset: %s of %0d, pulses at each point and off the ring:%s", clk_side ? "rst_n" : "hresetn",
                 clk_side ? RST_N_LENGTHS[length] : HRESETN_LENGTHS[length], counts);
        for (int point = 0; point < 12; point++) begin
          if (REQUIRED[clk_side][point] && hits[clk_side][length][point] == 0) begin
            unhit++;
            $error("status-reset: no %s pulse of %0d at point %b", clk_side ? "rst_n" : "hresetn",
                   clk_side ? RST_N_LENGTHS[length] : HRESETN_LENGTHS[length], POINTS[point]);
          end
        end
      end
    end

    total_failures += unhit + acq_memory_watch_pkg::errors;
    if (acq_memory_watch_pkg::errors != 0) begin
      $error("status-reset: %0d SRAM pin or record order errors", acq_memory_watch_pkg::errors);
    end
    $display("status-reset: simulated %0.1f us, %0d old acknowledges, %0d copies within a clk period, %0d points not met",
             $realtime / 1000.0, total_old, total_close, unhit);
    $display("status-reset: %0d pulses, %0d copies, closest copy %s after a load, %0d failures", total_pulses,
             total_copies, distance_text(total_closest, "load"), total_failures);
    $finish;
  end

endmodule
