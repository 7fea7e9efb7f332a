Lestes-ORX integration notes
============================

Lestes-ORX is delivered as one flat hard block, ``lestes_orx``, placed and
routed on Metal1 to Metal5 with its power grid up to TopMetal1. TopMetal2 is
left free for the chip. This page is for the chip team. The port behaviour is
in the Lestes-ORX interface document and the function in the Lestes-ORX
specification.

Views
-----

``make views`` writes the hand-off set into ``build/views/`` from the routed
database after the ECO, and ``make signoff`` builds it too.

==============================  ==================================================
View                            File in build/views/
==============================  ==================================================
routed database, DEF            ``lestes_orx.odb``, ``lestes_orx.def``
GDS                             ``lestes_orx.gds``, the file that sign-off reads
abstract                        ``lestes_orx.lef``
timing models                   ``lestes_orx_MODE_CORNER.lib``, for func and shift
                                at slow and fast
netlist                         ``lestes_orx.v``, and ``lestes_orx_pg.v`` with
                                supply pins
parasitics                      ``lestes_orx_slow.spef``, ``lestes_orx_fast.spef``
constraints                     ``constraints/lestes_orx_func.sdc``,
                                ``constraints/lestes_orx_shift.sdc``
skew schedule                   ``skew_schedule.rst``, ``skew_schedule.csv``
==============================  ==================================================

The abstract blocks Metal1 to Metal5 over the whole outline. TopMetal1 is
blocked everywhere except on the power pins, which are the VDD and VSS straps,
so the chip can drop TopVia2 onto them from its TopMetal2 grid. The signal
pins are as drawn, on Metal4 at the north edge and on Metal3 at the west edge.

Each timing model is written in a session with only its own corner loaded,
because with both corners loaded the fast model would take the slow
clock-to-output and hide hold misses at the chip level. The models are written
without ``set_driving_cell``, so the chip adds its own drivers. They leave out
the crossing exceptions, which only makes a port path into another domain
stricter than in the block. Every data input has setup and hold arcs against
its own clock, every output a clock-to-output arc, and each clock pin
carries ``min_clock_tree_path`` and ``max_clock_tree_path`` tables. Those
tables do not give the register insertion that the budgets count from (for
clk_core at the slow corner they read 0.78 and 1.61 ns at zero input slew,
where the registers are clocked at 1.45 to 1.76 ns, 1.56 ns on average), so
the register insertion is given in each constraints file, beside its port
delays.
The resets have only a ``setup_rising`` arc against their own clock. The
block's 7.0 ns bound on the reset wires (``set_max_delay
-ignore_clock_latency``) is not in the models, so the chip must keep that bound
in its own constraints. scan_en and test_mode have no arcs, because case
analysis holds them constant in both modes.

The constraints of each mode stand alone. They hold the clocks, case
analysis, drive and load, derates, uncertainty and exceptions of the block's
own constraints, and every port delay counts from the clock pin of one
register of its domain (``-reference_pin``), the register nearest the mean
clock arrival at both corners. One file serves both corners, because the
timer finds that pin's arrival at the corner that it loads. Sign-off chooses
its reference register at each corner alone, which moves a port slack by a
few picoseconds at most.

Clocks and resets
-----------------

The four clocks (clk_core, clk_ref, clk_obs, clk_cfg) are asynchronous to
each other and need no phase relation. Each reset is an asynchronous
active-low input, synchronized inside the block, and is held low for at least
4 cycles of its own clock (160 ns when several are released together). A
reset of one domain alone restarts the stream memories, as the specification
describes under Resets alone.

Port budgets count from the mean clock arrival at the block's registers, so
the chip's clock tree must deliver each clock to the block's clock pin with
the latency that the block's insertion delay implies. The block's own
insertion delay is given in the README's table.

Power
-----

The block's power pins are its TopMetal1 vertical straps (VDD and VSS). The
chip's grid is expected to cross them with TopMetal2 straps every 150 um, and
the block's static IR-drop figure is measured from feed points at those
crossings. The requirement's 3% per rail is the chip's budget for this block.
The chip must add the drop of its own TopMetal2 grid to the block's figure.

Timing margins
--------------

Sign-off times the block with the stock flow's copy of the cell Liberty, and
our flow with the kit's own copy, a later revision with larger pin
capacitances. On the signed-off layout (run 06) the slow-corner setup slack is
+0.322 ns in sign-off's view and +0.029 ns in the flow's, whose extraction also
reads a little more capacitance. The block therefore meets timing in both
views, and the chip should time it with the kit's revision if it uses that one
for its own cells. Fast-corner hold is +0.090 ns at sign-off and +0.064 ns in
the flow.
