Run 24: release 3.0 closed at 6.510 ns
======================================

Release 3.0 takes release 2.1's function to a core clock of 6.510 ns (153.6
MHz) on release 2.0's outline and pins. We first placed and routed 2.1's RTL at
the new period with 2.0's flow unchanged, to see which paths miss and why
("before"), then fixed the two causes that the paths showed and ran the flow
again. The runs are 24a (2.1's RTL), 24b (3.0's RTL), 24c (3.0's RTL with
estimates from the extraction rules), 24d (24c with the crossing bound
lowered from 5.9 to 5.2 ns after the plan's review, design review H1) and 24e
(24d synthesized with the hardest-to-prove rewrites left out, so that the
project's equivalence proof closes), 24f (24e with RTL clock gates on the
capture port's words) and 24g (24f with RTL gates on the state store's flag
bits), each built by ``make r3-final`` in
``build/r3`` and read by ``make r3-paths`` (``scripts/path_classes.tcl``),
which times the routed database on its extracted slow-corner wires and gives
the worst setup path of each class of clk_core path.

Before
------

2.1's RTL at 6.510 ns came near timing at every stage ahead of routing and then
lost about 1.3 ns at once. Placement figures of 24a and 24b are on the
``set_wire_rc`` estimates, those of 24c on the extraction rules:

=========================  ========  ========  ========  ========  ========
clk_core setup, slow (ns)  24a       24b       24c       24d       24e
=========================  ========  ========  ========  ========  ========
placement, ideal clocks    -0.139    -0.104    -0.366    -0.345    -0.363
after the tree and repair  +0.241    +0.257    +0.120    +0.157    +0.277
global route               +0.125    +0.230    +0.063    +0.027    +0.172
routed, extracted          -1.148    -1.153    +0.009    +0.005    +0.088
after the routed ECO       -0.533    -0.349    +0.095    +0.082    +0.108
TNS after the ECO          -103.9    -47.9     0.000     0.000     0.000
=========================  ========  ========  ========  ========  ========

The worst routed paths by class after the routed ECO:

====================  ===========================  ========  ========  ========  ========  ========
Class                 Worst endpoint (24a)         24a       24b       24c       24d       24e
====================  ===========================  ========  ========  ========  ========  ========
SRAM read data        loop RAM to loop_pin         +0.204    -0.037    +0.229    +0.221    +0.383
SRAM inputs           tap RAM write data           -0.331    -0.217    +0.768    +0.728    +0.712
core reset            u_rst_core to the tracker    -0.358    +3.627    +4.114    +3.112    +4.228
equalizer multiply    tap register to products     -0.443    -0.349    +0.095    +0.096    +0.151
LMS update            accumulate into a tap        -0.533    -0.271    +0.109    +0.122    +0.136
residual              err_cross_q5                 -0.422    -0.239    +0.106    +0.108    +0.198
tracker               delay_out                    -0.463    -0.248    +0.104    +0.082    +0.121
capture outputs       cap_data                     +0.873    +1.064    +0.884    +0.997    +1.059
switch outputs        sw_chain                     -0.093    -0.209    +0.424    +0.644    +0.598
crossings, slack      sw_chain to pending_chain    +3.958    +3.121    +3.841    +2.952    +2.703
crossing bound                                     5.9       5.9       5.9       5.2       5.2
====================  ===========================  ========  ========  ========  ========  ========

Two causes showed in the paths.

The core reset. 2.0's worst path at 137.5 MHz already ran from
``u_rst_core.stages[1]`` into the residual, and at 6.510 ns 29 endpoints of the
reset missed: the synchronizer's output is one net to about 5,300 registers
across the die. 3.0's RTL registers the synchronized reset once more beside
each of its nine units (``rtl/reset_tree.sv``), so each copy has a whole cycle
to reach its unit. The reset paths went to +3.6 ns in 24b, and the locked bench
still passes, since every core register now enters and leaves reset one cycle
later, together.

The wire estimates. The flow's repairs before routing work on estimated wires,
and those read clk_core's 300 worst routed endpoints 1.16 ns better on average
than the extracted ones: the Metal2 and Metal3 averages of ``set_wire_rc``
give far less capacitance than the kit's extraction rules. On the worst path of
24a the flop ``gq_q6[18]`` drove 156 fF at a 0.99 ns slew once routed, which
the estimate had not shown, so no repair ran on it. Read from the extraction
rules instead (``tools/wire_estimates.tcl``), the estimate came within 0.06 ns
of the extracted figure on the same 300 endpoints. In 24c the placement and the
repair after the tree saw the real misses (-0.592 ns before the repair), fixed
them, and the routed block met timing without further help. The equalizer, LMS,
residual and tracker paths needed no RTL change, and the LMS loop keeps its
seven pair steps and its one-cycle accumulate-and-saturate.

The proof. The project proves the placed netlist equal to the RTL in two steps
through an ungated build of the same script (tools, ``synth_r3.tcl``). On 24d
the second step, ungated build against the placed netlist, ended undecided on
17 of the equalizer's low product registers of tap 2 after 600 s: at the new
clock the two builds made those products in different forms. Guiding the
ungated build by the gated one's operator choices left 31 undecided, and hints
from both builds' stages left 31 too. With the rewrites that are hardest to
prove left out of both builds, the step was proved in under a minute, so 24e
and the runs after it synthesize that way. The netlist grew from 55,816 to 56,488 cells and the
repair after the tree started from -1.226 ns in place of -0.734 ns, but the
routed block closed with more margin than 24d's. 24d had been signed off
(SIGNOFF PASS, 28.77 mW, setup +0.225 ns, period 6.285 ns) without keeping
its record, because its synthesis is not the released one. 24e was signed off
with its record (run 25a, commit ff18e68: SIGNOFF PASS, 28.84 mW, period
6.142 ns), which run 25 replaced once 24g changed the RTL.

The gated share. 24e's power breakdown (from its sign-off run) counted
4,982 of 5,621 registers gated (88.6%), against 2.0's 5,111 of 5,611
(91.1%), which is a goal of 3.0. The units compare equal but for the capture
unit, where 144 registers were ungated against 15 in 2.0, and the nine new
reset copies. Synthesis leaves an enable that arrives late in the cycle as a
multiplexer, and the capture port's output and skid words load on
``cap_ready``, which arrives 3.3 ns into the 6.51 ns cycle. 24f gates those
128 registers in the RTL (``u_output_gate``, ``u_skid_gate``), which gave
5,110 of 5,621 (90.9%): the nine reset copies and the register port's record
load in every cycle and cannot be gated. 24g also gates the state store's
valid, good, stale and lock-failed bits (40 registers), which change only at
swaps, loads, restarts and sweeps and had drawn 0.25 mW on their ungated
clocks in 24e's breakdown.

=========================  ========  ========
clk_core setup, slow (ns)  24f       24g
=========================  ========  ========
placement, ideal clocks    --        -0.289
after the tree and repair  +0.186    +0.250
global route               -0.310    +0.180
routed, extracted          -0.107    +0.055
after the routed ECO       +0.105    +0.105
=========================  ========  ========

24f's global route missed on one loop RAM read (-0.310 ns), which the routed
ECO's SRAM clock trim mended.

After
-----

24g's layout was signed off and wrote its record in run 25. The flow's own
figures:

=================================  ==============================
Item                               Run 24g
=================================  ==============================
setup, slow, func                  +0.105 ns after the ECO
hold, slow and fast                +0.249 ns and +0.090 ns
standard-cell area                 949,534 um2
global route overflow              53 gcells at the end, 0 DRC
hold buffers                       643, 0.70% of the cell area
clk_core insertion, slow           1.760 / 1.862 / 2.044 ns
clk_core skew, slow and fast       0.284 ns and 0.157 ns
SRAM clock offsets, slow           0.449 to 0.720 ns
=================================  ==============================

Lowering the crossing bound to 5.2 ns cost nothing that the paths show: the
worst crossing kept 2.70 ns in 24e, and the core's paths came out within
0.1 ns of 24c's, as one run of the flow differs from another.

What was not tried. We made no RTL change to the datapath, so the landing
registers, the operation splits outside the LMS loop and the register copies
that the plan allowed were not needed. The capture and switch outputs, the SRAM
inputs and the crossings kept their 2.1 logic.
