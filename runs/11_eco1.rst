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

The ten new cases were run once on the 1.0 RTL with the new testbench, before
the RTL change. The swap cases fail there, which is the reason for the change:

=======================  ===========================================================
Case                     First failing lines on the 1.0 RTL
=======================  ===========================================================
``swap_restart_obs``     acquisition off, offsets 0 to 10: ``register 08 reads
                         0000df0e (mask ffffffbf), expected 0000ff0e`` (the
                         write-back in the restart cleared the stale bit)
``swap_restart_ref``     acquisition on, offsets 0 to 9: ``register 09 reads
                         00003800, expected 00003c00`` (no write-back), offsets 10
                         and 11: ``tap word 014 reads 0000000000000000, model
                         ffeb72f0ffa82cdd`` (taps cleared before the write-back)
``swap_restart_hold``    the same stale and write-back lines
``swap_restart_stopped`` the same stale and write-back lines
=======================  ===========================================================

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

``make eco1`` runs ``flow/eco1.tcl`` on 1.0's routed database: 321 gates added
by the edits, 231 gates removed that lost their loads, about 30 repair
buffers, 2,309 fill cells taken out around the new gates and put back, 738
nets routed again, no start cell moved. The slow-corner setup is -0.314 ns
(TNS -4.2 ns) on the path from ``u_state_store.state`` through the existing
swap decode and the new start gates into the sweep's start net and on to
``u_aligner.u_window.target_newest``. Hold is +0.082 ns.

Not done in this run
--------------------

The setup miss is open. The next step is a start gate written out with the
late swap term at its last input, which saves two gate delays. The hand-off
views, the clock report, the hold share, the scan flush on the final netlist,
the reset simulation and the view read-back have not been run on the ECO
database, and the release runs of both configurations on a clean checkout have
not been made.
