Run 07: hand-off views and their read-back
==========================================

The views were built by ``make views`` on the routed build of commit 649da5d
(``build/eco/lestes_orx.odb`` after the ECO, with its SPEF and the GDS from
``make final``), in 3 min 28 s. No layout step ran again. The earlier views
had one functional model per corner, an abstract that blocked TopMetal1 over
the whole outline, and the constraints as copies that source the sign-off
helper. They now hold a model per mode and corner, an abstract with the power
straps open on TopMetal1, stand-alone constraints per mode and a skew schedule
that names launch and capture for each offset.

The reference figures come from a fresh ``signoff run --only timing`` on the
same build (27 minutes at ``-j 1``, ``SIGNOFF PARTIAL`` with 8 checks
passed), because the DEF that ``build/signoff-full`` had timed is not this
one (its input hash differs) and its slow-corner setup reads -0.223 ns. The
fresh run gives the figures of run 06::

   PASS  slack        36 of 36 items passed, 1114 s
   figures: period_ns=7.272 setup_slack_ns=0.32207 hold_slack_ns=0.090269 timed_endpoints=22334

For this run sign-off's figures were typed from each session's ``sta.tsv``,
which lists every endpoint's slack with its kind of check. ``make signoff``
now takes them from the report of the sign-off run on the same build
(``scripts/signoff_slack.py``), so the read-back runs after that run.

Slack from the written constraints
----------------------------------

``make views-check`` times the final netlist (``build/views/lestes_orx.v``)
with the view SPEF and each mode's written SDC in OpenSTA, and takes the worst
slack of each kind of check as sign-off groups them. It reads the library
copy that sign-off reads. With the kit's own copy, which the flow uses, func
setup at the slow corner reads +0.029 ns, 0.29 ns under sign-off's and
outside the tolerance, as the integration notes explain. The tolerance is 2%
of the period of clk_core in the mode (0.145 ns in func, 0.8 ns in shift).

=====  ======  ============  =============  ==============  ==========
Mode   Corner  Check         Sign-off (ns)  Read back (ns)  Difference
=====  ======  ============  =============  ==============  ==========
func   slow    setup         0.322          0.275           -0.047
func   slow    hold          0.199          0.206           +0.007
func   slow    output setup  1.470          1.452           -0.017
func   slow    output hold   0.452          0.457           +0.005
func   slow    recovery      3.292          3.243           -0.050
func   fast    setup         2.628          2.627           -0.001
func   fast    hold          0.090          0.088           -0.002
func   fast    output setup  2.957          2.953           -0.005
func   fast    output hold   0.154          0.154           +0.001
func   fast    recovery      5.684          5.671           -0.014
shift  slow    setup         3.774          3.754           -0.019
shift  slow    hold          0.199          0.206           +0.007
shift  slow    output setup  23.073         23.068          -0.005
shift  slow    output hold   0.452          0.457           +0.005
shift  slow    recovery      3.292          3.243           -0.050
shift  fast    setup         5.827          5.821           -0.006
shift  fast    hold          0.090          0.088           -0.002
shift  fast    output setup  23.501         23.500          -0.001
shift  fast    output hold   0.154          0.154           +0.001
shift  fast    recovery      5.684          5.671           -0.014
=====  ======  ============  =============  ==============  ==========

The largest differences are at the slow corner, where sign-off's own
extraction reads a little less capacitance than the flow's SPEF.

Timing models against the flat block
------------------------------------

Each model was instanced in a wrapper top whose ports pass straight through,
with the budgets of the specification's port table at the wrapper's ports, a
buf_4 driver and 20 fF at each of them and the same clocks. The budgets count
from the mean clock arrival at the registers, so at the wrapper each input
delay is moved by the insertion of the register that the constraints name,
late for ``-max`` and early for ``-min``. The flat block was timed with the
kit's libraries, as the models were written. Every port of the port table was
compared, setup and hold, 458 ports for each mode and corner, against a
tolerance of 2% of the period of the port's clock.

=====  ======  ======================  ======================
Mode   Corner  Largest setup diff      Largest hold diff
=====  ======  ======================  ======================
func   slow    0.052 ns (sw_out)       0.043 ns (sw_out)
func   fast    0.034 ns (cap_out)      0.025 ns (cap_out)
shift  slow    0.052 ns (sw_out)       0.043 ns (sw_out)
shift  fast    0.034 ns (cap_out)      0.025 ns (cap_out)
=====  ======  ======================  ======================

Inputs agree within 14 ps and outputs within 52 ps. Two lines of the
comparison at func slow (ports, flat and model worst slack, largest
difference at one port, tolerance)::

   func   slow    cap_out        setup      65      1.449       1.433          0.051         0.145
   func   slow    ref_in         setup     264      1.368       1.377          0.009         0.163

The abstract holds all 470 DEF pins with the same layer and rectangle, the
die outline as SIZE, Metal1 to Metal5 blocked over the outline, and TopMetal1
blocked in 271 rectangles that leave exactly the 90 power strap shapes open.
The GDS reads back in KLayout with one top cell on the die outline.

Reset and scan arcs
-------------------

After the release the models gained bounds for the resets and the scan
controls, on the release build and without any change to the layout or the
constraints. The model session takes back the block's hold waiver on the
resets, so each reset gets a ``hold_rising`` arc beside the ``setup_rising``
arc it had. Both are the recovery and removal checks of its synchronizer
against its own clock. The 7.0 ns wire bound never reaches the model: with
it taken back too, the func slow model came out the same to the last digit.
In shift the session frees scan_en and test_mode from the case analysis,
which gives scan_en setup and hold against all four clocks and test_mode
against clk_core. Every other arc of the shift models moved by 0.41 ps at
most (scan_out[6], slow), because scan_en is no longer a constant at the
flops, and the func models changed only at the resets (each compared with a
model written as before).

==============================  ==================  ==================================
Models                          Release 1.0         Now
==============================  ==================  ==================================
reset arcs, each model          setup               setup and hold
scan_en arcs, shift             none                setup and hold, four clocks
test_mode arcs, shift           none                setup and hold, clk_core
ports compared, func / shift    458 / 458           462 / 467 (scan_en four times)
==============================  ==================  ==================================

In the comparison the resets are timed in both views as a release from a
register of their own clock, the flat block without its wire bound and waiver,
and in shift scan_en and test_mode from each clock that they reach, all with
no budget. ``make views`` took 2 min 1 s for the four models, and
``make views-check views-check-bad`` 6 min 2 s against a sign-off slack run
on the same build (setup +0.348 ns, hold +0.094 ns). The resets agree within
14 ps and scan_en and test_mode within 57 ps::

   func   slow    reset_core     hold        1      0.173       0.168          0.006         0.145
   shift  slow    scan_en_obs    hold        1      3.474       3.531          0.057         0.800
   boundary check: PASS, 3716 port checks within 2.0% of the period

Checks of the checks
--------------------

``make views-check-bad`` breaks one view for each check, and passes only when
each check fails with the expected message: the clk_core setup uncertainty
raised to 0.62 ns in the func constraints (setup at func slow then differs),
a slack log without its hold line (a missing figure), a slack line that
cannot be parsed, a func slow model without the setup arc of ``ref_data[5]``
(caught by the arc check and by the boundary comparison), the same model
without the hold arc of ``rst_core_n`` (caught by both), a shift slow model
without the setup arc of ``scan_en`` against clk_ref (caught by the arc
check), and an abstract without the pin ``cfg_ack``. The changed uncertainty,
for example, gives::

   slack check: FAIL func slow setup: read back -0.125 ns against sign-off's 0.322 ns, -0.447 ns where 0.145 ns is allowed

``make views-check`` takes 6 min 50 s from fresh views (the flat port runs
take about a minute each) and ``make views-check-bad`` 33 s.

Not compared
------------

The 7.0 ns bound on the reset wires has no form in Liberty, so it is checked
by sign-off in the block alone. scan_en and test_mode have no arcs in the func
models, where they are held at 0. The routed database copy and
the netlist with supply pins were not read back by a tool, and the skew
schedule is a reformatting of the clock report of run 06.
