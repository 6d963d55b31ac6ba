.. ============================================================================
.. interface.rst
.. Ports, registers and access ordering of Hydrangea-ACQ
.. ============================================================================

==========================
Hydrangea-ACQ interface
==========================

1. Top-level ports
==================

The ports of ``hydrangea_acq`` are listed below by interface. Samples enter on
the north edge, hand-off and status use the south edge, and AHB-Lite, clocks,
resets and scan use the west edge. Budgets are for mode func and count from the
mean clock arrival at the registers.

=================== ===== ==== ======== =====================================================
Port                Dir   Bits Budget   Description
=================== ===== ==== ======== =====================================================
clk                 in    1             engine clock, 128.65 MHz
hclk                in    1             AHB-Lite clock, 100 MHz, asynchronous to clk
rst_n               in    1             engine reset, active low, asynchronous assertion
hresetn             in    1             AHB reset, active low, released synchronously to hclk
smp_valid           in    3    45% clk  slot s carries a sample
smp_chan            in    15   45% clk  slot s channel in [5s+4:5s]
smp_i               in    48   45% clk  slot s I in [16s+15:16s], signed
smp_q               in    48   45% clk  slot s Q in [16s+15:16s], signed
dmd_unlocked        in    32   50% clk  bit c is 1 while channel c is unlocked
res_valid           out   1    50% clk  a frame beat is offered
res_last            out   1    50% clk  the beat is the ninth of its frame
res_data            out   64   50% clk  frame beat
res_ready           in    1    50% clk  the receiver takes the beat
ahb_hsel            in    1    50% hclk slave select
ahb_haddr           in    12   50% hclk byte address
ahb_htrans          in    2    50% hclk IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite          in    1    50% hclk write
ahb_hsize           in    3    50% hclk transfer size; only 2 (32 bits) is legal
ahb_hwdata          in    32   50% hclk write data
ahb_hready          in    1    50% hclk previous transfer complete on the bus
ahb_hreadyout       out   1    50% hclk 1, and 0 in the first cycle of an ERROR response
                                        (section 3)
ahb_hrdata          out   32   50% hclk read data
ahb_hresp           out   1    50% hclk 1 = ERROR
scan_en             in    1    shift    scan shift enable
test_mode           in    1    shift    test mode: bypasses reset synchronizers
scan_in             in    8    shift    chain inputs
scan_out            out   8    shift    chain outputs
=================== ===== ==== ======== =====================================================

A beat is transferred on a rising clk edge with res_valid and res_ready both 1.
res_valid, res_last and res_data hold until the beat is taken.

2. Partition ports
==================

The ports of ``acq_partition`` are listed below, for L = 2 lanes. Every input
except clk, rst_n, scan_en and test_mode is captured by a register behind the
root gate, and every output comes from a register. All signal pins lie on the
partition's inner edge, on Metal3.

=============== ===== ==== ==========================================================
Port            Dir   Bits Description
=============== ===== ==== ==========================================================
clk             in    1    partition clock, ungated
rst_n           in    1    the top's synchronized engine reset
scan_en         in    1    scan shift enable, test enable of every clock gate
test_mode       in    1    bypasses the partition reset register
scan_in         in    2    chain segment inputs
scan_out        out   2    chain segment outputs
part_enable     in    1    root clock gate enable
cap_data        in    60   slot s sample {q[9:0], i[9:0]} in [20s+19:20s]
cap_sel         in    6    bit sL + l: slot s is for lane l
cmd_valid       in    1    a lane command
cmd_lane        in    1    target lane
cmd_op          in    2    CAPTURE 0, TRAIN 1, DROP 2
cmd_chan        in    5    channel of a TRAIN
cmd_fresh       in    1    TRAIN initializes the record instead of loading it
cmd_stamp       in    32   timestamp of the block that TRAIN trains on
sts_ready       out   1    reset and wake-up done; commands may be sent
sts_quiet       out   1    no lane busy or capturing, no context request pending
sts_busy        out   2    lane l is in a visit
sts_trained     out   2    lane l completed one tap update (one pulse per symbol)
ctx_req_valid   out   1    a context request is offered
ctx_req_ready   in    1    acq_context takes the request
ctx_req_lane    out   1    requesting lane
ctx_req_op      out   2    READ 0, WRITE 1, END 2
ctx_req_addr    out   11   [10] configuration region, [9:5] channel, [4:0] word
ctx_req_wdata   out   64   write data; END carries sweep_done in bit 0
ctx_rsp_valid   in    1    a read response
ctx_rsp_lane    in    1    lane that the response is for
ctx_rsp_data    in    64   read data
=============== ===== ==== ==========================================================

A context request is taken at a rising edge where ctx_req_valid has been 1 for
at least one full cycle and ctx_req_ready is 1. acq_context drives ctx_req_ready
from a register and holds it at 0 for the cycle after each request that it
takes, so each partition issues at most one request every two cycles and both
sides of the corridor stay registered. A bank or configuration read answers
two edges after its grant. Configuration words 3 to 31 read 0, and writes to
the configuration region are ignored.

Lane commands have no handshake. The scheduler sends CAPTURE only to a lane
that neither captures nor holds a full buffer (the specification, section
4.3), TRAIN only to a lane that is not in a visit and holds a full buffer, and
DROP only to a lane whose capture buffer it wants emptied.

======= ============================================================================
Command Effect in the lane
======= ============================================================================
CAPTURE a free buffer becomes the capture buffer, its write address returns to 0,
        and the next 512 samples selected for the lane are written to it
TRAIN   a visit of cmd_chan starts on the full buffer
DROP    the capture buffer, full or partly written, becomes free
======= ============================================================================

TRAIN takes the buffer that was filled first. DROP frees the buffer of the last
CAPTURE unless that buffer is being trained. A CAPTURE to a buffer that is
still being written restarts it. A sample is accepted from the cycle after the
CAPTURE command has reached the lane.

3. Registers
============

The AHB-Lite slave decodes 32-bit words at the byte addresses below. Every
transfer completes with no wait state. A transfer with ahb_hsize other than 2
gets a two-cycle ERROR response and has no effect. An address that is not
listed reads 0 and ignores writes, with an OKAY response. Writes to read-only
registers are ignored.

======= ============= ==== ===============================================================
Address Name          Type Fields (default after hresetn)
======= ============= ==== ===============================================================
0x000   ID            RO   [31:0] 0x48414351
0x004   CTRL          RW   [0] ENABLE (0)
0x008   COMMIT        WO   writing 1 to [0] commits the configuration; reads 0
0x00C   STATUS        RO   [0] COMMITTED, [1] TRANSFER (a commit or a configuration
                           transfer is in flight), [2] ENGINE_RESET (synchronized rst_n
                           is active), [3] ENGINE_CONFIGURED (the engine holds a valid
                           configuration)
0x010   STEP          RW   [4:0] MU_CMA (11), [12:8] MU_MMA (12)
0x014   CMA_R2        RW   [19:0] (94871)
0x018   MMA_R2        RW   [19:0] (60880)
0x01C   BIN_FIRST     RW   [15:0] signed, 2^-24 turns per cycle (0)
0x020   BIN_STEP      RW   [15:0] signed (0)
0x024   BIN_COUNT     RW   [6:0] (1)
0x028   PASSES        RW   [3:0] PASSES per bin (1), [11:8] CMA_PASSES (1)
0x02C   THRESHOLD     RW   [15:0] (4200)
0x030   TIMEOUT       RW   [7:0] hand-off time-out in units of 4096 cycles (255)
0x040   SHIFT0        RW   channel c's shift in [4(c mod 8)+3:4(c mod 8)] of SHIFT(c div 8),
0x044   SHIFT1        RW   channels 0 to 31 (6 each)
0x048   SHIFT2        RW
0x04C   SHIFT3        RW
0x100   SYMCOUNT0     RO   trained symbols of lane g = 0 since rst_n, wrapping 32-bit
...     ...                count; lane g is lane g mod 2 of partition g div 2; SYMCOUNTg
                           at 0x100 + 4g
0x11C   SYMCOUNT7     RO
0x120   CHSTATE0      RO   channel c's state in [4(c mod 8)+2:4(c mod 8)] of CHSTATE(c div 8)
...     ...
0x12C   CHSTATE3      RO
0x130   FRAMES        RO   [15:0] frames sent since rst_n, wrapping
======= ============= ==== ===============================================================

ENABLE, STEP, CMA_R2, MMA_R2, BIN_FIRST, BIN_STEP, BIN_COUNT, PASSES,
THRESHOLD, TIMEOUT and SHIFT0 to SHIFT3 form the configuration. Writing them
changes only the working registers, which read back at once; the engine uses
them after a commit. SYMCOUNT, CHSTATE and FRAMES come from the status
snapshot and reset to 0 with hresetn until the first snapshot arrives.
STATUS.ENGINE_RESET reads 1 in the first data phase after hresetn, while
the engine's reset is synchronized again, even if rst_n was not asserted, and
STATUS.ENGINE_CONFIGURED reads 0 until the first snapshot, at most about 20
hclk cycles. While rst_n holds the engine in reset, SYMCOUNT, CHSTATE and
FRAMES keep the last snapshot taken before the reset, STATUS.ENGINE_CONFIGURED
reads 0 and STATUS.ENGINE_RESET reads 1. The first snapshot after the release
shows SYMCOUNT and FRAMES at 0 and every channel LOCKED, or FRESH where its
dmd_unlocked bit is 1.

4. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource. The outcomes of a COMMIT with STATUS reads are those of
release 1.4, whose rule the specification gives in section 6.5. Release 1.3
and earlier read TRANSFER as shown in the integration datasheet's erratum. The
outcomes were measured by the directed bench status-commit on the RTL of each
release.

===================================== ==========================================================
Requests                              Outcome
===================================== ==========================================================
AHB write, then read of the same      the read returns the written value (the write takes
register in the next transfer         effect at the end of its data phase)
COMMIT while a transfer is in flight  the commit is held and copies the working registers
                                      when the transfer has ended
COMMIT, then STATUS reads with no     TRANSFER reads 1 from the first data phase after the
transfer in flight                    COMMIT's, while the working registers are copied and the
                                      request is raised, until the engine has loaded the commit
                                      and the handshake is idle again. COMMITTED reads 1 from
                                      the second data phase
COMMIT while a transfer is in flight, TRANSFER reads 1 until the COMMIT's own transfer has
then STATUS reads                     ended, with no 0 between that transfer and the one in
                                      flight
COMMIT within 8 hclk cycles after     the COMMIT is held with COMMITTED at 0 and TRANSFER at 1.
hresetn is released, then STATUS      It copies the working registers at the ninth rising hclk
reads                                 edge after the release, or later while a transfer that
                                      hresetn cut still shows its acknowledge, and COMMITTED
                                      reads 1 from the next cycle. TRANSFER stays 1 until the
                                      COMMIT's own transfer has ended
COMMIT in the data phase after        the two COMMITs merge into one transfer, which carries the
another COMMIT's, with no transfer in working registers as they stand at the end of the second
flight                                COMMIT's data phase. A register written in the next data
                                      phase is not taken. TRANSFER reads 1 from the data phase
                                      after the first COMMIT's until that transfer has ended
configuration write in the data phase the COMMIT copies the working registers at the end of
after a COMMIT's, with no transfer in that data phase, as they stood before the write, so the
flight                                write is not taken. It stays in the working registers
                                      for the next COMMIT
configuration writes after a COMMIT   a write whose data phase comes before the held COMMIT
that is held behind a transfer        has copied the working registers is taken by that COMMIT,
                                      while TRANSFER reads 1, and reaches the engine with no
                                      COMMIT of its own. Software writes the next set only once
                                      TRANSFER has read 0
configuration writes after a COMMIT   a write that ends by the eighth rising hclk edge after the
held in the 8 cycles after hresetn    release is taken by the COMMIT
COMMIT and rst_n together             the engine takes either the previous or the new
                                      committed set whole, never a mixture. From release 1.4,
                                      TRANSFER stays 1 until the engine has loaded its set after
                                      the release, but for the cycles of 0 that the
                                      specification, section 6.5, allows when rst_n cuts a
                                      transfer whose set was already loaded
a configuration transfer and a lane's the transfer's load waits until no lane's read window
reads of configuration words 0 to 2   is open, at most 128 clk cycles; each visit reads the
                                      last commit loaded before its word 0 is sampled, and
                                      STATUS.TRANSFER stays 1 while the load waits
two commits inside one read window    the visit reads the commit before both; the first loads
                                      when the windows close, the second transfers after it
two lanes of one partition request    the partition arbiter grants round-robin; each lane's
on ``ctx_`` in one cycle              requests stay in order
four partitions and acq_converge on   round-robin per bank; each requester's order is kept
one bank
two lanes holding one channel         the context lock orders them: the second TRAIN is issued
                                      only after the first visit's END is reported
capture write and training read in a  cannot meet: they always use the two different buffers
lane
the four multipliers of one lane      one issue per cycle, by the fixed 48-cycle schedule
a frame waiting and another sweep end judged one at a time; the next frame is built only after
                                      res_last of the current one is accepted
the status bit falls during a visit   the visit completes and stores its record; no frame is
                                      sent and the channel goes to LOCKED
the status bit falls and rises during the frame is still sent; the channel then goes to FRESH
PENDING
===================================== ==========================================================
