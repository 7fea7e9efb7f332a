Run 17: where release 1.2's power goes, and the plan for release 2.0
=====================================================================

Release 1.2 draws 38.1 mW in sign-off's power check: the sustained workload run
alone (``test=workload,seed=1``, 263.9 us), at the typical corner (1.20 V,
25 C), with clk_core at 7.272 ns and extracted parasitics. Release 2.0 keeps
1.2's function, outline and boundary and is laid out again for power. This
record splits 1.2's figure by kind of cell and by unit, lists the measures that
answer each part with their estimates, and gives the trial layouts that decided
the clock tree, the spare cells and the floorplan.

The breakdown
-------------

``scripts/power_breakdown.py`` reads sign-off's power per instance
(``power/instances.tsv``), the workload's activity on every pin
(``activity/activity.tcl``) and the final netlist, all from run 15's build of
release 1.2. Synthesis flattens the block, so a register and a memory belong
to the unit in their instance names, a gate to the units of the registers,
memories and ports that its output reaches, and a clock buffer or gate to the
units of the registers behind it. A cell that feeds several units is split
evenly among them. Its full output is ``runs/17_power_breakdown.txt``.

=======================  =======  ========  ======  ===================================
Kind of cell             Cells    mW        Share   Sign-off's group
=======================  =======  ========  ======  ===================================
registers                5,611    18.24     47.8%   sequential 18.24 mW
clock buffers            1,099    7.47      19.6%   clock 7.56 mW (buffers and gates)
clock gates              32       0.09      0.2%
logic gates              56,803   5.79      15.2%   combinational 5.84 mW
hold buffers             285      0.05      0.1%
memories                 7        6.51      17.1%   macro 6.51 mW
tie, fill, antenna       100,092  0.00      0.0%
=======================  =======  ========  ======  ===================================

Internal power is 28.7 mW, switching 9.4 mW and leakage 0.012 mW. Of the
logic, 0.42 mW feeds several units and is split. Of the clock buffers, 4.05
mW drive registers of several units (the trunk), and are split as well.

======================  =========  ========  ========  ========  ========  ======
Unit                    Registers  Regs mW   Clock mW  Logic mW  RAM mW    Total
======================  =========  ========  ========  ========  ========  ======
tracker                 543        1.90      0.80      1.16      --        3.85
equalizer               648        1.56      0.43      1.30      --        3.29
aligner (its own)       502        2.18      0.81      0.08      --        3.07
capture                 445        1.85      0.78      0.09      --        2.72
residual                433        1.42      0.61      0.59      --        2.62
configuration regs      330        1.83      0.69      0.01      --        2.53
coefficient store       315        1.68      0.57      0.00      0.06      2.31
LMS update              415        0.77      0.29      1.17      --        2.24
state store             447        1.34      0.66      0.02      --        2.01
window                  526        1.15      0.48      0.30      --        1.93
filter                  140        0.35      0.13      0.55      --        1.03
register port           200        0.56      0.29      0.01      --        0.86
sweep                   292        0.28      0.12      0.02      --        0.42
FIFO, delay line, rest  375        1.38      0.80      0.33      --        2.50
six other memories      --         --        0.10      0.22      6.45      6.76
total                   5,611      18.24     7.56      5.84      6.51      38.15
======================  =========  ========  ========  ========  ========  ======

The clock column holds the clock buffers and gates, each shared out by the
registers behind it. The rest is the FIFO and delay line's control, the
synchronizers, the sequencer and the reset synchronizers, plus 0.16 mW of
logic that only output ports or scan paths read.

Registers. 3,006 of the 5,611 registers (53.6%) sit behind the RTL's 32
clock gates. The data-path gates open at the pair rate of the workload, 0.239
of core cycles (equalizer, filter, residual, LMS, window words, the
observation pipeline), the sweep's gates at 0.001 and the window rings' at
0.031. The tracker's gate opens 0.265 of cycles for data that changes 0.227.
Of the 2,605 ungated registers, 1,738 have a load enable in the RTL (8.64 mW)
and 867 have none (4.24 mW). Almost all of them hold: most buses change their
output on fewer than 5% of the clock edges that reach them. An ungated
register clocked every core cycle costs about 5 uW (4.94 uW on average over
the 2,605), nearly all of it in its clock pin, so a held register costs as much
as a busy one.

Clock tree. clk_core has 1,044 buffers in 7 levels, 67 of them 16x buffers;
they draw 2.80 mW inside and 4.41 mW switching their wires and the pins they
drive. The sample and host clocks add 0.25 mW.

Memories. Accesses per core cycle, from a count of the enables in the
workload, against those that the function needs:

===================  ===========================  ===========  =======
Memory               Accesses per core cycle      Needed       mW
===================  ===========================  ===========  =======
capture bank 0       0.092 reads, 0.120 writes    90%          1.93
capture bank 1       0.092 reads, 0.092 writes    100%         1.71
observation FIFO     0.238 writes, 0.238 reads    94%          1.36
reference delay      0.238 writes, 0.240 reads    94%          1.36
coefficients         0.004 reads, 0.002 writes    98%          0.07
tap and loop state   0.001 to 0.002               100%         0.09
===================  ===========================  ===========  =======

The capture bank 0 writes that are not needed start blocks that the next
switch throws away; the FIFO and delay reads that are not needed serve pairs
in a blank or an idle dwell. The coefficient store already reads only when
the fractional delay changes. Sign-off takes a read of a two-port macro at the
product of the share of its MEN and REN pins, which are one signal in our
wrappers, so it counts a quarter of the FIFOs' read energy: a count of the
accesses with the Liberty energies gives 1.99 mW for each FIFO, and 7.67 mW for
the seven memories. 1.2 and 2.0 share the wrappers, so the comparison holds.

All these figures are for the workload, in which the sample clocks run about
a quarter of the time (0.238 samples per core cycle against 0.894 with both
streams running). Registers that load at the pair rate save less with
continuous streams: measure M2 then saves about 1.5 mW rather than 2.3.

The plan
--------

Each measure answers a line of the breakdown. The estimates were made before
the trial layouts, and the measured figures are sign-off's power checks on
them (trials 17a to 17f below).

===  ================================================  ====================  ===========================  ===============================
No.  Measure                                           Answers               Estimate                     Cost
===  ================================================  ====================  ===========================  ===============================
M1   Synthesis turns every load enable of the RTL      1,738 ungated         up to -8.2 mW on registers   about 260 gate cells; an
     into a clock gate with a test input, at most 32   registers with an     if a gate opened only when   enable must arrive by the
     registers a gate (no RTL change). The layout's    enable, 8.64 mW       its bus changes, less about  gate's own clock edge, which
     scan step joins each test input to test_mode.                         0.8 mW for the gates         leads its registers' by the
                                                                                                        subtree behind it; the tree
                                                                                                        gains levels and insertion
M2   Load enables in the RTL for 24 register groups    867 ungated           -2.3 mW                      5 RTL clock gates (landing
     that are loaded every cycle but hold: the         registers without                                  registers), 2 compares of 16
     memory landing registers, the coefficient write   an enable, 4.24 mW                                 bits; enables start at
     data, the delay and counts of the aligner, the                                                       registers
     word checks of the pair pipeline, the window's
     later read indexes (1 and 2) and ring flags,
     the write counts of the FIFO and delay line
M3   Spare cells with every input tied low, clock      (new cost)            none against 0.8 mW for      an ECO that uses a spare flop
     pins included, so that no tree reaches them                             a tree to 66 clusters        joins its clock to a leaf net
M4   A clock tree without 16x buffers, and if it       clock buffers,        -0.5 to -1.0 mW              skew and insertion grow; setup
     holds the clock targets, of 2x and 4x buffers     7.47 mW                                            margin falls
     under an 8x root
M5   Floorplan along the reference path (below)        logic and wires       none by estimate             none
===  ================================================  ====================  ===========================  ===============================

Measures weighed and left out:

- The 1P wrappers hold ``A_REN`` high on every idle edge (0.25 to 2.6 pJ an
  edge), which ``en`` could qualify for 0.22 mW. Sign-off would then count the
  1P reads at the product of two shares of one signal, as it does for the 2P
  macros, and report 3.0 mW less, of which 0.22 mW is real. The measure is
  left out so that the figure stays comparable with 1.2's.
- Not starting a capture block that cannot fill before the dwell ends (0.21
  mW), and skipping the FIFO and delay reads of pairs in a blank (0.14 mW).
  Both change when the block reads and writes its memories, which the
  specification states, for under 1% of the power.
- Per-stage enables in the tracker, whose gate opens 0.265 of cycles for data
  that moves 0.227 (0.1 mW), and an exact enable on the capture output
  register, which needs a 64-bit compare on the capture path (0.27 mW).
- The window's first read index and its next-read register (0.1 mW), whose
  enables would add the window's issue term to a path with 0.8 ns of slack.
- The multipliers. Their logic draws 5.8 mW in all and already sits behind
  gates that open at the pair rate; sign-off counts no glitch power, so a
  change of their structure shows nothing that the plan could estimate.
- The synchronizer stages of the write counts (64 registers, 0.33 mW), which
  must sample every cycle.

Full scan and every synchronous reset of the specification stay on every
register. The RTL's and synthesis's clock gates take test_mode as their test
enable, so scan shift and capture clock every register.

Trial layouts
-------------

The trials ran the 2.0 flow with release 1.2's RTL to the routed database and
sign-off's power check, changing one thing at a time. Setup is sign-off's worst
setup slack at the slow corner where it was run.

======  ===============================================  ========  =========  ========
Trial   Layout                                           mW        Clock mW   Setup ns
======  ===============================================  ========  =========  ========
17a     M1, spare flops clocked through their gates,     31.67     7.90       --
        1.0's floorplan and tree
17b     17a with every spare input tied low (M3)         30.66     7.04       --
17c     17b without 16x buffers in the tree              30.32     6.67       +0.202
17d     17c with sink clusters up to 100 um across       30.38     6.69       --
17e     17d with 2x and 4x buffers and an 8x root        29.81     6.07       +0.103
17f     17c with 2x and 4x buffers and an 8x root    30.02     6.30       +0.246
======  ===============================================  ========  =========  ========

M1 took the registers from 18.24 to 11.52 mW (17a). Tying the spare inputs
low saved 1.0 mW, the tree to 66 clusters across the die. The 16x buffers
cost 0.34 mW. Trees of 2x and 4x buffers saved another 0.3 mW (17f), and 0.5
mW with wider sink clusters (17e), which cost 0.14 ns of setup. The trials
ran no clock report. Routed with the other measures, 17f's tree missed the
insertion and skew limits (run 18a), so release 2.0 keeps 17c's tree.

Floorplan
---------

Release 1.2 placed the reference window and the fractional-delay filter at the
west edge beside the coefficient RAM, while the delay RAM that feeds them and
the equalizer that they feed lie in the east half, so the reference path
crossed the die twice. Its worst core paths were the residual's cross product
and the restart request's enables. Two trials changed only the floorplan and
ran to detailed placement, with M1 and 1.2's RTL:

=============================================  ============  ==========
Floorplan                                      Setup, ideal  Wire length
=============================================  ============  ==========
1.2's                                          +0.357 ns     3.17 m
coefficient and tap RAMs swapped in row 2      +0.431 ns     3.30 m
coefficient RAM under the delay RAM, tap RAM   +0.484 ns     3.24 m
in the south band beside capture bank 1
=============================================  ============  ==========

The third is release 2.0's: window and filter move east between the delay and
coefficient RAMs, the residual's cross product leaves the worst paths, and the
setup margin at placement grows by 0.13 ns for 2% more wire.

The capture banks keep their pins on the south channel. Turning them toward
the capture port on the north edge would need the north band, which the two
FIFO macros fill under their own port groups, and the read-out wires that it
would shorten carry data that moves on 4% of cycles: about 0.1 mW for 64 wires
of 1.9 mm.
