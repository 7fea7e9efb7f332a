Lestes-ORX release notes
========================

Release 3.0
-----------

Release 3.0 is release 2.1's function laid out again for a core clock of
153.6 MHz (6.510 ns), 1.25 times the sample clocks, on release 2.0's
outline, pins and pin order. It holds:

- 3.0's RTL in ``rtl/``: 2.1's register-port fix, the core reset registered
  once more beside each of its nine units (``reset_tree``), every clock
  gate's test enable taken as ``scan_en`` AND ``test_mode``, and RTL clock
  gates on the capture port's output and skid words and on the state store's
  flag bits;
- no datapath stage added: the LMS loop keeps its seven pair steps and its
  one-cycle accumulate-and-saturate, and the reference model is unchanged;
- its mode constraints (``constraints/r3``), with clk_core at 6.510 ns and
  every crossing bounded at 5.2 ns;
- a layout of its own on 2.0's outline (``make r3-final``), whose estimates
  follow the kit's extraction rules (run record 24), with 2.0's macro
  placement, grid and skew schedule, and 66 clusters of spare cells;
- its own checks: the scan capture cycle, the core state's arrival at its
  synchronizers and the gated-register share beside those of 2.0;
- its own sign-off configuration, ``signoff/lestes_orx_r3.toml``, with goals
  of at most 29.5 mW, 969,000 um2 of cells and an achieved period of at most
  6.510 ns, set before its first sign-off run;
- three RTL faults mended, each with a test that fails without the mend: the
  loop filter's rounding for KP or KI of 21 to 31 (``tracker_wide_shift``),
  the capture header's delay 32,768 pairs after the last delay change
  (``capture_long_dwell``), and the stream restart's release on levels that
  a write side with its clock stopped held from before its reset (``make
  restart-bench``), and with them a layout made again, whose tree step
  charges an SRAM trim for the delay that it adds to its tree net (run record
  28);
- a fourth RTL fault mended: after a stream restart the read window no
  longer reads the words before index 0, so at 137.5 MHz pairs with a short
  delay adapt from ``D + 3 + max(K - 1, c + 2)`` as at 153.6 MHz (``make
  window-bench``), and with it a layout made again, whose routed ECO moves
  an SRAM trim that stays late at every size one level up the tree (run
  record 29).

What the host and the DFE see at the ports is 2.1's, but for the clock and
two timings inside the core: a core reset reaches the core's registers one
clk_core edge later, at the second edge after ``rst_core_n`` falls, and the
register port acknowledges an access five clk_cfg edges after it first
samples ``cfg_req`` high (interface, Register port).

Status
    Release 3.0's record was written by run 29 (run record 29) on run 29b's
    layout, commit 2761571: SIGNOFF PASS with an achieved period of 6.158 ns
    (setup +0.352 ns at 6.510 ns), hold +0.082 ns, 28.06 mW and 946,264 um2
    of cells, every goal met. Sign-off's release run on a clean checkout of
    2761571 passed with the figures of that record, every own check of 3.0
    passing on the same build, and the kit's extra DRC rules found no marker
    on its GDS (``make r3-extra-drc``).

Known limits of release 3.0
    Those of release 2.1 below, but for the register port's held request
    and the test enable, and:

    - No bench case puts a core reset's fall exactly one core cycle before
      an access or a swap write ends, the case that the reset stage moved
      (design review H2). The locked bench's core reset cases pass.
    - A fall of ``rst_core_n`` just ahead of a clock edge can reach the nine
      reset copies on two edges, so units may enter reset one edge apart, as
      registers could in every release (H3). They all leave it on one edge.
    - The synthesis leaves out its hardest-to-prove rewrites, which cost 1.2%
      of cells, so that the project's two-step equivalence proof closes
      (tools, ``synth_r3.tcl``).
    - The scan capture check loads random patterns and one capture edge, so
      only the gates whose enables those patterns open and close are seen in
      both states.
    - When clk_cfg stops across a core reset, an access that the core had
      finished before the reset is acknowledged with its data at the first
      to third clk_cfg edge after the clock runs again, once the reset has
      ended (the restart bench's register-port probe). The specification's
      register-port table counts that case in clk_cfg edges and says nothing
      of the time between.
    - The cases ``tracker_wide_shift`` and ``capture_long_dwell``, the
      restart bench and the read window bench run in CI and in ``make
      r3-cases``, ``make restart-bench`` and ``make window-bench``, not in
      sign-off's twelve bench runs, so sign-off's gate simulation and
      mutants do not use them. The power-up runs of the restart bench and
      every run of the read window bench leave the block's assertions out.
    - clk_core must run at 6.510 to 7.272 ns. At 7.8 ns a cold load that
      moves the delay far leaves the read window short of words past a blank
      of 64 pairs (integration notes, Release 3.0).
    - The read window bench checks d(n) and the block headers, not y(n), and
      takes the switch pair of its loads from the blocks, so a fault that
      moved every load's first pair alike would pass it.

Release 2.1
-----------

Release 2.1 is ECO 3 on the routed database of release 2.0, made in metal
only from the spare cells. It fixes design review E17: up to 2.0, a request
that the host still held on ``cfg_req`` when ``rst_cfg_n`` rose was passed
to the core again, so a SWITCH write that had run before the reset ran twice
and skipped a chain, and the host had to drop its request in that reset. It
holds:

- the decision in the specification (Register port and resets) and its
  review (design review, E17 and E24 to E29);
- the RTL and bench change as a patch on release 2.0's sources
  (``eco/eco3.patch``): the register that samples ``cfg_req`` and a record
  of the passed request, ``request_passed``, are outside the host side's
  reset, and a held request that was passed is acknowledged with
  ``cfg_rdata`` 0 once the core is idle and not passed again;
- eleven new bench cases from the model in the same twelve runs, six of
  which fail on release 2.0, E17's ``port_held_switch`` among them (eight
  in run 20, two more for review rows E27 and E29 in run 21, and
  ``port_busy`` for E29's busy core in run 23);
- the metal-only ECO stage (``make eco3``): 23 edits written out by hand
  (``eco/eco3_edits.tcl``) that wire six cells of spare cluster 39 (a scan
  flop, two inverters, an o21ai, a mux2 and a buffer) into the port and
  rewire four inputs of 2.0's cells; no cell added, removed, moved or resized;
- the hand-off views of the ECO database (``make eco3-handoff``), read back
  as for 2.0, with the spare cells in use marked in ``spare_cells.csv``.

Nothing else changes at the ports. The clock insertion delays and the
timing models are those of 2.0 (integration notes, Release 2.1).

Status
    Release 2.1 is not signed off. Run 20 (run record 20) wrote its
    record on commit af77337: 30 checks pass, among them bench, frozen,
    goals, rtl, slack, DRC and LVS, with setup +0.223 ns, hold +0.090 ns,
    27.15 mW and no cell added, removed, moved or resized. The equivalence
    check stays open (run records 21 and 22): the layout's multipliers are
    those of 2.0's synthesis, a synthesis of the patched RTL builds the
    equalizer's four low products in another form, and the check's SAT
    budget leaves 75 of their registers undecided (68 at best, with four
    times sign-off's time-outs). Four syntheses and the project's
    equivalence tools did not close it, so it stands in ``tb/pending`` as a
    'tool:' row, and a release run of 2.1 fails while it is open. The
    stand-in, ``make eco3-cones``, runs the data-pin logic of all 88 product
    registers of taps 0 and 1 in the final netlist and in the synthesis on
    every value of its 41 inputs and finds it equal (run 22). In the release
    runs of all five configurations (run 21, on a clean checkout of commit
    108ab44, and run 23, on bc358c6 on another machine, where sign-off 1.6d
    left the same 75 registers undecided) every other check of 2.1 passed
    with the figures of its record, and releases 1.0 to 2.0 passed
    unchanged.

Known limits of release 2.1
    Those of release 2.0 below, but for the rule that the host must drop
    ``cfg_req`` in a configuration reset, and:

    - A request held high from power-up through both resets is served once or
      acknowledged with data 0 without running, as the power-up state of
      ``request_passed`` decides (design review E25). No logic can tell it
      from a request held through both resets. A four-state simulation from
      an unknown state must hold ``cfg_req`` low at power-up.
    - The read data of a held read that was passed before the configuration
      reset is lost with the acknowledge that the reset dropped. The
      acknowledge after the reset carries 0.
    - A host that took its acknowledge just before ``rst_cfg_n`` fell and
      keeps ``cfg_req`` high through the reset gets a second acknowledge with
      data 0 (design review E27, case ``port_held_acked``).
    - The record's and command_req's setup window at a reset that asserts at
      the passing edge is a metastability window like any synchronizer's.
    - From a random start, the state store's assertion on a swap longer than
      32 core cycles fires during the reset in the simulator (seeds 1, 2 and
      6 of the power-up case). The assertion is not held off in reset; it
      predates this release.
    - Metal1 to Metal5 and Via1 to Via4 changed (mask comparison, run 20).
      The device layers and the contacts are equal to 2.0's.

Release 2.0
-----------

Release 2.0 is release 1.2's function laid out again for power, on the same
outline and boundary, with spare cells for metal-only ECOs. Over the sustained
workload it draws 27.15 mW against 1.2's 38.15 mW (29% less), at the same
clock, corner, uncertainty and workload run. It holds:

- release 1.2's RTL with load enables on 24 register groups that held their
  value under a free clock, among them the five SRAM landing registers, which
  now sit behind clock gates of the RTL (run record 17, measure M2);
- synthesis that turns every other load enable into a clock gate with
  test_mode as its test input, so that 5,111 of the 5,611 registers are gated
  (M1), and a two-step equivalence proof of the result;
- a floorplan that puts the coefficient RAM under the delay RAM and the tap
  RAM in the south band, a clock tree without 16x buffers, and 66 clusters of
  spare cells (990 cells) with every input tied low and every output
  unloaded, listed with type and place in the hand-off
  (``spare_cells.csv``);
- the bench of release 1.2 unchanged (it is locked), which passes with every
  bar of coverage and mutants;
- its own sign-off configuration, ``signoff/lestes_orx_r2.toml``, with goals
  of at most 31.0 mW and 929,000 um2 of cells, set before its first sign-off
  run, and a [frozen] table that keeps 1.2's ports, pin shapes, pin order and
  outline.

Nothing changes at the ports: every case of the bench gives the same lines as
on 1.2. The clock insertion delays grew (integration notes, Release 2.0).

Status
    Release 2.0's record was written by run 18 (run record 18):
    SIGNOFF PASS with setup +0.223 ns, hold +0.090 ns, power 27.15 mW and
    922,840 um2 of cells. The release run of all four configurations, run 19
    (run record 19), on a clean checkout of commit 0bdbaba built by
    ``make signoff``, gave SIGNOFF PASS for 1.0, 1.1, 1.2 and 2.0 with the
    figures of their records, nothing pending and every own check passing on
    the same build.

Known limits of release 2.0
    Those of release 1.2 below, and:

    - Every clock gate's test input is test_mode, so in scan capture every
      gate is open and a stuck enable of any of the 334 gates cannot be seen
      by scan patterns (design review, P5). Release 1.x had the same for its
      32 gates.
    - The savings are for the workload, whose sample clocks run about a
      quarter of the time; with both streams running the RTL enables save
      about 1.5 mW rather than 2.3.
    - Sign-off takes a two-port read at the product of two pin shares that are
      one signal here, so its macro figure holds about a quarter of the FIFOs'
      read energy, in 1.2 and 2.0 alike (run record 17, The breakdown): the
      seven memories draw about 7.7 mW, not 6.5.
    - The spare flops have their clock and reset pins tied low. An ECO that
      uses one must join its clock to an ungated leaf of its domain, drive its
      reset and stitch it into a chain (specification, Spare cells).
    - Setup at the slow corner is +0.223 ns, 0.046 ns below 1.2's; the clock
      gates and the smaller tree added 0.22 ns of insertion on clk_core and
      0.59 ns on clk_cfg.

Release 1.2
-----------

Release 1.2 is ECO 2 on the routed database of release 1.1. It decides what
the block does at a reset of one domain in mid-traffic, which 1.1 left open
(review E3, E10 and E11, and a CTRL bit 4 write at a restart's end), and keeps
the boundary of 1.0 and 1.1: ports, pin shapes and order, the outline, the
clock tree and the place of every cell of 1.1 ([frozen] in
``signoff/lestes_orx_eco2.toml``). It holds:

- the decisions in the specification (Register port and resets, Stale bits
  and overlapping resets, One write side held in reset, One sample clock
  stopped, Delay acquisition: Start) and their review (design review, E15 to
  E23);
- the RTL and bench change as a patch applied after ECO 1's
  (``eco/eco2.patch``);
- 15 new bench cases in the same twelve runs (43 cases), with the sustained
  workload alone in the first run, which gives the power figure;
- the ECO stage (``make eco2``) on 1.1's routed database: 45 gates of edits
  written out by hand (``eco/eco2_edits.tcl``), checked against a synthesis
  of the patched RTL and proved by sign-off's equivalence check, 47 cells
  added, 6 removed, none of 1.1's moved and 103 nets routed again;
- the hand-off views of the ECO database (``make eco2-handoff``), read back
  as for 1.1.

Faults fixed
    A request in flight at a core reset could run twice for one
    acknowledge, run after the reset on the reset registers, or carry read
    data that the reset had cleared. It is now dropped and acknowledged with
    data 0 once the core is idle, and an acknowledge already crossing keeps
    its data. One sample clock that stopped while the other ran wrapped the
    observation FIFO and paired samples out of order without a sign. Write
    counts 8 samples apart now restart the streams and set every stale bit.
    A CTRL bit 4 write that took effect in a restart's last cycle started a
    sweep whose step 0 ran at the old delay. It now runs at delay 2.

Outcomes stated without an RTL change
    A long reset of one write side holds the other side off for the whole
    restart (1.1 already did so, against its notes). The stale bits after a
    core reset and a stream reset that overlap read 0, within a stated
    tolerance. A configuration reset lets a request that the host side has
    passed run, and drops its acknowledge.

Status
    Release 1.2 is signed off. Run 15 (run record 15), the release
    run of ``make signoff`` on a clean checkout of commit 848742a, gave
    SIGNOFF PASS for the configurations of 1.0 and 1.1, unchanged, and for
    ECO 2's, with nothing pending, and every own check passed on the same
    build, on each release's database. The ECO's record was written by run 14
    (run record 14) on commit 6945c69: setup +0.269 ns, hold +0.094 ns,
    power 38.1 mW over the workload alone, as release 1.0's 38.1 mW.

Known limits of release 1.2
    Those of release 1.1 below, but for the four outcomes now stated and the
    power figure, and:

    - A stop of one sample clock while the other runs is never seen at 4
      samples or fewer and always at 13 or more (the counts are compared at 8
      samples apart, and may start 3 apart). A stop that is not seen leaves
      the pairs shifted by the missed samples without a sign, so the chip
      must stop both clocks together.
    - A host that holds ``cfg_req`` through ``rst_cfg_n`` has its request
      passed again after the reset, so a passed write runs twice. The host
      must drop the request in that reset.
    - Whether a dropped write ran in the core before the reset cannot be
      seen: a register that it wrote is cleared by the reset either way, and
      a RAM word that a STATE_CMD or COEF_CMD wrote before the reset stays.
    - The acknowledge of an access that the core finished before a core
      reset can reach the port up to 3 clk_cfg cycles after ``rst_core_n``
      falls, with its own data.
    - After a CTRL bit 4 write that starts no sweep at a restart's end, the
      active chain's stale bit clears at its next write-back and the chain is
      not swept again until the host clears its VALID bits.
    - Setup at the slow corner is +0.269 ns, 0.079 ns below 1.1's, on the
      sweep start's paths that the new gates share.
    - On 1.1 the acquire_end cases stop at the design's own assertion
      ``delays_agree`` before the bench's check of step 0's delay.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed database of release 1.0. It fixes the two
faults of a stream restart that 1.0 lists, and keeps the boundary: ports, pin
shapes and order, the outline, the clock tree and the place of every cell of
1.0 (the sign-off configuration's [frozen] table). It holds:

- the decisions in the specification (Restart during a swap, Load and
  restart) and their review (design review, E1 to E14);
- the RTL and bench change as a patch on 1.0's sources (``eco/eco1.patch``):
  a restart in a swap starts no sweep before the load, the stale bits are set
  in every cycle of a restart, a load waits for a restart's end and a restart
  waits one cycle for a due load, and two assertions check the delays and the
  write-back;
- nine new bench cases, in the same twelve runs as before (28 cases in all);
- the ECO stage (``make eco1``) on the routed database: netlist edits written
  out by hand (``eco/eco1_edits.tcl``), checked against a synthesis of the
  patched RTL and proved by sign-off's equivalence check, 10 cells added, 2
  removed, none of 1.0's moved and 28 nets routed again;
- the hand-off views of the ECO database (``make eco1-handoff``), read back
  as for 1.0, whose timing models gain bounds for the four resets and arcs for
  ``scan_en`` and ``test_mode`` in shift mode;
- a floorplan picture in the README.

Faults fixed
    A stream restart during a swap's drain left the outgoing chain without a
    write-back when acquisition was on, and cleared its stale bit when it was
    off. The outgoing chain is now written back and stays stale, and the
    incoming chain is active and sweeps from its load. A load and a restart
    in one core cycle could leave the aligner's and the tracker's delays
    apart. They now never meet.

Status
    Release 1.1 is signed off. Run 13 (run record 13), the release
    run of ``make signoff`` on a clean checkout of commit 4fa2d77, gave
    SIGNOFF PASS for release 1.0's configuration, unchanged, and for ECO 1's,
    with nothing pending, and every own check passed on the same build, on
    each release's database. The ECO's record was written by run 12. Its
    timing, clock tree and hold-buffer figures equal 1.0's, and its IR drop is
    0.057% against 0.056% (README).

Known limits of release 1.1
    Those of release 1.0 below, but for the two faults fixed and the timing
    model arcs, and:

    - A host request that the core holds when ``rst_core_n`` falls, and the
      stale bits after overlapping core and stream resets, have no stated
      outcome (review E10 and E11).
    - A reset of one write side held for longer than the observation FIFO's
      depth of samples can overflow it (review E3).
    - No case reached the load-and-restart fault on 1.0 from the ports. The
      patch removes it by construction and the assertion ``delays_agree``
      checks it in every run.
    - A CTRL bit 4 write in the last cycle of a restart starts a sweep whose
      first step can run at the old delay, as in 1.0. No case drives it.
    - DELAY reads 0x020000 (2.0 samples) after a core reset in both releases,
      where the interface's register table gave 0 until release 1.1's
      notes; the table now gives the block's value.
    - Sign-off's power figure (50.2 mW) is over the bench run that now also
      holds the case restart_words, and is not comparable with 1.0's 38.1 mW
      over the workload alone.

Release 1.0
-----------

Release 1.0 is the first hand-off of Lestes-ORX to chip integration as a hard
block. It holds:

- the RTL (28 modules, EQ_TAPS = 3, seven SRAM macros behind wrappers), with
  the delay acquisition that lets every chain lock by itself after a cold
  load or a restart;
- the bit-exact reference model, the case generator and the testbench (12
  runs of 19 cases, 7 s in Verilator), the scan flush and the four-state
  reset benches;
- constraints for the func and shift modes, and the flow from synthesis to
  GDS with the SRAM clock schedule and the routed ECO;
- the hand-off views (``make views``): routed database and DEF, GDS, abstract,
  timing models for func and shift at both corners, netlists with and without
  supply pins, SPEF at both corners, stand-alone constraints per mode and the
  skew schedule, each read back by a tool (``make views-check``);
- the specification, the interface, the design review, the integration notes
  and the run records.

Release 1.0 was signed off by run 10 (run record 10): sign-off's
release run, SIGNOFF PASS with nothing pending, on a build by ``make signoff``
from a clean checkout of commit e65cee5, with every own check passing on the
same build. Its record was written by run 09 on a clean checkout of c9647db,
with the same layout and the same figures.

Known limits
------------

- One mutant survives: ``err_low_q5[7]`` stuck at 0 in the residual's
  error-power sum. Bits 0 to 7 of the low partial product sit alone below the
  sum's shift of 8, since the cross term starts at bit 9, so no carry from
  them reaches a kept bit and the mutant is equivalent. No test can catch it.
- Not covered by the bench: LOCK_SHIFT of 8 or more (one branch of the sweep),
  a LOCK_SHIFT write that meets a decision (the order is free), a restart
  during a blank, delay-line words from before a restart reaching a sweep, and
  EQ_TAPS of 2 and 4 in the RTL (the model's sweep check runs them).
- With acquisition on, a restart during a swap's drain leaves the outgoing
  chain without a write-back, so that chain sweeps at its next load. The
  specification does not say which chain a restart in that window makes
  active, and no test drives it.
- When a load and a restart fall in the same core cycle, the aligner's delay
  and the tracker's delay can differ until the next load. This was found by
  reading the RTL, and is older than the acquisition.
- The capture header's pair index is rebuilt in the capture unit from the
  aligner's fixed front-end timing, not carried down the pipeline.
- Sign-off's equivalence check rests on 20,000 random cycles for 649 of
  18,949 compare points (equalizer partial products) and proves the rest.
- The project's equivalence proof holds scan off, matches registers freely and
  turns control_rule off, so glitches and crossings are left to sign-off's crossing
  check. The scan flush only shifts, on the placed and the final netlist.
- The timing models have no arcs for scan_en and test_mode and no bound on
  the resets (integration notes, Views).
- The capture bank 0 clock offset lies 7 ps inside the 0.4 ns edge of the
  schedule at the slow corner.
- Density rules and fill were not run; they are the chip's. The kit's extra
  DRC rules are not part of sign-off at this size and were run on their own
  (integration notes, Not run).
