Run 25: release 3.0 signed off with its record
===============================================

``make r3-final`` built run 24g's layout in ``build/r3`` from the files of
commit 17d2888, and ``make r3-signoff R3_SIGNOFF_FLAGS="--record -v"`` signed
it off and wrote its record to ``runs/signoff.csv`` (commit 915934c). The goals
had been committed before the first sign-off run of 3.0 (commit 9cbf538), and
the period goal's figure name was corrected to the one that the first run
reported (commit 8391c5c), with its formula and bound unchanged.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       28 of 28 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  goals        5 of 5 items passed
           pass power_mw: 28.097 (at most 29.5)
           pass cell_area_um2: 9.4953e+05 (at most 9.69e+05)
           pass achieved_period_ns: 6.1683 (at most 6.51)
   PASS  mutants      2 of 2 items passed
   ... (30 checks in all, each PASS)
   SIGNOFF PASS lestes_orx-r3: 30 passed; not applicable: rebuilt, levels, faults, record

Every goal holds: 28.10 mW against at most 29.5, 949,534 um2 of cells against
at most 969,000, and an achieved period of 6.168 ns against at most 6.510, that
is setup +0.342 ns at the slow corner in func (+3.231 ns in shift). Hold is
+0.262 ns at the slow corner and +0.079 ns at the fast one. Sign-off's
equivalence check proves the final netlist against the synthesis of 3.0's
RTL, which carries 2.1's register-port fix, with no register left undecided.
The one surviving mutant is the residual's ``err_low_q5[7]``, which no test
can catch (release notes, Known limits), as in every release.

The project's own checks passed on the same database (``make r3-checks
r3-scan-capture r3-scan-capture-bad``, 6.4 minutes), each bad case failing as
it must:

========================================  ===============================================
Check                                     Result
========================================  ===============================================
floorplan and scan targets                all 11 pass; the spare-flop and bad-layout
                                          cases fail
spare cells                               66 clusters, 990 cells, farthest cell 136 um
core state at its synchronizers           bits 0.021 ns apart against 6.510 ns
clock report and skew schedule            every target met, offsets 0.449 to 0.720 ns
hold share                                0.70% (643 cells)
equivalence, two steps                    RTL to the ungated build, and that to the
                                          placed netlist: both proved; the changed gate
                                          is found
scan flush, placed and final              8 chains pass; the short chain is found
scan capture cycle                        321 gates, 233 open and 88 closed; 2,620
                                          registers took D and 2,530 held; the 2.0 test
                                          enable fails it
four-state reset run                      RTL, synthesis and final netlist pass
gated registers (``make r3-gated``)       5,150 of 5,621 (91.6%) against 2.0's share
                                          of 91.1%; a share one register under fails
views (``make r3-handoff``)               slack read-back, models and boundary pass;
                                          abstract pins equal 2.0's
========================================  ===============================================

The views check first failed on this layout: every clk_core port of the
timing model read about 0.69 ns better than the flat block. The wrapper's
constraints still ran clk_core at 2.0's 7.272 ns, so release 3.0's read-back
now takes ``tests/cases/views/wrapper_r3.sdc`` at 6.510 ns, and the check
passed. The timing models against 2.0's are in ``runs/25_timing_models.txt``.

A first record, run 25a on run 24e's layout (commit ff18e68: 28.84 mW,
period 6.142 ns), was replaced by this one once the RTL gated the capture
words and the state store's flags (run record 24, The gated share).
