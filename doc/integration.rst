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
and ECO'd database, and ``make signoff`` builds it too. The timing models are
written one corner a session, each with only its own corner's Liberty and
parasitics loaded, from the functional SDC without the ``set_driving_cell``
line. A session with several corners loaded would give the fast view the slow
corner's clock-to-output and hide hold misses at the chip level.

============================  ==========================================
View                          File in build/views/
============================  ==========================================
GDS                           ``lestes_orx.gds``
abstract                      ``lestes_orx.lef``
timing models, slow and fast  ``lestes_orx_slow.lib``, ``lestes_orx_fast.lib``
netlist                       ``lestes_orx.v``
parasitics                    ``lestes_orx_slow.spef``, ``lestes_orx_fast.spef``
routed DEF                    ``lestes_orx.def``
constraints, by mode          ``constraints/func.sdc``, ``shift.sdc``, ``common.sdc``
skew schedule                 ``skew_schedule.rst``, ``skew_schedule.csv``
============================  ==========================================

The models cover the func mode. Under its case analysis scan_en and test_mode
have no arcs, so the chip times shift mode from the netlist and parasitics.
The models leave out the crossing exceptions, which only makes a port path
into another domain stricter than in the block. The clock-to-output figures
include the block's clock insertion (cap_data[0] at 3.26 ns slow and 1.23 ns
fast, of which about 1.6 ns and 0.6 ns are insertion). The constraints source
the sign-off helper from ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
so the chip team replaces that line with its own clock references.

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
