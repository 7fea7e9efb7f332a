Run 04: placement at three taps
===============================

``make place`` on the three-tap netlist: floorplan at 52.00% utilization
(core 2,256.96 x 1,130.22 um, die 2,277.12 x 1,152.9 um), scan flops swapped,
pins and grid, global placement, eight chains stitched by location, port
buffers, repair of slew and capacitance, and detailed placement. The figures
below are from the placement of the run 06 build, with ideal clocks at the
slow corner, scan flops and clock gates in, 5% derate and 220 ps setup
uncertainty::

   place: clk_core worst setup slack 0.367 ns, hold -0.725 ns
   place: clk_ref worst setup slack 2.109 ns, hold -0.584 ns
   place: clk_obs worst setup slack 2.504 ns, hold -0.610 ns
   place: clk_cfg worst setup slack 23.040 ns, hold 0.394 ns
   place: total negative setup slack 0.000 ns
   place: 60404 cells, 841511 um2 of cells, core 2256.96 x 1130.22 um

   max_delay/setup group clk_core
   u_aligner.u_equalizer.re_low_q1[1][19]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    6.68    6.31    0.37 (MET)

Setup is met with ideal clocks in every domain, well inside 5% of the period
(0.36 ns on clk_core). Hold is negative only into the SRAM pins, which the
clock tree's 0.5 ns advance and the repair after it resolve (run 06).

The chains have 995, 995, 995, 995 and 994 flops on clk_core, 108 on clk_ref,
71 on clk_obs and 124 on clk_cfg. The placed layout:

.. image:: 04_placed.png
