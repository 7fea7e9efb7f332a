Lestes-ORX runs
===============

One row for each run of the flow that decided something. Slack is the slow
corner's worst setup slack of clk_core in ns (func mode, 5% derate, 220 ps
uncertainty), with ideal clocks before the clock tree. Hold is the worst hold
slack over all clocks. Area is the standard-cell area in um2.

=====  ==========  =======  ===================  ======  =====  ======  ========  =====  ========
Run    Date        EQ_TAPS  Stage reached        WNS     TNS    Hold    Overflow  DRC    Area
=====  ==========  =======  ===================  ======  =====  ======  ========  =====  ========
01     2026-12-23  2, 3, 4  synthesis            see 01  --     --      --        --     see 01
02     2026-12-23  2        detailed placement   +0.354  0.000  -0.715  --        --     759,842
03     2026-12-23  2, 3     model only           --      --     --      --        --     --
04     2026-12-23  3        detailed placement   +0.615  0.000  -0.724  --        --     834,972
05     2026-12-23  3        ECO, GDS, sign-off   -0.223  -0.69  +0.066  0         0      857,179
06     2026-12-23  3        ECO, GDS, sign-off   +0.322  0.000  +0.090  0         0      863,526
07     2026-12-23  3        hand-off views       +0.322  0.000  +0.090  0         0      863,526
08     2026-12-23  3        ECO, GDS, partial    +0.348  0.000  +0.094  0         --     910,067
09     2026-12-23  3        ECO, GDS, sign-off   +0.348  0.000  +0.094  0         0      910,067
10     2026-12-23  3        release run          +0.348  0.000  +0.094  0         0      910,067
11     2026-12-23  3        ECO 1, partial       -0.533  --     +0.094  --        0      --
12     2026-12-23  3        ECO 1, sign-off      +0.348  0.000  +0.094  0         0      910,143
13     2026-12-23  3        release run, both    +0.348  0.000  +0.094  0         0      see 13
14     2026-12-24  3        ECO 2, sign-off      +0.269  0.000  +0.094  0         0      910,558
15     2026-12-24  3        release run, all 3   +0.269  0.000  +0.094  0         0      see 15
16     2026-12-24  3        1.x rebuilt, equal   --      --      --      --        --     --
17     2026-12-24  3        2.0 power trials     see 17  --      --      --        --     see 17
18a    2026-12-24  3        2.0, clock miss      +0.023  0.000  +0.075  0         --     928,127
18     2026-12-24  3        2.0, sign-off        +0.223  0.000  +0.090  0         0      922,840
19     2026-12-24  3        release run, all 4   +0.223  0.000  +0.090  0         0      see 19
20     2026-12-24  3        2.1, equiv open      +0.223  0.000  +0.090  0         0      922,840
21     2026-12-24  3        release run, all 5   +0.223  0.000  +0.090  0         0      see 21
22     2026-12-25  3        2.1, equiv stand-in  +0.223  0.000  +0.090  0         0      922,840
23     2026-12-25  3        release run, all 5   +0.223  0.000  +0.090  0         0      see 23
24a    2026-12-25  3        3.0 before, 2.1 RTL  -0.533  -104   +0.247  --        0      --
24e    2026-12-25  3        3.0, routed ECO      +0.108  0.000  +0.085  30        0      956,630
24g    2026-12-25  3        3.0, routed ECO      +0.105  0.000  +0.090  53        0      949,534
25     2026-12-25  3        3.0, sign-off        +0.342  0.000  +0.079  53        0      949,534
26     2026-12-25  3        release run 1.0-3.0  +0.342  0.000  +0.079  53        0      see 26
27     2026-12-26  3        release run, all 6   +0.342  0.000  +0.079  53        0      see 27
28a    2026-12-26  3        3.0 mended, skew     +0.115  0.000  +0.085  --        0      957,902
28b    2026-12-26  3        3.0 mended, routed   +0.087  0.000  +0.087  654       0      954,803
28     2026-12-26  3        3.0, release run     +0.293  0.000  +0.093  654       0      954,803
29a    2026-12-26  3        3.0 window, offset   +0.097  0.000  +0.087  343       0      946,257
29b    2026-12-26  3        3.0 window, routed   +0.097  0.000  +0.087  343       0      946,264
29     2026-12-26  3        3.0, release run     +0.352  0.000  +0.082  343       0      946,264
=====  ==========  =======  ===================  ======  =====  ======  ========  =====  ========

From run 05 on, the figures are sign-off's, on extracted parasitics, and the
overflow is global route's count of tracks beyond real capacity. Hold before
the clock tree is not meaningful (ideal clocks into SRAM pins), and
is listed only to show it is repaired later. Run 18a's figures are the flow's
own, in the kit's Liberty, since its clock report failed before sign-off, and
so are runs 24a to 24g's (release 3.0's layouts at 6.510 ns, run record 24)
and runs 28a, 28b, 29a and 29b's (run records 28 and 29), whose slack is
clk_core's after the routed ECO.

Records
-------

.. toctree::

   01_first_synthesis
   03_tracker_rounding
   04_placement
   05_first_signoff
   06_signoff_pass
   06_skew_schedule
   07_views
   08_acquisition_closure
   09_signoff_record
   10_release
   11_eco1
   12_eco1_signoff
   13_release
   14_eco2
   15_release
   16_sources
   17_power_plan
   18_r2_signoff
   19_release
   20_eco3
   21_release
   22_equiv_stand_in
   23_release
   24_r3_closure
   25_r3_signoff
   26_release
   27_release
   28_r3_relaid
   29_r3_window
