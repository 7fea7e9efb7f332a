Run 12: ECO 1 with its edits written out, signed off with its record
=====================================================================

Run 11 left ECO 1 with setup missed by 0.533 ns and its size goals missed, because
the edits derived by simulated words rebuilt whole register cones (689 cells added,
447 removed). This run writes the edits out by hand instead, as the patch changes
only a few terms, and signs the ECO off with ``--record``.

The edits
---------

Reading the start netlist around the registers that the patch touches showed that
each change falls on one or two nets of 1.0's synthesis:

- ``_003344_`` is ``state == FINISH && reads_done`` and feeds load, load_sweep and
  dwell_chain directly and through its complement ``_003345_``, and the taps'
  override. The patch's ``load_next`` adds ``!restarted`` for all but the override.
- ``_014110_`` is the complement of a restart's begin term and feeds hold,
  stream_run and restarted alike.
- ``_006170_`` is the complement of a restart's end term, which the new level of
  restarted needs.
- ``_019272_`` is ``restart && in_sequence``; the sweep's start term and the
  residual's clear each take it on one gate (``_070951_``, ``_071245_``).

``eco/eco1_edits.tcl`` holds the edits as four commands (a new gate, a pin moved to
another net, a driver moved to a new net, a driver taken off). Its comments give
the value of each start net that it names. The ECO stage runs the script on the
routed database, and ``make eco1-edits`` applies it to the start netlist in Python
and compares all 13,393 register, macro and clock-gate inputs with the patched
synthesis by simulated words in two draws of 16,384 bits:

.. code-block:: text

   eco edits: 13393 endpoints compared, 0 differ; 10 gates added, 2 left without loads

``make eco1-edits-bad`` runs the same check on the script without the line that
moves restarted's input, and it fails as it must, naming
``register:u_restart.restarted/D``. Equal words are no proof; sign-off's
equivalence check proves the final netlist.

=================================  ====================================================
New gate                           Function
=================================  ====================================================
``eco1_load_next`` (nor2b)         load_next = FINISH && reads_done && !restarted
``eco1_load_wait`` (nand2b)        its complement, on the start net ``_003345_``
``eco1_finish_wait`` (nand2)       state[2] held at FINISH while a restart runs
``eco1_state2_leave`` (and2)
``eco1_restart_wait`` (or2)        a restart's begin waits for a due load
``eco1_restarted_keep`` (nand2)    restarted kept until both write sides run
``eco1_restarted_next`` (a21oi)
``eco1_state_idle`` (nor3)         swapping = swap_start || state != IDLE || load,
``eco1_swap_quiet`` (nor2)         decoded from register outputs
``eco1_sweep_restart`` (and3)      the restart term gated by !swapping
=================================  ====================================================

The first placement of the swap gate used the state store's own busy decode, five
gates deep, at the sweep's restart net: the layout's setup read -0.516 ns on the
path from ``state[2]`` through the sweep start to the read window. Gating the
start term after the sweep's first gate read -0.031 ns, with an inverter and two
repair buffers in the restart term's path. The swap term from register outputs,
joined to the restart term by one and3 where both gates take it, left the
layout's setup at +0.067 ns, the figure of release 1.0's database.

The stage (``make eco1``) took 42 s on 8 threads: 10 cells added, 2 removed, no
start cell moved, 22 nets routed again, no router violation and no antenna
violation, and no repair round was needed. The fill cells around the new gates
were taken out (172) and put back.

Sign-off
--------

A first run, with the pending rows of run 11 still in place, passed every check
but failed ``slack`` and ``goals`` because nothing failed under those rows. With
the rows removed, ``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record``, on commit
af7eaf0 with the ECO built from it:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  clocks       28 of 28 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   ... (30 checks in all, each PASS)
   SIGNOFF PASS lestes_orx-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The ECO's goals, set before run 11 and not moved since, are met: cells_added 10
(at most 400), cells_removed 2 (at most 260), cells_moved 0 (at most 0) and
nets_rerouted 28 (at most 900). The record's 14 figures are in
``runs/signoff.csv`` under ``lestes_orx-eco1``. Setup's worst path is release
1.0's (``u_aligner.u_residual.d_step[3][30]`` to ``obs_cross_q5[16]``), which the
ECO did not touch.

Of the mutants that sign-off drew, those in the changed logic were caught
(``u_aligner.swapping`` stuck at 1, ``u_restart.hold`` stuck at 1, the reads_done
and stale terms of the state store). Three were not caught: number 13 survives,
the mutant of release 1.0 in the bits of the error-power sum below its shift,
which reasoning finds equivalent; number 20, a lost reset of a synchronizer stage,
and number 107, ``if (load_next)`` stuck at 1 in the logic of dwell_chain, are
judged equivalent by sign-off (in_q does not change while the state is FINISH).

Against release 1.0
-------------------

Release 1.0's figures are those of its release run (run 10); the ECO's are this
run's and, for the project's own checks, ``make eco1-handoff`` on the same build.

=============================  =======================  =======================
Figure                         Release 1.0 (run 10)     ECO 1 (this run)
=============================  =======================  =======================
setup, func, slow              +0.348 ns                +0.348 ns
setup, shift, slow             +3.315 ns                +3.315 ns
hold, slow / fast              +0.251 / +0.094 ns       +0.251 / +0.094 ns
setup in the kit's Liberty     +0.067 ns (flow)         +0.067 ns (flow)
insertion, clk_core slow       1.667 ns                 1.667 ns
skew, slow / fast              0.252 / 0.119 ns         0.252 / 0.119 ns
SRAM offsets, slow             0.407 to 0.685 ns        0.407 to 0.685 ns
hold buffers                   0.72%                    0.72%
IR drop                        0.056%                   0.057%
cells placed                   65,333                   65,341
cell area                      910,067 um2              910,143 um2
cells added / removed / moved  --                       10 / 2 / 0
nets rerouted                  --                       28 (sign-off's count)
power                          38.1 mW (run workload)   50.2 mW (run workload,
                                                        restart_words)
equivalence                    with 1.0's synthesis     with the patched synthesis
=============================  =======================  =======================

The power figures come from different workloads: sign-off takes the activity from
the bench's first run, which in the ECO's bench also holds the new case
restart_words, so the two are not comparable. The ECO's own checks on its
database all passed: the clock report and the hold share (each with its bad case),
the scan flush of all eight chains on the final netlist, the reset simulation and
its bad case, the timing models with their reset, scan_en and test_mode arcs, and
the view read-back against this run's
report (``slack check: PASS, 20 figures within 2.0% of the period``,
``boundary check: PASS, 3716 port checks``, the abstract and GDS checks), with
each broken view rejected by ``make views-check-bad``.

What changed in the project
---------------------------

The derivation by simulated words (``scripts/eco_netlist.py``, its signal and
rebuild lists, and the written sweep start of run 11) is replaced by the edit
script and its check (``scripts/eco_edits.py``). The own proof of the final
netlist (``make equiv-final``) is removed: it repeated sign-off's equivalence
check, and on this netlist it ran out of its 600 s budget with 60 points undecided,
where sign-off's check proved it in 144 s. The [frozen] table gives each of the
two removed cells its reason, from ``eco/eco1.removed``.
