Run 09: SIGNOFF PASS on the 2:1 die with the delay acquisition
==============================================================

A clean checkout of commit c9647db ("Integration notes for the chip team,
release notes, and the README before the release run") was built by
``make signoff`` into an empty build folder. The layout is identical to run
08's (the DEF compares equal), so runs at a fixed thread count repeat
exactly. Every own check passed on that build before sign-off:

- ``flow-check`` (11 checks, utilization 54.91% on the 2,268 x 1,134 um die)
  and ``flow-check-bad`` (all 11 expected failures);
- ``model-check`` (9 sweeps) and ``model-check-bad``;
- ``clock-report`` and ``clock-report-bad``, ``hold-share`` and
  ``hold-share-bad``;
- ``equiv`` (exit 0) and ``equiv-bad`` (exit 1, the changed gate found);
- ``scan-sim`` and ``scan-sim-final`` (all eight chains, 1,062, 1,062, 1,062,
  1,062, 1,060, 108, 71 and 124 flops, on the placed and the final netlist),
  and ``scan-sim-bad``;
- ``reset-sim`` and ``reset-sim-bad``.

The sign-off step of ``make signoff`` then stopped at once, as it was written
with ``--release --record``::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Sign-off writes its record only in a run that is not a release, and a release
holds the figures to the committed record. So the whole run was made on the
same build with ``--record`` (22 minutes at ``-j 10``), the record was
committed, and ``make signoff`` now runs sign-off with ``SIGNOFF_FLAGS``, by
default ``--release``. The release run on a clean checkout of the commit that
holds this record is run 10.

::

   PASS  equiv        6 of 6 items passed, 195 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  clocks       28 of 28 items passed, 722 s
   PASS  ir           2 of 2 items passed, 1003 s
   PASS  lvs          12 of 12 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 1146 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lestes_orx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================================  =====================  =====================
Figure                               Run 06                 Run 09
===================================  =====================  =====================
setup, func slow                     +0.322 ns              +0.348 ns
setup, shift slow                    +3.292 ns              +3.315 ns
hold, slow and fast                  +0.199, +0.090 ns      +0.251, +0.094 ns
setup and hold, kit's Liberty        +0.029, +0.064 ns      +0.067, +0.082 ns
latest insertion, clk_core slow      1.761 ns               1.667 ns
register skew, slow (clock report)   0.315 ns               0.252 ns
IR drop                              0.049%                 0.056% (0.67 mV)
synthesized, placed cells            54,246, 61,910         57,329, 65,333
die                                  2,277.12 x 1,152.9 um  2,268 x 1,134 um
coverage, lines and branches         96.7%, 93.8%           97.2%, 94.7%
mutants, all and control             93.3%, 100%            96.7%, 100%
===================================  =====================  =====================

The view read-back (``make views-check views-check-bad``) then ran on the
same build against this run's report. The written constraints gave
sign-off's 20 worst slacks (setup, hold, output setup and hold, recovery, in
both modes at both corners) within 0.052 ns, against 0.145 ns allowed in func
and 0.8 ns in shift (func slow setup +0.296 ns read back for +0.348 ns). The
models in the wrapper matched the flat block in 3,664 port checks within 2%
of the period, the abstract and the GDS held to the DEF, and every bad view
was rejected for its reason.

Sign-off's notes that matter: equivalence rests on 20,000 random cycles for
649 of 18,949 compare points (equalizer partial products), the rest is
proved; the one surviving mutant (``err_low_q5[7]`` stuck at 0) is
equivalent, as the release notes explain; the kit's extra DRC rules and the
density rules are not part of the run. The extra rules were run on their own
with ``make extra-drc`` on the working tree's build of the same layout (its
DEF compares equal, and the GDS is streamed from it)::

   PASS  drc          3 of 3 items passed, 2871 s

and none of the extra decks reported a marker.

