Lestes-ORX integration notes
============================

Lestes-ORX is delivered as one flat hard block, ``lestes_orx``, placed and
routed on Metal1 to Metal5 with its power grid up to TopMetal1. TopMetal2 is
left free for the chip. This page is for the chip team. The port behaviour is
in the Lestes-ORX interface document and the function in the Lestes-ORX
specification.

Views
-----

``make`` builds every view from the repository. The views come from the last
routed database of the flow, so they carry the same figures as the README's
table.

==========================  ===================================  ==============================
View                        Built file                           Made by
==========================  ===================================  ==============================
gate-level netlist          ``build/final/lestes_orx.v``         routing stage
routed database, DEF        ``build/final/lestes_orx.odb/.def``  routing stage
parasitics                  ``build/final/lestes_orx.spef``      routing stage
GDS                         ``build/final/lestes_orx.gds``       ``make gds``
constraints, by mode        ``constraints/func.sdc``,            committed
                            ``constraints/shift.sdc``
skew schedule               ``build/final/skew_schedule.csv``    ``make clock-report``
==========================  ===================================  ==============================

The abstract (LEF) and the timing models at the slow and fast corners are not
built yet. They will be written one corner a session, from an SDC without the
``set_driving_cell`` lines, because a session with several corners loaded
gives the fast view the slow corner's clock-to-output and hides hold misses at
the chip level.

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
