Run 08: closure with the delay acquisition on the 2:1 die
=========================================================

Two things changed after run 06. The die became the frozen outline as fixed
numbers, exactly 2:1 on the placement grid (2,268 x 1,134 um, 300 rows by
4,725 sites, 2,571,912 um2 against the frozen 2,625,300 um2), and the RTL
gained the delay acquisition of review case S3 (specification, Delay
acquisition). Each layout below is a full ``make final`` on the build folder
of the working tree, judged on the flow's ECO report (the kit's Liberty
revision, extraction scaled as sign-off's) and, for the last one, on
sign-off's slack, clocks, electrical, routing, antenna, placement and IR
checks.

Cells
-----

Synthesis gives 57,492 cells and 1,290,617 um2 (with scan twins counted at
the floorplan) against 54,253 cells and 1,249,698 um2 at the freeze, so the
acquisition costs 3,239 cells: 2,348 in ``delay_sweep`` and the rest in the
LMS update, the tracker, the state store, the read window and flat
buffering. Placed, the block has 63,633 cells. Utilization at the floorplan is
54.91% on the fixed core, against 52.00% at the freeze (the core is 2.1%
smaller for the exact 2:1 and the cells 3.3% more). Sign-off counts 65,333
placed cells after the tree and the repairs, within its ceiling of 93,000
synthesized cells.

Setup
-----

On the new die with the frozen RTL the ECO left the flow's view at
+0.002 ns (sign-off's view +0.260 ns). The ECO's setup repair had a margin of
only 0.02 ns. A trial at 0.10 ns reached +0.072 ns for 1,650 um2 of cells, so
the ECO now repairs to 0.10 ns, which keeps the flow's view positive as
well as sign-off's.

With the acquisition the routed design first missed by 0.842 ns at the
route stage (register read mux, whose STATUS bits now come from the sweep
across the die), which the ECO mended, and after the ECO by 0.276 ns on the
tracker's loop update::

   u_aligner.u_tracker.integ_q7[0]/CLK   1.869 (launch clock)
   ... step clamp, delay clamp, then the sweep's two writes ...
   u_aligner.u_tracker.delay_out[12]/D   8.642 arrival, 8.365 required, -0.276

The sweep's two delay writes stood ahead of the loop's own, so the loop's
new delay passed five mux levels after a clamp that was formed in series.
The tracker now clamps each of the three step cases on its own, picks among
finished results, and gives the loop update the mux next to the register (it
never meets a sweep's write). The function is unchanged, and the bench passes
on it. The ECO then ended at +0.061 ns.

Clock schedule
--------------

The same runs failed ``make clock-report``::

   clock report: MISS u_obs_fifo.u_ram.u_macro/A_CLK offset 0.386 to 0.389 ns outside 0.40 to 0.80 ns at the slow corner

The obs FIFO's write clock had one trim cell. On estimated wires it hit its
aim, but on the detailed routes the pin came 0.11 ns late, and the ECO's
re-trim, which picks the cell nearest the aim, kept ``dlygate4sd3_1``
(+0.109 ns from the aim, outside the window) over ``dlygate4sd2_1``
(-0.18 ns from the aim, inside it). Three fixes went in together: a choice
inside the guarded window now wins over one nearer the aim outside it, the
tree stage adds a second trim cell when one leaves the pin more than 30 ps
off its aim (was 50), and the ECO measures every SRAM clock pin on the
extracted routes and trims once more any pin within 20 ps of an edge. The
write clock then came out at 0.678 to 0.683 ns.

==============================  ==========  ==========  ==========  ============
Layout                          ECO setup   ECO hold    Sign-off    Clock report
                                slow (ns)   fast (ns)   setup (ns)
==============================  ==========  ==========  ==========  ============
2:1 die, frozen RTL             +0.002      +0.075      +0.260      pass
with acquisition                -0.276      +0.076      not run     1 miss
tracker restructured            +0.061      +0.080      not run     1 miss
window-aware trims (final)      +0.067      +0.082      +0.348      pass
==============================  ==========  ==========  ==========  ============

Final layout
------------

Sign-off's checks on the last layout (not yet a whole run)::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       28 of 28 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.34795 hold_slack_ns=0.094337 ir_drop_pct=0.056

The clock report gives clk_core an insertion of 1.415 to 1.667 ns (mean
1.519 ns) and a skew of 0.252 ns at the slow corner, and the SRAM offsets lie
between 0.407 and 0.685 ns. The capture bank 0 clock keeps only 7 ps to the
0.40 ns edge. The ECO's re-trim found no cell that brings it earlier, since
every trim cell adds its delay after the tree net it hangs on, and it is left
as it is, inside the window. Hold buffers are 567 cells, 6,517 um2, 0.72%
of the standard-cell area.

Not run here: DRC and LVS, equivalence and the rest of the whole sign-off,
which the release run gives (run 09).
