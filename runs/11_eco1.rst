Run 11: ECO 1 on the routed database of release 1.0
===================================================

ECO 1 fixes the two faults that release 1.0 lists for a stream restart: a
restart in a swap's drain left the outgoing chain without a write-back, and a
load and a restart in one core cycle could leave the aligner's and the
tracker's delays apart. The decisions are in the specification (Restart during
a swap, Load and restart) and were reviewed as rows E1 to E14 of the design
review. The RTL and bench change is ``eco/eco1.patch``, which make applies to a
copy of the sources under ``build/eco1/src``.

The new cases on release 1.0
----------------------------

The nine new cases were run once on the 1.0 RTL with the new testbench, before
the RTL change. The swap cases fail there, which is the reason for the change:

========================  ===========================================================
Case                      First failing lines on the 1.0 RTL
========================  ===========================================================
``swap_restart_obs``      acquisition off, offsets 0 to 10: ``register 08 reads
                          0000df0e (mask ffffffbf), expected 0000ff0e`` (the
                          write-back in the restart cleared the stale bit)
``swap_restart_ref``      acquisition on, offsets 0 to 9: ``register 09 reads
                          00003800, expected 00003c00`` (no write-back), offsets 10
                          and 11: ``tap word 014 reads 0000000000000000, model
                          ffeb72f0ffa82cdd`` (taps cleared before the write-back)
``swap_restart_hold``     the same stale and write-back lines
``swap_restart_stopped``  the same stale and write-back lines
========================  ===========================================================

``swap_reset_core``, ``restart_blank``, ``restart_words``, ``acquire_any_peak``
and ``acquire_lock_meet`` pass on 1.0 as well and are kept. No case reached the
second fault on 1.0: offsets of 0 to 44 core cycles, reset lengths of 0 to 40
extra cycles and the stopped-clock variant gave no wrong DELAY, header delay or
captured word. The patch removes the fault by construction (a load waits for a
restart, and a restart waits one cycle for a due load), and the aligner's new
assertion ``delays_agree`` checks the delays after every load and restart in
every run.

On the patched RTL the first bench run failed at offset 0 with the written taps
lacking 8 LMS updates, where the specification then allowed 7. The
specification was corrected to 8 (row E6) and the model's tolerance with it.
All 12 runs then pass, in 28 s of simulation.

Deriving the edits
------------------

The patched RTL was synthesized with the release's script. A structural
comparison with 1.0's synthesis found 4,204 changed register inputs, because
the synthesis maps much of the logic anew after any change, and building the
operators as the earlier run (``-like``) did not change that. So the edits
are derived by value instead: every net of the routed database and of the new
synthesis gets a 1,024-bit word by simulation from the same register, port and
macro words, and an endpoint whose word differs is changed. That found 383
changed register inputs. 308 of them hang on the sweep's start condition, which
synthesis spreads over hundreds of register inputs, so that one signal is named
in ``eco/eco1.signals`` with its old and new value and is driven anew where it
is made. The other 75 inputs get their new cones, which reuse every net of the
layout that carries a value they need.

========================================  ==========  ==========  ==========
Attempt                                   Gates       Nets        Setup (ns)
========================================  ==========  ==========  ==========
every changed register input rebuilt      2,669       --          --
first substitution search, aligner patch  259         1,577       -8.575
nets nearest the endpoint, same patch     259         1,147       -6.729
deferred load, start condition named,     321         738         -0.649
nets open to repair only where edited
earliest copy of each input for the       321         738         -0.314
start condition
========================================  ==========  ==========  ==========

Two findings shaped the stage. The repairs move and resize cells and rebuild
nets anywhere on estimated wires (654 start cells moved in one try), so every
placed start cell is held fixed and every net that the edit did not touch is
held out of the repairs. And the first patch, which gave the load priority
over the restart inside the aligner, changed the delay mux and the read
window's 16-bit subtraction, which the edit could only rebuild far from the
registers (-6.7 ns). Deferring the load instead changes three register inputs
of the state store and the restart control.

The ECO stage
-------------

``make eco1`` runs ``flow/eco1.tcl`` on 1.0's routed database. It applies the
edits, sweeps the gates that lost their loads, places the new gates at the
centre of their pins with the fill taken out only around them, holds every
start cell and every untouched net fixed and out of the repairs (the repairs
otherwise moved 654 start cells and rebuilt nets across the die on estimated
wires), routes the changed nets incrementally, repairs in up to three rounds
and refills. The start condition's new driver is written out
(``eco/eco1_start.tcl``): a multiplexer whose select is the late swap term.

Correctness of the derivation
-----------------------------

Equal words are not a proof, and three ECO netlists were wrong before the
derivation held:

- Constant words had been taken from rarely set signals (wide compares). The
  first netlist failed the workload on the final netlist in sign-off's power
  run (``block 0 word 31: 08351d7409c91f54, model 0ca60a4611c00dbc``). Constant
  words now come from tie cells only, and a second independent draw confirms
  every reused net and every endpoint.
- ``make equiv-final`` then found ``u_ref_delay.u_ram.u_macro.B_REN`` and the
  state store's ``load_sweep`` different: the restart control's and the state
  store's new conditions need six or more flags at once, which 1,024 fair bits
  did not reach. Words of 16,384 bits in lanes that lean to 0 and 1 found them.
- Sign-off's equivalence check on that netlist found 25 registers whose next
  state differs (``u_aligner.u_residual.dwell_adapted[0..19]``,
  ``u_aligner.u_sweep.armed``, ``final_step`` and three ``step_pairs`` bits),
  while its bench, gate simulation, timing, DRC, LVS and frozen checks passed
  (27 passed). These registers are listed in ``eco/eco1.rebuild`` and take their
  new logic from register outputs and ports alone.

So ``make equiv-final`` has been seen to fail on a wrong netlist, twice.

Sign-off of the corrected netlist
---------------------------------

With the rebuilt registers the ECO adds 689 cells (the edits' 624 gates and
the repairs' buffers), removes 447 and moves none. ``signoff run
signoff/lestes_orx_eco1.toml --record`` on that build:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.53334 ns (at least 0),
           u_rst_core.stages[1]$_DFF_PN1_/Q to u_aligner.u_lms.g_tap[0].value_q[21]$_SDFFE_PP0P_/D;
           170 of 11723 endpoints miss, by 28.19 ns in all

The netlist is now proved equal to the patched RTL's synthesis, and the
boundary, clock tree and every start cell's place are kept. Setup misses by
0.533 ns at the slow corner (the flow's own view reads -0.715 ns), on the
paths from the synchronized core reset through the rebuilt cones of the LMS
taps and the adapted count: rebuilt from register outputs alone, these cones
take the reset from its own distribution tree, far from the taps. The record
of this run is not kept, because the run does not pass.

=========================  ==============  ===============================
Figure                     Release 1.0     ECO 1, this run
=========================  ==============  ===============================
setup, func, slow          +0.348 ns       -0.533 ns (170 endpoints)
hold, fast                 +0.094 ns       +0.094 ns
cells added / removed      --              689 / 447
start cells moved          --              0
clock insertion, skew      1.668, 0.249    1.668, 0.249 ns, earlier netlist
hold buffers               0.72%           0.72%, earlier netlist
equivalence                pass            pass
=========================  ==============  ===============================

Not done in this run
--------------------

Run 12 (``runs/12_eco1_signoff.rst``) replaced the derivation by edits written out
by hand and closed each of the points below.

The setup miss is open: the next step is to take the reset and the other
early terms of the rebuilt cones from copies beside the taps, or to name the
LMS clear condition as a signal of its own so that those cones are not
rebuilt at all. The ECO's goals on cells added, cells removed and nets
rerouted were set from the first derivation, before its faults were found, and
are missed; they are not moved. The hand-off views and the view read-back,
the scan flush, the reset simulation and their bad cases have run on an
earlier ECO netlist in ``make eco1-handoff`` but not on this one, and the
release runs of both configurations on a clean checkout have not been made.
