Run 20: ECO 3, release 2.1 in metal only
========================================

Release 2.0 passed a request again when the host still held ``cfg_req`` as
``rst_cfg_n`` rose (design review E17), so a SWITCH write that had run before
the reset ran twice and skipped a chain. Releases 1.2 and 2.0 left it to the
host to drop its request in that reset. A host bridge reset apart from the
block breaks that rule, so release 2.1 fixes it in the block, from the spare
cells of 2.0 and in metal only.

The decision
------------

The port's pin registers were cleared by ``rst_cfg``, so nothing saw
``cfg_req`` during the reset, and a host that held a passed write and one
that dropped it in the reset and repeated it in the first cycle after gave
the port the same inputs. The fix takes two registers out of the host side's
reset:

- ``req_q``, the register that samples ``cfg_req``, now samples it at every
  rising clk_cfg edge, in the reset too;
- ``request_passed``, new, is set one edge after ``command_req`` rises and
  stays set while ``req_q`` is high:
  ``request_passed <= req_q && (request_passed || command_req)``.

A pass with ``request_passed`` set leaves ``command_req`` low and only sets
``waiting``, so the existing path for a dropped access acknowledges the held
request with ``cfg_rdata`` 0 once the core is idle. The specification
(Register port and resets) gives each case, the earliest pass after the reset
(fifth clk_cfg edge) and the power-up outcome.

No logic can give a known outcome for a request held high from power-up
through both resets and still serve a bridge that raises its next request
inside an overlap of both resets: the port has no power-on signal that tells
the two apart. The record therefore has no reset at all, a random start
gives one of two stated outcomes, and the four-state reset simulation holds
``cfg_req`` low at power-up (review E25).

Count against the spares. The logic is one clk_cfg flop and four gates, all
in cluster 39, 26 um from ``waiting`` and 13 to 23 um from ``command_req`` and
``cfg_ack``. No new crossing: every input of the new logic is a clk_cfg
register or the clk_cfg input ``cfg_req``.

============================  =======================  ======================================
Function                      Spare cell               Pins
============================  =======================  ======================================
constant 1                    ``spare_39_inv0``        A on the cluster's low tie
``request_passed``            ``spare_39_flop0``       CLK clknet_leaf_9_clk_cfg (ungated,
                                                       3 sinks before), RESET_B the constant
                                                       1, SE via the buffer, SI cfg_ack
next state, inverted          ``spare_39_oai21``       A1 request_passed, A2 command_req,
                                                       B1 req_q
next state                    ``spare_39_inv1``        A the o21ai
pass term                     ``spare_39_mux2``        S request_passed, A0 the pass term,
                                                       A1 the constant 1
scan enable                   ``spare_39_buf``         A scan_en_buffer_0_257_net
============================  =======================  ======================================

Four inputs of 2.0's cells are rewired: command_req's a21oi takes the mux's
pass term, the and2 in front of ``req_q`` takes ``cfg_req`` on both inputs in
place of ``!rst_cfg`` (so the pin's path keeps its delay), and
``command_wdata[13]``, the flop after ``cfg_ack`` on chain 7, takes its scan
input from the new flop and its scan enable from the cluster's buffer, which
takes one load off a scan_en buffer at its fanout limit of 8.

The review
----------

A reviewer with no part in the decision worked the resets, the passing edge,
the bridge, back-to-back accesses, random and unknown start states and scan in
a small simulation of the port with both synchronizers and a core model,
with the reset's fall stepped by 1 ns over a whole transfer. It found one
serious fault in the first plan, which set the record from ``waiting``: a
configuration reset asserts at once, so at the passing edge it can reach
``command_req`` and ``waiting`` on different sides of the edge, and the core
then runs a write whose record stays clear (E24). The record now follows
``command_req``, which frees the nand2 that the first plan used. The other
findings are rows E25 to E29 of the design review, each folded into the
specification.

The cases
---------

Eight cases, written from the specification by a writer who did not write the
RTL change, join the same twelve runs (the workload stays alone in the first).
The host reset falls in each clk_cfg cycle of a transfer, at 2, 20 and 38 ns
into the cycle; every run is counted at the ports (acknowledges, read data,
switches on ``sw_chain``, DWELL read-backs, tap RAM words).

======================  ==================================================  ===========================================
Case                    What it holds                                       On release 2.0
======================  ==================================================  ===========================================
``port_held_write``     DWELL write and STATE_CMD held through the reset    passes (a DWELL write run twice is not seen)
``port_held_read``      read held through the reset                         fails: a read passed before the reset
                                                                            returned 5a5a5, not 0 (passed again)
``port_held_switch``    E17: SWITCH write held, in each cycle               fails: 2 switches for one SWITCH write
``port_held_core``      ``rst_core_n`` falling from 3 cycles before to 11   fails: the STATE_CMD ran before the core
                        after ``rst_cfg_n``, both orders                    reset and again after it
``port_repeat``         drop in the reset, same write in the first cycle    passes
                        after, and low for exactly one edge
``port_bridge``         next access raised inside the reset                 passes
``port_power_up``       power-up, request low                               passes
``port_power_up_held``  power-up, request held, random start                passes (either stated outcome)
======================  ==================================================  ===========================================

All eight pass on 2.1, in the simulator and in sign-off's bench run. Every
earlier case file regenerates unchanged. The fault of the configuration
(``tests/faults/eco3_pass_again.patch``) puts 2.0's pass condition back into
the patched RTL, and the bench must fail on it.

The edits and the route
-----------------------

``eco/eco3_edits.tcl`` holds 23 edits with two commands, ``eco_connect`` (an
input pin moves) and ``eco_drive`` (a spare cell's output drives a net that
nothing drives). ``make eco3-edits`` applies them to 2.0's netlist, names
``request_passed`` by ``spare_39_flop0`` (``eco/eco3_registers.txt``), and
compares every register input with a synthesis of the patched RTL: 13,665
endpoints, none differs, no gate left without loads. Without the rewire of
command_req's a21oi it fails on ``u_cfg_port.command_req/D``
(``make eco3-edits-bad``).

``flow/metal_eco.tcl`` reads 2.0's routed database, applies the edits, takes
the wires off the 17 nets whose pins changed and routes them again
incrementally. It adds, removes, moves and resizes nothing, and stops if any
cell of the start changed. The first try capped the detailed router at
Metal4 to keep Metal5, and the router then took up 4,401 nets that have wire
on Metal5; it was stopped. With Metal5 as the top layer and guides on Metal2
to Metal4, 18 nets changed, the 17 and the low tie of cluster 20, a
neighbour that the router moved, with 0 violations and 0 antenna
violations. Two of the nets, ``cfg_req``'s and ``req_q``'s, ran on Metal5 in
2.0 and do again, so Metal5 and Via4 are not held by [frozen].

.. image:: 20_eco_area.png
   :width: 800

The picture (``make eco3-picture``, on this run's database) shows the port's
area, x 1,020 to 1,420 um and y 640 to 780 um: the 14 nets that the edits name
or that join the six spare cells in use, in green over the cells, with
cluster 39's cells in yellow at the lower right and ``req_q`` at the west end.

Worst paths by sign-off, release 2.0 (run 19) and 2.1 (this run), which are the
same paths in both:

=====  ======  =====  ========  ========  ==========================================================================
Mode   Corner  Check  2.0       2.1       Path (2.0)
=====  ======  =====  ========  ========  ==========================================================================
func   slow    setup  +0.223    +0.223    u_rst_core.stages[1] to u_aligner.u_residual.y_step4[5]
func   slow    hold   +0.283    +0.283    u_aligner.u_sweep.step_pairs[0] to u_aligner.u_sweep.best_delay[2]
func   fast    setup  +2.784    +2.784    cap_ready to clockgate$_199
func   fast    hold   +0.090    +0.090    obs_data[2] to u_obs_fifo.sample[2]
shift  slow    setup  +3.372    +3.372    rst_ref_n to u_rst_ref.stages[1]
shift  slow    hold   +0.284    +0.284    u_aligner.u_sweep.step_pairs[0] to u_aligner.u_sweep.best_delay[2]
shift  fast    setup  +5.716    +5.716    rst_core_n to u_rst_core.stages[1]
shift  fast    hold   +0.090    +0.090    obs_data[2] to u_obs_fifo.sample[2]
=====  ======  =====  ========  ========  ==========================================================================

Through the new cells (the stage's own timing, kit Liberty, extracted): setup
+37.5 ns from ``req_q`` to ``command_req`` at slow, hold +0.165 ns on the scan
path from ``spare_39_flop0`` to ``command_wdata[13]`` and +0.189 ns from
``cfg_ack`` to the new flop.

Sign-off
--------

Sign-off ran with ``--record`` on commit af77337 (``signoff run
signoff/lestes_orx_eco3.toml --record``) and wrote the record: 30 checks
passed and one failed, so release 2.1 is not signed off.

::

   PASS  frozen       9 of 9 items passed, 357 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  bench        18 of 18 items passed, 496 s
   PASS  slack        36 of 36 items passed, 519 s
   ERROR equiv        5 of 6 items passed, 872 s
         error registers: 76 of 5612 registers' next states are undecided:
         u_aligner.u_equalizer.im_low_q1[0][10], ... and 71 more
   PASS  rtl          7 of 7 items passed, 1254 s
         note: not a full proof: 641 of 18952 compare points rest on 20000 random cycles
   PASS  lvs, drc, gatesim, ir, mutants, coverage, crossings, power, goals (9 of 9), faults (1 of 1)
   SIGNOFF FAIL lestes_orx-eco3 (not signed off): 30 passed; failed: equiv

==========================  =============  =============
Figure                      2.0 (run 19)   2.1 (run 20)
==========================  =============  =============
setup, func slow            +0.223 ns      +0.223 ns
hold, func fast             +0.090 ns      +0.090 ns
setup, shift slow           +3.372 ns      +3.372 ns
power, workload             27.146 mW      27.148 mW
cell area                   922,840 um2    922,840 um2
cells added, removed,       --             0, 0, 0, 0
moved, resized
nets rerouted               --             18 (goal 30)
IR drop                     0.031%         0.031%
coverage, mutants           97.2%, 96.7%   as 2.0
==========================  =============  =============

The equivalence check compares the final netlist with a new synthesis of the
patched RTL, register by register. Synthesis is repeatable (2.0's RTL gives
2.0's netlist byte for byte), but the patch of the register port changes how
it maps the equalizer's multipliers, so 76 product registers
(``im_low_q1``, ``im_high_q1`` and their like) have next-state cones that are
built differently in the layout, which comes from 2.0's synthesis, and in the
new synthesis, and the check's SAT budget leaves them undecided. The rtl
check, which compares the same final netlist with the patched RTL, passes on
the same terms as 2.0's. The edit check found no register input that differs
in 2 x 16,384 random words. The miss is listed in ``tb/pending``. The
next attempt synthesizes the patched register port alone and puts it into
2.0's synthesized netlist in place of the old one, so that every other cone
keeps 2.0's structure.

Own checks on the ECO database, with their bad cases:

- floorplan and scan: every check passes; 131 unused spare flops off the
  chains and ``spare_39_flop0`` on chain 7 (125 flops). With the flop taken
  off its chain the check fails on ``1 scan flops in no chain, such as
  spare_39_flop0``, alone;
- spare cells: 66 clusters, 990 cells, 6 in use, every other tied and
  unloaded, the farthest cell 139 um from an unused one; the bad case finds
  its four planted faults;
- clock report: clk_cfg 125 registers, insertion 1.013 / 1.031 / 1.052 ns,
  skew 0.039 ns at slow; every domain and SRAM offset as 2.0's; its bad case
  fails as expected; hold buffers 0.84%, as 2.0's;
- scan flush of the final netlist: all eight chains, chain 7 with 125 flops;
  the short-chain case fails on chain 6 alone;
- four-state reset simulation on the patched RTL, its synthesis and the final
  netlist with the spare flop (``make reset-sim-final``), with ``cfg_req`` low
  at power-up: PASS; the bad case finds ``cfg_ack`` unknown;
- mask comparison against 2.0's GDS (``make masks-check``): the device layers
  and the contacts are equal; Metal1 (48 shapes, 3.4 um2, via landings and
  pin access of the rerouted nets), Metal2 to Metal5 and Via1 to Via4 differ,
  inside x 11 to 1,403 um and y 656 to 762 um but for a few Via1 shapes of
  cluster 20's tie (down to y 292 um, out to x 1,986 um); TopVia1, TopMetal1
  and every pin and text layer are equal. A cell moved by 1 um fails on nine base
  layers;
- views: the four timing models hold every arc of the port table, the abstract
  keeps 2.0's 470 pins, 90 supply shapes and outline, and the models differ
  from 2.0's only in the cfg inputs' hold arc, by 9 ps at slow
  (``runs/20_timing_models.txt``).

Not run here
------------

The release run of all five configurations from a clean checkout, with the
build comparison of 1.0 to 2.0 against a build of 2ef1c3d, is the next run.
The layers that a metal-only change must keep were taken as the device layers
and the contacts, the first vias. Metal1 carries the router's via landings and
is listed as changed; held to Metal1 too, the mask comparison would fail on its
48 shapes.
