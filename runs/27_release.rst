Run 27: release run of all six configurations on a clean checkout
==================================================================

This run rebuilt and signed off all six configurations, releases 1.0, 1.1,
1.2, 2.0, 2.1 and 3.0, by one ``make signoff`` from a clean clone of commit
8b86661, with ``build/`` a link to an empty folder and the locked limits
beside the clone. It is the release run of 3.0's layout before the RTL mends
of run 28, which run 26 had left stopped at 2.1's part.

The release run
---------------

=======================================================  ==========  =========
Part                                                     From        Minutes
=======================================================  ==========  =========
synthesis to GDS and the hand-off views of 1.0           01:46:10    5.8
own checks of 1.0                                        01:51:55    3.2
sign-off of 1.0 and the views' read-back                 01:55:07    18.3
ECO 1: edits, stage, sign-off, own checks and views      02:13:24    25.5
ECO 2: edits, stage, sign-off, own checks and views      02:38:55    32.2
release 2.0: flow, own checks, sign-off, hand-off        03:11:09    34.2
release 2.1: checks, exhaustive proof, sign-off, views   03:45:21    103.5
release 3.0: flow, own checks, sign-off, hand-off        05:28:49    49.4
=======================================================  ==========  =========

Run 28's layouts, sign-off runs and CI ran beside it on the same machine from
01:49 on, so the times are longer than the run alone would take.

.. code-block:: text

   SIGNOFF PASS lestes_orx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL lestes_orx-eco3 (not signed off): 31 passed; failed: equiv; not applicable: rebuilt, levels
   SIGNOFF PASS lestes_orx-r3: 31 passed; not applicable: rebuilt, levels, faults

Each compared the locked limits and held its figures to its record (2.1's
figures are those of its record, with the equivalence check open):

=============  ==========  ==========  ==========  ==========  ==========  ==========
Figure         1.0         1.1         1.2         2.0         2.1         3.0
=============  ==========  ==========  ==========  ==========  ==========  ==========
setup, ns      +0.348      +0.348      +0.269      +0.223      +0.223      +0.342
hold, ns       +0.094      +0.094      +0.094      +0.090      +0.090      +0.079
power, mW      38.14       50.24       38.15       27.15       27.15       28.10
cell area um2  910,067     910,143     910,558     922,840     922,840     949,534
verdict        PASS        PASS        PASS        PASS        FAIL        PASS
=============  ==========  ==========  ==========  ==========  ==========  ==========

Release 2.1's part ran in full this time: the check of its edits, the mask
comparison with 2.0's GDS, the exhaustive proof of the product registers
(``make eco3-cones``, equal on all 2^41 input values for both taps, the
changed gate found by its bad case), sign-off and its views. Sign-off 1.6d
fails it as in runs 21, 23 and 26, on the equivalence check alone, which
leaves the same 75 product registers undecided, so the 'tool:' row in
``tb/pending`` stays open:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 832 s
         error registers: 75 of 5612 registers' next states are undecided:
         u_aligner.u_equalizer.im_low_q1[0][10], ...
   PASS  record       16 of 16 items passed, 0 s

Every other check passed with the figures of run 20's record, and its
hand-off ran after the failed sign-off as ``make signoff`` provides.

Release 3.0's part rebuilt run 24g's layout (+0.105 ns after the routed ECO,
skew 0.284 ns, the core state's bits 0.021 ns apart), and sign-off's release
run held it to run 25's record (17 of 17). Every own check passed with its
bad case: floorplan and scan, spare cells, state skew, clock report, hold
share, the two-step proof, scan flush, scan capture, the four-state reset
runs, the gated share (5,150 of 5,621), the views' read-back and the
abstract's pins against 2.0's. Its sign-off notes that the design
description's flow entry names ``constraints/func.sdc``, release 2.0's mode
file, which 3.0's modes do not list (run record 28 corrects it).

``make signoff`` ended after 4 hours 32 minutes with exit status 2, from
2.1's failed sign-off, as it is written to, and the largest process held 8.6
GB.

Not done
--------

The builds were not compared with another build of an earlier commit in this
run; run 26 compared 15 files of releases 1.0 to 2.1 with a build of f030f2f.
