Run 06: closure against sign-off's extraction, and the first SIGNOFF PASS
=========================================================================

Run 05 missed setup by 0.223 ns at the slow corner, while our own reports
said +0.128 ns. Three changes followed:

- The RTL registers the datapath's ``quiet`` term and the dwell-quality
  compare (commit "Register quiet and the dwell-quality compare"), which took
  the worst path's logic off the long wire.
- The flow extracts with the kit's rules and scales the capacitance by 1.12
  at the slow corner and 0.88 at the fast one, which is how sign-off builds
  its corners, so the ECO repairs what sign-off sees.
- Every switching port gets a buffer at its pin, placement holds every net to
  1 ns of slew, and the ECO buffers each SRAM input still near its 0.595 ns
  limit.

Two intermediate rounds still failed electrical checks (an SRAM data pin at
0.649 ns and then 0.725 ns of slew behind an ``o21ai_1``, and three reset
ports without a buffer). The third round passed. It was then rebuilt from a
clean checkout of commit "Extraction scaled as sign-off's, port buffers, slew
margins" with ``make final`` and the project's own checks (8 min 48 s), and
the whole sign-off ran on that build with ``--record`` (22 minutes at
``-j 10``)::

   PASS  crossings    6 of 6 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 453 s
   PASS  slack        36 of 36 items passed, 456 s
   PASS  power        6 of 6 items passed, 738 s
   PASS  routing      6 of 6 items passed, 821 s
   PASS  lvs          12 of 12 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1325 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS lestes_orx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ===========  ===========
Figure                              Run 05       Run 06
==================================  ===========  ===========
setup, func, slow (ns)              -0.223       +0.322
setup, shift, slow (ns)             +2.812       +3.292
hold, fast, both modes (ns)         +0.066       +0.090
bare switching ports                429          0
pins over max capacitance           1            0
placed cells                        61,313       61,910
standard-cell area (um2)            857,179      863,526
IR drop                             0.043%       0.049%
power (mW)                          37.9         37.4
==================================  ===========  ===========

The project's own checks on the same build passed: the skew schedule (every
SRAM offset 0.427 to 0.673 ns at the slow corner, register skew at most
0.315 ns, insertion at most 1.761 ns), hold buffers 0.79% of cell area, the
equivalence proof of the placed netlist, the scan flush of all eight chains
and the four-state reset simulation of the RTL and the synthesized netlist.

Our flow's last report still reads setup 0.1 to 0.39 ns worse than sign-off's
on the same database. With sign-off's own Liberty and parasitics loaded the
two timers agree to 0.2 ps, so the gap is in the inputs: sign-off reads the
stock flow's copy of the cell Liberty, an older revision with smaller pin
capacitances than the kit's copy that the flow reads, and the layout tool's
extractor reads somewhat more capacitance than the one sign-off runs. The
flow therefore errs on the safe side. Not run: the kit's extra DRC rules and
the density rules, which sign-off leaves to a release.
