Run 16: release 1.x rebuilt after the sources moved
===================================================

Release 2.0 starts from release 1.2's RTL, and the project's bench is now
release 1.2's bench, which the lock holds. Commit 03ef8c8 therefore moves
release 1.0's RTL, bench and design description to ``releases/1.0``, makes
``rtl/`` release 1.2's RTL (release 1.0's sources with ECO 1's and ECO 2's
patches applied) and ``tb/lestes_orx_tb.sv`` release 1.2's bench, and moves the
list of open items to ``tb/pending``. ECO 1 and ECO 2 still patch copies of
release 1.0's sources in their own build folders, so the three releases keep
their configurations, build paths and [frozen] starts.

To show that nothing of releases 1.0, 1.1 and 1.2 moved, both commits were
built from clean clones with ``build/`` a link to an empty folder, by
``make final eco1-final eco2-final`` at the Makefile's thread counts:
25674cd (the last commit before the move) in 5.7 minutes and 03ef8c8 in 8.0
minutes. ``scripts/compare_builds.py`` then compared the two builds. Netlists
and DEFs are compared byte for byte. A GDS is compared by a SHA-256 of its
records with the time stamps of its BGNLIB and BGNSTR records set to zero,
because the GDS writer stamps the time of the run there. Every other byte
counts.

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

The raw GDS files of the two builds differ from byte 18 on, in the time
stamps alone. ``make compare-builds-bad`` shows that the comparison is not
blind: a copy of release 1.0's GDS with new time stamps passes, and a copy of
release 1.2's GDS with one point of one boundary moved by a database unit
fails, alone. The same comparison of 25674cd against run 15's build of 848742a
(the commits between them change documents only) also gave 0 of 9.

The lock, design, bench, coverage and mutant checks of all three
configurations passed on 03ef8c8 with the moved sources, with the figures of
their records:

=============  ============  ===========  ================
Release        Lines         Branches     Mutants
=============  ============  ===========  ================
1.0            97.2%         94.7%        96.7% and 100%
1.1            97.2%         95.3%        96.7% and 100%
1.2            97.2%         95.3%        96.7% and 100%
=============  ============  ===========  ================
