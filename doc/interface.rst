Lestes-ORX interface
====================

This document gives what is seen at the ports and in the registers of
``lestes_orx``, fully enough to verify the block from. The arithmetic and the
switch sequence are in the Lestes-ORX specification, sections Datapath and
Chain state and the switch.

Ports
-----

I and Q samples are 16-bit two's complement, I in bits 15:0 and Q in bits
31:16 of each 32-bit word. ``ref_data[32k+31:32k]`` is chain k.

==============  ===  ====  ========  =====  =====================================================
Port            Dir  Bits  Clock     Edge   Function
==============  ===  ====  ========  =====  =====================================================
clk_core        in   1               north  core clock, 153.6 MHz (137.5 MHz up to release 2.1)
clk_ref         in   1               north  DFE sample clock, 122.88 MHz
clk_obs         in   1               north  feedback ADC clock, 122.88 MHz
clk_cfg         in   1               west   host clock, 25 MHz
rst_core_n      in   1     async     west   core reset, active low
rst_ref_n       in   1     async     west   reference-side reset, active low
rst_obs_n       in   1     async     west   observation-side reset, active low
rst_cfg_n       in   1     async     west   host-side reset, active low
ref_data        in   256   clk_ref   north  reference samples, chain 0 to 7
ref_valid       in   8     clk_ref   north  one valid a chain
obs_data        in   32    clk_obs   north  observation sample
obs_valid       in   1     clk_obs   north  observation valid
cap_data        out  64    clk_core  north  capture word
cap_valid       out  1     clk_core  north  capture word valid
cap_ready       in   1     clk_core  north  capture sink ready
cfg_req         in   1     clk_cfg   west   register request
cfg_we          in   1     clk_cfg   west   1 for a write
cfg_addr        in   8     clk_cfg   west   word address
cfg_wdata       in   32    clk_cfg   west   write data
cfg_ack         out  1     clk_cfg   west   register acknowledge
cfg_rdata       out  32    clk_cfg   west   read data, valid while cfg_ack is high
sw_chain        out  3     clk_core  west   chain to switch the receiver to
sw_settle       out  1     clk_core  west   high while the receiver settles (blanking)
scan_en         in   1     static    west   scan shift enable
test_mode       in   1     static    west   test mode (with scan_en, clock gates open)
scan_in         in   8     chain's   west   scan chain inputs
scan_out        out  8     chain's   west   scan chain outputs
==============  ===  ====  ========  =====  =====================================================

Reference and observation
    Samples are taken on every rising edge of their clock. A sample with its
    valid low is stored as invalid and never adapts or is captured. While the
    side's reset or a stream restart is in progress, samples are dropped.

Capture
    ``cap_data`` moves on a rising edge of clk_core at which ``cap_valid``
    and ``cap_ready`` are both high. ``cap_valid`` never falls without a
    transfer, except at a core reset, and ``cap_data`` holds while
    ``cap_valid`` is high and ``cap_ready`` low. Each block is one header word followed by 256 pair
    words. ``cap_ready`` may stay low for any time: the aligner does not stall,
    and pairs that find both banks busy are dropped and counted in CAP_DROPS.

    ======  =========================================================
    Bits    Header word
    ======  =========================================================
    63:56   0xA5
    55:51   0
    50:48   chain
    47:40   block sequence number, counting delivered blocks from 0, mod 256
    39:24   pair index of the block's first pair, mod 2^16
    23:0    delay P used for the block's first pair
    ======  =========================================================

    ======  =========================================================
    Bits    Pair word
    ======  =========================================================
    63:32   observation d(n)
    31:0    aligned reference y(n), the equalizer output
    ======  =========================================================

Register port
    A four-phase handshake on clk_cfg. The host raises ``cfg_req`` with
    ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until
    ``cfg_ack`` is high. The block raises ``cfg_ack`` when the access is done,
    with ``cfg_rdata`` valid for a read (0 for a write). The host then drops
    ``cfg_req``, and the block drops ``cfg_ack``. A new request may start once
    ``cfg_ack`` is low. For a read or a write of any register but COEF_CMD,
    STATE_CMD and VALID, ``cfg_ack`` is first seen high at the fifth rising
    edge of clk_cfg after the edge that first samples ``cfg_req`` high, and
    low at the second edge after the one that samples ``cfg_req`` low (8
    edges in all for a host that answers at the next edge). These counts,
    the minimum, typical and maximum alike at every phase of clk_core, were
    measured in simulation of release 3.0's RTL with clk_core at 6.510 ns and
    clk_ref and clk_obs at 8.138 ns. They hold for a request raised from the
    second clk_cfg edge after ``rst_core_n`` rises. The port's core side
    leaves the core reset 19.5 to 26.0 ns after the rise, so a request raised
    in the first clk_cfg cycle after it is acknowledged at the sixth edge
    when that cycle ends before then, and at the fifth otherwise. One raised
    before the first clk_cfg edge after the rise can wait one edge more.
    Reads of an unused address return 0 and writes to it are ignored. An access that a core reset drops is
    acknowledged with ``cfg_rdata`` 0 once the core is idle again (Host
    access and core reset).

RF switch
    ``sw_chain`` changes at the first pair of a switch and ``sw_settle`` is
    high from that pair until the blank ends. Both are 0 after the core reset
    until the aligner is enabled.

Scan
    ``scan_out`` is 0 in the RTL. The chains are stitched in the layout.

Registers
---------

Word addresses. RW registers read back what was written. All reset to the
value shown on ``rst_core_n``. Bits outside the fields, and reads of SWITCH,
COEF_CMD and STATE_CMD, return 0.

=======  ============  ====  ========  ===========================================================
Address  Name          Type  Reset     Fields
=======  ============  ====  ========  ===========================================================
0x00     ID            RO    4C4F5201  block identifier
0x01     CTRL          RW    0         0 enable, 1 LMS enable, 2 tracker enable, 3 capture enable,
                                       4 acquire (sweep a cold or stale chain)
0x02     CHAIN_MASK    RW    01        7:0 chains in the rotation
0x03     DWELL         RW    4096      19:0 pairs in a dwell after the blank
0x04     BLANK         RW    64        9:0 blanking pairs, clamped to 64 to 512
0x05     STEP          RW    640C040C  4:0 MU, 12:8 KP, 20:16 KI, 27:24 GOOD_SHIFT, 31:28 LOCK_SHIFT
0x06     COLD_DELAY    RW    0A00      13:0 cold-default delay, 8.6 (40.0 samples)
0x07     SWITCH        W     0         write 1 to bit 0: switch at the next pair
0x08     STATUS        RO    0         2:0 chain, 3 in dwell, 4 blanking, 5 swap busy,
                                       6 restart busy, 7 sweep running, 15:8 stale, 23:16 good,
                                       31:24 lock failed
0x09     VALID         RW    0         15:0 valid bits, bit 2*chain+copy
0x0A     CAP_DROPS     RO    0         pairs dropped with both banks busy; write clears
0x0B     STAT_PAIRS    RO    0         pairs formed outside blanking since the last clear
0x0C     STAT_CYCLES   RO    0         core cycles in which both memories held a sample and
                                       the sequencer was not blanking; a write to 0x0B or
                                       0x0C clears both
0x0D     DELAY         RO    020000    23:0 delay P of the active chain, 8.16 (2.0 samples, the
                                       least delay, after a core reset)
0x10     COEF_ADDR     RW    0         5:0 phase
0x11     COEF_LO       RW    0         9:0 c0, 25:16 c1
0x12     COEF_HI       RW    0         9:0 c2, 25:16 c3
0x13     COEF_CMD      W     0         1: write COEF_LO/HI at COEF_ADDR; 2: read into them; 0, 3: none
0x14     STATE_ADDR    RW    0         5:0 RAM address, 8 loop RAM (0 tap RAM)
0x15     STATE_LO      RW    0         31:0 of the word
0x16     STATE_HI      RW    0         63:32 of the word
0x17     STATE_CMD     W     0         1: write the word; 2: read it into STATE_LO/HI; 0, 3: none
=======  ============  ====  ========  ===========================================================

Tap RAM address is ``{copy, chain[2:0], tap[1:0]}`` and loop RAM address
``{copy, chain[2:0], word[1:0]}``. Loop word 0 is ``{16'b0, I[23:0], P[23:0]}``
and loop word 1 is ``{31'b0, good, 12'b0, adapted[19:0]}``, the dwell's result
and its count of adapting pairs. Words 2 and 3 are unused.

The aligner starts on the lowest chain in CHAIN_MASK when CTRL.enable rises,
and CHAIN_MASK of 0 keeps the current chain. Clearing CTRL.enable ends the
dwell without a write-back, once a running swap has finished, and ends a
blank, so ``sw_settle`` falls then. A SWITCH write
while the aligner is disabled is ignored. A VALID write waits for a running
swap, as STATE_CMD does. A stream restart that the core reset did not cause
sets every stale bit in each of its cycles, and a chain's bit clears when its
state is next written back after the restart. A chain's lock-failed bit is set when its sweep ends without a lock and
cleared when a sweep locks. Clearing a chain's VALID bits makes its next load
cold, so with CTRL bit 4 set the host can ask for a new sweep of any chain. Clearing CTRL bit 3, or a restart, discards a partly filled bank.

A CTRL or STEP write takes effect at the pipeline step that uses each field,
so it can reach pairs formed before the core sees it (the first core cycle in
which the register holds the new value), and the fields of one write can take
effect at different pairs. The table gives the most pairs that a field can
reach back, from the RTL's pipeline.

=============================  ==========================================
Field                          Pairs formed before the core sees the write
=============================  ==========================================
CTRL bits 0, 1, 2 and 4        0
CTRL bit 3, capture enable     11
MU                             12
KP, KI                         13 (the 16th pair of the loop update)
GOOD_SHIFT                     14, after the dwell's last adapting pair
LOCK_SHIFT                     6 (the decision pair ``m_f``)
=============================  ==========================================

Where requests meet
-------------------

Host access and swap
    A STATE_CMD that meets a swap waits until the swap is done, then runs. The
    acknowledge comes after the access, so the host sees a longer access and
    never a torn word. A host write changes no valid bit. A write to the copy
    that the running swap is loading is seen by the next load only.

Host write and coefficient fetch
    The fetch for the active phase has priority on the coefficient RAM, and a
    host COEF_CMD waits for a free cycle. A write to the active phase takes
    effect from the next pair after its acknowledge. For a bit-exact result
    the host loads the table while CTRL.enable is 0.

Host access during a sweep
    The sweep uses only the tap accumulators and the delay, so state,
    coefficient and VALID accesses run as usual. A SWITCH write during the
    dwell part of a sweep switches at the next pair, and one during the blank
    at the first pair after it. Either way the sweep is dropped without a
    write-back and STATUS bit 7 clears. A STEP write that changes LOCK_SHIFT
    counts at the next decision (the order is free when it meets the
    decision), and a CTRL write of bit 4 at the next sweep start.

Restart and swap
    A stream restart that begins in a swap lets the swap finish. The outgoing
    chain is written back by the usual rules (nothing after a sweep that was
    dropped or did not lock) and stays stale (STATUS bits 15:8), and the
    incoming chain shown on ``sw_chain`` is loaded once the restart has ended
    and, with CTRL bit 4 set, sweeps from that load. A core reset in a swap
    clears VALID, so every chain's next load is cold. The specification's
    section Restart during a swap gives the details.

Load and restart
    A load waits for a restart that runs, and a restart waits one cycle for a
    load that is due, so they never meet. DELAY, the capture header's delay
    and the delay that forms the pairs are equal at the first pair after the
    load.

Switch during a swap or a capture
    A SWITCH write during a swap or blank is kept and served at the end of the
    blank (see the specification, Switch sequence). A switch during a capture
    discards the partly filled bank and never a full one that waits for the
    reader.

Capture with both banks busy
    Pairs are dropped and counted, and the next block starts at the first
    adapting pair after a bank is free.

Host access and core reset
    A request that waits for its acknowledge when ``rst_core_n`` falls is
    dropped. It gets its acknowledge once the core is idle after the reset,
    with ``cfg_rdata`` 0, and it never runs after the reset. Only the
    acknowledge of an access that the core had finished before the fall can
    reach the port during the reset, up to 3 clk_cfg cycles after the fall,
    with that access's read data. The reset reaches the core's registers at
    the second clk_core edge after the fall (the first up to release 2.1), so
    an access that the core finishes at the first edge counts as finished
    before the fall. The specification's section Register port and resets
    gives each phase.

Host access and configuration reset
    ``rst_cfg_n`` drops ``cfg_ack`` and ``cfg_rdata`` at the next clk_cfg
    edge. A request that had been passed to the core (``cfg_req`` seen high
    at two rising edges with the port idle) still runs, so its write takes
    effect, and one that had not does not run before the reset ends. A reset
    within one clk_cfg cycle of the passing edge may give either. A request
    held high at every clk_cfg edge of the reset is not passed again if it
    was passed before: it is acknowledged with ``cfg_rdata`` 0 once the core
    is idle. A request that was low at one clk_cfg edge or more of the reset
    is new, and runs once. Before release 2.1 the host had to drop
    ``cfg_req`` during ``rst_cfg_n``, because a held request was passed
    again. The specification's section Register port and resets gives each
    case, and the one of a request held from power-up.

Stale bits after overlapping resets
    When a stream reset and ``rst_core_n`` are low together, whichever fell
    first, and the stream reset fell more than 6 core cycles before
    ``rst_core_n`` rises, STATUS bits 15:8 read 0 once bit 6 has cleared,
    also when both are released in the same cycle. A stream
    reset that falls 32 or more core cycles after ``rst_core_n`` rises sets
    them all. In between either outcome is allowed.

Acquire and a restart
    A restart that sees CTRL bit 4 set in any of its cycles, the last one
    included, starts a sweep whose step 0 runs at delay 2 from the first pair
    after the restart. A write of bit 4 made while STATUS bit 6 is set can
    give that sweep or none until the next start, and nothing else.

One stream stopped or held in reset
    While one write side is held in reset, the other side's samples are
    dropped until the restart ends, however long the reset lasts, and both
    counts start again at 0. If one sample clock stops while the other runs,
    the block starts a stream restart once the two write counts are 8
    samples apart, sets every stale bit, and holds the running side until the
    stopped one runs again. A stop of 4 samples or fewer is never detected
    and one of 13 or more always is.

First cycle after a reset
    The reference and observation ports drop samples until the restart ends
    (STATUS bit 6 reads 0). The register port acknowledges nothing for an
    access that the core ran in reset (see Host access and core reset), and
    a request raised in the first clk_cfg cycle after both its resets are
    high is served. ``cap_valid`` is 0 from the core reset until a new block
    is ready.
