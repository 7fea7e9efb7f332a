Run 29: release 3.0 with the read window's restart start mended, laid out again
===============================================================================

At clk_core 7.272 ns the pairs after a stream restart adapted and were
captured up to eight pairs later than the specification gives when the delay
was short. The read window was mended in the RTL, a directed bench shows the
fault on the RTL of commit daaeff8 and its absence on the mended one, and the
block was laid out again from synthesis by ``make r3-final`` and signed off.

The fault
---------

After a restart the read window began at the oldest word of pair 0's window,
index -(D + 3), and read the indices -(D + 3) to -1 one a cycle, although
nothing is written there after the restart and the word check rejects them.
The window then gained on the pairs only in cycles in which no pair formed,
about 11% of cycles at 7.272 ns against 20% at 6.510 ns, so the first pairs
whose windows hold only new words reached their word check before those words
had landed, and did not adapt. While the aligner counts the first 256 pairs
after a restart, the window now starts no earlier than index 0
(``rtl/ref_window.sv``). The aligner's flag for those pairs already limits the
word check in the same way, and it ends long before the 16-bit index wraps.

The test
--------

``make window-bench`` (``tb/window_start_tb.sv``, 60 runs in about a minute
on four cores, in CI) checks where pairs start to adapt after each start of
the window, at 7.272 and 6.510 ns, for K = 3 and K = 2:

- ``restart_first_pair``: three restarts by ``rst_obs_n`` or ``rst_ref_n``
  in dwells, for D of 2, 3, 4, 6 and 12 in nine start states. The first block
  must start exactly at D + 3 + max(K - 1, c + 2) of the new count and the
  blocks must run on to the dwell's end. The bench reads where each write
  side started after the release and fails if the two counts started more
  than two samples apart.
- ``load_first_pair``: cold loads of a short and a long delay (D = 2 to 6,
  and 60 or 150). The first block must come at the later of n_s + BLANK and
  S + D + 3 + max(K - 1, c + 2).
- ``sweep_lock``: delay acquisition on an observation delayed by 180 samples,
  which covers the window's start at the sweep's first step (a load that
  moves the delay from 146 to 2) and its prefetch at every later step. The
  sweep must lock at the delay that the specification's steps give.

========================================  =====================================  ============
Runs                                      RTL of commit daaeff8                  Mended RTL
========================================  =====================================  ============
restart_first_pair at 7.272 ns (18 runs)  12 fail: seeds 1, 2, 3, 6, 8, 9 at     18 pass
                                          both K
restart_first_pair at 6.510 ns (18 runs)  18 pass                                18 pass
load_first_pair, sweep_lock (24 runs)     24 pass                                24 pass
========================================  =====================================  ============

.. code-block:: text

   WINDOW BENCH FAIL restart 1 by rst_obs_n, D 3: first block at pair 17, expected 9 (reference count +0.85 samples after)
   WINDOW BENCH FAIL restart 1 by rst_ref_n, D 4: first block at pair 16, expected 10 (reference count +0.75 samples after)
   WINDOW BENCH FAIL restart 2 by rst_obs_n, D 6: first block at pair 16, expected 12 (reference count +0.60 samples after)
   window-bench: 48 of 60 runs passed on the RTL of daaeff8

The load and sweep runs pass on both RTLs, so the window's other starts meet
the specification at 7.272 ns. After a load the blank of at least 64 pairs
covers the window's refill, and a sweep's prefetch has 16 pairs to read at
most eight words. A longer soak of the mended RTL (test 1 with seeds 10 to 30,
the others with seeds 4 to 15) passed 180 of 180 runs. At 7.8 ns a cold load
that moves the delay from 146 to 2 leaves the window short about 73 pairs
after n_s, past a blank of 64, so the integration notes give clk_core as 6.510
to 7.272 ns. The bench checks d(n) and the block headers, not y(n). Its load
runs take n_s from the first block of the short-delay chain, so a fault that
moved every load's first pair alike would pass them. Of four altered copies of
the RTL, a switch index one pair late and a sweep without prefetch or with one
more pair between steps fail tests 2 and 3. A window that does not reseek at a
load passes them.

The layout
----------

The first layout of the mended RTL (run 29a, with the flow of commit daaeff8) met
timing after the routed ECO, but its clock report failed on one SRAM pin: the
tap RAM's offsets were 0.343 to 0.596 ns, under the 0.4 ns floor. Its trim
hung on ``clknet_leaf_10_clk_core``, a leaf net of seven loads with 1.6 mm of
routed wire, which arrived 0.08 ns later than estimated at the tree step. The
trim sat at the far end, and its slow input slew left the pin 0.13 ns late of
its aim at every size. A trial flow that moved the trim beside that net's
driver, where the trim's own output then carried 0.9 mm of wire, came out
later still (0.329 ns), because the driver itself is late. The routed ECO now moves a trim
that stays late at every size one level up the tree, beside the driver of the
net above, sizes it again on the extracted wires and routes it (run 29b,
``flow/r3/eco.tcl``). The tap RAM's trim went to ``clknet_3_4__f_clk_core``
as a buf_4, and its offsets became 0.527 to 0.780 ns.

=====================================  ==================  ==================
Figure (flow, slow unless said)        29a                 29b
=====================================  ==================  ==================
global route setup, clk_core           -0.038 ns           -0.038 ns
routed setup / after the routed ECO    +0.001 / +0.097 ns  +0.001 / +0.097 ns
hold after the ECO, slow / fast        +0.237 / +0.087 ns  +0.237 / +0.087 ns
clk_core insertion, most               2.000 ns            2.000 ns
clk_core skew, slow / fast             0.306 / 0.164 ns    0.306 / 0.164 ns
tap RAM offsets                        0.343 to 0.596 ns   0.527 to 0.780 ns
all SRAM offsets                       1 of 9 outside      0.429 to 0.780 ns
cell area                              946,257 um2         946,264 um2
=====================================  ==================  ==================

Global route's overflow is 343 tracks on 189 gcell edges (654 in run 28b).
Detailed routing ends with no violation. The skew is higher than run 28b's
0.224 ns, and the latest registers, at 2.000 ns, are the LMS tap registers of
tap 1 behind their clock gates. Both stay inside the specification's limits.

Sign-off
--------

``make r3-signoff R3_SIGNOFF_FLAGS=--record`` on run 29b's build (commit
fdde87b) wrote the record of commit 2761571 in 23.5 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 444 s
   PASS  bench        18 of 18 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 1397 s
           note: survivor 13 (all): rtl/residual.sv:172: u_aligner.u_residual.err_low_q5[7] stuck at 0
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lestes_orx-r3: 30 passed; not applicable: rebuilt, levels, faults, record

======================  ==================  ==================
Figure                  Run 28 (80094f3)    Run 29 (2761571)
======================  ==================  ==================
achieved period         6.217 ns            6.158 ns
setup, func slow        +0.293 ns           +0.352 ns
hold, fast              +0.093 ns           +0.082 ns
power, workload run     28.29 mW            28.06 mW
cell area               954,803 um2         946,264 um2
synthesized cells       56,193              56,430
hold buffers            0.56% (506 cells)   0.72% (680 cells)
======================  ==================  ==================

The one surviving mutant is the residual's equivalent ``err_low_q5[7]``, as
in every release.

The release run
---------------

A clean clone of commit 2761571, with ``build/`` a link to an empty folder and
the locked limits beside it, ran the targets that ``make signoff`` runs for
3.0, then the two cases, the restart bench, the read window bench and the
core state's arrival check. The layout came out as run 29b's, cell for cell
(946,264 um2, the same clock report), and sign-off's release run held it to
the record:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 589 s
   PASS  drc          3 of 3 items passed, 826 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1211 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lestes_orx-r3: 31 passed; not applicable: rebuilt, levels, faults

=================================================  ==========  =========
Part                                               From        Minutes
=================================================  ==========  =========
synthesis to GDS, own checks, scan capture          08:16:46    10.1
sign-off, release run                               08:26:52    22.8
gated share, hand-off views and their read-back     08:49:41    9.0
r3-cases, restart-bench, window-bench, state skew   08:58:40    1.4
kit's extra DRC rules (``make r3-extra-drc``)       08:20:55    29.6
=================================================  ==========  =========

Release 2.0's layout was rebuilt in the same build for the [frozen] check and
the abstract's comparison. CI (``.ci/run`` with an empty HOME) passed on a
clean clone of the same commit in 11.4 minutes, after the release run, alone
on the machine.

========================================  ===============================================
Own check                                 Result
========================================  ===============================================
floorplan and scan targets                all 11 pass; the spare-flop and bad-layout
                                          cases fail
spare cells                               66 clusters, 990 cells, farthest cell 137 um
core state at its synchronizers           bits 0.003 ns apart against 6.510 ns
clock report and skew schedule            every target met, offsets 0.429 to 0.780 ns
hold share                                0.72% (680 cells)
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
two cases, restart bench, window bench    BENCH PASS; 51 runs pass; 60 runs pass
========================================  ===============================================

The kit's extra DRC rules ran with a copy of 3.0's configuration that turns
them on: 862 KLayout rules and no marker on the GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1771 s
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
           note: density was not checked

The timing models of this layout against 2.0's are in
``runs/29_timing_models.txt``. At the slow corner in func mode the model's
minimum period of clk_core is 6.413 ns. Each model was written in a session
of its own, one corner loaded.

Release 2.1's 'tool:' row was tried again in the working build on this
machine: ``make eco3-final`` and sign-off's equivalence check alone
(``--only equiv``, sign-off 1.6d) left the same 75 registers undecided, so the
row stays.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 646 s
           error registers: 75 of 5612 registers' next states are undecided: u_aligner.u_equalizer.im_low_q1[0][10], ...

Not done: the window bench, the two cases and the restart bench are not
among sign-off's twelve bench runs, so its gate simulation and mutants do not
use them. The window bench starts every run from a random register state and
therefore leaves the block's assertions out. The higher skew of this tree
(0.306 ns against run 28b's 0.224) was not looked into further.
