Lestes-ORX specification
========================

Lestes-ORX aligns the shared observation path of an eight-chain small-cell
transceiver in IHP SG13G2. One feedback receiver is switched across the eight
transmit chains. In each dwell the block takes the active chain's reference
from the DFE, delays it by a whole number of samples in a delay RAM and by a
fraction of a sample in a four-tap filter, passes it through a short complex
equalizer that carries the chain's gain, and subtracts the result from the
observation. An LMS update and an early-late delay tracker keep the taps and
the delay locked during the dwell. At each switch the outgoing chain's state is
saved and the next chain's state is restored, so tracking resumes warm.
Aligned reference and observation pairs are captured for the chip's DPD
estimator.

The block is one flat level, ``lestes_orx``, with seven SRAM macros and about
65,000 placed standard cells against the 31,000 first estimated (see Sizing). This
document describes release 3.0, which runs the core at 153.6 MHz on release
2.0's outline and pins. Release 3.0 below lists what changed from the 137.5 MHz
releases. The port and register behaviour is given in the
interface document (Lestes-ORX interface). This document gives the function,
the arithmetic, the clocking and the physical plan. The Python reference model
(``model/``) implements the arithmetic of this document bit for bit.

Number formats
--------------

Every sample is a complex pair of 16-bit two's complement numbers, I in bits
15:0 and Q in bits 31:16 of a 32-bit word. The value -32768 in the I half is
the reserved code that marks an invalid sample, so a valid input sample whose I
or Q is -32768 is stored as -32767 (symmetric clipping at the write side).

The following operators are used below, on integers:

``sat_N(v)``
    clamps ``v`` to the N-bit two's complement range.
``v >>> s``
    arithmetic shift right, which rounds towards minus infinity.
``rnd_s(v)``
    ``(v + 2^(s-1)) >>> s``, rounding half up.

A complex product ``a*b`` is ``(aI*bI - aQ*bQ) + j(aI*bQ + aQ*bI)`` and
``a*conj(b)`` is ``(aI*bI + aQ*bQ) + j(aQ*bI - aI*bQ)``. Every operation is
done on I and Q separately unless a complex product is named.

Streams and the time base
-------------------------

Both stream memories are written on every cycle of their write clock, whether
the input valid is high or not. An invalid cycle writes the reserved code. So
the observation FIFO holds one entry per ``clk_obs`` cycle and the reference
delay line one entry per ``clk_ref`` cycle, and a gap in either valid shifts
nothing.

Observation sample ``n`` is the n-th word written to the observation FIFO since
the last stream restart (see Resets), and reference sample ``n`` is the n-th
word written to the delay line since the same restart. Both counts start at 0.
The core reads every observation sample exactly once, in order. Observation
sample ``n`` forms pair ``n``. Pairs are counted in every cycle of the
observation clock, valid or not, and the pair index is the time base of
everything below.

The reference word that enters the fractional filter as tap ``j`` of pair ``n``
is reference sample ``n - D(n) - j``, where ``D(n)`` is the integer part of the
delay used for that pair. ``D`` lies in 2 to 246. While both clocks run, the
synchronized write count of the delay line is ``n + 1`` or ``n + 2`` when pair
``n`` is formed, so the
deepest word (``n - 249`` at the largest delay) stays at most 251 entries
behind it, which keeps it clear of the entry that the write side is
overwriting. A window word more than 253 entries behind the synchronized count
is not valid. A pair needs only the words of its window, so with ``clk_ref``
stopped and ``clk_obs`` running, pairs go on forming ahead of the reference
count until the restart, and their data stay right.

Both clocks run at 122.88 MHz, so the two counts stay in step while the clocks
run. A restart clears both counts together, but the two write sides leave the
restart on their own clock edges, so with truly asynchronous clocks the two
counts may start up to two samples apart, which is more than the tracker
pulls in. The source behind a reset port may also restart with another
latency of its own, which the block cannot see. Every saved
delay is then marked stale (status bit, see the interface document). With
acquisition enabled a stale chain is searched again at its next load, and the
active chain at once (see Delay acquisition). Without it the stale delay is
used, and the tracker corrects a step of up to about one sample.

Datapath
--------

The datapath is parameterized by ``EQ_TAPS`` (K), 2 to 4. The centre tap is
``c = (K - 1) / 2`` rounded down, so 0, 1 and 1 for K of 2, 3 and 4.

Delay
    The delay state ``P`` is a 24-bit unsigned number in samples with 16
    fractional bits. ``D = P[23:16]`` and the filter phase is
    ``phase = P[15:10]``.

Fractional-delay filter
    The coefficient RAM holds, at address ``phase``, four signed 10-bit
    coefficients ``c0`` to ``c3`` with 8 fractional bits, ``c0`` in bits 9:0,
    ``c1`` in 25:16, ``c2`` in 41:32 and ``c3`` in 57:48. For pair ``n``,
    with ``r(m)`` the reference sample m::

        x(n) = sat_16(rnd_8(sum over j of c_j * r(n - D(n) - j)))

    on I and Q alike, where ``c_j`` is read at ``phase(n)``. ``x(n)`` is valid
    when all four reference words are valid and belong to the current chain
    (see Switch sequence).

Equalizer
    Each tap has a 32-bit signed accumulator pair ``A_k = AI_k + j AQ_k`` in
    units of 2^-30. The 12-bit tap is ``w_k = A_k >>> 20`` on I and Q, so 1.0
    is 1024. For pair ``n``::

        y(n) = sat_16(rnd_10(sum over k = 0 .. K-1 of w_k * x(n - k)))

    as a complex product, rounded and saturated on I and Q.

Residual
    ``e(n) = sat_16(d(n) - y(n))``, where ``d(n)`` is observation sample n.

LMS update
    The counter ``p`` is cleared when a chain's state is loaded and counts
    adapting pairs (see below). An adapting pair ``n`` updates tap
    ``k = p(n) mod K``, where ``p(n)`` counts the adapting pairs before it,
    when the LMS is enabled::

        A_k = sat_32(A_k + ((e(n) * conj(x(n - k))) >>> MU))

    on I and Q, where MU (0 to 31) is the step size shift of the register
    file.

Delay tracker
    For each adapting pair, with the 12-bit centre tap ``w_c`` that forms
    ``y(n)``::

        z(n) = sat_18((w_c * (x(n - c) - x(n - c - 2))) >>> 10)    complex
        t(n) = d(n - 1)I * z(n)I + d(n - 1)Q * z(n)Q               real, 35 bits
        S    = S + t(n)                                             40 bits

    After every 16th adapting pair (counted from the chain's load) the loop
    filter runs once and clears S. The tracker enable gates the loop
    update, not the sum::

        u     = rnd_20(S)
        I     = sat_24(I + rnd_KI(u))
        step  = clamp(-4096, 4096, rnd_KP(u) + I)
        P     = clamp(2 * 2^16, 246 * 2^16 + 65535, P - step)

    where ``rnd_0(v)`` is ``v``. The loop shifts round rather than floor,
    because a floored shift turns every small negative ``u`` into -1 and the
    integrator then walks the delay away at one end of the step clamp (seen
    in the model as a drift of 170 samples in 110,000 pairs).

    A late observation makes ``t`` negative and so grows ``P``. The error uses
    the centre tap, which carries the path's gain and phase, so its sign holds
    for any path phase and stays right after the LMS has converged. KP and KI
    (0 to 31) come from the register file. The step clamp keeps the integer
    delay from moving more than once in 16 pairs.

Pipeline latencies
    The taps that form ``y(n)`` hold every LMS update from pairs up to
    ``n - 7`` and none later. The delay ``P`` that forms ``x(n)`` holds every
    loop update made at pairs up to ``n - 16`` and none later (an update is
    made at the 16th adapting pair that it sums). These two figures are part
    of the function: the model uses them, and the RTL delays its updates to
    meet them exactly.

Adapting pairs
    Pair ``n`` adapts when the sequencer is in a dwell and not blanking, and
    ``d(n)``, ``d(n-1)`` and ``x(n - m)`` for m = 0 to ``max(K - 1, c + 2)``
    are all valid. Only adapting pairs update the LMS and the tracker, and only
    adapting pairs are captured. Every pair formed outside blanking is an
    aligned sample, and one is formed in every core cycle in which both stream
    memories hold a sample.

Chain state and the switch
--------------------------

A chain's state is its K tap accumulators, its delay ``P`` and its loop
integrator ``I``. Two copies are kept for each chain in the tap and loop RAMs:
copy 0, the active copy, and copy 1, the last-good copy. Sixteen valid bits
(chain by copy) and eight good bits (one a chain) are flip-flops cleared by the
core reset, so RAM contents that are unknown after power-up or scan are never
used.

Dwell quality
    During a dwell the block sums ``|e|^2 >>> 8`` and ``|d|^2 >>> 8`` over the
    adapting pairs (each sum 40 bits, saturating). The dwell is good when it
    had at least 256 adapting pairs and ``Se * 2^GOOD_SHIFT < Sd``, where
    GOOD_SHIFT (0 to 15) is in the register file, 4 after reset (the residual
    is then 12 dB below the observation).

Write-back
    A good dwell writes both copies and sets both valid bits and the chain's
    good bit. A dwell that is not good writes copy 0 only, sets its valid bit
    and clears the good bit. A dwell whose sweep did not lock (see Delay
    acquisition) writes nothing, so the chain keeps its copies and its stale
    bit. The write-back of a dwell whose sweep locked, when the dwell is not
    good, also clears the copy-1 valid bit, because copy 1 then holds a
    delay from before the sweep. Each valid bit is set only after the last word of
    its copy is written, so a reset in the middle of a write-back leaves the
    copy invalid. From the first word of a copy's write-back until its last,
    that copy's valid bit reads 0, and the chain's good bit reads 0 from the
    first word of copy 0 until it is set again.

Reload
    The incoming chain loads copy 0 when it is valid and either the chain's
    good bit is set or copy 1 is not valid, else copy 1 when it is valid,
    else the cold defaults: centre tap
    ``A_c = 2^30`` (1.0), other taps 0, ``P = COLD_DELAY << 10`` and ``I = 0``.
    COLD_DELAY is an 8.6 number in the register file.

Switch sequence
    A switch starts at the pair ``n_s`` at which the dwell counter expires, at
    the first pair after a host switch request, or when the aligner is
    enabled. In that order:

    1. Pairs from ``n_s`` on do not adapt. ``sw_chain`` takes the next chain
       and ``sw_settle`` rises.
    2. The core sends the next chain and the switch index ``S = n_s + 16`` to
       the reference side, which selects the new chain for reference samples
       from S on. Reference words before S belong to the old chain and are not
       valid for the new one.
    3. The LMS and tracker pipelines drain, the outgoing state is written back
       and the incoming state is read. The whole swap takes at most 32 core
       cycles from ``n_s``, inside the blank, while the sample clocks run.
       The drain moves one step per pair, so a swap that drains a dwell
       waits for its sample clocks when they stop, and a host state access
       waits with it. The first swap after the enable has nothing to drain
       and does not wait.
    4. Blanking ends at pair ``n_s + BLANK``, where BLANK is 64 to 512.
       ``sw_settle`` falls. Pairs adapt again from the first one whose windows
       hold only new-chain words, which is ``S + D + 3 + max(K - 1, c + 2)``
       when that is later than the blank.

    A switch request applies to the first pair formed after the core sees
    it. Each
    write side holds an accepted sample in its input register for one clock
    before writing it, so when the sample clocks stop, the last sample taken
    at the port forms its pair only after they run again, and a request made
    meanwhile applies from that sample's pair.

    The dwell counter counts DWELL pairs from the end of the blank. Chains are
    visited in rising order among those set in CHAIN_MASK, wrapping. A host
    switch request made during a swap or a blank is kept and served at the
    first pair after the blank ends.

Restart during a swap
    A stream restart (by ``rst_ref_n``, ``rst_obs_n`` or a write side that
    leaves its reset) begins in the core cycle in which the core sees the
    request. A write side raises it at the first edge of its own clock in
    reset, and the core sees it 2 to 3 core cycles later. No
    switch starts while the streams are held, so a restart that meets a swap
    begins after ``n_s``. Whenever it begins, in the drain, the write-back or
    the read, the swap runs to its end and the incoming chain is active
    afterwards, as ``sw_chain`` shows from ``n_s`` on. For example, with
    chains 2 and 3 in CHAIN_MASK, a restart that begins three cycles after
    ``n_s`` of the switch from 2 to 3 leaves chain 2 written back and stale,
    and chain 3 loaded and active.

    - The outgoing chain is written back by the usual rules (Write-back), so
      nothing is written after a sweep that was dropped or did not lock. The
      state written is the one that it holds when the restart begins. The
      restart drops the dwell's updates that are still in the pipelines then.
      The written taps can lack the LMS updates of up to the last 12 pairs
      formed before the restart, the count of adapting pairs up to the last
      12 pairs, and the loop state a loop update whose 16th pair was among
      them. Each is taken at its own pipeline step, so the three amounts can
      differ. A delay that the tracker or a sweep's lock has already made is
      kept. The restart clears the pipelines, so the drain ends a few cycles
      after it begins and the write-back's first word always falls inside the
      restart. The stale bits are set in every cycle of the restart, so the
      outgoing chain stays stale. Its next load follows Reload and, with
      acquisition on, sweeps from the phase ``P[15:0]`` of the copy that it
      loads. Without acquisition the loaded delay is used.
    - The incoming chain is read by the usual rule (Reload). Its load waits
      for the end of the restart (see Load and restart). It is stale by then,
      so with acquisition on it sweeps from its load. A restart in a swap
      starts no sweep before the load, so nothing of the outgoing state is
      cleared before it is written. With one chain in CHAIN_MASK the incoming
      chain is the outgoing one, and it is stale and sweeps in the same way.
    - The switch index ``S`` is dropped. The reference side follows
      ``sw_chain`` while it is held, so every reference word written after
      the restart belongs to the incoming chain, and the words written before
      it are not valid (Stream restart).
    - A host state access or VALID write that waits for the swap runs once
      the swap has ended, as without a restart.

    A restart in the blank after the swap leaves the swap's result as it is.
    With acquisition on, the active chain sweeps again when the restart ends
    (see Delay acquisition, Start).

    A restart in a dwell or a blank drops up to the same numbers of pairs
    from the active chain's taps and count of adapting pairs, each its own,
    and up to the last 11 pairs from the tracker's partial sum S. The
    tracker's own count of the 16 pairs
    of a loop update, and the LMS tap index ``p``, are not cleared by a
    restart and include some of the dropped pairs. The next loop update
    therefore comes at the adapting pair that takes the tracker's count to
    16, the 1st to 16th after the restart, and its sum holds the pairs of its
    group from before the restart as well. A group whose 16th pair was
    dropped makes no update, and the next update then sums up to 31 pairs.

    A reset of a write side whose sample clock is stopped acts only when that
    clock runs again, so a restart can begin in a swap whose clocks are
    stopped only from a reset of the other side or from a request raised
    before they stopped. Once begun, the restart clears the pipelines and the
    swap ends without waiting for pairs. The restart itself ends once both
    write sides have answered.

    A core reset in a swap ends it at once. Nothing more is written, the
    valid and good bits clear, so every chain's next load is cold, and no
    chain is active until CTRL.enable is set again.

Delay acquisition
-----------------

The tracker pulls in a delay error of about one sample. After a cold load the
error can be anything in the delay range, and after a restart it can be more
than a sample, and the LMS then finds no correlation to work with. So a chain
whose delay is unknown first sweeps the integer delay over the whole range,
takes the lag with the largest
cross-correlation between the observation and the filtered reference, and
only then starts to adapt.

The sweep reuses the LMS update. With the taps held out of the equalizer,
``y(n) = 0`` and ``e(n) = d(n)``, so the LMS product ``e(n) conj(x(n - k))``
is one term of the cross-correlation at lag ``D + k``, and tap accumulator
``A_k`` sums it. The K accumulators cover K lags at each step, one lag a pair
in the LMS's own tap order. The sweep adds a step controller, the magnitude
and peak search, the centre tap normalization and the lock test. A
correlator of its own would need four more multipliers, about 4,000 cells in
this library before its accumulators. Synthesis puts the sweep at 3,239 cells
(2,348 in the sweep unit, the rest in the LMS, tracker, state store and read
window), for 57,492 cells in the block against 54,253 at the freeze.

Start
    A sweep starts when CTRL bit 4 (acquire) is set and either a chain is
    loaded that has no valid copy to reload (cold defaults) or whose stale
    bit is set, or a stream restart ends while the sequencer is in a blank or
    a dwell, which makes the active chain stale. A sweep that is running when
    a restart ends starts again from step 0. A restart starts the sweep when
    CTRL bit 4 is set in any of its cycles, the last one included, and step 0
    then runs at ``D_0 = 2`` from the first pair after the restart. A CTRL
    write that sets bit 4 in the first cycle after the restart starts no
    sweep until the next start. The host cannot see a restart's last cycle,
    so for a write of bit 4 that it makes while STATUS bit 6 is set both
    outcomes are allowed, and no other (a sweep whose step 0 runs at another
    delay is a fault). Without the sweep the active chain's stale bit clears
    at its next write-back, so it is not swept at its next load either, and
    a host that wants the sweep clears the chain's VALID bits. A restart
    drops every LMS,
    tracker and delay update in flight, so nothing from before it reaches
    the new sweep. A restart in a swap starts no sweep until the load, and
    the incoming chain, which the restart has made stale, sweeps from its
    load (see Restart during a swap).

Steps
    The sweep holds ``P[15:0]`` (the filter phase) as it was at the start and
    sets ``D`` to ``D_s = 2 + K s`` at step s, for s = 0 to ``S - 1`` with
    ``S = floor(244 / K) + 1`` (82 steps at K = 3, lags 2 to 247). Step 0 uses
    ``D_0 = 2`` from the first pair after the start. Pairs that would adapt
    (see Adapting pairs) are the sweep's pairs. The first 64 K of them at or
    after ``R_s`` accumulate::

        A_k = sat_32(A_k + ((d(n) * conj(x(n - k))) >>> 8))

    with ``k = p mod K``, where ``p`` counts the accumulating pairs since the
    sweep started, so each lag sums exactly 64 products. ``R_0`` sets no
    bound. The last accumulating pair of step s is ``m_s``. For s below
    ``S - 1`` the delay ``D_(s+1)`` is a delay update made at pair ``m_s``,
    so it forms ``x(n)`` from ``n = m_s + 16`` on (see Pipeline latencies),
    and ``R_(s+1) = m_s + 16 + max(K - 1, c + 2)``, the first pair whose
    window holds only words filtered at the new delay. Every ``A_k`` is 0 at
    the start of each step.

Statistic
    After step s, for k = 0 to K - 1 in turn, lag ``L = D_s + k`` gets::

        M = max(|AI_k|, |AQ_k|) + (min(|AI_k|, |AQ_k|) >> 1)

    M is added into a 42-bit sum ``S_M``. When M is larger than the best so
    far ``M*``, it becomes ``M*``, with its lag ``L*`` and value ``C* = A_k``.
    ``M*`` starts at 0, so of two equal peaks the lower lag is kept, and a
    lag whose accumulator is 0 never becomes the best. The magnitude is the
    usual max-plus-half-min estimate, which reads up to 12% high between the
    axes. That can pick a neighbouring lag on a flat peak, which the tracker
    corrects.

Decision
    The decision is made at pair ``m_f = m_(S-1) + 16``, or at the 32,768th
    pair formed after the blank since the sweep started, if that comes first. A
    decision of the second kind is without a lock, so a chain whose pairs
    do not adapt (an idle transmitter, say) cannot hold the rotation. The
    chain locks when ``M* * 2^LOCK_SHIFT > S_M``, with LOCK_SHIFT (0 to 15)
    in STEP bits 31:28, 6 after reset. The peak must then hold more than 1/64
    of the summed magnitude of all lags. Only 1 to 7 are useful, because S_M
    includes M* (0 never locks) and is at most 246 M* (8 or more lock on any
    peak). With the reference model's stimulus the sum is 27 to 35 times the
    peak when the observation carries the reference, and 78 to 95 times when
    it carries only noise, so 6 lies between the two. A muted observation
    gives ``S_M = 0`` and never locks.

    On a lock, the delay update ``P = (clamp(2, 246, L* - c) << 16) |
    P[15:0]`` is made at pair ``m_f``, the integrator is cleared, the centre
    tap is
    loaded with ``C*`` shifted left so that the larger of ``|CI|`` and
    ``|CQ|`` lies in 2^29 to 2^30 - 1 (a gain of 0.5 to 1.41 at the path's
    phase). ``|A_k|`` stays below 64 x 2^23, so the shift is never to the
    right. The other taps are loaded with 0, and
    ``p``, the count of adapting pairs in loop word 1, the tracker sum and
    the dwell quality sums are cleared. The
    chain's lock-failed bit is cleared. The centre tap is seeded with the
    path's phase because the tracker's error takes its sign from it.

    Without a lock the chain's lock-failed bit is set, every tap is cleared
    and stays out of the equalizer, ``P`` keeps the last step's delay, and no
    pair adapts until the switch, so nothing is captured.

    With a lock, pairs from ``A = m_f + 16 + max(K - 1, c + 2)`` are adapting
    pairs again when they meet the usual rule, and the seeded taps and the
    new ``P`` form every one of them.

Dwell and switch
    The dwell counter holds from the end of the blank while a sweep runs and
    counts the DWELL pairs from pair A, so the dwell ends at ``A + DWELL``,
    where A is taken as above also for a decision without a lock.
    Any DWELL therefore leaves room for the sweep. A sweep that a restart
    starts in the middle of a dwell holds the counter again until its own
    pair A, and the counter then goes on with the pairs it had left. A host
    switch request during the dwell part of a sweep is served at the next
    pair, and one during the blank at the first pair after it, as usual. A
    switch at pair ``n_s`` drops a sweep whose decision pair is ``n_s`` or
    later, and nothing is written back, so the chain sweeps again at its next
    load. Clearing CTRL.enable also ends the dwell without a write-back.

    At K = 3, with every pair usable, the sweep takes 82 x 192 accumulating
    pairs, 81 gaps of 18 pairs between steps and 34 pairs after the last
    one, so A comes 17,236 pairs (140.3 us at 122.88 MHz) after the first
    usable pair of the dwell.

Meanwhile
    While a sweep runs no pair adapts, so nothing is captured and no bank is
    started, the tracker neither sums nor updates, the LMS enable has no
    effect, and the equalizer output is 0. STATUS bit 7 is set from the start
    to the decision, or until the sweep is dropped. For a sweep that a
    restart starts, it is set from the restart's cycles with CTRL bit 4 set. Host state and
    coefficient accesses run as usual, since the sweep uses only the tap
    accumulators and the delay. A write of
    LOCK_SHIFT takes effect at the next decision (one that meets the
    decision may count for it or not) and a write of CTRL bit 4 at the next
    start. A core reset ends the sweep with everything else.

Capture
-------

Adapting pairs are written into two 256-word banks in turn while capture is
enabled. Word ``i`` is ``{d(n), y(n)}``. A bank that fills is handed to the
reader, which sends a header word and then the 256 pairs on the capture port.
A bank that is only partly filled at a switch is discarded, so every block
comes from one dwell of one chain. While both banks are busy, adapting pairs
are dropped and counted. The header carries the chain, a block sequence number
and the delay at the block's first pair (see the interface document).

Clocks, resets and modes
------------------------

==========  ====================  ================  ==========================================
Clock       Period                Source            What it runs
==========  ====================  ================  ==========================================
clk_core    6.510 ns (153.6 MHz)  system PLL        datapath, swap, capture, register file
clk_ref     8.138 ns (122.88)     DFE               reference select, delay-line write side
clk_obs     8.138 ns (122.88)     feedback ADC      observation FIFO write side
clk_cfg     40 ns (25 MHz)        host              register port handshake
==========  ====================  ================  ==========================================

The four clocks are asynchronous to each other. Each domain has an active-low
reset port, which goes through a two-stage reset synchronizer in its own
domain. Every register uses the synchronized reset as a synchronous reset, and
the synchronized reset is ORed into every clock gate enable so that gated
registers see it. The core reset reaches about 5,300 registers, so it passes one
more register stage after its synchronizer: nine copies, one beside each unit
that takes it (``reset_tree``). Every core register therefore leaves reset on
the same edge, one clk_core cycle after the synchronizer's output falls. The
synchronizer asserts as soon as ``rst_core_n`` falls, so a fall just ahead of a
clock edge can reach one copy at that edge and another at the next, and units
may then enter reset one edge apart, as registers could in every release.

Stream restart
    A reset of the core, reference or observation domain restarts both stream
    memories together. A write side that leaves reset raises a restart request
    and writes nothing. The core then holds both write sides clear, waits until
    both have acknowledged and neither is in reset, clears its read pointers
    and the pair count, and releases them. Each write side's reset reaches
    the core through its own synchronizer, because a side whose sample clock
    has stopped still shows the handshake levels that it had before its
    reset. Each write side starts at index 0 on its first clock edge
    after it sees the release. While a write side is in reset or waiting, its
    input samples are dropped. The observation FIFO cannot fill, because the
    core reads every sample at 153.6 MHz against 122.88 MHz of writes, and
    while the core side is in reset the write side is held in the restart.
    After a restart every saved delay is stale. The stale bits are set in
    every cycle of the restart, so a write-back in that time leaves its chain
    stale.

One write side held in reset
    A write side raises its request on the first edge of its clock in reset
    and keeps it up until the reset ends, so the restart begins while the
    reset is still held. The other side sees the core's hold 2 to 3 cycles of
    its own clock after the core raises it, writes nothing from then on and
    waits, however long the reset lasts. The few samples that it wrote
    after the fall of the reset are discarded with the rest of the FIFO when
    the restart clears the pointers, as in any restart, so the FIFO cannot
    overflow and no sample is read out of order. Samples at the other side's
    port are dropped for the whole restart, as STATUS bit 6 shows, and every
    stale bit is set. Once the reset ends both sides start again at index 0
    on their first edge after the release, the first pair is pair 0 of both
    new counts, and pairs adapt again from ``D + 3 + max(K - 1, c + 2)``
    pairs on (Load and restart). The FIFO depth plays no part, so a reset of
    the minimum length behaves as one of 1,024 samples.

One sample clock stopped
    Pairs match observation sample n with reference sample n, so both
    streams must keep step. While both clocks run the two synchronized write
    counts stay within a few samples of each other (two at the start of a
    restart and one for each synchronizer). If one clock stops while the
    other runs, the counts come apart, and when the observation count is 8
    or more samples ahead of the reference count, or the reference count 9
    or more ahead, the core starts a stream restart. It sets every stale bit
    as any stream restart that the core reset did not cause, and it holds
    the running side until the stopped side answers, which it does once its
    clock runs again. The observation FIFO therefore holds at most about 16
    samples when clk_ref stops, and it cannot overflow. Counted at the ports,
    where the counts may start up to 3 samples apart, a stop of 4 samples or
    fewer is never seen and one of 13 or more always restarts the streams,
    and in between either outcome is allowed. A stop that is not seen leaves
    the pairs shifted by the samples that were missed, so the chip must stop
    both sample clocks together.

Load and restart
    A restart drops the updates in flight and holds the delay, and a load
    sets the delay, taps and loop state. The two never fall in one cycle, so
    every unit that holds a delay (the aligner, the tracker, the read window
    and the capture header) sees them in the same order. A load that is due
    while a restart runs waits until the restart has ended, and a restart
    that would begin in the cycle before a load begins one cycle later. The
    delay of the first pair after a load therefore always equals the
    tracker's, and so does the delay after a restart ends.

    A restart clears both counts, and reference words written before it are
    not valid, so after any restart pairs adapt again only from the first
    pair whose window holds words written after it, that is ``D + 3 +
    max(K - 1, c + 2)`` pairs after the restart at the earliest. A blank that
    a restart meets keeps the pairs that it had left and ends after them,
    counted from the first pair after the restart.

Resets alone
    ``rst_core_n`` clears the register file, the sequencer, the valid and good
    bits, the capture banks and the core sides of both stream memories, and
    restarts the streams. ``rst_ref_n`` and ``rst_obs_n`` clear their write
    side and restart the streams. The reference side takes the current chain
    again from the core's level after its reset. ``rst_cfg_n`` clears the host
    side of the register port. Its effect on an access in flight is given
    in Register port and resets below.

Register port and resets
    The host side passes a request to the core as a level and the core
    answers with a two-bit Gray state, idle, busy, acknowledge and clear in
    turn, one bit changing at a time. The core leaves clear for idle only
    once it sees the request low. A core reset takes the core state to
    clear, through idle when it was busy, and leaves the held read data as
    it is. A host side that waits for an answer and sees clear withdraws its
    request. Once the core is idle after its reset, the host side
    acknowledges the dropped access with read data 0. The access never runs
    after the reset, because it would run on the reset registers (a
    COEF_CMD would then write zeros to phase 0). The phase that counts is
    the core's at the reset's edge, the first clk_core edge at which the
    reset stage's copy is high. In release 3.0 that is the second core edge
    after ``rst_core_n`` falls (the first in 2.1), so an access that the core
    finishes at the first edge after the fall, and a RAM word that a
    STATE_CMD, a COEF_CMD or a swap writes there, count as done before the
    reset. The host therefore sees the following for a core reset, in each
    phase of a read or a write:

    =====================================  =======================================================
    Phase at the reset's edge              What the host sees
    =====================================  =======================================================
    ``cfg_req`` low, port idle             nothing. A request raised once the host side sees the
                                           reset waits and is served after it.
    request crossing, or waiting in the    ``cfg_ack`` stays low until the core is idle after the
    core (busy, a STATE_CMD held by a      reset, then rises with ``cfg_rdata`` 0. A write has no
    swap, say)                             effect after the reset. A RAM word that a STATE_CMD or
                                           COEF_CMD wrote before the reset stays written.
    core done, acknowledge crossing        either the acknowledge of the access done before the
                                           reset, with its read data, up to 3 clk_cfg cycles
                                           after the fall, or the outcome of the row above.
    ``cfg_ack`` high, or ``cfg_req``       nothing. The access took effect before the reset,
    dropped and ``cfg_ack`` still high     which then clears a register that it wrote.
    =====================================  =======================================================

    No acknowledge is given while the core is in reset, except that of an
    access finished before the fall, and none carries data of an access that
    the reset dropped. The host cannot tell a dropped write from one that ran
    and was cleared by the reset, and need not, because the reset clears
    the registers either way. The first request after the core reset ends,
    raised in the first clk_cfg cycle after ``rst_core_n`` rises, is served on
    the reset registers.

    ``rst_cfg_n`` alone clears the host side at the first clk_cfg edge after
    it falls, so ``cfg_ack`` and ``cfg_rdata`` fall to 0 and the request is
    withdrawn. The host side passes a request to the core on the second
    rising clk_cfg edge at which ``cfg_req`` is high while the port is idle.
    A request passed before the reset runs in the core to its end, so a
    write takes effect, and its acknowledge is dropped. A request not yet
    passed does not run before the reset ends. For a reset that falls within
    one clk_cfg cycle of the passing edge, either outcome is allowed. The
    host side's copy of the core state resets to clear, so after the reset
    it waits until the core is idle.

    Two registers of the port are outside the host side's reset: the
    register that samples ``cfg_req`` at every rising clk_cfg edge, and a
    record that the request now held was passed. The record is set at the
    clk_cfg edge after the one at which the host side raised its request to
    the core, and stays set for as long as ``cfg_req`` stays high. It is
    cleared one edge after the pin register has seen ``cfg_req`` low, in the
    reset or out of it. It follows the request that the core sees, so a reset
    that falls at the passing edge gives one of the two outcomes above and
    never both. After ``rst_cfg_n`` rises, a request is passed at the fifth
    rising clk_cfg edge at the earliest, and a held request that was passed
    before is acknowledged at the sixth, both later if the core is still busy. The port tells a request held through the reset from a new
    one by ``cfg_req`` alone:

    ======================================  =======================================================
    ``cfg_req`` during ``rst_cfg_n``        What the host sees after the reset
    ======================================  =======================================================
    high at every rising clk_cfg edge,      the request is not passed again. Once the core is idle,
    request passed before the reset         it is acknowledged with ``cfg_rdata`` 0, once, also if
                                            its acknowledge had reached the host before the reset.
                                            It runs once, started before the reset. A write that a
                                            swap holds may end after the reset.
    high at every rising clk_cfg edge,      the request is passed once the core is idle, runs once
    request not passed before the reset     and is acknowledged with its read data.
    low at one rising clk_cfg edge or       a new request, passed once the core is idle, run once and
    more, high again later (in the first    acknowledged with its read data. A drop after the reset
    cycle after the reset, say)             and before the pass does the same.
    low when the reset ends                 nothing.
    ======================================  =======================================================

    The read data of a held request that was passed is lost with the
    acknowledge that the reset dropped, so it reads 0, as a dropped access
    does. A host bridge that drops its request at the acknowledge and raises
    the next one during the reset is served as a new request.

    When ``rst_core_n`` is low as well, before, during or after
    ``rst_cfg_n``, the rules of both resets hold: a request that was passed
    is never passed again, a request that the core reset dropped never runs
    after it, and the acknowledge of a held request comes once the core is
    idle after both resets. A held request that was not passed before either
    reset is passed once the core is idle after both, and runs once.

    The record has no reset. After power-up with ``cfg_req`` low it is clear
    two clk_cfg edges later. A request held high from power-up through both
    resets is either served once after them or acknowledged with
    ``cfg_rdata`` 0 without running, as the record's power-up state decides,
    so the host raises its first request after the resets. No logic can tell
    that request from one held through both resets, so a four-state
    simulation from an unknown state holds ``cfg_req`` low at power-up; with
    it held high, the record and ``command_req`` stay unknown there.

Stale bits and overlapping resets
    A core reset clears every stale bit, and the restart that it causes sets
    none. A stream reset whose request reaches the core while that restart
    still holds the write sides joins it. So when a stream reset
    (``rst_ref_n`` or ``rst_obs_n``) and ``rst_core_n`` are low together,
    whichever fell first, and the stream reset fell more than 6 core cycles
    before ``rst_core_n`` rises, every stale bit reads 0 once STATUS bit 6
    has cleared. That holds too when both are released in the same cycle. A
    stream reset that falls 32 or more core cycles after
    ``rst_core_n`` rises begins a restart of its own, which sets every stale
    bit, with both sample clocks running. For a stream reset that falls from
    6 cycles before the rise to 32 cycles after it, either outcome is
    allowed, because it depends on the synchronizers. A stale bit clears at
    the first word of the chain's next write-back, and a write-back whose
    first word falls in a restart leaves it set (Restart during a swap).

Minimum reset length
    Each reset must be held low for at least 4 cycles of its own clock, and
    for at least 160 ns (4 cycles of clk_cfg) when it is released together with
    another reset. Each reset synchronizer asserts its output as soon as the
    port falls and releases it after two edges of its clock, so a reset of
    that length reaches its domain's logic at the first clock edge, and the
    core's logic at the second, behind its reset stage. The
    restart handshake is level based, so a reset of that length is seen by
    every other domain however it falls against a transfer.

Modes
    In ``func`` the clocks run at the periods above with ``scan_en`` and
    ``test_mode`` at 0. In ``shift`` both are 1 and all four clocks run at
    40 ns. Scan uses eight chains, each inside one domain: chains 0 to 4 for
    clk_core, 5 for clk_ref, 6 for clk_obs and 7 for clk_cfg. No chain ends on
    the first stage of a synchronizer.

Memories
--------

=================  ================================  =========  =========  ===========================================
Role               Macro                             Port A     Port B     Contents
=================  ================================  =========  =========  ===========================================
observation FIFO   RM_IHPSG13_2P_256x32_c2_bm_bist   write obs  read core  observation samples
reference delay    RM_IHPSG13_2P_256x32_c2_bm_bist   write ref  read core  selected reference
tap state          RM_IHPSG13_1P_64x64_c2_bm_bist    core                  {copy, chain, tap}: {AQ, AI}
loop state         RM_IHPSG13_1P_64x64_c2_bm_bist    core                  {copy, chain, word}
coefficients       RM_IHPSG13_1P_64x64_c2_bm_bist    core                  phase: four 10-bit coefficients
capture 0, 1       RM_IHPSG13_1P_256x64_c2_bm_bist   core                  one aligned pair per word
=================  ================================  =========  =========  ===========================================

Loop word 0 of a copy is ``{16'b0, I[23:0], P[23:0]}`` and word 1 holds the
dwell's adapting-pair count and quality result. The slow-corner clock-to-output
of these macros is about 5.15 ns (64x64 and 256x64) and 5.25 ns (256x32) in the
kit's Liberty, against the 6.51 ns period, so every read lands
in a register at the macro's pins with no logic in between. Those landing
registers have no reset, because a reset would put a gate in front of them,
and nothing reads them before a read has loaded them. BIST inputs are
tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1 and bit masks are all
ones.

LMS loop timing
---------------

The loop from a tap register back to itself takes seven of the eight cycles
allowed, and the accumulate-and-saturate takes one:

=====  ========================================================
Cycle  Stage
=====  ========================================================
1, 2   equalizer multiply (partial products, then final add)
3      sum over taps and rounding
4      residual and saturation
5, 6   update multiply e conj(x), then final add and the shift
7      accumulate and saturate into the tap register
=====  ========================================================

The pipeline moves one step for each pair, so cycles here are pair steps, and
the spare eighth is kept for a copy of the tap registers beside the
multipliers.

Ports and budgets
-----------------

Every input is driven by ``sg13g2_buf_4``, clocks included, and every output
sees 20 fF. Budgets count from the mean clock arrival at the registers. Where
the requirements give one figure for an interface, it is the maximum and the
minimum is 0, so hold is checked with data changing at the clock edge.

=======================================  ========  =====  ======================
Ports                                    Clock     Edge   Delay min / max (ns)
=======================================  ========  =====  ======================
ref_data, ref_valid                      clk_ref   north  0.3 / 3.7 in
obs_data, obs_valid                      clk_obs   north  0.0 / 4.1 in
cap_data, cap_valid (out), cap_ready     clk_core  north  0.0 / 3.3
cfg_req, cfg_we, cfg_addr, cfg_wdata     clk_cfg   west   0.0 / 16.0 in
cfg_ack, cfg_rdata                       clk_cfg   west   0.0 / 16.0 out
sw_chain, sw_settle                      clk_core  west   0.0 / 2.9 out
rst_*_n                                  none      west   max delay 7.0
scan_in, scan_out                        chain's   west   0.0 / 2.0 func, 10.0 shift
=======================================  ========  =====  ======================

The slow-corner budgets follow from the 220 ps setup uncertainty:

==========================  =============================================
Path                        Time left for logic and wire
==========================  =============================================
ref pin to select reg       8.138 - 3.7 - 0.22 = 4.2 ns
obs pin to input reg        8.138 - 4.1 - 0.22 = 3.8 ns
register to cap pin         6.510 - 3.3 - 0.22 = 2.99 ns
register to sw pin          6.510 - 2.9 - 0.22 = 3.39 ns
SRAM read to its register   6.510 - 0.22 + 0.5 - 5.25 x 1.05 = 1.28 ns
==========================  =============================================

Crossings between the clocks are bounded in both modes by
``set_max_delay -ignore_clock_latency`` of 5.2 ns with ``set_false_path
-hold``. A Gray-coded state or count launched by clk_core can step on two
consecutive core edges, so the bits of one code must never be seen a whole core
period apart by their synchronizers. The bound counts the data path alone, so
the launching registers' skew (up to 0.6 ns), the first stages' skew (up to
0.6 ns) and a sampling aperture of about 0.1 ns come off the period: 6.51 -
0.6 - 0.6 - 0.1 = 5.21 ns, rounded down. For example, with one bit's path at
the bound, its register clocked 0.6 ns late and the other bit's path short, a
bound of 5.9 ns would leave a window of about 0.3 ns in which the host side's
synchronizers see the register port's state pass through acknowledge on a
core reset. The same bound serves the crossings launched by the 8.138 ns and
40 ns clocks. Releases 1.0 to 2.1 used 7.0 ns, which is longer than the new
core period. The reset inputs keep their 7.0 ns wire bound, because each enters
a synchronizer of its own. There are no clock groups and no blanket false paths.

Floorplan
---------

The outline is a 2:1 rectangle with the north edge long. Utilization is the
standard-cell area after scan insertion plus the macro area, over the core
area, at the floorplan, and starts at 52%. The macros take about 530,000 um2
(two 2P 256x32 of 703 x 137 um, three 1P 64x64 of 784 x 64 um and two 1P
256x64 of 784 x 119 um), so with about 560,000 um2 of cells the core is near
2,050 x 1,025 um. The 52% of the synthesis at RTL freeze gave a die of
2,625,300 um2, which is now a fixed ceiling. The floorplan takes the die as
fixed numbers, exactly 2:1 on the placement grid: 2,268 x 1,134 um (4,725
sites by 300 rows), with a core of 2,247.84 x 1,111.32 um inside margins of
21 sites and 3 rows. Cells added after the freeze raise the utilization
(54.91% with the delay acquisition).

Every SRAM has its pins on one long edge in Metal2 and blocks Metal1 to
Metal4, so the macros stand in two back-to-back spines with 80 um between the
macros of a row for vertical routing::

   north edge:  obs pins | clk_obs clk_core clk_ref | ref chain 0 ... chain 7 | cap pins
   +----------------------------------------------------------------------------------+
   | north channel, 150 um: obs input and write | ref select and write | capture out  |
   |        both FIFOs' read registers (clk_core), pointer synchronizers              |
   |   [ OBS FIFO 703x137, pins N ]  [ REF DELAY 703x137, pins N ]                    |
   |   [ COEF 784x64, pins S ]       [ TAP 784x64, pins S ]                           |
   w   fd_filter under COEF, equalizer and tap registers under TAP, residual,         |
   e   lms_update, delay_tracker, sequencer and cfg_regs toward the west               |
   s   [ LOOP 784x64, pins N ]                                                        |
   t   [ CAP 0 784x119, pins S ]      [ CAP 1 784x119, pins S ]                        |
   | south channel, 100 um: capture writer and reader, read-out path up the east side |
   +----------------------------------------------------------------------------------+

The drawing is releases 1.0 to 1.2's floorplan. Release 2.0 keeps the outline,
the pins, the two FIFO macros, the loop RAM and the capture banks where they
are, and moves two macros along the reference path. The coefficient RAM takes
the east slot of row 2, under the delay RAM, so that the window and the
fractional-delay filter sit between the RAMs that feed them. The tap RAM goes
to the south band, above capture bank 1 with its pins facing north, as the
loop RAM does above bank 0, and the west half of row 2 is left to logic. In
release 1.2 the window and filter sat at the west edge beside the coefficient
RAM, so the reference path crossed the die twice, and the setup margin at
placement was 0.13 ns smaller.

The reference pins sit directly above the delay RAM, whose pins face them, so
the 264-bit bus runs over about 700 um into one select beside the write pins.
The north channel is kept at low cell density for that routing. The east and
south edges carry no pins.

Signals route on Metal1 to Metal5. Power uses Metal1 follow-pins, TopMetal1
vertical straps (4 um wide at a 50 um pitch) that are the block's power pins,
and Metal5 horizontal straps over the SRAMs that cross their Metal4 supply
pins. Metal5 runs in the same direction as the rails, so straps of it over the
cell rows would not feed them, and the rails take stacked vias up to
TopMetal1 instead. Nothing is drawn on
TopMetal2, which belongs to the chip. The IR-drop limit of 3% per rail is the
chip's grid budget for this block, measured from feed points where the chip's
TopMetal2 straps, taken as every 150 um, cross our TopMetal1 straps. The block
is flat, so the whole budget is this level's, and the integration notes give
the measured drop so that the chip can add its own grid's share.

Clock tree and skew schedule
----------------------------

Insertion delay is at most 2.7 ns in every domain at the slow corner, so the
DFE bus needs no retiming stage. Skew within a domain is at most 0.6 ns at
both corners, apart from scheduled offsets of at most 1.0 ns. The clk_core pin
sits in the middle of the north edge, so the trunk runs down the gap between
the two 2P macros.

Every SRAM clock pin is scheduled 0.5 ns ahead of the registers on its own
paths. An offset is measured per path against those registers, and each
achieved offset must lie between 0.4 and 0.8 ns at the slow corner (the same
cells give about 0.15 to 0.3 ns at the fast corner), so that a register late in
the 0.6 ns skew window still keeps the path under 1.0 ns. The advance gains
0.5 ns on each read path and pays most of the macros' address hold (0.85 ns
slow, 0.34 ns fast). Data-pin hold is longer (1.05 ns slow, 0.41 ns fast), so
about 400 delay cells (7,000 um2) are reserved for the driven data pins, with
a 30 ps hold margin on SRAM inputs at the fast corner. Only SRAM pins move.
Registers stay on the balanced tree, because a late register pushes hold onto
its neighbours, the scan chains and the FIFO pointers.

At the 6.510 ns period of release 3.0 the same schedule still closes the
memories. With the late derate and the setup uncertainty, a read leaves 6.510 -
0.22 - 5.15 x 1.05 = 0.88 ns for the wire and the landing register's setup on
the 64x64 and 256x64 macros, and 0.78 ns on the 256x32 macros, so without the
advance the landing registers of the 2P macros would have nothing to spare.
With it the read paths have 1.28 to 1.38 ns, and 1.18 ns at the 0.4 ns end of
the window. The advance is paid on the write side: the address, enables and
write data into a macro have 6.510 - 0.22 - 0.5 = 5.79 ns less the macro's setup
time, or 5.49 ns at the 0.8 ns end, for the logic and wire from their
registers. At the fast corner the same trim cells give 0.15 to 0.29 ns of
advance, which helps the macros' input hold and moves no register, so the
hold of the register paths, the scan chains and the FIFO pointers is unchanged.

The register trees are built with the SRAM pins left out, and each SRAM pin is
then joined to the tree level nearest its offset, with a buffer to trim it.
The clk_ref and clk_obs domains hold only about 100 registers each, so their
trees are too shallow to offer an early level. Each gets a fixed delay stage
of about 0.5 ns at its root, and the write clock of its 2P macro is taken
ahead of that stage. The skew schedule, a hand-off view, lists each offset
with its paths, planned and achieved. Hold buffers must stay under 8% of the
standard-cell area, about 75,000 um2 of release 3.0's 946,700 um2.

Clock gating
------------

Every register that holds its value in a cycle sits behind a clock gate
(``sg13g2_slgcp_1``). The RTL places gates for whole pipeline stages and for
the SRAM landing registers, which load only in the cycle after a read, behind
its ``clock_gate`` wrapper. In release 2.0 synthesis also turns every load
enable of the RTL into a gate of up to 32 registers, 297 gates beside the
RTL's 37, so that 5,111 of the 5,611 registers are gated (91%). At 6.51 ns
synthesis leaves an enable that arrives late in the cycle as a multiplexer,
which took the gates off the capture port's output and skid words, whose
enables come from ``cap_ready``. Release 3.0 therefore gates those two words
in the RTL, and also the state store's valid, good, stale and lock-failed
bits, which change only at swaps, loads, restarts and sweeps, so that the
gated share stays at least 2.0's beside the nine reset copies and the
register port's record, which load in every cycle. Every gate's enable
includes the synchronous reset of its registers. In release 3.0 its test input is ``scan_en`` AND
``test_mode``, so that every gate is open in shift and follows its enable in a
capture cycle (``scan_en`` low, ``test_mode`` high), as the gates' registers
would in operation. Releases 2.0 and 2.1 took ``test_mode`` alone, so capture
clocked every gated register. ``test_mode`` keeps one load, the AND gate, and its
case analysis in both modes. Synthesis ties the test inputs
of its gates low and the layout's scan step joins them to that AND's output. The
synchronizer stages, the reset synchronizers and the registers whose value
moves on most cycles stay ungated.

Spare cells
-----------

Release 2.0 carries 66 clusters of spare cells for metal-only ECOs, 11 across
and 6 up, so that every cell lies within 140 um of one. A cluster holds a
NAND2, a NOR2, two inverters, an AOI21, an OAI21, a 2:1 mux, a 2x buffer, a
clock gate and two scan flip-flops (``sg13g2_sdfrbpq_1``), named
``spare_N_ROLE``, with every input on a low tie of its own (at most eight
inputs a tie) and every output unloaded. The flops' clock and reset pins are
tied low too and they are on no scan chain, so the spares draw leakage alone.
A clock tree that reached the clusters would cost 0.8 mW. An ECO that uses a
spare flop cuts its pins from the ties and joins its clock pin to a leaf net
of its own domain that no clock gate drives (for clk_core, the hand-off list
of spare cells names the nearest such net of each cell), its reset pin to the
synchronized reset of that domain (for clk_core, the ``reset_tree`` copy of the
nearest unit, which the core registers follow) or high through a spare inverter, and its
scan pins to that domain's chain, then checks hold on the new paths. The
cluster's clock gate can instead take the leaf net, with its enable driven and
its test input joined to the gates' test enable.

Sizing
------

EQ_TAPS, planned 3 and allowed 2 to 4, is the sizing parameter, and rates and
swap time do not depend on it. The tap RAM is full at EQ_TAPS = 4 (two copies
of eight chains of four taps). The first synthesis gave 48,283 cells at two
taps, 53,540 at three and 59,043 at four, all well above the planned 31,000,
because each of the 34 multipliers maps to about 1,000 cells in this library.
Two taps would come nearest the plan, but with two taps the centre tap is tap
0, the early-late pair is not symmetric about the main tap, and the model
showed the delay settling up to 1.2 samples off. EQ_TAPS is therefore 3, and
the placed block has about 62,000 cells, or about 65,000 with the delay
acquisition that was added after the RTL freeze.

Release 3.0
-----------

Release 3.0 is release 2.1's function at 153.6 MHz, 1.25 times the sample clocks,
on release 2.0's outline, pins and pin order, so that the chip can take it in
place of 2.0. Every other target is unchanged. The changes from 2.1 are these:

=========================  ===================================================
Item                       Release 3.0
=========================  ===================================================
clk_core                   6.510 ns in func (7.272 ns in 1.0 to 2.1)
core reset                 one register stage after the synchronizer, nine
                           copies, so every core register sees the reset one
                           clk_core cycle later than in 2.1
clock gate test input      ``scan_en`` AND ``test_mode`` (``test_mode`` in
                           2.0 and 2.1)
crossing bound             5.2 ns on every crossing (7.0 ns before)
register port              2.1's fix for a request held through
                           ``rst_cfg_n`` (design review E17), in the RTL
pipeline and LMS loop      unchanged: the loop keeps its seven pair steps
                           and the one-cycle accumulate-and-saturate
=========================  ===================================================

No other pipeline stage or latency moves, so the reference model is unchanged
and the locked testbench compares the same words. The reset stage delays the
core's entry into reset and its release by one cycle of 6.51 ns. Against the
other domains that is inside the windows that this document gives (a clk_cfg
cycle is 40 ns, and a stream reset's window is counted in tens of core
cycles). Inside the core it moves the edge at which a reset meets the
register port and a swap by one core cycle, which Register port and resets
states. With the core at 153.6 MHz the observation FIFO drains faster
than at 137.5 MHz, so the argument that it cannot fill holds with more room,
and the restart thresholds, counted in samples, stay as they are. Every
synchronizer keeps two stages. At the new core clock a synchronizer in the core
domain has 6.51 ns less its clock-to-output and setup to resolve, against
7.27 ns before. No failure rate has been computed for either figure, since the
kit gives no metastability data for its flops.

The skew schedule is 2.0's: every SRAM clock pin 0.5 ns ahead of its
registers, each achieved offset between 0.4 and 0.8 ns (Clock tree and skew
schedule gives the budgets at 6.510 ns). The register trees stay balanced.
