.. ============================================================================
.. design_review.rst
.. Faults found in the plan and where each is covered
.. ============================================================================

===========================
Hydrangea-ACQ design review
===========================

1. Findings of the first review
===============================

The plan was read against the requirements by reviewers who had no part in it,
and each fault below was shown with a failing case. The table gives the fix
that the specification now carries and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - An AHB write in the first hclk cycle after hresetn rises is lost behind
       a two-flop reset synchronizer, and completes OKAY without effect.
     - serious
     - hresetn is used directly in the hclk domain, with recovery and removal
       timed against hclk.
     - bench run reset_ahb (write and read back in the first hclk cycle after hresetn); top smoke test ahb_map
   * - DR-02
     - A reset of one side alone in mid-handshake loads defaults into the
       running engine or loses the next commit.
     - serious
     - Four-phase handshakes that return to idle on each side's own reset; the
       clk side requests a full transfer after rst_n; STATUS.COMMITTED shows a
       commit since hresetn.
     - bench runs reset_engine, reset_ahb and commit_race
   * - DR-03
     - The partition reset register sat behind the root gate, so a sleeping
       partition woke from an unknown state.
     - serious
     - The reset register is on the ungated clock, bypassed by test_mode and
       kept out of the chains; gates are enabled during reset and 4 cycles
       after; sts_ready precedes any command.
     - bench run reset_engine (rst_n with partitions asleep); the four-state reset check; the scan flush of the routed netlists
   * - DR-04
     - With a 3-cycle multiplier latency and no forwarding the tap update
       collides with the next symbol's filter (51 cycles a symbol).
     - serious
     - Forwarding from issue t to t + 3; filter 0 to 15, update 30 to 45, tap k
       written at 33 + k.
     - lane assertions a_tap_written and a_tap_aligned; lane unit bench; bench run workload (FIGURE cycles_per_lane_symbol)
   * - DR-05
     - A channel with a result pending or handed off was scheduled again and its
       best taps overwritten while the frame was read.
     - serious
     - Channel states LOCKED, FRESH, ACTIVE, JUDGING, PENDING and HANDED; only
       FRESH and ACTIVE are scheduled; a falling bit drops the visit without a
       frame; a time-out returns HANDED to FRESH; the frame is buffered whole.
     - bench runs stall, nine and config
   * - DR-06
     - The convergence check could read a record before the lane's last stores
       were written.
     - serious
     - The end of a visit travels on ``ctx_`` behind the stores and is reported
       only once they are written.
     - bench run frames (every frame against the reference); two lanes of one partition ending in the same cycle cannot be arranged from the ports and is not covered
   * - DR-07
     - Consecutive blocks started on a random T/2 phase.
     - serious
     - A per-channel sample parity; blocks start on even samples.
     - bench runs frames (even start of every block) and phase
   * - DR-08
     - Two lanes could load and store one channel's record at once.
     - serious
     - A context lock per channel, set at every TRAIN and cleared when the
       visit's end is reported.
     - bench runs nine and fifteen; scheduler assertion that TRAIN is issued only with the lock clear
   * - DR-09
     - rst_n in mid-frame cuts a frame without res_last.
     - moderate
     - Bit 63 marks the header, so the receiver resynchronizes; the truncation
       is specified.
     - bench run reset_engine (rst_n in mid-frame)
   * - DR-10
     - Configuration written while lanes train applied mid-block, and a
       shortened bin range never ended the sweep.
     - moderate
     - Configuration is read at the start of each visit; the shift is latched
       with the block; the sweep ends when the bin reaches or passes
       BIN_COUNT.
     - bench runs config (range cut below the current bin, shift committed during a capture) and phase
   * - DR-11
     - Sixteen complex taps at two a word need eight words, not seven.
     - moderate
     - Eight words a tap set; a frame is a header and eight tap words.
     - bench run frames (nine beats against the reference)
   * - DR-12
     - The scan hop between hclk and clk segments is safe only with both tester
       clocks in phase.
     - moderate
     - In shift mode both clocks come from one tester timing and are timed
       together.
     - sign-off timing in mode shift; the scan flush
   * - DR-13
     - A partition could sleep with a context request pending, leaving a bank
       enabled at idle.
     - moderate
     - part_enable falls only after sts_quiet with no request pending.
     - scheduler assertion that part_enable falls only after sts_quiet; the idle power run (no SRAM enabled)
   * - DR-14
     - The throughput figure was undefined at start-up and for the 249 symbols
       of a block.
     - moderate
     - The delay line is primed by back-to-back reads; tap updates are counted
       from the time every lane has started its first pass.
     - bench run workload
   * - DR-15
     - Capture toggled at full rate at partial load.
     - moderate
     - Broadcast registers load only on a lookup hit.
     - the partial-load power ratio
   * - DR-16
     - The SRAM strip nearly fills the partition width that 64% gives at L = 2.
     - moderate
     - Width rechecked after trial synthesis; at L = 1 one SRAM on each long
       edge.
     - trial synthesis and first placement records (partition width 1132.80 um)
   * - DR-17
     - Hold into the 512x32 inputs is about 1.0 ns at the slow corner, not
       0.85 ns.
     - minor
     - Hold budgeted from the tables.
     - hold at the slow and fast corners at sign-off
   * - DR-18
     - Corridor traffic over u_part1 and u_part2 is 74 to 81% of the tracks.
     - minor
     - Counted by strip; ``ctx_`` data narrows to 32 bits if over 70%.
     - the top's global-route congestion by strip
   * - DR-19
     - Inner-edge pins cannot use Metal4, which runs vertically.
     - minor
     - Pins on Metal3.
     - the floorplan check (pin side and layer)

2. Findings of the second review
================================

A second reading of the plan gave the cases below. Each was worked through the
specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A block captured for a channel whose sweep then ends is trained on the
       finished record, rewriting it or sending a second end of visit.
     - serious
     - The lock stays set through the verdict; on PENDING the channel's
       captured or partly captured block is dropped.
     - bench run stall (held frame with sweeps ending behind it); model scenario pending_block
   * - SR-2
     - A load waiting for a lock inside a context port blocks the stores that
       would release it.
     - serious
     - The scheduler grants the lock before TRAIN, so no load waits in a port
       or bank.
     - model scenario lock_wait; bench runs nine and fifteen; scheduler assertion
   * - SR-3
     - A fresh visit set no lock, so a second lane could load an old record.
     - serious
     - The lock is set at every TRAIN, fresh or not; only the first visit
       after FRESH initializes the record.
     - model scenario fresh_lock; bench run nine
   * - SR-4
     - A transfer could load a mixture of a committed set and defaults, or an
       uncommitted set after rst_n.
     - serious
     - Transfers come from a committed copy without reset, changed only by a
       commit outside a transfer; its valid flag is reset by hresetn.
     - model scenario config_crossing (search of the crossing); bench runs commit_race and reset_ahb
   * - SR-5
     - A channel that relocks and unlocks while its result is pending got two
       conflicting states.
     - moderate
     - The change is remembered, no lane is assigned during PENDING, and the
       channel goes FRESH when the frame is accepted.
     - bench run stall (relock during PENDING); model scenario pending_status
   * - SR-6
     - The carrier phase was lost between visits, so saved taps restarted about
       45 degrees out.
     - moderate
     - The phase is referenced to the absolute block timestamp, so it is
       continuous across visits; the last block's timestamp is stored too.
     - model scenario carrier_phase; bench run phase

3. Findings of the review of the top's clock gating
===================================================

The unit gates of release 1.1 change the clock architecture, so the clocking
and power sections of the specification were read against the requirements
by a reviewer who had no part in them. The reviewer worked each case edge by
edge: a channel that unlocks after a gate closes, a block armed while the
capture path sleeps, each reset alone with the gates closed, scan shift with
every enable low, a configuration commit that a sleeping unit reads, a
partition that sleeps with context traffic in flight, and a frame held on
res_ready. The table gives each fault that was shown, and what the
specification and the design now do about it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The specification let the enable flops load from registered state
       only. A capture command loaded at edge n would then open the gate one
       edge after the entry must arm, so a one-cycle arm pulse is lost, or an
       even sample is missed and the block differs from a free-clock run; the
       same held for the convergence check's pick.
     - serious
     - The capture enable loads from the same issue term that loads
       arm_valid, so both rise at edge n and the gate passes the arming edge
       n + 1. The convergence and core enables load from the JUDGING state,
       one edge ahead of the pick. Section 9.2 gives the edges.
     - gate checks capture_gate_blocks_idle_edge and
       converge_gate_blocks_idle_edge; the output trace comparison with
       release 1.0 (make rtl-trace-compare)
   * - GR-2
     - The core gate could close before the core had written a partition's
       last store and reported its end of visit, leaving the channel locked
       and a bank enabled at idle.
     - serious
     - The core gate follows part_enable one cycle later, and part_enable
       falls only after the END request has left its queue; the write takes
       the edge after its grant and the report the edge after the END leaves.
       Section 9.2 gives the core's tail against the gate.
     - gate checks core_gate_blocks_idle_edge and
       port_gate_blocks_idle_edge; the idle run's check that no SRAM is
       enabled (power-ratios)
   * - GR-3
     - If the counter gates were set in reset like the unit gates, every
       rst_n would add counts to the lane symbol counters.
     - moderate
     - The counter gates are not unit gates. Their enable is the trained
       flag, which rst_n clears, so a reset adds no count.
     - bench run reset_engine (symbol counters through the AHB slave after
       rst_n); gate check counter_edge_only_after_report
   * - GR-4
     - A configuration field held behind a unit gate would miss a commit made
       while the unit sleeps, such as the threshold of the convergence check.
     - minor
     - No configuration field is held behind a unit gate: the crossing keeps
       the engine's copy on the free clock, and the capture shift copy
       reloads at the gate's first edge. Section 9.2 says so.
     - bench run config; the output trace comparison
   * - GR-5
     - The release targets had no derivation, and the idle list left out the
       hclk domain, the branches to the partitions' clock pins and their
       reset registers.
     - minor
     - Section 9.4 lists what still runs at idle, and the power run record of
       release 1.1 gives the breakdown by unit that the targets rest on.
     - power-ratios and gating-share checks; the power run record
   * - GR-6
     - Outside the change: a lane reads the three configuration words as
       separate requests, so a configuration transfer that lands between them
       gives one visit a mixture of two commits.
     - minor
     - None in release 1.1. Release 1.2 holds the transfer's load while any
       lane reads the configuration region (section 6.3 of the
       specification, and section 4 below).
     - bench run commit_window of release 1.2, which fails on release 1.1's
       RTL; RTL assertion copy_still_in_window

The gate checks stand in ``tb/acq_gating_checks.sv``, bound into the four
units, and run in all 12 bench runs of the output trace comparison. The
sign-off command's bench does not take them, since its design check counts a
bind as reaching inside the design. Removing the settle term from the capture
enable fails none of them and no bench run: the term serves only a block that
is dropped while a sample hits its entry in the cycle of the disarm, and no
run of the locked bench makes that happen.

4. Findings of the review of the one-commit rule
================================================

Release 1.2 closes GR-6 with the rule of sections 6.3 and 6.4 of the
specification: a window flag for each lane in acq_context, and a
configuration transfer whose load waits while any flag is set. A reviewer who
had no part in the rule or the patch plan was given the requirements, the
specification, the interface document, the plan and the RTL patch, and worked
these cases edge by edge: a commit between words 0 and 1 of one lane's reads;
a commit between words 1 and 2 while a lane of another partition is at word
0; two commits inside one window; lanes of all four partitions starting visits
in the same few cycles; hresetn alone and rst_n alone with a transfer held;
scan shift; cfg_pull after rst_n. The RTL held in every case. The table gives
each fault that was shown in the documents and the plan, and what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The specification's first wording put the window between the edges
       that sample words 0 and 2, one edge later than the flag of the patch.
       Under that wording a load could land on the edge that samples a
       lane's word 0 just as another lane's window closes, and that visit
       would read word 0 of the old commit and words 1 and 2 of the new one.
     - moderate
     - Section 6.3 now gives the flag's edges: set when word 0 enters the
       second read stage, one edge before it is sampled, and cleared when
       word 2 enters it. Section 6.4 loads only at an edge before which no
       flag was set.
     - RTL assertion copy_still_in_window; bench run commit_window
   * - RV-2
     - The patch's first assertions checked only the flags' own order, and
       a patch without the hold passed them. A bench check that every frame
       matches one whole configuration can also miss a mixed visit whose
       metric misses THRESHOLD, since such a visit sends no frame.
     - moderate
     - The assertion copy_still_in_window checks that the engine's copy
       holds still while any flag is set. The new bench run sends a frame
       for every visit (one bin, one pass, a THRESHOLD above any metric) and
       matches each frame to one whole configuration.
     - bench run commit_window on release 1.1's RTL (fails) and on the
       patched RTL (passes)
   * - RV-3
     - The plan's list of changed cones left out the engine copy's pull_q
       and valid_q, whose enable is the held load too. An ECO of the listed
       cones alone would fail equivalence there.
     - minor
     - The ECO finds the changed registers by comparing every register's
       next state in the two synthesized netlists, and both are among them.
     - equivalence of the ECO'd netlist with the patched RTL
   * - RV-4
     - The interface document had no row for a transfer that meets the
       lanes' configuration reads, and section 6.3 still said that a commit
       takes effect at each lane's next visit, which a lane that starts
       while another lane holds the load does not do. STATUS.TRANSFER can
       stay 1 about 100 hclk cycles longer, which no document said.
     - minor
     - Rows in the interface document's section 4; section 6.3 says which
       visit takes a commit, and section 6.4 how long STATUS.TRANSFER stays
       1.
     - bench run commit_window
   * - RV-5
     - A return to function after scan shift without rst_n could leave a
       window flag set for an idle lane, and the recovery transfer would
       then wait for ever.
     - minor
     - Section 10 states that functional operation after scan shift starts
       with rst_n and hresetn, as for every other state register.
     - scan flush of the ECO'd netlist (the flags are in the chains);
       not covered by a bench run

The reviewer recomputed the window at 4 cycles for a lane alone, 8 with the
other lane's requests between its reads and 16 with bank waits, and the
longest hold at 8 x 16 = 128 cycles, since a lane opens one window a visit
and a visit lasts more than 11,952 cycles. The reviewer did not check the
timing of the new path into the configuration copy's clock-gate enables,
which sign-off's slack check covers.

5. Findings at the configuration commit
=======================================

Two outcomes of release 1.2 at the configuration crossing were given by no
document. A STATUS read just after a COMMIT returns TRANSFER = 0, and a
COMMIT, a second COMMIT one hclk cycle later and new field values leave the
engine on the first set. Both were worked through the patched RTL edge by
edge and then shown by the directed bench ``status-commit``. The second
outcome is correct, since the two COMMITs merge before either is copied and
the new values follow both. The first is a fault, given in the table with
its failing cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OB-1
     - STATUS shows no COMMIT that waits to be copied or to raise its
       request. With no transfer in flight, TRANSFER reads 0 in the two
       data phases after a COMMIT's, so a driver that reads STATUS back to
       back until TRANSFER reads 0 ends in the first data phase, four cycles
       before the engine loads. With a transfer in flight, TRANSFER reads 0
       for two cycles between it and the held COMMIT's own transfer, and a
       driver that reads back to back until it has seen 1 and then 0 ends
       there with the engine on the earlier set. After a COMMIT
       in the first cycle after hresetn, TRANSFER reads 0 for 8 data phases,
       and a STEP that the driver writes in data phase 4 reaches the engine
       with no COMMIT. A held COMMIT takes every field written before it is
       copied: COMMIT, a second COMMIT 2 to 6 hclk cycles later and three
       field writes leave the engine on the three new fields.
     - moderate
     - None in release 1.3, whose function does not change. The integration
       datasheet's erratum gives the software rule: after COMMIT, write no
       configuration register until TRANSFER has read 0 in two reads at
       least 8 hclk cycles apart. The interface document, section 4, gives
       the outcomes. Fixed in release 1.4: TRANSFER is the OR of
       commit_pending_q, transfer_due_q, cfg_req_q and cfg_ack_sync
       (specification, section 6.5), made as a metal-only ECO on release
       1.3's spare cells (section 15). The erratum's workaround stays
       correct on release 1.4.
     - own check status-commit on the patched RTL (STATUS in every data
       phase after a COMMIT, the engine's copy, three drivers) and its
       negative run; for release 1.4, own check status-commit-1-4 and the
       bench run transfer_rule, which fails on release 1.3's RTL

6. Findings of the review of release 1.4's transfer rule
========================================================

The rule of section 6.5 of the specification and the ECO plan of its
section 15 were reviewed before the release 1.4 stage was recorded, from the
specification, the interface document, the plan and the RTL alone, by
reasoning and with a cycle bench of the hclk register file and the clk
side's crossing, which ran 17.7 million STATUS reads under random commits,
read windows and resets of either domain, with 0 reads of TRANSFER = 0
before the engine held the commit's set. The same bench on release 1.3's RTL
failed. The plan's edits were applied to release 1.3's routed netlist by a
script and compared with release 1.4's read data on every address and every
value of the four STATUS terms. No fault was found. The table gives the
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - Section 6.5 said that hresetn drops a commit whose set has not been
       loaded. The clk side can still load the cut commit's set, after the
       release too, when it had already taken the request edge, so the
       engine can run a set while COMMITTED reads 0, and TRANSFER can read
       0, then 1, then 0 after the release.
     - unclear statement
     - The hresetn row of section 6.5 gives both outcomes and that the run
       of 1 lies within the first 6 hclk cycles, and need not come first.
     - own check status-commit-1-4 (64 hresetn cases, held 1 and 4
       cycles); the bench run transfer_rule (hresetn during a transfer)
   * - TR-2
     - The pull's cfg_req was bounded at 4 hclk cycles after rst_n, but a
       COMMIT in those cycles delays it until after its copy (up to 5.7
       hclk cycles seen). TRANSFER is 1 from that COMMIT's data phase
       anyway.
     - unclear statement
     - The rst_n row of section 6.5 names the exception.
     - own check status-commit-1-4 (34 rst_n cases); the bench run
       transfer_rule (rst_n during a transfer)
   * - TR-3
     - The interface document did not say that ENGINE_RESET reads 1 in the
       first data phase after hresetn, or that ENGINE_CONFIGURED reads 0
       until the first snapshot.
     - missing statement
     - Added to the interface document, section 3.
     - the bench run transfer_rule (an AHB access in the first cycle after
       hresetn)
   * - TR-4
     - The interface row "COMMIT and rst_n together" ran two sentences
       together and did not allow the cycles of 0 that section 6.5 allows
       when rst_n cuts a transfer whose set was loaded.
     - unclear statement
     - The row names the allowance.
     - own check status-commit-1-4
   * - TR-5
     - The plan adds two gate stages and about 340 um of wire (Manhattan)
       to the ahb_hrdata[1] output path, and loads to both registers' Q
       nets, which the review did not time.
     - weakness
     - Timed by sign-off: the whole run of hydrangea_acq_1_4 gives
       ahb_hrdata[1] +0.839 ns of setup slack in its port budget at the
       slow corner (from cfg_req_q) and +0.678 ns
       of hold at the fast corner, and its electrical check passes on the
       new nets. The stage's own estimate was +0.77 ns.
     - sign-off slack, electrical and sdc (port budgets) of
       hydrangea_acq_1_4

The review also worked these cases through and found them held: a COMMIT
with no transfer in flight, with one in flight, in the first cycle after
hresetn, two COMMITs one hclk cycle apart, a load held by read windows (up to
91 hclk cycles), a pull after rst_n, a COMMIT during rst_n, hresetn alone
before and after the load, rst_n alone before and after the load, and a
second COMMIT during each. TRANSFER stayed 1 for good only with rst_n held,
with COMMITs back to back, or with clk stopped. The plan changes 9 pins, the
moved a22oi input feeds only the STATUS branch, the other load of
u_ahb_regs._0432_ keeps its function, and the freed tie nets keep their tie
cells and 3 and 6 loads of unused spares. A read-window flag held while its
lane's clock is gated was not examined.


7. Release 1.5's faults and the review of their mends
=====================================================

Three faults of release 1.4's RTL were found after its release, FX-1 to
FX-3 below. Their mends (specification, sections 4.1, 6.4 and 9.2) were
reviewed before the release 1.5 sign-off from the specification, the
interface document and the RTL of both releases alone, by reasoning and
with benches of the scheduler, the status and configuration crossings with
synchronizer models that allow one extra cycle of resolution, and the
capture path. The review ran 16 time-out cases on each release (163 exits
to FRESH on release 1.5, every one exact, and 14 of the 16 cases failing on
release 1.4), thousands of hresetn pulses of every width from less than a
cycle to 3 cycles, alone and with rst_n (no copy on release 1.5 within one
clk period of a load, the closest 20.0 ns after it), and 18 capture runs of
160 to 352 blocks, in which every block used the shift that the engine held
in the cycle before its first sample. The table gives the faults and the
review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FX-1
     - With TIMEOUT 2, channel 27, handed off 2,753 cycles after channel
       1, left HANDED together with it, 5,449 cycles after its own accept,
       since every channel counted ticks of one prescaler that ran while
       any channel was HANDED.
     - moderate
     - Each channel has its own 12-bit prescaler, cleared in PENDING, and
       leaves HANDED exactly TIMEOUT x 4096 cycles after its entry.
     - the bench run handoff_timeout, which fails with release 1.4's
       time-out planted back
   * - FX-2
     - After an hresetn pulse of one hclk cycle the slave raised a status
       request at once and took the acknowledge that the clk side still
       held for the cut request, and copied the snapshot as little as
       0.64 ns after the clk side reloaded it.
     - serious
     - Status requests wait after hresetn for the 8 settle cycles that
       commits wait, and then for the synchronized acknowledge to read 0.
     - own check status-reset (48,000 pulses of hresetn and rst_n, 0
       failures; 7,829 failures on release 1.4)
   * - FX-3
     - In a four-state simulation res_valid and res_last turned unknown
       with the first frame, since the capture shift copy had no reset and
       loads only a changed value. Resetting the copy alone kept the RTL
       known, but in the netlists the capture gate's wake-up edges after
       reset compared it with the engine's unloaded shift and made it
       unknown again.
     - moderate
     - The capture shift copy and the engine's shift field are reset with
       rst_n. No other register was found that loads only a value that
       differs from its own.
     - own check reset-x, carried through five frames on the RTL and the
       routed netlists; negative-reset-x-frame on release 1.4's RTL
   * - RV-1
     - An rst_n pulse shorter than about two clk cycles, after the hclk
       side has sampled an acknowledge and before its request falls, ends
       the engine reset while the request is still 1, so the clk side
       answers it again. The next status request takes that answer, or a
       held commit's copy changes 1.7 to 5.5 ns before the clk side loads
       it. The same holds for release 1.4.
     - moderate
     - rst_n must stay asserted for at least 3 clk cycles (specification,
       section 2.3, and the integration datasheet, section 5); the
       crossing waivers rest on that width. The review saw no failure
       with pulses of 16 ns or more. The RTL is unchanged.
     - own check status-reset (rst_n pulses of 1, 2 and 4 clk cycles, zero
       delay, passing); the review's runs with an extra synchronizer cycle
   * - RV-2
     - Neither section 4.1 nor the interface document said which TIMEOUT
       a running time-out uses when software commits a new one.
     - missing statement
     - Section 4.1: the TIMEOUT held in the channel's last PENDING cycle.
     - the review's scheduler runs (a commit while a channel is HANDED)
   * - RV-3
     - Section 4.1 said that a rising status bit in HANDED gives FRESH,
       but a bit cannot rise in HANDED, since its fall moves the channel
       to LOCKED at the next edge.
     - unclear statement
     - Section 4.1: a bit that falls and rises again in HANDED takes the
       channel through LOCKED to FRESH.
     - the review's scheduler runs (a one-cycle low pulse in HANDED)
