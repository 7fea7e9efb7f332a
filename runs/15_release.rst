Run 15: release run of releases 1.0, 1.1 and 1.2 on a clean checkout
====================================================================

``make signoff`` on a clean clone of commit 848742a, with ``build/`` a link to an
empty folder, built release 1.0 from the RTL, ran the project's own checks and
sign-off's release run of ``signoff/lestes_orx.toml``, then built ECO 1 on that
routed database and ECO 2 on ECO 1's, each with sign-off's release run of its
own configuration and the own checks on its database. Sign-off writes no
record in a release run. It held each configuration's figures to its committed
record (run 09 for 1.0, run 12 for ECO 1, run 14 for ECO 2), and
``signoff/pending`` was empty. The make run ended with exit status 0.

=======================================================  ==========  =========
Part                                                     From        Minutes
=======================================================  ==========  =========
synthesis to GDS and the hand-off views of 1.0           01:03:44    4.7
own checks of 1.0                                        01:08:24    2.6
sign-off of 1.0 and the views' read-back                 01:11:02    15.5
ECO 1: edits, stage, sign-off, own checks and views      01:26:34    20.7
ECO 2: edits, stage, sign-off, own checks and views      01:47:16    22.9
end                                                      02:10:11
=======================================================  ==========  =========

The three verdicts:

.. code-block:: text

   SIGNOFF PASS lestes_orx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco2: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 and release 1.1 gave the lines of run 13, with the same figures.

Release 1.2, ECO 2
------------------

.. code-block:: text

   eco edits: 13393 endpoints compared, 0 differ; 45 gates added, 6 left without loads
   eco2-edits-bad: failed as expected
   eco2: 47 cells added, 6 removed, 0 moved, 26 resized   (the 26 are fill cells put back)
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   ... (31 checks in all, each PASS)
   clock report: every target met
   hold share: 567 hold buffers, 6517 um2 of 910558 um2 of standard cells, 0.72% (limit 8.0%)
   slack check: PASS, 20 figures within 2.0% of the period
   boundary check: PASS, 3716 port checks within 2.0% of the period
   abstract check: PASS
   gds check: PASS
   views-check-bad: every check rejected its broken view
   clock-report-bad: failed as expected
   hold-share-bad: failed as expected
   scan flush: PASS
   scan-sim-bad: the short chain 6 was found
   reset x: PASS
   reset-sim-bad: the missing reset of cfg_ack was found

Figures
-------

The figures of all three configurations are in the README's table, from this
run, and equal their records: for ECO 2 setup +0.269 ns, hold +0.094 ns, power
38.1 mW over the workload run alone (1.0: 38.1 mW over the same run), 47 cells
added, 6 removed, none moved, 103 nets rerouted. The FAIL and ERROR lines in the
log belong to the bad cases, each of which reported the failure it must find.
Not run: the kit's extra DRC rules and density, as in every sign-off run at
this size.
