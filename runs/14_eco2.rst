Run 14: ECO 2, the outcomes of a reset of one domain, signed off with its record
==============================================================================

Release 1.1 left four behaviours at a reset without a stated outcome or a test
(review rows E3, E10 and E11, and a CTRL bit 4 write at a restart's end). ECO 2
decides them in the specification (Register port and resets, Stale bits and
overlapping resets, One write side held in reset, One sample clock stopped,
Delay acquisition: Start), changes the RTL where 1.1 did not give the decided
outcome, and is made as ECO 1 was, on 1.1's routed database.

The cases on release 1.1
------------------------

The bench gained 15 cases, written from the specification (design review, E15
to E23). Run on 1.1's RTL, each case alone, eight fail:

=========================  ======  ============================================================
Case                       On 1.1  First failing line and cause
=========================  ======  ============================================================
port_core_reset_write      fail    ``DWELL reads c3c3c after a write acknowledged before the
                                   reset``: a write acknowledged in the 3 clk_cfg cycles after
                                   the fall also ran again after the reset, and a STATE_CMD ran
                                   twice for one acknowledge
port_core_reset_read       fail    ``DWELL read returned 00000, acknowledged before the reset``:
                                   the core reset cleared the held read data under an
                                   acknowledge that was crossing
port_swap_core_reset       fail    ``state word 000 reads 0000000000000000, model
                                   5555666677770001``: a STATE_CMD held by a swap ran after the
                                   reset on the reset registers
stop_ref_fill              fail    ``register 08 reads 0000000d, expected 0000ff0d``: clk_ref
                                   stopped for 300 samples restarted nothing, and the FIFO
                                   wrapped (``pair 0 of the new counts was taken 1849 samples
                                   before the release``)
stop_ref_short             fail    the same line for a 13-sample stop, which must restart
stop_obs                   fail    the same line with clk_obs stopped for 13 samples
acquire_end_dwell          fail    ``Assertion failed in ... u_aligner.delays_agree``: a CTRL
                                   bit 4 write landing at the restart's end left the aligner
                                   and the tracker at different delays
acquire_end_swap           fail    the same, with the reset in a swap
port_cfg_reset             pass    1.1 already gave the decided outcome
port_swap_cfg_reset        pass
stale_overlap              pass
hold_ref, hold_obs         pass    a long reset of one side already held the other side off
hold_swap_ref, _obs        pass
=========================  ======  ============================================================

In the twelve runs of ECO 2's bench on 1.1's RTL, four runs fail on these
lines. The acquire_end cases reach the fault from the ports, but on 1.1 it is
the design's own assertion that stops the run first, before the bench's own
check of step 0's delay. Whether a dropped write ran before the reset cannot
be seen at the ports for a register, which the reset clears either way. The
bench's port monitor stands in for the rule that one request gets one
acknowledge: ``cfg_ack`` may rise only while ``cfg_req`` is high, never while
``rst_cfg_n`` is low, and never more than 3 clk_cfg cycles after
``rst_core_n`` fell while it is still low (shown failing on a forced
acknowledge).

The RTL change
--------------

``eco/eco2.patch`` applies after ECO 1's patch:

- ``cfg_port``: a core reset walks the core state to CLEAR (through IDLE from
  BUSY, one bit at a time), CLEAR leaves for IDLE only with the request low,
  the request synchronizer and the held read data lose their resets, and a
  waiting host side that sees CLEAR withdraws its request and acknowledges it
  with data 0 once the core is idle.
- ``restart_control``: the streams restart when the two synchronized write
  counts are 8 samples apart (``obs_fifo`` passes its count out).
- ``aligner``: the restart term of the delay takes D = 2 when a sweep starts
  in the restart's last cycle.

The first decision ran a dropped request again after the reset. The review
showed that this writes zeros to coefficient phase 0 (E15), and the first
stopped-clock rule, a restart at 240 samples in the FIFO, left short stops
unseen (E16). Both were changed before the RTL was synthesized.

The edits
---------

``eco/eco2_edits.tcl`` writes the change out by hand, 45 gates: 7 in the
register port's core side, 6 on its host side, 22 for the count gap and the
restart's begin term (10 of them buffers that keep the counts' own nets short)
and 10 for the delay.
``make eco2-edits`` compares all 13,393 register, macro and clock-gate inputs
of the edited 1.1 netlist with a synthesis of the twice-patched RTL:

.. code-block:: text

   eco edits: 13393 endpoints compared, 0 differ; 45 gates added, 6 left without loads

``make eco2-edits-bad`` drops the line that takes the count gap into the
restart's begin term, and the check fails on ``u_restart.stream_run/D``.

The first edits took ``!sweep_start`` from the start gate's own output and
the counts straight from their registers. The layout's setup then read
-0.205 ns after routing and -0.169 ns after three repair rounds, on the
paths from ``stream_run`` through the sweep start into the LMS taps and from
``ref_wcount[3]`` into ``next_newest``: the new loads, placed far off,
lengthened the start gate's net and the count nets. Decoding ``!sweep_start``
again from the start gate's two inputs and buffering each count at its
register gave +0.025 ns with no repair round. The stage (``make eco2``) takes
about 40 s on 8 threads: 47 cells added (45 and two repair buffers), 6
removed, no start cell moved, 86 nets routed again, no router or antenna
violation.

Sign-off
--------

``make eco2-signoff ECO2_SIGNOFF_FLAGS=--record`` on commit 6945c69 with the
ECO built from it:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 6 changes
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 13 (all): ... err_low_q5[7] stuck at 0 ...
   PASS  goals        6 of 6 items passed
   figures: ... power_mw=38.147 period_ns=7.272 setup_slack_ns=0.26924 hold_slack_ns=0.094352
   SIGNOFF PASS lestes_orx-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The only surviving mutant is the equivalent one of every release. One mutant
of the new host-side logic was drawn and caught. The goals were set from the
stage's figures before this run and met: 47 cells added (at most 60), 6 removed
(10), 0 moved (0), 103 nets rerouted (120).

=============================  ==================  ==================
Figure                         Release 1.1         ECO 2 (1.2)
=============================  ==================  ==================
setup, slow, func              +0.348 ns           +0.269 ns
hold, fast                     +0.094 ns           +0.094 ns
hold, slow                     +0.251 ns           +0.251 ns
layout's setup (kit Liberty)   +0.067 ns           +0.025 ns
mean clock latency, skew       1.509, 0.257 ns     1.510, 0.257 ns
IR drop, worse rail            0.057%              0.056%
power                          50.2 mW             38.1 mW
cells added, removed, moved    10, 2, 0            47, 6, 0
nets rerouted                  28                  103
coverage, lines and branches   97.2%, 95.3%        97.2%, 95.3%
mutants                        96.7%, 100%         96.7%, 100%
bench                          12 runs, 28 cases   12 runs, 43 cases
=============================  ==================  ==================

The power figures are over different runs: 1.1's bench run held the workload
and restart_words, and ECO 2's configuration takes the workload run alone
(``[power]``), as release 1.0 did (38.1 mW), so 1.2's figure compares with
1.0's. Setup lost 0.079 ns, on the sweep start's paths that the new loads
share. Not checked here: the kit's extra DRC rules and density, which
sign-off leaves to ``make extra-drc`` at this size.
