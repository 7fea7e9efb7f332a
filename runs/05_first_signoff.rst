Run 05: first routed layout and the first whole sign-off
========================================================

The flow ran from RTL to GDS (clock trees with the SRAM pins joined 0.5 ns
early, two-corner repair, global and detailed routing, ECO, GDS merge) in
about 4.5 minutes, and the whole sign-off run on its ECO'd DEF and GDS took
20 minutes at ``-j 10``. The RTL was that of commit "Bench checks for five
surviving mutants" without the registered quiet.

Our own reports after the ECO said clk_core +0.128 ns at the slow corner.
Sign-off said otherwise::

   FAIL  slack        35 of 36 items passed, 399 s
         fail setup/func/slow_1p08V_125C: -0.22294 ns (at least 0),
         u_aligner.u_residual.adapt[5]$_SDFFE_PP0P_/Q to u_state_store.good_q$_SDFFE_PP0P_/D;
         10 of 11046 endpoints miss, by 0.6854 ns in all
   FAIL  electrical   16 of 19 items passed, 397 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_aligner.u_tracker.d_prev_q3[29]$_SDFF_PP0_/Q 322.1 fF (at most 300)
         fail port_buffers: 429 ports meet logic with no buffer or pad between
   FAIL  crossings    1 of 2 items passed, 258 s
         fail unlisted/func: 146 crossings with no [[crossing]] entry
   PASS  drc          3 of 3 items passed, 1203 s
   PASS  lvs          12 of 12 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 893 s

Two causes stand behind the slack miss. The worst path runs from the
datapath's ``quiet`` term across the die into the swap's quality compare,
through a ``nor4_1`` and a ``nand4_1`` with 1.4 ns slews on long wires. And
sign-off takes the kit's extraction rules as nominal, with the capacitance
times 1.12 at the slow corner, which our extraction did not. The RTL now
registers ``quiet`` and the compare, and the flow's extraction is to be scaled
as sign-off's. The port buffers were never inserted. The crossings are now
listed in the sign-off configuration with their schemes. The record check
failed only because ``runs/signoff.csv`` did not exist yet.

==========================  ==============  ==================
Figure                      Our flow        Sign-off
==========================  ==============  ==================
setup, func, slow (ns)      +0.128          -0.223
hold, fast (ns)             +0.050          +0.066
insertion, clk_core (ns)    1.738 (max)     1.642 (mean)
skew, clk_core (ns)         0.249           0.269
router DRC                  0               0
IR drop                     --              0.043% (0.51 mV)
power                       --              37.9 mW
placed cells                59,588          61,313
==========================  ==============  ==================

What passed: lock, design, size, bench, coverage (lines 96.6%, branches
93.6%), mutants (90% and 80%), gatesim, equiv, rtl, structure, placement,
macros, grid, antenna, routing, power, ir, drc, lvs, corners, parasitics,
clocks, sdc, constrained, exceptions and goals.
