Run 19: release run of releases 1.0, 1.1, 1.2 and 2.0 on a clean checkout
==========================================================================

``make signoff`` on a clean clone of commit 0bdbaba, with ``build/`` a link to
an empty folder, built release 1.0 from its RTL, ran the project's own checks
and sign-off's release run of ``signoff/lestes_orx.toml``, built ECO 1 on that
routed database and ECO 2 on ECO 1's, each with sign-off's release run of its
own configuration and the own checks on its database, and then built release
2.0 in its own tree (``build/r2``) from release 1.2's RTL, with sign-off's
release run of ``signoff/lestes_orx_r2.toml`` in its own folder
(``build/signoff/lestes_orx_r2``), the own checks on 2.0's database, its
hand-off views with their read-back, the comparison of its abstract's pins
with 1.2's, and the power breakdown of 1.2 and 2.0. Sign-off writes no record
in a release run: it held each configuration's figures to its committed record
(run 09 for 1.0, run 12 for ECO 1, run 14 for ECO 2, run 18 for 2.0).
``tb/pending`` was empty. The make run ended with exit status 0.

=======================================================  ==========  =========
Part                                                     From        Minutes
=======================================================  ==========  =========
synthesis to GDS and the hand-off views of 1.0           06:20:38    8.7
own checks of 1.0                                        06:29:21    5.8
sign-off of 1.0 and the views' read-back                 06:35:06    34.6
ECO 1: edits, stage, sign-off, own checks and views      07:09:41    42.1
ECO 2: edits, stage, sign-off, own checks and views      07:51:45    42.7
release 2.0: flow, own checks, sign-off, hand-off        08:34:29    50.1
end                                                      09:24:34
=======================================================  ==========  =========

The run took 184 minutes, against 66 for the three parts of run 15. Until
07:24 it ran on ten of the machine's fifteen cores, while the reference build
below took the other five; sign-off's DRC alone took 27 minutes for 1.0, where
run 15's whole sign-off of 1.0 took 15.5. The times are this machine's on this
day and say nothing of the design.

The four verdicts:

.. code-block:: text

   SIGNOFF PASS lestes_orx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-r2: 31 passed; not applicable: rebuilt, levels, faults

Releases 1.0, 1.1 and 1.2 gave the figures of run 15, unchanged: setup
+0.348, +0.348 and +0.269 ns, hold +0.094 ns, power 38.14, 50.24 and 38.15 mW.

Releases 1.x against a build of 25674cd
---------------------------------------

A clean clone of 25674cd (the last commit before the sources moved) was built
by ``make final eco1-final eco2-final`` beside this run, on the five other
cores, in 10 minutes. ``make compare-builds`` on the release build then
compared them, with the method of run 16 (netlists and DEFs byte for byte;
each GDS by a SHA-256 of its records with the BGNLIB and BGNSTR time stamps
set to zero):

.. code-block:: text

   1.0  synthesized netlist  synth/lestes_orx.v           bytes                          f13062c6efd2afbc equal
   1.0  final DEF            eco/lestes_orx.def           bytes                          6c4b48f9f76ec386 equal
   1.0  GDS                  final/lestes_orx.gds         records, time stamps cleared   2f4f89157f6e64cc equal
   1.1  synthesized netlist  eco1/synth/lestes_orx.v      bytes                          090be78db7102b29 equal
   1.1  final DEF            eco1/final/lestes_orx.def    bytes                          c05f1b8ae8e8736a equal
   1.1  GDS                  eco1/final/lestes_orx.gds    records, time stamps cleared   634b4c32abafebe0 equal
   1.2  synthesized netlist  eco2/synth/lestes_orx.v      bytes                          a800b59647b4fc1b equal
   1.2  final DEF            eco2/final/lestes_orx.def    bytes                          5b99ed34ed80c390 equal
   1.2  GDS                  eco2/final/lestes_orx.gds    records, time stamps cleared   87dec963a78b92f5 equal
   compare builds: PASS, 0 of 9 files differ

The hashes are those of run 16.

Release 2.0
-----------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       28 of 28 items passed
   PASS  constrained  19 of 19 items passed
   PASS  power        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   ... (31 checks in all, each PASS)
   figures: cell_area_um2=9.2284e+05 power_mw=27.146 setup_slack_ns=0.22285 hold_slack_ns=0.090352
   clock report: clk_core slow 5308 registers, insertion 1.612 / 1.740 / 1.907 ns, skew 0.295 ns
   clock report: clk_core fast 5308 registers, insertion 0.656 / 0.691 / 0.755 ns, skew 0.098 ns
   clock report: every target met
   hold share: 762 hold buffers, 7715 um2 of 922840 um2 of standard cells, 0.84% (limit 8.0%)
   check_spares: 66 clusters, 990 spare cells, the farthest cell 139 um from a spare cell (output7416)
   check_spares: PASS
   check_spares: all 4 expected failures were found, and no other    (spares-check-bad)
   flow-check-spares-bad: failed as expected
     132 spare flops (spare_*) left out of the chains
   PASS scan_chains                                                  (and the other 10 floorplan and scan checks)
   equiv: exit status 1, 1 expected                                  (the two-step proof's bad case; both steps exit 0)
   scan flush: PASS                                                  (placed and final netlists, all eight chains)
   scan-sim-bad: the short chain 6 was found
   reset x: PASS
   reset-sim-bad: the missing reset of cfg_ack was found
   model-check-bad, clock-report-bad, hold-share-bad: failed as expected
   slack check: PASS, 20 figures within 2.0% of the period
   boundary check: PASS, 3716 port checks within 2.0% of the period
   abstract check: PASS
   gds check: PASS
   views-check-bad: every check rejected its broken view
   compare abstract pins: 470 pins, 90 supply shapes, outline 2268 x 1134 um; 97 pins with other antenna values
   compare abstract pins: PASS
   abstract-pins-bad: failed as expected
   power breakdown: 38.147 mW in build/signoff/lestes_orx_eco2/breakdown.txt
   power breakdown: 27.146 mW in build/signoff/lestes_orx_r2/breakdown.txt

Release 2.0's figures equal those of its record, run 18: setup +0.223 ns,
hold +0.090 ns, power 27.15 mW over the workload run alone, 922,840 um2 of
cells, 55,651 cells from synthesis. Both goals hold (at most 31.0 mW and
929,000 um2). The four timing models were each written in a session with one
corner loaded (``flow/timing_model.tcl``); the fast models give clk_core's
tree path as 0.424 to 0.735 ns against 1.016 to 1.817 ns in the slow ones, so
the fast view does not carry slow delays.

The FAIL and ERROR lines in the log belong to the bad cases, each of which
reported the failure that it must find. Mutants: one survivor in every
configuration, ``err_low_q5[7]`` in the residual unit, which the release notes
list as equivalent. Not run: the kit's extra DRC rules and density, as in
every sign-off run at this size.
