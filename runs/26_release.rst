Run 26: release run of 1.0 to 2.0 and of 3.0 on clean checkouts
================================================================

This run rebuilt and signed off, from clean clones of commit 39b4ddd with
``build/`` a link to an empty folder and the locked limits beside the clone,
releases 1.0, 1.1, 1.2 and 2.0 by ``make signoff``, and release 3.0 by the
same targets that ``make signoff`` runs for it, in a second clone beside the
first. The commits after 39b4ddd change documents and run records alone.

The release run
---------------

``make signoff`` ran releases 1.0 to 2.0 in turn, with every own check of each
on its own database. It was stopped at the start of release 2.1's part, whose
exhaustive proof of the product registers alone took 45 minutes in run 23:
with 3.0's part after it, the whole run would have ended after this session.
Release 2.1's sign-off was run on its own on the same build afterwards
(``make eco3-final eco3-signoff``, from 12:45 for 30 minutes):

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 796 s
         error registers: 75 of 5612 registers' next states are undecided:
         u_aligner.u_equalizer.im_low_q1[0][10], ...
   SIGNOFF FAIL lestes_orx-eco3 (not signed off): 31 passed; failed: equiv; not applicable: rebuilt, levels

That is 2.1's state of runs 21 and 23: every other check passes with the
figures of its record, and sign-off 1.6d leaves the same 75 product registers
undecided, so the 'tool:' row in ``tb/pending`` stays and ``make
eco3-cones`` remains its stand-in.

=======================================================  ==========  =========
Part                                                     From        Minutes
=======================================================  ==========  =========
synthesis to GDS and the hand-off views of 1.0           10:51:26    6.3
own checks of 1.0                                        10:57:44    3.6
sign-off of 1.0 and the views' read-back                 11:01:22    17.8
ECO 1: edits, stage, sign-off, own checks and views      11:19:10    25.6
ECO 2: edits, stage, sign-off, own checks and views      11:44:44    28.7
release 2.0: flow, own checks, sign-off, hand-off        12:13:27    28.8
release 2.1                                              12:42:16    stopped
=======================================================  ==========  =========

CI ran beside it for its first 14 minutes, and the 3.0 part for 50 minutes
from 11:37.

.. code-block:: text

   SIGNOFF PASS lestes_orx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-r2: 31 passed; not applicable: rebuilt, levels, faults

Each compared the locked limits and held its figures to its record. Release
2.0 ran the bench that it was signed off with, from ``releases/2.0``, as 1.0
ran its own from ``releases/1.0``:

=============  ============  ============  ============  ============
Figure         1.0           1.1           1.2           2.0
=============  ============  ============  ============  ============
setup, ns      +0.348        +0.348        +0.269        +0.223
hold, ns       +0.094        +0.094        +0.094        +0.090
power, mW      38.14         50.24         38.15         27.15
cell area um2  910,067       910,143       910,558       922,840
verdict        PASS          PASS          PASS          PASS
=============  ============  ============  ============  ============

Every own check of these releases passed on this build with its bad case,
among them 2.0's spare-cell check, the views' read-back, the abstract's pins
against 1.2's and the power breakdowns of 1.2 and 2.0 (38.147 and 27.146 mW).

Release 3.0
-----------

The second clone ran ``make r3-final r3-checks r3-scan-capture
r3-scan-capture-bad``, then ``make r3-signoff`` with its default ``--release``,
then ``make r3-gated r3-gated-bad r3-handoff``, in 50 minutes from 11:37:09.
The layout came out as run 24g's (+0.105 ns after the routed ECO, the core
state's bits 0.021 ns apart), and sign-off's release run held it to run 25's
record:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lestes_orx-r3: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed with its bad case, as in run 25: floorplan and scan,
spare cells, the state skew, clock report, hold share, the two-step proof,
scan flush, scan capture, the four-state reset runs, the gated share (5,150 of
5,621), the views' read-back and the abstract's pins against 2.0's.

Builds compared
---------------

Commit f030f2f, the last of release 2.1's work, was built in a clone of its
own (``make final eco1-final eco2-final r2-final eco3-final``, 10 minutes).
``make eco3-final`` completed 2.1's files in the release run's build, and
``make compare-builds`` compared the 15 files:

.. code-block:: text

   2.0  synthesized netlist  r2/build/synth/lestes_orx.v         bytes                         a803be2e2cf50bb6 equal
   2.1  synthesized netlist  eco3/tree/build/synth/lestes_orx.v  bytes                         3af0c719b15fde2e equal
   2.1  final DEF            eco3/final/lestes_orx.def           bytes                         9fd11260cd172e4d equal
   2.1  GDS                  eco3/final/lestes_orx.gds           records, time stamps cleared  c4492f7a23dae32a equal
   compare builds: PASS, 0 of 15 files differ

Releases 1.0 to 2.0 give the digests of runs 19, 21 and 23, and the build of
f030f2f equals run 23's build of bc358c6 on all 15 files. The bad case, with
one point of 1.2's GDS moved, failed on that point alone.

CI
--

``.ci/run`` on a clean clone of 39b4ddd, with an empty HOME, passed in 14.0
minutes (838 s) beside the release run: release 3.0's lock, design, bench,
coverage and mutant checks, its flow through placement with the floorplan,
scan and spare-cell checks, the two-step proof of its placed netlist and
sign-off's early run.

Not done
--------

Release 2.1's part of ``make signoff`` did not run in this release run, so its
own checks (the edit check, masks, the exhaustive proof of the product
registers, its views) were not made again here, and its sign-off ran alone. Its inputs did not change but
for the folder that its patch is applied in, and its synthesized netlist,
final DEF and GDS equal those of f030f2f. A release run of all six
configurations in one ``make signoff`` is still to be made.
