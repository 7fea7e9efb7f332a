Run 23: release run on a new machine, the equivalence check again, and a case for a busy core
=============================================================================================

This run rebuilt the project on a new machine of the same kind, whose build
folder started empty. It tried sign-off's open equivalence check of release
2.1 again, added the case that design review row E29 still lacked, and made the
release run of all five configurations on a clean checkout.

The build on an empty folder
----------------------------

``make eco3`` on an empty build folder stopped at once: ECO 3's edit check
needs release 2.0's routed database, and only ``make signoff`` built it first.
ECO 3's start now has a rule that runs 2.0's tree up to its routed database
where it is missing (commit bc358c6). With it, ``make r2-final`` and ``make
eco3-final`` took 10 minutes and 48 seconds on this machine.

The equivalence check again
---------------------------

Sign-off 1.6d ran its equivalence check of 2.1 alone (``--only equiv``) on this
build, with the sources and layout of runs 20 to 22:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 650 s
         error registers: 75 of 5612 registers' next states are undecided:
         u_aligner.u_equalizer.im_low_q1[0][10], ... and 70 more [open: tool: ...]

The 75 registers of ``points.txt`` are the same bits of ``re_low_q1`` and
``im_low_q1`` of taps 0 and 1 as before, all among the 88 that ``make
eco3-cones`` proves. The row in ``tb/pending`` stays, and now names this run.

A case for a busy core
----------------------

The specification (Register port and resets) says that after ``rst_cfg_n``
rises a request is passed at the fifth rising clk_cfg edge at the earliest,
and a held request that was passed is acknowledged at the sixth, "both later
if the core is still busy". Run 21's ``port_earliest`` covers the core idle.
A writer who did not write the RTL change worked out first, from the
specification and a scratch probe, that with both sample clocks running no
access keeps the core busy that long. The host reset is at least 160 ns, and
the host side samples its copy of the core state by the third edge after the
rise, about 280 ns after the passing edge. The longest swap seen with running
clocks was 23 core cycles (167 ns), and even the specification's 32 (233 ns)
leaves the core idle about 36 ns before that sample.

A swap whose sample clocks both stop waits for them, as the specification
allows, so ``port_busy`` (commit c43af65) holds the core that way. It stops
both clocks in a swap that holds a STATE_CMD or VALID write, drops
``rst_cfg_n`` alone for 4 or 12 cycles at 2, 20 and 38 ns into each cycle
around the pass, and runs the clocks again 12 cycles after the reset. A held
write that passed before the reset must be acknowledged once with
``cfg_rdata`` 0, between one and two clk_cfg cycles after an undisturbed
write's acknowledge, and never before the clocks run again. A DWELL read or
write raised in the reset, just after it, or held through a second reset must
be passed only once the core is idle and acknowledged once with its data.
There are 200 points, and the case joins the last run of the bench.

==============================================  =============================================================
Run                                             Result
==============================================  =============================================================
2.1, sign-off's simulator and four-state        pass; held writes acknowledged 278 to 358 ns after the clocks
                                                ran again (allowed 278 to 358), DWELL accesses 398 to 438 ns
2.0 (its RTL with the patched bench)            fails: the held write is passed again once the core is idle,
                                                runs a second time and is acknowledged 478 ns after the
                                                clocks ran again
2.1 with the pass-again fault                   fails with the same message
scratch bench expecting the sixth edge          fails: acknowledged at edge 21 after ``rst_cfg_n`` rose
==============================================  =============================================================

Every earlier case file regenerated unchanged. Sign-off's lock, design,
bench, coverage, gate-level simulation, mutant and fault checks of 2.1 on
commit c43af65 passed: bench 18 of 18 runs, lines 97.2% and branches 95.6%,
mutants 96.7% and 100%, gatesim 24 of 24, the pass-again fault caught. The
acknowledges lie at both ends of their windows, because the core goes idle
right at a clk_cfg edge. The specification gives no delay from the core's end
of an access to ``cfg_ack``, so the windows are taken from the fifth and sixth
edge rule and measured against undisturbed accesses in the same run.

The release run
---------------

``make signoff`` on a clean clone of commit bc358c6, with ``build/`` a link to
an empty folder and the locked limits beside the clone, built and signed off
the five configurations in turn, with every own check of each on its own
database, as run 21 did. The bench case above came after this commit.

=======================================================  ==========  =========
Part                                                     From        Minutes
=======================================================  ==========  =========
synthesis to GDS and the hand-off views of 1.0           03:33:58    5.5
own checks of 1.0                                        03:39:29    3.3
sign-off of 1.0 and the views' read-back                 03:42:44    17.1
ECO 1: edits, stage, sign-off, own checks and views      03:59:52    23.8
ECO 2: edits, stage, sign-off, own checks and views      04:23:40    22.7
release 2.0: flow, own checks, sign-off, hand-off        04:46:21    28.3
release 2.1: edits, stage, own checks with the           05:14:37    93.7
exhaustive proof, sign-off, hand-off
end                                                      06:48:20
=======================================================  ==========  =========

The run took 194 minutes. A build of commit 2ef1c3d ran beside it for its
first 10 minutes, a sign-off run of 2.1's bench checks for 42 and CI for 10,
so the times are this machine's under that load.

.. code-block:: text

   SIGNOFF PASS lestes_orx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL lestes_orx-eco3 (not signed off): 31 passed; failed: equiv; not applicable: rebuilt, levels

   ERROR equiv        5 of 6 items passed, 1025 s
         error registers: 75 of 5612 registers' next states are undecided:
         u_aligner.u_equalizer.im_low_q1[0][10], ... and 70 more

Every configuration compared the locked limits this time. Releases 1.0 to 2.0
gave the figures of their records, and 2.1 those of run 20, as in run 21:

=============  ============  ============  ============  ============  ============
Figure         1.0           1.1           1.2           2.0           2.1
=============  ============  ============  ============  ============  ============
setup, ns      +0.348        +0.348        +0.269        +0.223        +0.223
hold, ns       +0.094        +0.094        +0.094        +0.090        +0.090
power, mW      38.14         50.24         38.15         27.15         27.15
cell area um2  910,067       910,143       910,558       922,840       922,840
verdict        PASS          PASS          PASS          PASS          FAIL (equiv)
=============  ============  ============  ============  ============  ============

Every own check of every release passed on this build, each with its bad
case. For 2.1 these were the edit check, floorplan and scan, spare cells (6 of
990 in use, the farthest cell 139 um from an unused one), masks (9 upper
layers differ, every base layer equal), the exhaustive proof of the 88 product
registers (equal on all 2^41 values of each tap, the bad case differs), views
read back, clock report, hold share (0.84%), scan flush, the four-state reset
simulations and the abstract's pins against 2.0's. ``make signoff`` ran 2.1's
hand-off and ended with exit status 2 on ``release 2.1's sign-off did not
pass``.

Builds compared
---------------

Commit 2ef1c3d, release 2.0's, was built on this machine in a clone of its
own (``make final eco1-final eco2-final r2-final``, 10 minutes), and the
release run's build compared with it:

.. code-block:: text

   1.0  GDS                  final/lestes_orx.gds         records, time stamps cleared   2f4f89157f6e64cc equal
   1.2  GDS                  eco2/final/lestes_orx.gds    records, time stamps cleared   87dec963a78b92f5 equal
   2.0  synthesized netlist  r2/build/synth/lestes_orx.v  bytes                          a803be2e2cf50bb6 equal
   2.0  final DEF            r2/build/eco/lestes_orx.def  bytes                          9bb2c88b41be305e equal
   2.0  GDS                  r2/build/final/lestes_orx.gds records, time stamps cleared   74cc2a8572e03b30 equal
   compare builds: PASS, 0 of 12 files differ

The digests are those of runs 19 and 21, made on the earlier machine, so the
builds repeat across machines too. The bad case, with one point of 1.2's GDS
moved, failed on that point alone.

CI
--

``.ci/run`` on a clean clone of c43af65, with an empty HOME, passed in 622 s,
beside the release run, and on a clean clone of 63b5152, which adds this record, in 505 s alone.

Not done
--------

Release 2.1 is not signed off: sign-off's equivalence check leaves the same
75 registers undecided, and a release run passes only with nothing open. The
release run was not made again on c43af65, whose change is the bench case
alone. The fault patch of the configuration names its files below
``build/eco3/src`` and lands three lines off, which sign-off's fault check
accepts. The simulator exits 0 on a failing bench, so only the bench's
verdict line tells the result in a hand run.
