Run 01: first synthesis and the tap count
=========================================

The first synthesis of the full RTL at the slow corner, with the technology
LEF for wire estimates and registers kept by name, gave these counts:

=======  ======  =========  ==========================
EQ_TAPS  Cells   Registers  Placed cells (run 02, 04)
=======  ======  =========  ==========================
2        48,283  --         53,300
3        53,540  5,275      59,588
4        59,043  --         --
=======  ======  =========  ==========================

The datapath alone is about 44,000 cells at three taps. Most of it is the 34
multipliers (eight in the fractional-delay filter, twelve in the equalizer,
four in the LMS update, six in the tracker and four for the dwell-quality
sums). An IHP multiplier of 16 x 12 bits maps to about 1,000 cells, because
the library has no compound full-adder cell that synthesis uses for it.

Two taps come nearest the planned 31,000 cells, and run 02 placed that
netlist. Run 03 then showed that the tracker does not hold the delay at two
taps, so the block is built with the planned three (run 04). Placed, it has
59,588 cells against the planned 31,000. Sign-off holds the synthesized cell
count to 1.5 times the limits' cells setting of 62,000, so the ceiling is
93,000 synthesized cells, and the count lies well within it. No multiplier was
removed to meet the figure. The delay acquisition, added after the freeze for
review case S3, brings synthesis from 54,253 to 57,492 cells (+3,239, run 08).
