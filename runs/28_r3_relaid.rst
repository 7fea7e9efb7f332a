Run 28: release 3.0 with three RTL faults mended, laid out again
================================================================

Three faults of release 3.0's RTL showed at the ports with legal input. Each
was mended where it arose, each has a test that fails on the RTL of commit
8b86661 and passes on the mended one, and the block was laid out again from
synthesis by ``make r3-final`` and signed off.

The faults
----------

Loop rounding
    The loop filter built ``2^(s-1)`` for ``rnd_s(u)`` in 21 bits. A KP or
    KI of 21 gave -1 for every ``u >= 0``, and 22 to 31 floored, so the
    integrator walked one unit per update. Shifts over 20 now give 0, which
    ``rnd_s`` gives for every 20-bit ``u`` (``rtl/delay_tracker.sv``).

Capture header delay
    The capture delay took the delay before the last change when the pair at
    step 4 came before the change's pair by a 16-bit signed difference, which
    reads negative again 32,768 pairs after the change. A flag now ends that
    choice once the change's first pair reaches step 4 (``rtl/aligner.sv``).

Stream restart
    A write side clears its handshake levels with its synchronous reset, so
    with its clock stopped it shows the levels that it had before the reset,
    and the core released on a stale ack. Each write side's reset now crosses
    to the core through the same synchronizer as its ack, and the core does
    not release while either reads high (``rtl/restart_control.sv``). A
    restart still starts only when the side's clock runs again.

=======================================  =======================================  ==============
Test                                     RTL of 8b86661                           Mended RTL
=======================================  =======================================  ==============
``tracker_wide_shift`` (model case)      ``block 1: delay 6445b9, expected         BENCH PASS
                                         644568``
``capture_long_dwell`` (model case)      ``block 128: delay 020000, expected       BENCH PASS
                                         0d4800``, 10 errors
``make restart-bench``, stop_reset       STATUS 0000ff00 in all 12 variants       pass
``make restart-bench``, power-up         fail on 7 of 24 start states, also with  48 of 48 pass
                                         the resets released before the clocks
=======================================  =======================================  ==============

The two cases run by ``make r3-cases`` (5 s), the restart bench by ``make
restart-bench`` (51 runs, 8 s), both in CI. The locked bench's twelve runs
pass on the mended RTL. The restart bench's probes of the register port and of
the switch select handshake with a clock stopped and its reset pulsed (73 and
84 cases) find no wrong outcome on either RTL. Its power-up runs leave the
block's assertions out, which fire at the first core edge on random state
that the reset clears one edge later.

The layout
----------

The first layout of the mended RTL (run 28a, the flow of commit 8b86661) met
timing after the routed ECO, but its clock report failed. clk_core's skew
rose to 0.507 ns, and six SRAM pins' offsets left the 0.4 to 0.8 ns window,
the coefficient RAM's 0.33 ns off its aim behind the smallest buffer. The
latest registers, at 2.255 ns, sat behind two clock gates whose tree nets
also carried SRAM trims: the trims of capture bank 0 and of the coefficient
RAM had gone onto a 4x and an 8x tree net 1.2 and 1.5 mm away, whose wires
slowed those nets by 0.12 ns a stage (slew 0.38 ns) and every register
behind them. The tree step now charges each candidate net four times the
delay beyond 20 ps that the trim adds to its other loads (run 28b).

=====================================  ==================  ==================
Figure (flow, slow unless said)        28a                 28b
=====================================  ==================  ==================
global route setup, clk_core           -1.478 ns           -1.277 ns
routed setup / after the routed ECO    -0.434 / +0.115 ns  -0.009 / +0.087 ns
hold after the ECO, slow / fast        +0.166 / +0.085 ns  +0.257 / +0.087 ns
clk_core insertion, most               2.255 ns            1.969 ns
clk_core skew, slow / fast             0.507 / 0.188 ns    0.224 / 0.122 ns
SRAM offsets                           6 of 9 outside      0.426 to 0.713 ns
cell area                              957,902 um2         954,803 um2
=====================================  ==================  ==================

At global route one path fails in both, from the state store into a data
pin of the tap RAM, through the channel between the two lower macro columns
(x 1,087 to 1,173 um). Global route's overflow is 654 tracks on 325 gcell
edges, almost all in that channel, against 53 in run 24g. Detailed routing
ends with no violation and the path meets timing after routing. The overflow
was not reduced.

Sign-off
--------

``make r3-signoff R3_SIGNOFF_FLAGS=--record`` on run 28b's build (commit
a9df162) wrote the record of commit 80094f3:

.. code-block:: text

   PASS  slack        ... setup +0.293 ns func slow, +3.104 ns shift slow
   PASS  goals        power_mw 28.291 (at most 29.5), cell_area_um2 9.548e+05
                      (at most 9.69e+05), achieved_period_ns 6.2171 (at most 6.51)
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 640 of 18994 compare points rest on 20000
           random cycles (u_aligner.u_equalizer.im_high_q1[0][10], ...)
   PASS  sdc          23 of 23 items passed
           note: the design's flow.sdc names constraints/r3/shift.sdc, which the
           main [[mode]] does not list
   SIGNOFF PASS lestes_orx-r3: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check (equiv) proves the final netlist against the synthesis
with nothing undecided. The rtl check's note is its own sampling of the
equalizer's product registers against the RTL, as in runs 09 and 20.

The release run
---------------

A clean clone of commit 80094f3, with ``build/`` a link to an empty folder and
the locked limits beside it, ran the targets that ``make signoff`` runs for
3.0, then the two cases, the restart bench and the core state's arrival check.
The layout came out as run 28b's, cell for cell (954,803 um2, the same clock
report), and sign-off's release run held it to the record:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1204 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1551 s
           note: survivor 13 (all): rtl/residual.sv:172: u_aligner.u_residual.err_low_q5[7] stuck at 0
   SIGNOFF PASS lestes_orx-r3: 31 passed; not applicable: rebuilt, levels, faults

=================================================  ==========  =========
Part                                               From        Minutes
=================================================  ==========  =========
synthesis to GDS, own checks, scan capture          02:36:53    10.5
sign-off, release run                               02:47:20    31.6
gated share, hand-off views and their read-back     03:18:58    12.2
r3-cases, restart-bench, r3-state-skew              03:31:09    1.0
kit's extra DRC rules (``make r3-extra-drc``)       02:43:37    36.6
=================================================  ==========  =========

Release 2.0's layout was rebuilt in the same build for the [frozen] check and
the abstract's comparison. CI ran beside it (16.4 minutes on the same commit,
with an empty HOME), as did run 27's release run of the layout before the
mends.

========================================  ===============================================
Own check                                 Result
========================================  ===============================================
floorplan and scan targets                all 11 pass; the spare-flop and bad-layout
                                          cases fail
spare cells                               66 clusters, 990 cells, farthest cell 136 um
core state at its synchronizers           bits 0.001 ns apart against 6.510 ns
clock report and skew schedule            every target met, offsets 0.426 to 0.713 ns
hold share                                0.56% (506 cells)
equivalence, two steps                    both proved; the changed gate is found
scan flush, placed and final              8 chains pass; the short chain is found
scan capture cycle                        321 gates; 5,626 registers loaded, captured
                                          and unloaded; the 2.0 test enable fails it
four-state reset run                      RTL, synthesis and final netlist pass; the
                                          bad case fails
gated registers (``make r3-gated``)       5,150 of 5,626 (91.5%) against 2.0's 91.1%; a
                                          share one register under fails
views (``make r3-handoff``)               slack read-back, models and boundary pass, each
                                          broken view rejected; abstract pins equal 2.0's
two cases, restart bench                  BENCH PASS; 51 runs pass
========================================  ===============================================

The kit's extra DRC rules ran with a copy of 3.0's configuration that turns
them on: 862 KLayout rules, against the 590 of sign-off's release run, and no
marker on the GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2194 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked

The timing models of this layout against 2.0's are in
``runs/28_timing_models.txt``. At the slow corner in func mode the model's
minimum period of clk_core is 6.425 ns.

Not done: the two cases and the restart bench are not among sign-off's twelve
bench runs, so its gate simulation and mutants do not use them. Global
route's overflow in the lower middle channel was not looked into further.
