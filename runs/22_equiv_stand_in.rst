Run 22: release 2.1's equivalence item, two more syntheses and a stand-in proof
===============================================================================

Runs 20 and 21 left sign-off's equivalence check of release 2.1 open: 75 of
5,612 registers undecided in the committed flow, all bits of the equalizer's
low products ``re_low_q1`` and ``im_low_q1`` of taps 0 and 1. This run tries
two more syntheses of the patched RTL, tries the project's equivalence tools on
the same registers, and then proves them by an exhaustive run of their logic.
Its result moves the item to a 'tool:' row of ``tb/pending`` with that proof as
its stand-in. The scratch runs below were made on the work tree's build of
commit 85c6354, whose 2.1 layout is the one of runs 20 and 21.

Two more syntheses
------------------

Run 21's second try had synthesis follow 2.0's operator choices, and 120 of
132 operators were built as in 2.0. The choices files of 2.0 and of that run
show why the other 12 were not: their keys changed, while their shapes did not.
The 12 new keys and the 12 keys of 2.0's file that the new run did not use
pair up by shape (the numbers of inputs, outputs and forms), 7 of the pairs
also with equal input times. The four low products of the equalizer differ in
one more way: by the times that the files give, eight of their 40 inputs come
at 1.19 ns in the new run against 0.42 ns in 2.0's, and the new run lists them
last, so their operands stand in another order.

=====  ==============================================================  ==========  ==========
Try    Synthesis of the patched RTL (scratch, not kept)                Undecided   Equiv time
=====  ==============================================================  ==========  ==========
4      as try 2, with 2.0's lines given to the 12 moved keys, paired   74          696 s
       by shape and input times: 132 of 132 operators follow the file
5      as 4, with the input times and forms of the four low products   76          702 s
       turned to the new order of their operands
=====  ==============================================================  ==========  ==========

Both ran sign-off's equivalence check alone (``--only equiv``) on a scratch
copy of the configuration that named the scratch netlist as ``files.synth``.
So even with every operator built from 2.0's file, the products do not come
out in 2.0's form: what lies around them is built anew, and their times and
operand order with it. The committed flow stays that of try 2.

The equivalence tools on the same registers
-------------------------------------------

The project's own equivalence tools were then given the same question, on this
machine, with 6 or 8 threads and a wall budget of 30 or 40 minutes each:

============================================================  ===========================================
Job                                                           Result
============================================================  ===========================================
final netlist against ``files.synth``, registers paired,      no answer in 40 min: 45 points undecided,
clock gates as enables, scan held off                         all product bits of taps 0 and 1
final netlist against the patched RTL, with the inner stages  no answer in 40 min: 366 points undecided
of 2.0's synthesis as hints
final netlist against a word-level reference of the patched   no answer in 40 min: 42 points undecided
RTL (the synthesis tool's reference for netlists whose        (tracker products)
arithmetic is built otherwise)
the data-pin logic of the 88 product registers of taps 0 and  no answer in 30 min: 45 points undecided
1 alone, cut out of both netlists, as a combinational proof
the same cones as one AIG miter in ABC (``iprove``)           stopped after 9 min at its sixth round,
                                                              undecided
============================================================  ===========================================

Each product bit is a function of 41 inputs: 16 bits of the tap's operand (the
filter output ``x`` for tap 0, ``history[0]`` for tap 1), 24 bits of the tap's
two weights from the LMS registers, and the core reset's synchronizer. SAT-based
proofs of two multipliers built in different forms are known to be hard, and
none of these decided them.

The stand-in
------------

With 41 inputs, every value can be run. ``scripts/cone_exhaustive.py`` cuts the
data-pin logic of the chosen registers out of both netlists, back to register,
macro and clock gate outputs and input ports, pairs the two cones' inputs by
those names, compiles both into one program and runs it on all 2^41 values,
512 at a time on 12 threads, comparing every data pin. The threads count the
vectors that they ran, and a pass needs that count to be 2^32 (this count was
added after the first run below, and the second run, on the committed script,
gave the same lines). ``make eco3-cones``
runs it for taps 0 and 1 (44 registers each: all 22 bits of ``re_low_q1`` and
``im_low_q1``), between the synthesis of the patched RTL (``files.synth``)
and 2.1's final netlist:

.. code-block:: text

   cone_exhaustive: 44 registers; 2055 and 2151 gates over 41 inputs; 2^41 values on 12 threads
   cone_exhaustive: equal on all 2199023255552 values
   cone_exhaustive: 44 registers; 2097 and 2104 gates over 41 inputs; 2^41 values on 12 threads
   cone_exhaustive: equal on all 2199023255552 values

Tap 0 took 22 minutes. ``make eco3-cones-bad`` turns one NAND2 in the final
netlist's cone of ``im_low_q1[0][12]`` into a NOR2, and the run stops at once
with the values on which they differ. A pattern that matches no register, a
register in one netlist only, a loop without a register, a cell without a
Liberty function or a program that does not finish ends with status 2, never
as a pass.

What it proves, and what it leaves to sign-off: the 88 registers take the same
next state in both netlists from any equal values of their inputs, with the
scan enable low. Their clocks, resets, enables (clock gates) and every other
register, output and macro input are sign-off's items, which passed. The 74 to
76 registers that sign-off left undecided in runs 20 to 22 all lie among the
88 (read from the check's ``points.txt``). ``make eco3-checks`` now runs both
targets, so ``make signoff`` runs them too, before 2.1's sign-off.

The item in ``tb/pending``
--------------------------

Sign-off's equivalence check cannot decide these registers: the layout of a
metal-only ECO keeps 2.0's multipliers, no synthesis of the patched RTL was
seen to rebuild them in that form, and the check's SAT budget does not decide
products built in two forms. The row ``lestes_orx-eco3:equiv:registers`` now
starts with 'tool:', says what was seen, and names ``make eco3-cones`` as its
stand-in.

Sign-off with the row
---------------------

``make eco3-signoff`` (a release run, ``--release``) on the work tree with
the sources of commit dfc8c4d and the layout of runs 20 and 21 took 45
minutes, beside CI:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1290 s
         error registers: 75 of 5612 registers' next states are undecided:
         u_aligner.u_equalizer.im_low_q1[0][10], ... and 70 more [open: tool: ...]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lestes_orx-eco3 (not signed off): 31 passed; failed: equiv; not applicable: rebuilt, levels

All 75 undecided registers lie among the 88 that ``make eco3-cones`` proved.
Every other check passed with the figures of run 20's record (setup +0.223 ns,
hold +0.090 ns, 27.148 mW, 922,840 um2, 18 nets rerouted, no cell added,
removed, moved or resized, goals 9 of 9, bench 18 of 18, lines 97.2% and
branches 95.6%, mutants 96.7% and 100%). A release run passes only with
nothing open, and the row stays open while sign-off cannot decide these
registers, so release 2.1 is not signed off.

CI (``.ci/run`` on a clean clone of dfc8c4d with an empty HOME) passed in 965 s
beside this run.

The kit's extra DRC rules
-------------------------

Sign-off leaves the kit's extra DRC rules out at this size, and run 21 did not
run them on 2.1. ``make eco3-extra-drc`` runs sign-off's DRC check alone, on 4
cores, with a copy of 2.1's configuration that turns them on, on the GDS of
runs 20 and 21. It took 78 minutes beside the stand-in's runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4681 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, ... (the kit's)
         note: density was not checked

Not done
--------

- Release 2.1 is not signed off; the 'tool:' row is open.
- The release run of all five configurations was not made again. Run 21's
  stands for releases 1.0 to 2.0, whose sources and scripts did not change
  since; only 2.1's checks gained ``make eco3-cones``.
- The stand-in proves next states with the scan enable low, as sign-off's check
  compares them; scan shift through these registers is the scan flush's.
