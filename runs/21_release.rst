Run 21: equivalence attempts of release 2.1, and the release run of all five
============================================================================

Run 20 left sign-off's equivalence check of release 2.1 open: 76 of 5,612
registers undecided, all of them product registers of the equalizer. This
run records two more attempts at it, and then the release run of releases
1.0, 1.1, 1.2, 2.0 and 2.1 from one clean checkout.

The equivalence check
---------------------

Sign-off proves the final netlist equal to ``files.synth``, which for release
2.1 is a synthesis of the patched RTL. The final netlist is release 2.0's
routed netlist with the 23 metal-only edits, so its multipliers are those of
2.0's synthesis. Synthesis is repeatable: 2.0's RTL gives 2.0's netlist byte
for byte. But the patch of the register port, small as it is, changes how the
flat synthesis builds the equalizer's four low products, and the check's SAT
rounds (1,000 and then 50,000 conflicts, in sign-off's own script) do not
decide products that two syntheses built in different forms.

=====  ==============================================================  ==========  ==========
Try    Synthesis of the patched RTL, and sign-off's settings           Undecided   Equiv time
=====  ==============================================================  ==========  ==========
1      2.0's script as it is (run 20, commit af77337)                  76          872 s
2      2.0's script following 2.0's operator choices (commit 09329f7,  75          688 s
       the committed flow)
3      as 2, with ``patience = 4`` in a scratch copy of the            68          2,178 s
       configuration (not kept)
=====  ==============================================================  ==========  ==========

Try 2. Release 2.0's synthesis now also writes its operator choices beside
its netlist, which leaves that netlist the same byte for byte (checked on
this build), and the synthesis of the patched RTL follows them (``make
eco3-synth``; the Tools page, Files, names the synthesis option). It built
120 of the 132 operators as 2.0 did; the 12 others count as changed, and the
four low products of the equalizer are among them. Two trial texts showed how
fragile that match is: the patch without ``request_passed`` (only ``req_q``
out of the reset) lost exactly these four products, and the patch with
``req_q`` left in the reset kept them and lost four other operators. The
trial texts are not the specification's function and were not used further.
The edit check (``make eco3-edits``) gives the same report on the new
synthesis (0 of 13,665 endpoints differ), so the ECO stage did not run again.

Try 3. Sign-off's patience multiplies its tools' time-outs. With 4, the
50,000-conflict round ran for 36 minutes and decided 7 more registers. The
remaining 68 are bits 5 to 21 of ``im_low_q1`` and ``re_low_q1`` of taps 0
and 1 (of three). The setting is not kept, since it adds about half an hour to every run
and does not close the check.

The attempt that run 20 named next, putting a synthesis of the patched port
alone into 2.0's synthesized netlist, was not made: that netlist would not be
a synthesis of the patched RTL, which is what the configuration names as
``files.synth``.

What holds for these registers: sign-off's rtl check, which compares the same
final netlist with the patched RTL by proof and random cycles, passes; the
edit check finds no register input that differs in 2 x 16,384 random words;
and the edits change no net of the equalizer. None of these is a proof of the
68 registers. The item stays in ``tb/pending`` with these figures.

Sign-off's figure of synthesized cells changed with the new synthesis; a
sign-off run of the size check alone with ``--record`` on commit 108ab44
wrote 55,656 in place of 55,623 into ``runs/signoff.csv``.

Two more cases
--------------

Design review rows E27 and E29 had no case in run 20. Two cases, written from
the specification by a writer who did not write the RTL change, now cover
them in the patched bench (commit 0cd82d7, after the release run's commit):

======================  ==================================================  ===========================================
Case                    What it holds                                       On release 2.0
======================  ==================================================  ===========================================
``port_held_acked``     E27: the host sees ``cfg_ack``, keeps ``cfg_req``   fails: the read acknowledged after the
                        high, and ``rst_cfg_n`` falls 2, 20 or 38 ns after  reset returned 5a5a5, not 0, and 2
                        the acknowledge edge or 1 to 3 cycles later; DWELL  switches for one SWITCH write
                        read and SWITCH write; two acknowledges in all,
                        the second with data 0, one switch per write
``port_earliest``       E29: with the core idle, a held request that        fails: a held request passed before the
                        passed before the reset is acknowledged at the      reset was acknowledged at edge 8, not 6
                        sixth rising clk_cfg edge after ``rst_cfg_n``
                        rises; a SWITCH write held from before the reset,
                        raised in it or just after it passes at the fifth
======================  ==================================================  ===========================================

The pass itself is inside the block, so ``port_earliest`` times it through the
SWITCH: ``sw_settle`` must rise within half a clk_cfg cycle of the delay that
eight undisturbed SWITCH writes show after their passing edge (32.2 to 35.5 ns
in the simulator), where a pass one edge early or late moves it by 40 ns.
Scratch copies of the bench that timed from the fourth and from the sixth edge
failed, and both cases fail on the pass-again fault of the configuration. Both
pass on 2.1 in the simulator and in sign-off's bench check (18 of 18 items).
"Later if the core is still busy" has no case.

Sign-off's lock, design, bench, coverage, mutant, gatesim and fault checks of
2.1 then ran on commit 0cd82d7, on the same layout, and passed: bench 18 of 18
runs, statement and branch coverage 97.2% and 95.6%, mutants 96.7% (29 of 30)
and 100% (20 of 20), the bench on the synthesized and final netlists from
three random starts and from all ones in 24 of 24 items, and the pass-again
fault caught by the bench.

The release run
---------------

``make signoff`` on a clean clone of commit 108ab44, with ``build/`` a link to
an empty folder, built and signed off the five configurations in turn, with
the own checks of each on its database, as run 19 did for four. Release 2.1
came last: the check of its edits, the floorplan and scan check, the
spare-cell check and the mask comparison, each with its bad case, then
sign-off's release run of ``signoff/lestes_orx_eco3.toml``, then its hand-off
views with their read-back and the own checks on its database. The two new
cases above came after this commit.

=======================================================  ==========  =========
Part                                                     From        Minutes
=======================================================  ==========  =========
synthesis to GDS and the hand-off views of 1.0           17:38:30    9.0
own checks of 1.0                                        17:47:30    4.5
sign-off of 1.0 and the views' read-back                 17:52:01    28.8
ECO 1: edits, stage, sign-off, own checks and views      18:20:46    38.6
ECO 2: edits, stage, sign-off, own checks and views      18:59:24    40.0
release 2.0: flow, own checks, sign-off, hand-off        19:39:26    45.7
release 2.1: edits, stage, own checks, sign-off,         20:25:10    58.3
hand-off
end                                                      21:23:26
=======================================================  ==========  =========

The run took 225 minutes. CI ran on a clean clone of the same commit beside
it for its first 12 minutes, and a sign-off run of 2.1's bench checks for
another 40, so the times are this machine's under that load.

.. code-block:: text

   SIGNOFF PASS lestes_orx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lestes_orx-r2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL lestes_orx-eco3 (not signed off): 31 passed; failed: equiv; not applicable: rebuilt, levels

   ERROR equiv        5 of 6 items passed, 893 s
         error registers: 75 of 5612 registers' next states are undecided:
         u_aligner.u_equalizer.im_low_q1[0][10], ... and 70 more

Sign-off found no locked limits beside the clone when the runs of 1.0 and
ECO 1 began, so their lock check was not applicable. The locked limits were
then laid beside the clone, the runs of ECO 2, 2.0 and 2.1 compared them, and
two runs of the lock check alone on the same clone passed for 1.0 and ECO 1
(3 of 3 and 2 of 2 items).

Releases 1.0 to 2.0 gave the figures of their records, unchanged. Release 2.1
passed every check but the equivalence check, which a release run fails while
it is open, and gave the figures of run 20: setup +0.223 ns, hold +0.090 ns,
27.148 mW, 922,840 um2, 18 nets rerouted, and 0 cells added, removed, moved or
resized (goals 9 of 9). ``make signoff`` then ran 2.1's hand-off and ended with
exit status 2 on ``release 2.1's sign-off did not pass``.

=============  ============  ============  ============  ============  ============
Figure         1.0           1.1           1.2           2.0           2.1
=============  ============  ============  ============  ============  ============
setup, ns      +0.348        +0.348        +0.269        +0.223        +0.223
hold, ns       +0.094        +0.094        +0.094        +0.090        +0.090
power, mW      38.14         50.24         38.15         27.15         27.15
cell area um2  910,067       910,143       910,558       922,840       922,840
verdict        PASS          PASS          PASS          PASS          FAIL (equiv)
=============  ============  ============  ============  ============  ============

Own checks of 2.1 on the same build, each with its bad case: the edit check
(13,665 endpoints, 0 differ), floorplan and scan (chain 7 with 125 flops on
clk_cfg), spare cells (6 of 990 in use, the farthest cell 139 um from an
unused one), masks (9 upper layers differ, every base layer equal), views read
back, clock report, hold share, scan flush of the final netlist, the
four-state reset simulation of the RTL, synthesis and final netlist, and the
abstract's pins against 2.0's (470 pins, 90 supply shapes, PASS).

Builds compared
---------------

``make compare-builds`` against the clean build of run 19 (commit 0bdbaba,
whose sources are those of 2ef1c3d, which adds only run 19's documents) took
3 minutes:

.. code-block:: text

   1.0  synthesized netlist  synth/lestes_orx.v           bytes                          f13062c6efd2afbc equal
   1.2  GDS                  eco2/final/lestes_orx.gds    records, time stamps cleared   87dec963a78b92f5 equal
   2.0  synthesized netlist  r2/build/synth/lestes_orx.v  bytes                          a803be2e2cf50bb6 equal
   2.0  final DEF            r2/build/eco/lestes_orx.def  bytes                          9bb2c88b41be305e equal
   2.0  GDS                  r2/build/final/lestes_orx.gds records, time stamps cleared   74cc2a8572e03b30 equal
   compare builds: PASS, 0 of 12 files differ

The bad case, with one point of 1.2's GDS moved, failed on that point alone.
So releases 1.0 to 2.0 are unchanged by the synthesis script's new choices
file and by everything since run 19.

Not done
--------

Release 2.1 is not signed off: the equivalence check is open, and no release
run can pass while it is. The release run was not made again on 0cd82d7 with
the two new cases. The kit's extra DRC rules were not run on 2.1.
