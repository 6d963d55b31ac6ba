// ============================================================================
// reset_x_tb.sv
// Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  import acq_stimulus_pkg::*;

  localparam real CLK_PERIOD   = 7.773;
  localparam real HCLK_PERIOD  = 10.0;
  localparam int  RESET_CYCLES = 6;
  localparam int  AFTER_CYCLES = 64;

  // A channel's first frame comes about 18,500 cycles after the commit with
  // one-visit sweeps, so the run gives up well after that.
  localparam int  RUN_CYCLES   = 32000;

  // cycles kept after the first unknown control output, for the log
  localparam int  TAIL_CYCLES  = 256;

  localparam int  CHANNELS     = 32;
  localparam int  STREAM       = 4096;
  localparam int  LATE_CHANNEL = 27;
  localparam int  LATE_CYCLES  = 1500;
  localparam int  STALL_CYCLES = 300;

  localparam logic [31:0] FIRST_CHANNELS = (32'd1 << 1) | (32'd1 << 6) | (32'd1 << 11) | (32'd1 << 16);
  localparam logic [31:0] ALL_CHANNELS   = FIRST_CHANNELS | (32'd1 << LATE_CHANNEL);

  // register addresses
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_COMMIT    = 12'h008;
  localparam logic [11:0] REG_STATUS    = 12'h00C;
  localparam logic [11:0] REG_BIN_COUNT = 12'h024;
  localparam logic [11:0] REG_PASSES    = 12'h028;
  localparam logic [11:0] REG_THRESHOLD = 12'h02C;
  localparam logic [11:0] REG_SHIFT0    = 12'h040;

  localparam int STATUS_TRANSFER   = 1;
  localparam int STATUS_CONFIGURED = 3;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #2.9;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Control signals that must be known
  // ==========================================================================
  // The partitions' status and request lines are read inside the design, so
  // the same names serve the RTL and the netlists, whose partitions keep
  // their instance names and ports.
  function automatic string unknown_controls();
    string found;
    found = "";
    if ($isunknown(res_valid))     found = {found, " res_valid"};
    if ($isunknown(res_last))      found = {found, " res_last"};
    if ($isunknown(ahb_hreadyout)) found = {found, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))     found = {found, " ahb_hresp"};
    if ($isunknown(scan_out))      found = {found, $sformatf(" scan_out=%b", scan_out)};
    if ($isunknown(dut.u_part0.part_enable))   found = {found, " u_part0.part_enable"};
    if ($isunknown(dut.u_part0.sts_ready))     found = {found, " u_part0.sts_ready"};
    if ($isunknown(dut.u_part0.sts_quiet))     found = {found, " u_part0.sts_quiet"};
    if ($isunknown(dut.u_part0.sts_busy))      found = {found, " u_part0.sts_busy"};
    if ($isunknown(dut.u_part0.sts_trained))   found = {found, " u_part0.sts_trained"};
    if ($isunknown(dut.u_part0.ctx_req_valid)) found = {found, " u_part0.ctx_req_valid"};
    if ($isunknown(dut.u_part1.part_enable))   found = {found, " u_part1.part_enable"};
    if ($isunknown(dut.u_part1.sts_ready))     found = {found, " u_part1.sts_ready"};
    if ($isunknown(dut.u_part1.sts_quiet))     found = {found, " u_part1.sts_quiet"};
    if ($isunknown(dut.u_part1.sts_busy))      found = {found, " u_part1.sts_busy"};
    if ($isunknown(dut.u_part1.sts_trained))   found = {found, " u_part1.sts_trained"};
    if ($isunknown(dut.u_part1.ctx_req_valid)) found = {found, " u_part1.ctx_req_valid"};
    if ($isunknown(dut.u_part2.part_enable))   found = {found, " u_part2.part_enable"};
    if ($isunknown(dut.u_part2.sts_ready))     found = {found, " u_part2.sts_ready"};
    if ($isunknown(dut.u_part2.sts_quiet))     found = {found, " u_part2.sts_quiet"};
    if ($isunknown(dut.u_part2.sts_busy))      found = {found, " u_part2.sts_busy"};
    if ($isunknown(dut.u_part2.sts_trained))   found = {found, " u_part2.sts_trained"};
    if ($isunknown(dut.u_part2.ctx_req_valid)) found = {found, " u_part2.ctx_req_valid"};
    if ($isunknown(dut.u_part3.part_enable))   found = {found, " u_part3.part_enable"};
    if ($isunknown(dut.u_part3.sts_ready))     found = {found, " u_part3.sts_ready"};
    if ($isunknown(dut.u_part3.sts_quiet))     found = {found, " u_part3.sts_quiet"};
    if ($isunknown(dut.u_part3.sts_busy))      found = {found, " u_part3.sts_busy"};
    if ($isunknown(dut.u_part3.sts_trained))   found = {found, " u_part3.sts_trained"};
    if ($isunknown(dut.u_part3.ctx_req_valid)) found = {found, " u_part3.ctx_req_valid"};
    return found;
  endfunction

  int    run_cycle;
  int    checked;
  int    failures;
  string unknown;
  int    first_failure_cycle;

  task automatic check_controls(string phase);
    unknown = unknown_controls();
    checked++;
    if (unknown != "") begin
      failures++;
      if (failures == 1) first_failure_cycle = run_cycle;
      if (failures <= 10) $display("RESET-X unknown at %0.3f ns (%s):%s", $realtime, phase, unknown);
    end
  endtask

  // ==========================================================================
  // Channel streams
  // ==========================================================================
  // 256-QAM symbols at T/2 through each echo profile, on a circular table so
  // that a stream wraps without a seam. Outer levels reach about 240 after
  // the shift of 6.
  real stream_i[PROFILES][STREAM];
  real stream_q[PROFILES][STREAM];

  task automatic build_streams();
    logic [31:0] random;
    real         symbol_i[STREAM / 2];
    real         symbol_q[STREAM / 2];
    real         tap_i;
    real         tap_q;
    int          source;

    random = 32'h6D2B_79F5;
    for (int n = 0; n < STREAM / 2; n++) begin
      random = xorshift(random);
      symbol_i[n] = real'(2 * int'(random[3:0]) - 15);
      symbol_q[n] = real'(2 * int'(random[7:4]) - 15);
    end

    for (int profile = 0; profile < PROFILES; profile++) begin
      for (int n = 0; n < STREAM; n++) begin
        stream_i[profile][n] = 0.0;
        stream_q[profile][n] = 0.0;
      end
      for (int k = 0; k < FILTER_TAPS; k++) begin
        profile_tap(profile, k, tap_i, tap_q);
        for (int n = 0; n < STREAM; n++) begin
          source = (n - k + STREAM) % STREAM;
          if (source % 2 == 0) begin
            stream_i[profile][n] += tap_i * symbol_i[source / 2] - tap_q * symbol_q[source / 2];
            stream_q[profile][n] += tap_i * symbol_q[source / 2] + tap_q * symbol_i[source / 2];
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Channelizer
  // ==========================================================================
  // Channel c sends in cycle c mod 12 of every 12, so no cycle carries more
  // than three samples and none carries two of one channel. The slots turn
  // by one every 12 cycles.
  bit          streaming;
  int          stream_cycle;
  int          stream_turn;
  int          stream_index[CHANNELS];

  task automatic drive_samples();
    int          slot;
    int          position;
    int          profile;
    logic [2:0]  valid;
    logic [14:0] channel_field;
    logic [47:0] field_i;
    logic [47:0] field_q;

    valid         = '0;
    channel_field = '0;
    field_i       = '0;
    field_q       = '0;
    slot          = stream_turn;
    for (int c = stream_cycle; c < CHANNELS; c += 12) begin
      profile  = c % PROFILES;
      position = (c * 131 + stream_index[c]) % STREAM;
      valid[slot]                = 1'b1;
      channel_field[5*slot +: 5] = 5'(c);
      field_i[16*slot +: 16]     = 16'(clip(stream_i[profile][position] * 1024.0));
      field_q[16*slot +: 16]     = 16'(clip(stream_q[profile][position] * 1024.0));
      stream_index[c]++;
      slot = (slot + 1) % 3;
    end
    smp_valid = valid;
    smp_chan  = channel_field;
    smp_i     = field_i;
    smp_q     = field_q;

    if (stream_cycle == 11) begin
      stream_cycle = 0;
      stream_turn  = (stream_turn + 1) % 3;
    end else begin
      stream_cycle++;
    end
  endtask

  // ==========================================================================
  // Result port
  // ==========================================================================
  // res_ready is held low from the first res_valid for STALL_CYCLES, and then
  // drops in about one cycle of four. Beats are counted at the falling edge
  // before the rising edge that takes them.
  int          valid_cycles;
  logic [31:0] ready_random;
  int          beat;
  bit          beat_unknown;
  int          frames_known;
  int          frames_unknown;
  int          frame_errors;
  logic [4:0]  frame_channel;
  logic [31:0] frame_channels;

  task automatic drive_ready();
    if (res_valid === 1'b1) valid_cycles++;
    ready_random = xorshift(ready_random);
    if (valid_cycles == 0 || (valid_cycles < STALL_CYCLES && frames_known + frames_unknown == 0)) begin
      res_ready = 1'b0;
    end else begin
      res_ready = (ready_random[1:0] != 2'b00);
    end
  endtask

  task automatic frame_error(string what);
    frame_errors++;
    if (frame_errors <= 10) $display("RESET-X frame error at %0.3f ns: %s", $realtime, what);
  endtask

  task automatic count_beat();
    if (res_valid !== 1'b1 || res_ready !== 1'b1) return;
    if (beat == 0) beat_unknown = 1'b0;

    // layout of a known beat
    if ($isunknown({res_last, res_data})) begin
      beat_unknown = 1'b1;
    end else if (beat == 0) begin
      if (res_data[63:60] != 4'b1000) frame_error($sformatf("first beat %h is no header", res_data));
      else if (!ALL_CHANNELS[res_data[59:55]]) frame_error($sformatf("header of locked channel %0d", res_data[59:55]));
      else frame_channel = res_data[59:55];
    end else if (res_data[63:56] != 8'd0) begin
      frame_error($sformatf("tap beat %0d is %h", beat, res_data));
    end
    if (res_last === 1'b1 && beat != 8) frame_error($sformatf("res_last on beat %0d", beat));
    if (res_last === 1'b0 && beat == 8) frame_error("no res_last on beat 8");

    if (beat == 8 || res_last === 1'b1) begin
      if (beat_unknown) begin
        frames_unknown++;
      end else begin
        frames_known++;
        frame_channels[frame_channel] = 1'b1;
      end
      $display("RESET-X frame %0d taken at %0.3f ns, res_data %s", frames_known + frames_unknown,
               $realtime, beat_unknown ? "with unknown bits" : "known on every beat");
      beat = 0;
    end else begin
      beat++;
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    data       = ahb_hrdata;
  endtask

  // STATUS until the engine holds the commit, as software polls it
  bit configuration_missing;

  task automatic wait_configured();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      repeat (4) @(negedge hclk);
      ahb_read(REG_STATUS, status);
      polls++;
    end while ((status[STATUS_TRANSFER] !== 1'b0 || status[STATUS_CONFIGURED] !== 1'b1) && polls < 100);
    if (status[STATUS_TRANSFER] !== 1'b0 || status[STATUS_CONFIGURED] !== 1'b1) begin
      configuration_missing = 1'b1;
      $display("RESET-X the engine does not report the commit: STATUS %h", status);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  bit running;
  int unlock_cycle;

  always @(negedge clk) begin
    if (streaming) drive_samples();
    if (running) begin
      run_cycle++;
      drive_ready();
      count_beat();
      check_controls("with traffic");
      if (unlock_cycle > 0 && run_cycle == unlock_cycle + LATE_CYCLES) begin
        dmd_unlocked = ALL_CHANNELS;
      end
    end
  end

  initial begin
    // Inputs are quiet and known; sample data and channels stay unknown,
    // since no valid bit selects them.
    rst_n        = 1'b0;
    hresetn      = 1'b0;
    smp_valid    = 3'b000;
    smp_chan     = 'x;
    smp_i        = 'x;
    smp_q        = 'x;
    dmd_unlocked = '0;
    res_ready    = 1'b1;
    ahb_hsel     = 1'b0;
    ahb_haddr    = 'x;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'b010;
    ahb_hwdata   = 'x;
    ahb_hready   = 1'b1;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;

    checked               = 0;
    failures              = 0;
    first_failure_cycle   = 0;
    streaming             = 1'b0;
    running               = 1'b0;
    configuration_missing = 1'b0;
    stream_cycle          = 0;
    stream_turn           = 0;
    run_cycle             = 0;
    unlock_cycle          = 0;
    valid_cycles          = 0;
    ready_random          = 32'h1F3A_9C47;
    beat                  = 0;
    beat_unknown          = 1'b0;
    frames_known          = 0;
    frames_unknown        = 0;
    frame_errors          = 0;
    frame_channel         = '0;
    frame_channels        = '0;
    for (int c = 0; c < CHANNELS; c++) stream_index[c] = 0;
    build_streams();

    // both resets for a few cycles, every partition asleep
    repeat (2) @(negedge clk);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      check_controls("in reset");
    end

    // rst_n released between edges, hresetn just after an hclk edge
    #1.3 rst_n = 1'b1;
    @(posedge hclk);
    #0.5 hresetn = 1'b1;

    repeat (AFTER_CYCLES) begin
      @(negedge clk);
      check_controls("after reset");
    end

    // traffic from here on, checked at every falling clk edge
    @(negedge clk);
    streaming = 1'b1;
    running   = 1'b1;

    // one-visit sweeps that every metric passes
    for (int word = 0; word < 4; word++) ahb_write(REG_SHIFT0 + 12'(4 * word), 32'h6666_6666);
    ahb_write(REG_BIN_COUNT, 32'd1);
    ahb_write(REG_PASSES, 32'h0000_0101);
    ahb_write(REG_THRESHOLD, 32'h0000_FFFF);
    ahb_write(REG_CTRL, 32'd1);
    ahb_write(REG_COMMIT, 32'd1);
    @(negedge hclk);
    ahb_hwdata = 'x;
    ahb_haddr  = 'x;
    wait_configured();

    @(negedge clk);
    dmd_unlocked = FIRST_CHANNELS;
    unlock_cycle = run_cycle;

    wait (frame_channels == ALL_CHANNELS || run_cycle >= RUN_CYCLES
          || (failures > 0 && run_cycle >= first_failure_cycle + TAIL_CYCLES));
    repeat (TAIL_CYCLES) @(negedge clk);
    running = 1'b0;

    $display("RESET-X %0d checks, %0d with unknown control outputs", checked, failures);
    $display("RESET-X %0d frames known on every beat, %0d with unknown bits, %0d frame errors, over %0d cycles",
             frames_known, frames_unknown, frame_errors, run_cycle);
    if (frames_known == 0) $display("RESET-X no whole frame with res_data known on every beat");
    if (failures == 0 && frames_known > 0 && frames_unknown == 0 && frame_errors == 0
        && !configuration_missing && checked == RESET_CYCLES + AFTER_CYCLES + run_cycle) begin
      $display("RESET-X PASS");
    end else begin
      $error("RESET-X FAIL");
    end
    $finish;
  end

endmodule
