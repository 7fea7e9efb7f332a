Run 13: release run of releases 1.0 and 1.1 on a clean checkout
===============================================================

``make signoff`` on a clean clone of commit 4fa2d77, with ``build/`` a link to an
empty folder, built every stage of release 1.0 from the RTL, ran the project's
own checks and sign-off's release run of ``signoff/lestes_orx.toml``, then built
ECO 1 on that routed database and ran sign-off's release run of
``signoff/lestes_orx_eco1.toml`` and the own checks on the ECO's database. It
took about 45 minutes on this machine. Sign-off writes no record in a release
run; it held each configuration's figures to its committed record (run 09 for
1.0, run 12 for ECO 1).

Release 1.0, configuration unchanged
------------------------------------

.. code-block:: text

   check_floorplan: all 11 checks passed
   check_floorplan: all 11 expected failures were found
   check_sweep: 0 of 9 sweeps failed
   model-check-bad: failed as expected
   clock report: every target met
   clock-report-bad: failed as expected
   hold share: 567 hold buffers, 6517 um2 of 910067 um2 of standard cells, 0.72% (limit 8.0%)
   hold-share-bad: failed as expected
   equiv: exit status 0, 0 expected        (placed netlist)
   equiv: exit status 1, 1 expected        (one gate changed)
   scan flush: PASS                        (placed and final netlists)
   scan-sim-bad: the short chain 6 was found
   reset x: PASS
   reset-sim-bad: the missing reset of cfg_ack was found
   SIGNOFF PASS lestes_orx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   slack check: PASS, 20 figures within 2.0% of the period
   boundary check: PASS, 3716 port checks within 2.0% of the period
   abstract check: PASS
   gds check: PASS
   views-check-bad: every check rejected its broken view

Sign-off's figures equal run 10's: setup +0.348 ns (func, slow), hold +0.094 ns
(fast), 57,329 synthesized cells, cell area 910,067 um2, power 38.1 mW.

Release 1.1, ECO 1
------------------

.. code-block:: text

   eco edits: 13393 endpoints compared, 0 differ; 10 gates added, 2 left without loads
   eco1-edits-bad: failed as expected
   eco1: 10 cells added, 2 removed, 0 moved, 6 resized   (the 6 are fill cells put back)
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   ... (31 checks in all, each PASS)
   SIGNOFF PASS lestes_orx-eco1: 31 passed; not applicable: rebuilt, levels, faults
   clock report: every target met
   hold share: 567 hold buffers, 6517 um2 of 910143 um2 of standard cells, 0.72% (limit 8.0%)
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

Both configurations' figures are in the README's table, from this run. The ECO's
equal run 12's record: setup +0.348 ns, hold +0.094 ns, 10 cells added, 2
removed, none moved, 28 nets rerouted.
