Run 10: release 1.0
===================

A clean checkout of commit e65cee5 ("Run 09: SIGNOFF PASS on a clean checkout
of c9647db, with its record") was built by ``make signoff`` into an empty
build folder, with sign-off's default ``--release``. The run took 37 minutes
in all: every stage to GDS and the views, every own check with its bad case,
sign-off's release run, and the read-back of the views against that run's
report. ``make signoff`` ended with exit status 0.

::

   PASS  slack        36 of 36 items passed, 314 s
   PASS  lvs          12 of 12 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lestes_orx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   slack check: PASS, 20 figures within 2.0% of the period
   views-check-bad: every check rejected its broken view

The report's verdict is PASS with ``release`` true and nothing pending. The
figures equal run 09's (setup +0.348 ns, hold +0.094 ns, IR drop 0.056%,
57,329 synthesized and 65,333 placed cells, coverage 97.2% and 94.7%,
mutants 96.7% and 100%), and the record check held all 16 items of the
committed record. The README's table and the runs table were compared with
this report and needed no change.

The routed layout of the release, drawn from the database after the ECO
(``make picture-routed``):

.. image:: 10_routed.png
