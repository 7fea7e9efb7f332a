Lestes-ORX integration notes
============================

Lestes-ORX is delivered as one flat hard block, ``lestes_orx``, placed and
routed on Metal1 to Metal5 with its power grid up to TopMetal1. TopMetal2 is
left free for the chip. The die is 2,268 x 1,134 um, a 2:1 rectangle with the
north edge long. This page is for the chip team. The port behaviour is in the
Lestes-ORX interface document and the function in the Lestes-ORX
specification. Figures below come from run 09, the sign-off of the released
layout, unless another run is named.

Release 3.0
-----------

Release 3.0 runs clk_core at 153.6 MHz (6.510 ns) in place of 137.5 MHz, with
release 2.1's function. Its views are built by ``make r3-handoff`` into
``build/r3/build/views/`` with the same names as below, plus
``spare_cells.csv`` and the skew schedule.

Boundary. Outline, ports, pin shapes and pin order are release 2.0's, which
sign-off's [frozen] check holds against 2.0's routed DEF, and the abstract's
pins were compared with 2.0's pin by pin (``make r3-handoff``): outline, every
pin's direction, use, layer and rectangles, and the 90 TopMetal1 rectangles of
VDD and VSS are equal. The supply feed points of the IR-drop check are 2.0's.
The block drops into 2.0's place.

Clock. The chip's clk_core must run at 6.510 to 7.272 ns, with the same
220 ps setup and 50 ps hold uncertainty. The other clocks are unchanged. The
mean insertion at the registers moved as follows (run 29b's clock report,
against 2.0's of run 18):

=========  ==========  ==========  ==========  ==========
Clock      2.0 slow    3.0 slow    2.0 fast    3.0 fast
=========  ==========  ==========  ==========  ==========
clk_core   1.740       1.823       0.691       0.705
clk_ref    1.697       1.625       0.618       0.593
clk_obs    1.159       1.302       0.456       0.524
clk_cfg    1.031       0.983       0.395       0.410
=========  ==========  ==========  ==========  ==========

Timing models. The models of 3.0 replace 2.0's; the arcs per port group,
largest at zero slew and load, are compared in ``runs/29_timing_models.txt``
(``scripts/compare_timing_models.py``). At the slow corner in func mode the
model's minimum period of clk_core is 6.413 ns (7.231 ns in 2.0). Outputs
come later on the capture port (cap_data 3.378 ns from 3.195) and the
register port (cfg_rdata and cfg_ack 3.350 from 2.945), and earlier on the
switch port (sw_chain 3.884 from 4.975). ``cap_ready`` needs 0.474 ns of
setup (1.035 in 2.0), and the reference bus 0.716 ns (1.140). The core
reset's arcs move by up to 0.65 ns (setup -0.640 ns from -0.079, hold 0.947
from 1.595), because the reset stage sits behind the synchronizer. In the
shift models ``scan_en``, which now reaches every clock gate through the test
enable, needs up to 7.7 ns of setup against the 40 ns shift clocks (at most
5.0 ns in 2.0), and ``test_mode`` 3.472 ns against clk_core (3.378).

Test program. Every clock gate's test enable is ``scan_en`` AND
``test_mode`` (2.0 and 2.1 took ``test_mode`` alone). In shift, with both
high, every gate is open as before. In a capture cycle, with ``scan_en`` low
and ``test_mode`` high, each gate follows its functional enable, so a gated
register whose enable is low holds its shifted value and one whose enable is
high loads. ATPG patterns of 2.0 that assumed every register loads in capture
must be generated again. ``test_mode`` keeps its case analysis in both mode
files.

Resets. The core reset reaches the core's registers at the second clk_core
edge after ``rst_core_n`` falls, one edge later than in 2.1, and every core
register leaves reset on the same edge, one edge later too. The minimum reset
lengths are unchanged.

Layout. The views are those of run 29 (commit 2761571), whose RTL mends four
faults of 3.0's first layout: loop shifts of 21 to 31, the capture header's
delay 32,768 pairs after a delay change, a stream restart that set every
stale bit when a write side's reset came with its sample clock stopped, and
the read window's start after a restart, which left pairs with a short delay
adapting late at 137.5 MHz (release notes, Release 3.0). A chip that held the
views of run 24g or run 28 takes these in their place. Ports and boundary are
unchanged. The kit's extra DRC rules, which sign-off leaves out at this size,
were run on this GDS with ``make r3-extra-drc``: 862 rules and no marker (run
record 29).

Release 2.1
-----------

Release 2.1 is release 2.0 with one fault of the register port fixed in metal
only (ECO 3). Its views are built by ``make eco3-handoff`` into
``build/eco3/tree/build/views/`` with the same names as below.

Status. Release 2.1 is not signed off. Every sign-off check passes but the
equivalence check, which leaves 75 of the equalizer's product registers
undecided and stands open as a 'tool:' row; the project's exhaustive proof of
those registers stands in for it (release notes, Release 2.1; run record 22).

Host protocol. The host no longer has to drop ``cfg_req`` during
``rst_cfg_n``. A request that it holds through that reset is not passed again
if it was passed before: it is acknowledged once, with ``cfg_rdata`` 0, once
the core is idle. A request that was low at one clk_cfg edge or more of the
reset is new and runs once, so a host bridge that is reset apart from the
block may raise its next access inside the reset. The specification's section
Register port and resets gives every case, and the one of a request held
from power-up, whose outcome rests on the power-up state. Releases 1.x and
2.0 still need the host to drop its request in that reset.

Changed masks. The device layers and the contacts are equal to 2.0's. Metal1
to Metal5 and Via1 to Via4 changed around the register port, where 17 nets
were routed again (run 20's mask comparison, ``make masks-check``). TopVia1,
TopMetal1 and the layers above are equal, and sign-off's [frozen] check holds
the cells, the boundary and the clock tree to 2.0's routed DEF.

Timing models. Clock insertion and skew are 2.0's (clk_cfg now has 125
registers, the new one on an existing leaf). Every arc is 2.0's but the hold
arc of the cfg inputs, which grows by 9 ps at slow (0.038 to 0.047 ns) and
3 ps at fast, because ``cfg_req`` now reaches its pin register through both
inputs of the gate that held the reset (``runs/20_timing_models.txt``).

Release 2.0
-----------

Release 2.0 is release 1.2's function laid out again for power: 27.15 mW over
the sustained workload against 1.2's 38.15 mW. What the chip sees at the
ports does not change. Its views are built by ``make r2-handoff`` into
``build/r2/build/views/`` with the same names as below, plus
``spare_cells.csv``.

Boundary. Ports, pin shapes, pin order and outline are release 1.2's, which
sign-off's [frozen] check holds against 1.2's routed DEF. The abstracts were
compared pin by pin (``make abstract-pins``): the outline and every pin's
direction, use, layer and rectangles are equal, the 90 TopMetal1 rectangles of
VDD and VSS included, so the chip's TopVia2 drops stay where they are. The
supply feed points that the IR-drop check uses are equal too. The antenna
figures of 97 signal pins follow the wiring inside and changed; the abstract
carries the new ones.

Clock insertion. The clock gates and the new trees add delay, so the chip
must clock its interface registers later, by the mean arrival below (run 18's
clock report, against 1.2's of run 15):

=========  ==========  ==========  ==========  ==========
Clock      1.2 slow    2.0 slow    1.2 fast    2.0 fast
=========  ==========  ==========  ==========  ==========
clk_core   1.520       1.740       0.621       0.691
clk_ref    1.250       1.697       0.485       0.618
clk_obs    1.095       1.159       0.428       0.456
clk_cfg    0.445       1.031       0.189       0.395
=========  ==========  ==========  ==========  ==========

Every port budget of the specification still holds in sign-off with these
trees, and the models' ``min_clock_tree_path`` and ``max_clock_tree_path``
carry them.

Timing models. The arcs per port group, largest at zero slew and load
(``runs/18_timing_models.txt``, by ``scripts/compare_timing_models.py``), move
with the later clocks. At the slow corner in func mode: inputs need more hold
and less setup at the pin (ref_data hold 0.977 ns from 0.501, setup 1.140
from 1.628; cap_ready hold 0.781 from 0.314), outputs come later where their
registers' clocks came later (cfg_rdata and cfg_ack 2.945 ns from 1.223,
sw_chain 4.975 from 4.489) and earlier on the capture port (cap_data 3.195
from 3.757). The reset arcs move by up to 0.8 ns (rst_core_n setup -0.079 from
0.724, hold 1.595 from 1.074), and in the shift models test_mode, which now
reaches about 300 more clock gates, has 3.378 ns of setup against clk_core
from 1.872. The chip should time against the 2.0 models and not reuse 1.2's.

Power. 27.15 mW over the workload at the typical corner, of which 9.26 mW
in registers, 5.92 mW in the clock tree and gates, 5.47 mW in logic and 6.50
mW in the memories (release notes, 2.0). Static IR drop is 0.031% per rail.

Spare cells. 66 clusters lie across the core, 11 by 6, so every cell is within
140 um of one. Each holds a NAND2, a NOR2, two inverters, an AOI21, an OAI21,
a 2:1 mux, a 2x buffer, a clock gate and two scan flops, named
``spare_N_ROLE``, with every input on the cluster's low ties and every output
unloaded. ``spare_cells.csv`` lists each with its cell, place and the nearest
ungated leaf net of clk_core. A metal-only ECO cuts the pins that it uses from
the ties and wires them in Metal1 to Metal5. A spare flop's clock goes to an
ungated leaf net of its own domain, its reset pin to the domain's reset or
high, and its scan pins into that domain's chain (specification, Spare cells).
Sign-off sees the spares as unloaded cells and the flops as registers without
a clock, and passes them.

Release 1.2
-----------

Release 1.2 (ECO 2) keeps the boundary of 1.0 and 1.1: the same ports, pin
shapes and pin order, outline, clock tree and cell places, which sign-off's
[frozen] check holds against 1.1's routed DEF. The chip needs no new
floorplan or pin plan, and its views are built by ``make eco2-handoff`` into
``build/eco2/tree/build/views/`` with the same names as below. What the host
and its software see around a reset changes:

- A register access in flight when ``rst_core_n`` falls is dropped. Its
  ``cfg_ack`` comes once the core is idle after the reset, with
  ``cfg_rdata`` 0, and the access has no effect after the reset. Software
  that resets the core while it may be accessing it should read 0 as "not
  done" and repeat the access once the reset has ended. An access that the
  core finished just before the fall can still be acknowledged, with its own
  data, up to 3 clk_cfg cycles after the fall.
- The host must drop ``cfg_req`` while ``rst_cfg_n`` is low. A request still
  held when that reset ends is passed again and runs a second time.
- If one sample clock stops while the other runs, the block restarts the
  streams once the write counts are 8 samples apart and sets every stale
  bit. The chip should stop ``clk_ref`` and ``clk_obs`` together, since a stop
  of 4 samples or fewer is not seen.
- After overlapping core and stream resets the stale bits read 0, unless the
  stream reset falls after the core reset ends (specification, Stale bits and
  overlapping resets).

Release 1.2 is signed off (release notes, Status), with setup +0.269 ns and
hold +0.094 ns in sign-off's Liberty, and +0.025 ns and +0.082 ns in the kit's
(the flow's ECO reports), in place of the figures under Timing margins.

Release 1.1
-----------

Release 1.1 (ECO 1) changes what the block does when a stream restart meets a
swap or a load (the specification's Restart during a swap and Load and
restart). The boundary is that of release 1.0: the same ports, pin shapes and
pin order, outline, clock tree and cell places, which sign-off's [frozen]
check holds against 1.0's routed DEF. The chip needs no new floorplan or pin
plan. The timing models gain the reset and scan arcs below, so a chip that
timed the resets and scan_en by its own bounds can use the arcs instead.
Release 1.1 is signed off (release notes, Status). Its views are built by
``make eco1-handoff`` into ``build/eco1/tree/build/views/`` with the same names
as 1.0's below, from the ECO's database, and read back as 1.0's are.

Views
-----

``make views`` writes the hand-off set into ``build/views/`` from the routed
database after the ECO, and ``make views-check`` reads every view back with
a tool (run 07 describes the checks).

==============================  ==================================================  ==================================================
View                            File in build/views/                                How it is made
==============================  ==================================================  ==================================================
routed database, DEF            ``lestes_orx.odb``, ``lestes_orx.def``              copies of the ECO's output
GDS                             ``lestes_orx.gds``                                  the kit's cell and SRAM GDS merged with the DEF
                                                                                    in KLayout, the file that sign-off reads
abstract                        ``lestes_orx.lef``                                  the layout tool's abstract, with TopMetal1 opened
                                                                                    at the power straps by ``scripts/abstract_lef.py``
timing models                   ``lestes_orx_MODE_CORNER.lib``, func and shift      ``write_timing_model``, one mode and corner a
                                at slow and fast                                    session, from the final netlist and SPEF
netlist                         ``lestes_orx.v``, and ``lestes_orx_pg.v`` with      ``write_verilog`` from the final database
                                supply pins
parasitics                      ``lestes_orx_slow.spef``, ``lestes_orx_fast.spef``  the ECO's extraction, capacitance scaled by 1.12
                                                                                    and 0.88 as sign-off scales it
constraints                     ``constraints/lestes_orx_func.sdc``,                ``write_sdc`` after the block's constraints are
                                ``constraints/lestes_orx_shift.sdc``                read on the built trees, with port delays on
                                                                                    reference pins
skew schedule                   ``skew_schedule.rst``, ``skew_schedule.csv``        the clock report, one row a path with launch,
                                                                                    capture, planned and achieved offset
==============================  ==================================================  ==================================================

The abstract blocks Metal1 to Metal5 over the whole outline. TopMetal1 is
blocked everywhere except on the power pins, which are the VDD and VSS straps,
so the chip can drop TopVia2 onto them from its TopMetal2 grid.

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model would take the slow
clock-to-output and hide hold misses at the chip level. The models are written
without ``set_driving_cell``, so the chip adds its own drivers. They leave out
the crossing exceptions, which only makes a port path into another domain
stricter than in the block. Every data input has setup and hold arcs against
its own clock, every output a clock-to-output arc, and each clock pin carries
``min_clock_tree_path`` and ``max_clock_tree_path`` tables.

Each reset has setup and hold arcs against the clock of its own synchronizer,
rising only. They are the recovery and removal checks at the synchronizer's two
stages, which the layout tool writes as ``setup_rising`` and ``hold_rising``.
The block itself waives removal and bounds the reset wires by 7.0 ns
(``set_max_delay -ignore_clock_latency``), a bound that Liberty cannot carry
and that the block meets inside. A chip that releases a reset from a register
of that clock times the release with these arcs. A chip whose release is
asynchronous keeps the 7.0 ns bound and the waiver in its own constraints
instead. In the shift models scan_en has setup and hold arcs against all four
clocks, and test_mode against clk_core, whose clock gates it opens. The model
step frees them from the case analysis to get these arcs. In the func models
both have no arcs, because case analysis holds them at 0. The bounds at zero
slew, the larger of rise and fall, in ns from the edge at the clock pin, are:

==========  ========  =====================  =====================  ============
Port        Clock     Slow setup / hold      Fast setup / hold      Models
==========  ========  =====================  =====================  ============
rst_core_n  clk_core  0.724 / 1.072          0.151 / 0.458          all four
rst_ref_n   clk_ref   0.227 / 0.036          0.027 / 0.084          all four
rst_obs_n   clk_obs   0.576 / -0.307         0.148 / -0.037         all four
rst_cfg_n   clk_cfg   -0.032 / 0.123         -0.025 / 0.064         all four
scan_en     clk_core  5.384 / -1.575         1.735 / -0.472         shift
scan_en     clk_ref   4.332 / -2.239         1.502 / -0.773         shift
scan_en     clk_obs   4.228 / -2.373         1.483 / -0.826         shift
scan_en     clk_cfg   4.174 / -2.816         1.445 / -0.977         shift
test_mode   clk_core  1.883 / 0.584          0.642 / 0.259          shift
==========  ========  =====================  =====================  ============

In a wrapper with the specification's budgets, the models give every port's
slack within 2% of the period of the flat block's, the resets' recovery and
removal and the shift slack of scan_en and test_mode included, with no budget
on those (run 07).

The constraints of each mode stand alone and source nothing. They hold the
clocks, case analysis, drive and load, derates, uncertainty and exceptions of
the block's own constraints, and every port delay counts from the clock pin of
one register of its domain (``-reference_pin``), the register nearest the mean
clock arrival at both corners. One file serves both corners, because the timer
finds that pin's arrival at the corner that it loads. With the final netlist
and SPEF they give sign-off's worst slack within 2% of the period in every
mode and corner.

Pins
----

Signal pins are on two edges. The east and south edges carry none.

=========  =========  ===============================  =================================
Edge       Layer      Ports, in order                  Place (um)
=========  =========  ===============================  =================================
north      Metal4     obs_data[0..31], obs_valid       x 665.3 to 818.9, above the obs FIFO
north      Metal4     clk_obs, clk_core, clk_ref       x 1,124.2, 1,133.8, 1,143.4
north      Metal4     ref_data[0..255], ref_valid      x 1,209.6 to 1,840.8, above the delay RAM
north      Metal4     cap_data[0..63], cap_valid,      x 1,994.4 to 2,150.4
                      cap_ready
west       Metal3     sw_chain, sw_settle, cfg_req,    y 779.1 down to 354.9
                      cfg_we, cfg_addr, cfg_wdata,
                      clk_cfg, cfg_ack, cfg_rdata,
                      the four resets, scan_en,
                      test_mode, scan_in, scan_out
=========  =========  ===============================  =================================

Buses run west to east on the north edge and north to south on the west edge,
bit 0 first. The reference pins keep the DFE's frozen order: chain 0 to 7,
I before Q, LSB first (plain bit order of ``ref_data``), and the eight valids
after the data. The LEF and the DEF hold every pin's exact shape.

Clocks
------

The four clocks (clk_core 137.5 MHz, clk_ref and clk_obs 122.88 MHz, clk_cfg
25 MHz) are asynchronous to each other and need no phase relation. Inside the
block each has its own tree. Insertion delay is the mean clock arrival at the
block's registers, measured from the clock pin:

=========  ================  ================
Clock      Slow (ns)         Fast (ns)
=========  ================  ================
clk_core   1.509             0.618
clk_ref    1.234             0.480
clk_obs    1.077             0.423
clk_cfg    0.443             0.189
=========  ================  ================

Port budgets count from that mean arrival. So that they hold, the chip's
registers on each interface must be clocked at the block's clock pin arrival
plus these figures (for clk_core 1.51 ns after the pin at the slow corner and
0.62 ns at the fast), or the chip must take the difference out of its side of
the budget. The SRAM clock pins are clocked 0.4 to 0.8 ns ahead of the
registers on their own paths, inside the block; the skew schedule lists every
offset.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4`` and every output sees 20 fF. Where
one figure is given, it is the maximum and the minimum is 0.

=======================================  ========  ===========================
Ports                                    Clock     Delay min / max (ns)
=======================================  ========  ===========================
ref_data, ref_valid                      clk_ref   0.3 / 3.7 in
obs_data, obs_valid                      clk_obs   0.0 / 4.1 in
cap_data, cap_valid (out), cap_ready     clk_core  0.0 / 3.3
cfg_req, cfg_we, cfg_addr, cfg_wdata     clk_cfg   0.0 / 16.0 in
cfg_ack, cfg_rdata                       clk_cfg   0.0 / 16.0 out
sw_chain, sw_settle                      clk_core  0.0 / 2.9 out
rst_*_n                                  none      max delay 7.0
scan_in, scan_out                        chain's   0.0 / 2.0 func, 10.0 shift
=======================================  ========  ===========================

Resets
------

Each reset is an asynchronous active-low input, synchronized in its own
domain, and must be held low for at least 4 cycles of its own clock, and for
at least 160 ns when it is released together with another. ``rst_core_n``
clears the register file, the sequencer, the valid and good bits and the
capture banks. ``rst_ref_n`` or ``rst_obs_n`` alone clears its write side and
restarts both stream memories, which marks every saved delay stale. With
CTRL bit 4 set, the active chain then sweeps its delay again at once and the
other chains at their next load (specification, Delay acquisition), about
17,000 pairs (140 us) each. ``rst_cfg_n`` clears the host side of the
register port only. What a reset does to a register access in flight is in
the interface document (Host access and core reset, Host access and
configuration reset) for release 1.2.

Scan
----

Eight chains, each in one clock domain, shift at 25 MHz with ``scan_en`` and
``test_mode`` at 1, and every clock at 40 ns. ``test_mode`` opens every clock
gate. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and the scan ports
are budgeted at 10 ns in shift against the chain's clock.

=========  ==========  ======
Chain      Clock       Flops
=========  ==========  ======
0 to 3     clk_core    1,062
4          clk_core    1,060
5          clk_ref     108
6          clk_obs     71
7          clk_cfg     124
=========  ==========  ======

A random pattern was shifted through every chain of the final netlist, with
the clock trees, hold buffers and ECO cells (``make scan-sim-final``).

Power
-----

The block's power pins are its TopMetal1 vertical straps, 4 um wide at a
50 um pitch, 45 for VDD and 45 for VSS. The chip's grid is expected to cross
them with TopMetal2 straps every 150 um, 315 feed points a rail, and the
block's static IR drop is measured from those points: 0.056% (0.67 mV) on the
worse rail. The requirement's 3% per rail is the chip's budget for this block,
so the chip's own grid down to these crossings may take the remaining 2.94%.

Timing margins
--------------

Sign-off times the block with the stock flow's copy of the cell Liberty, and
the flow with the kit's own copy, a later revision with larger pin
capacitances. The chip should time the block with the revision that it uses
for its own cells. Both views are positive:

=====================  =======================  =======================
Check                  Sign-off's Liberty       Kit's Liberty (flow)
=====================  =======================  =======================
setup, slow, func      +0.348 ns                +0.067 ns
hold, fast             +0.094 ns                +0.082 ns
=====================  =======================  =======================

Not run
-------

Density rules and metal fill are the chip's, and were not run on the block.
The kit's extra DRC rules, which sign-off leaves out of any run of a block
over 10,000 cells, were run on their own with ``make extra-drc``: none of
them fired on the run 06 layout (51 minutes on 4 cores) or on the released
layout of run 09 (48 minutes, every extra deck with 0 markers).
