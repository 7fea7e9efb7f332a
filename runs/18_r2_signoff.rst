Run 18: release 2.0 laid out and signed off with its record
=============================================================

Release 2.0 is release 1.2's function with the power plan of run 17: the
RTL's load enables on 24 held register groups (M2), synthesis's clock gates on
every load enable (M1), spare cells with every input tied low (M3), a clock
tree without 16x buffers (M4) and the floorplan along the reference path (M5).
``make r2-final`` built it in ``build/r2`` from the files of commit 97eb716
and the sign-off configuration that is committed with this record, and ``make
r2-signoff R2_SIGNOFF_FLAGS=--record`` signed it off and wrote its record to
``runs/signoff.csv``.

Run 18a: the smallest tree
--------------------------

The first layout took trial 17f's tree of 2x and 4x buffers under an 8x root.
Routed, its clk_core trunk of 4x buffers drove up to 0.32 pF with slews of 0.5
ns, and the clock report failed:

.. code-block:: text

   clock report: clk_core slow 5308 registers, insertion 2.096 / 2.231 / 2.735 ns, skew 0.639 ns
   clock report: MISS clk_core insertion delay 2.735 ns over 2.700 ns
   clock report: MISS clk_core skew 0.639 ns over 0.600 ns at the slow corner

The latest registers were the statistics counters behind their gates at the
far end of the trunk. The routed setup before the ECO stage was -0.68 ns, and
the ECO's repair left 928,127 um2 of cells, within 900 um2 of the area goal.
Release 2.0 therefore takes trial 17c's tree (2x, 4x and 8x buffers, 8x root),
which costs about 0.3 mW more.

Run 18: sign-off
----------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       28 of 28 items passed
   PASS  constrained  19 of 19 items passed
   PASS  power        6 of 6 items passed
   PASS  goals        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   ... (30 checks in all, each PASS)
   figures: cell_area_um2=9.2284e+05 power_mw=27.146 setup_slack_ns=0.22285 hold_slack_ns=0.090352
   SIGNOFF PASS lestes_orx-r2: 30 passed; not applicable: rebuilt, levels, faults, record

Both goals hold: power 27.15 mW against at most 31.0, and 922,840 um2 of
cells against at most 929,000. The supply feed points that ``make
feed-points`` wrote from 2.0's routed DEF equal releases 1.x's, byte for byte,
and [frozen] holds ports, pin shapes, pin order and outline against 1.2's
routed DEF. The spare flops, whose clock pins are tied low, pass sign-off's
constrained and clocks checks.

The project's own checks on the same database (``make r2-checks``) passed:
floorplan and scan (all 11), each bad case, the spare cells (66 clusters, 990
cells, the farthest cell 139 um from a spare cell) with their bad case, the
scan check's bad case of a working register on no chain, the two-step
equivalence proof of the placed netlist (each step exit 0, and exit 1 on a
changed gate), the scan flush of the placed and final netlists (all eight
chains), and the four-state reset run.

========================  =======================  =======================
Target                    Release 1.2 (run 15)     Release 2.0 (run 18)
========================  =======================  =======================
setup, slow, sign-off     +0.269 ns                +0.223 ns
hold, sign-off            +0.094 ns                +0.090 ns
clk_core insertion, slow  1.520 ns mean, 1.667 max 1.740 ns mean, 1.907 max
clk_core skew             0.252 ns slow, 0.118     0.295 ns slow, 0.098
                          fast                     fast
hold buffers              0.72%                    0.84% (762 cells)
static IR drop            0.056%                   0.031%
cell area                 910,558 um2              922,840 um2
placed cells              65,382                   64,946
wire length               3.77 m                   3.66 m
power, workload           38.15 mW                 27.15 mW
========================  =======================  =======================

Power by group and by unit
--------------------------

Sign-off's groups over the same workload run, corner and period:

==============  ========  ========  ========
Group (mW)      1.2       2.0       Change
==============  ========  ========  ========
sequential      18.24     9.26      -8.98
clock           7.56      5.92      -1.64
combinational   5.84      5.47      -0.37
macro           6.51      6.50      -0.01
leakage         0.012     0.013     +0.001
total           38.15     27.15     -11.00
==============  ========  ========  ========

By unit, from ``make power-breakdown`` on both sign-off runs (registers, the
clock cells behind them and the logic that feeds them):

======================  ========  ========  ========
Unit (mW)               1.2       2.0       Change
======================  ========  ========  ========
configuration regs      2.53      0.54      -1.99
coefficient store       2.31      0.63      -1.69
aligner (its own)       3.07      1.68      -1.39
state store             2.01      0.70      -1.31
capture                 2.72      1.62      -1.10
tracker                 3.85      2.84      -1.01
residual                2.62      1.99      -0.63
register port           0.86      0.29      -0.56
window                  1.93      1.49      -0.44
equalizer               3.29      3.18      -0.11
LMS update              2.24      2.12      -0.11
sweep                   0.42      0.32      -0.09
filter                  1.03      1.07      +0.04
FIFO, delay line, rest  2.50      1.88      -0.62
six other memories      6.76      6.78      +0.02
======================  ========  ========  ========

The units that mostly held their registers (configuration, coefficients,
state store, the aligner's own control) lost most of their power. The
datapath units (equalizer, LMS, filter) were already behind gates that open at
the pair rate and changed little. 5,111 of the 5,611 working registers are now
behind one of 334 gates (297 from synthesis, 37 in the RTL), against 3,006
behind 32 gates in 1.2. The memories are unchanged, as the plan left them.

Not run here: the kit's extra DRC rules and density, as in every sign-off run
at this size.
