Lestes-ORX design review
========================

The plan was reviewed against the requirements before design work, by reading
it and working concrete cases through it. A second reading of the plan added
the cases S1 to S5. Each row gives the failing case, its severity, what the
plan does about it and the bench case or flow step that covers it. Bench cases
are named as in the ``+test=`` argument of their run, which may list several. The delay acquisition, added after the
RTL freeze for case S3, had a review of its own (A1 to A10), and so did the
ECO for a restart that meets a swap or a load (E1 to E14), ECO 2 for the
outcomes of a reset of one domain (E15 to E23), release 2.0's power plan
(P1 to P9), release 2.1's metal-only fix of a request held through a
configuration reset (E24 to E29), and release 3.0 at 153.6 MHz: its targets
(F1 to F7) and its plan (H1 on).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After a switch the delay line still holds the outgoing chain. With a
       64-sample blank into a chain whose delay is 150, the first 86 or more
       pairs mix the new observation with the old chain's reference.
     - serious
     - The reference side switches at index S = n_s + 16, and a window that
       holds any word before S is not valid, so no pair adapts or is captured
       until every window word is the new chain's. The bench showed that a
       delay of 250 reaches past the delay line once the write count's
       synchronizer lag is counted, so the delay range is 2 to 246.
     - ``switch`` (delay 2.25 to 245.3 with a 64-sample blank, the largest that the 2 to 246 range allows with margin)
   * - R2
     - A reset of one side corrupts a two-clock memory. With the FIFO empty at
       pointer 137, rst_obs_n alone clears the write pointer and the core sees
       119 entries and replays them.
     - serious
     - A reset of any stream domain restarts both stream memories through a
       level handshake, and both pointer sets leave the restart at zero. A
       write side drops samples while in reset or waiting.
     - ``reset_obs``, ``reset_ref``, ``reset_transfer``
   * - R3
     - rst_ref_n alone loses the chain select, and the next swap saves taps
       trained on the wrong chain.
     - serious
     - The core holds the chain number as a level, and the reference side
       takes it again after each of its resets.
     - ``reset_ref``
   * - R4
     - State RAM contents are unknown after reset and after scan, a core reset
       in the middle of a write-back leaves a torn copy, and gated registers
       miss the synchronous reset.
     - serious
     - Sixteen valid bits in reset flip-flops, each set after the last word of
       its copy. An invalid copy loads cold defaults. The synchronized reset
       is ORed into every clock gate enable.
     - ``reset_core`` (reset in the middle of a swap), four-state reset
       simulation
   * - R5
     - A coarse step needs two reference samples in one pair when the delay
       shrinks and none when it grows.
     - serious
     - Five-entry read-ahead window moving by 0, 1 or 2, at most one coarse
       step in 16 pairs, phase and window change on the same pair.
     - ``track`` (dithering across an integer delay, against the model)
   * - R6
     - An early-late error on the equalizer input takes its sign from the
       path phase.
     - serious
     - The error is formed with the centre tap, which carries the path's gain
       and phase (see also S1).
     - ``track`` (path phases of 0, 90, 180 and 270 degrees)
   * - R7
     - The write-back starts before the LMS and tracker pipelines drain.
     - serious
     - The swap waits for the datapath to report that no update is in flight
       before it writes back, within 32 core cycles.
     - ``swap`` (state at every switch against the model), swap-length
       assertion
   * - R8
     - SRAM clock offsets of 0.7 ns against the domain mean can exceed 1.0 ns
       on a path to a late register, and the shallow clk_ref and clk_obs trees
       have no early level.
     - serious
     - 0.5 ns planned, measured per path and held to 0.4 to 0.8 ns, and a
       0.5 ns root delay stage on the clk_ref and clk_obs register trees.
     - ``make clock-report`` at both corners on the routed layout (run 06), and its bad case ``make clock-report-bad``
   * - R9
     - SRAM data-pin hold exceeds the clock advance and costs about 400 delay
       cells.
     - minor
     - 7,000 um2 of the 8% hold budget reserved, with a 30 ps hold margin on
       SRAM inputs at the fast corner.
     - ``make hold-share`` on the routed layout (run 06: 0.79% of cell area)
   * - R10
     - Scan ports constrained only in shift leave func endpoints
       unconstrained after stitching.
     - minor
     - Scan ports carry delays in both modes.
     - early sign-off in both modes, the flow's unconstrained-endpoint check
   * - R11
     - A throughput figure counted over the cycles in which a pair was taken
       cannot fall below 1.0.
     - minor
     - The figure counts the cycles in which both memories held a sample
       outside blanking, and the bench checks that every accepted
       observation sample is aligned exactly once.
     - ``workload``
   * - R12
     - Choosing EQ_TAPS by cell count could add a tap only to reach a size.
     - not adopted
     - The requirements name the tap count as the sizing parameter and accept
       2 to 4, so the choice adds no logic outside the function.
     - cell count at the first synthesis, recorded in the README
   * - R13
     - The block takes the whole 3% IR-drop budget, and the chip's TopMetal2
       drop adds to it.
     - not adopted
     - The 3% is the chip's budget for this block, and the block is flat. The
       integration notes give the feed-point assumption and the measured drop.
     - sign-off IR drop with feed points at the assumed TopMetal2 crossings

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With the error formed on the equalizer output, the tracker's sign
       reverses once the LMS has converged (for three taps and a path
       0.25 sample beyond the centre, -0.48 cold and +0.021 converged), so
       the delay creeps until an end tap is the main tap.
     - serious
     - The error correlates the observation with the centre tap times the
       early-late difference of the filter output,
       Re{d(n-1) conj(w_c (x(n-c) - x(n-c-2)))}, whose mean stays near -2t
       after convergence.
     - ``track`` (long run after convergence; delay stays at the centre)
   * - S2
     - A gap in one stream's valid, written as nothing, shifts the pairing of
       every chain by the gap's length, undetected.
     - serious
     - Both write sides write on every clock cycle and store a reserved code
       for an invalid sample, and a window holding it is not valid. The
       observation FIFO cannot overflow, since the core reads faster than it
       is written and a core reset holds the write side in the restart.
     - ``workload`` (valid gaps on both streams)
   * - S3
     - Nothing acquires the delay after power-up or after a restart: with a
       true delay of 90 and a cold default of 40, the LMS finds no
       correlation and the chain never locks.
     - serious
     - A chain whose delay is unknown (cold, or stale after a restart) sweeps
       the integer delay over 2 to 246 with the LMS multipliers, locks on the
       largest correlation above a threshold, and seeds the centre tap with
       its phase (specification, Delay acquisition).
     - ``acquire_cold``, ``acquire_reset_obs``, ``acquire_muted``
   * - S4
     - The DPD estimator cannot tell which chain a captured block belongs to,
       and a bank can mix two chains across a switch.
     - serious
     - A partly filled bank is discarded at each switch, and every block
       starts with a header word holding the chain, a sequence number, the
       first pair's index and the delay.
     - ``switch``, ``capture_stall``
   * - S5
     - The last-good copy is never written or restored, so a bad dwell is
       reloaded as valid.
     - serious
     - A residual-power test at the end of each dwell decides whether both
       copies are written. Reload takes copy 0 after a good dwell, else the
       last-good copy, else cold defaults.
     - ``swap`` (a muted dwell reloads the last-good state)

Review of the delay acquisition
-------------------------------

The acquisition was reviewed from the requirements and the specification
alone, with cases at K = 3 worked by pair index.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - A chain locks after a restart with 96 pairs of DWELL left, so the dwell
       is not good. Copy 0 is written, the good bit cleared and the stale bit
       too, so the next load takes copy 1 with the delay from before the
       restart, and nothing sweeps again. With DWELL below 256 no dwell is
       ever good and a cold chain sweeps at every visit.
     - serious
     - The write-back of a locked dwell that is not good clears the copy-1
       valid bit, and reload takes copy 0 when it is valid and either the
       good bit is set or copy 1 is not valid.
     - ``acquire_short``
   * - A2
     - A cold chain whose reference valid stays low has no pair that adapts,
       so the sweep never ends, the dwell counter holds for ever and the
       other chains are never visited.
     - serious
     - The decision is forced, without a lock, at the 32,768th dwell pair
       since the sweep started.
     - ``acquire_idle``
   * - A3
     - After a decision without a lock the plan said both that pairs from A
       adapt again and that no pair adapts, and left the taps undefined, so
       a muted dwell could capture blocks of undefined taps.
     - serious
     - Without a lock no pair adapts until the switch, and every tap is
       cleared and kept out of the equalizer.
     - ``acquire_muted``
   * - A4
     - rst_obs_n five pairs after the end of step 40 leaves the delay update
       to step 41 in flight. It lands in step 0 of the new sweep, so lags 2
       to 4 are never searched and a path at 2.25 is missed.
     - serious
     - A restart drops every LMS, tracker and delay update in flight.
     - ``acquire_reset_obs`` (restarts just after a step ends)
   * - A5
     - The sweep length was given as 17,317 pairs. The gap between steps is
       18 pairs, not 19, so it is 17,236.
     - minor
     - Corrected in the specification.
     - ``acquire_cold`` (lock pair against the model)
   * - A6
     - LOCK_SHIFT 0 never locks, since the sum holds the peak, and 8 or more
       locks on any peak, noise included.
     - minor
     - The useful range of 1 to 7 is stated.
     - ``acquire_muted`` (a sweep at LOCK_SHIFT 0 with the path present)
   * - A7
     - At K = 2 lag 247 gives P = 247, and at K = 4 the last step reaches lag
       249, which puts the window past the delay line's margin.
     - minor
     - The locked delay is clamped to 2 to 246.
     - model sweep at K = 2 and 4 (``model/check_sweep.py``)
   * - A8
     - A SWITCH during the blank of a sweeping chain fell under two rules,
       one that serves it at once and one that keeps it to the end of the
       blank.
     - minor
     - The blank rule applies, as for any switch.
     - ``acquire_switch``
   * - A9
     - The outcome was not given for a switch at the decision pair, a
       LOCK_SHIFT write meeting the decision, STATUS bit 7 after a dropped
       sweep, or delay-line words from before a restart.
     - minor
     - A switch at n_s drops a sweep whose decision is at n_s or later, the
       order of a LOCK_SHIFT write and the decision is free, bit 7 clears
       when a sweep is dropped, and words from before a restart are not
       valid.
     - ``acquire_switch``, ``acquire_reset_obs``
   * - A10
     - The plan said that a reset of one write side moves the streams by any
       amount, while both counts restart together within about two samples.
     - minor
     - Corrected. The full sweep is kept, because two samples is beyond the
       tracker's reach and the source behind a reset may restart with
       another latency.
     - ``acquire_reset_obs``

Review of ECO 1
---------------

The change for a restart that meets a swap or a load was reviewed from the
requirements and the specification alone, before its RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A restart that begins late in a swap ends before a two-copy write-back, whose first word then clears the outgoing chain's stale bit, while a one-copy write-back keeps it. With one chain in CHAIN_MASK the chain would load with its stale bit clear and not sweep.
     - serious
     - The stale bits are set in every cycle of the restart, and the restart clears the pipelines, so the drain ends a few cycles after it begins and the write-back's first word falls inside it (an assertion in the state store checks this). The incoming load waits for the restart's end, so the one-chain case loads stale and sweeps.
     - ``swap_restart_obs``, ``swap_restart_ref``, ``swap_restart_hold``
   * - E2
     - The next load of the outgoing chain was said to use the written delay, but Reload can take copy 1.
     - minor
     - The next load follows Reload and sweeps from the phase of the copy it loads.
     - ``swap_restart_obs``
   * - E3
     - The first cycle of a restart was not given, and nothing said what happens to pairs and to the observation FIFO while one write side is held in reset.
     - serious
     - The restart begins when the core sees the request, which the write side raises at the first edge of its clock in reset (the 5 to 8 cycles after the release first written here were wrong). Pairs stop while a write side writes nothing. ECO 2 states that the other side is held for the whole restart, however long the reset, so the FIFO cannot overflow, and the first pair after it is pair 0 of both new counts.
     - ``swap_restart_hold``, ``hold_ref``, ``hold_obs``, ``hold_swap_ref``, ``hold_swap_obs``
   * - E4
     - After the switch index is dropped, the first adapting pair was undefined, and words written before the restart could be read as valid.
     - serious
     - Words written before a restart are not valid, so pairs adapt again from D + 3 + max(K - 1, c + 2) pairs after it at the earliest.
     - ``restart_words``, ``restart_blank``, and in 3.0 ``make window-bench`` (the exact first pair at 7.272 and 6.510 ns)
   * - E5
     - A lock's delay update made just before a switch, with a restart in the drain, could be read as dropped, leaving a locked write-back at the last step's delay.
     - serious
     - A delay that the tracker or a lock has made is kept by the restart, and only updates still in the pipelines are dropped.
     - ``swap_restart_obs`` (sweep to lock at six offsets)
   * - E6
     - The written state after a restart in the drain was free without a rule for the allowed outcomes.
     - minor
     - The taps can lack the last 8 LMS updates, the loop state the last loop update and the count the last 8 pairs. The bench found 8, not the 7 first written, at the earliest restart.
     - ``swap_restart_obs``, ``swap_restart_ref`` (tolerances from the model)
   * - E7
     - The interface said the outgoing chain is always written back.
     - minor
     - Corrected to the usual write-back rules.
     - ``swap_restart_obs``
   * - E8
     - The end of a blank that a restart meets was given only for a restart in a swap.
     - minor
     - Stated for every restart in Load and restart.
     - ``restart_blank``
   * - E9
     - The interface said the delays are the same from the load on, which a later loop update breaks.
     - minor
     - They are equal at the first pair after the load.
     - ``swap_restart_hold``
   * - E10
     - A host request waiting in the core when rst_core_n falls has no stated outcome.
     - serious
     - Fixed by ECO 2. A core reset walks the port's core state to clear, a waiting host side withdraws its request and acknowledges it with data 0 once the core is idle, and the access never runs after the reset. The read data keeps its value through the reset, so an acknowledge already crossing carries its own data.
     - ``port_core_reset_write``, ``port_core_reset_read``, ``port_swap_core_reset``
   * - E11
     - Overlapping core and stream resets leave the STATUS stale bits undefined, and released together has no tolerance.
     - minor
     - ECO 2 states the outcome, which the RTL already gave. A stream reset that overlaps the core reset and falls more than 6 core cycles before it ends joins its restart, and the stale bits read 0. One that falls 32 or more cycles after the core reset ends sets them all, and in between either outcome is allowed.
     - ``stale_overlap``
   * - E12
     - A restart in the cycle of n_s, a sweep that starts again from the restart, and both write sides following sw_chain were unclear.
     - minor
     - No switch starts while the streams are held, a sweep starts when the restart ends, and only the reference side follows sw_chain.
     - ``swap_restart_obs``
   * - E13
     - A reset of a domain whose clock is stopped cannot begin a restart, which the text implied.
     - minor
     - It acts when its clock runs again.
     - ``swap_restart_stopped``
   * - E14
     - The length of a blank after a restart cannot be predicted to the pair from the ports.
     - minor
     - The bench leaves that blank out of its blank-length check.
     - ``swap_restart_obs``

Review of ECO 2
---------------

The outcomes of a reset of one domain in mid-traffic (rows E3, E10 and E11
above) were decided in the specification and reviewed from the requirements
and the specification alone, before the RTL. E23 was found by reasoning over
release 1.1's RTL and confirmed by the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E15
     - The first decision ran a request that a core reset met again after the reset, on the reset registers. A COEF_CMD write then wrote zeros to phase 0, which every cold chain uses (COLD_DELAY 40.0), so no sweep could lock again.
     - serious
     - A dropped access is acknowledged with data 0 once the core is idle and never runs after the reset.
     - ``port_core_reset_write``, ``port_core_reset_read``
   * - E16
     - With clk_ref stopped below the first decision's 240-sample fill level, the pairs resumed shifted by the missed samples with no sign, and with clk_obs stopped no pair adapted again.
     - serious
     - The streams restart when the two write counts come 8 samples apart, in either direction, which sets every stale bit. A stop of 4 samples or fewer is not seen, and the chip must stop both clocks together.
     - ``stop_ref_fill``, ``stop_ref_short``, ``stop_obs``
   * - E17
     - A request that the host still holds when rst_cfg_n rises is passed again, so a SWITCH write that ran before the reset runs twice and skips a chain.
     - serious
     - Release 2.1: the pin register that samples cfg_req and a record that the held request was passed are outside the host side's reset. A held request that was passed is acknowledged with cfg_rdata 0 once the core is idle and is not passed again. Up to 2.0 the host had to drop cfg_req.
     - ``port_held_switch`` (fails on 2.0, a chain skipped), ``port_held_write``, ``port_held_read``, ``port_held_core``, ``port_repeat``, ``port_bridge``; ``port_cfg_reset`` and ``port_swap_cfg_reset`` as before
   * - E18
     - A stale bit that a write-back clears at its end could clear after a short restart that it met.
     - minor
     - The bit clears at the write-back's first word, which falls inside the restart (row E1). The specification now says so.
     - ``swap_restart_obs``, ``swap_restart_ref``
   * - E19
     - A stream reset that falls a few nanoseconds before the core reset ends can still begin a restart of its own, against the first tolerance.
     - minor
     - The tolerance starts 6 core cycles before the core reset ends.
     - ``stale_overlap``
   * - E20
     - Outcomes at the first edge after a reset falls need synchronizers that assert at once, which the specification did not state, and it spoke of a reset of one sample.
     - minor
     - Stated under Minimum reset length, and the one-sample sentence is gone.
     - ``reset_core``, ``hold_ref``
   * - E21
     - After rst_cfg_n a host side whose copy of the core state reset to idle could pass a new request while the core was still busy with the old one.
     - minor
     - The copy resets to clear, and the host side waits for idle. Now stated.
     - ``port_cfg_reset``
   * - E22
     - cap_valid falls in the middle of a block at a core reset, against the rule that it never falls without a transfer.
     - minor
     - The interface makes the core reset the exception.
     - the bench's capture monitor, which wants cap_valid low from the fourth cycle of every core reset
   * - E23
     - A CTRL bit 4 write that takes effect in a restart's last cycle started a sweep whose step 0 ran at the old delay (the aligner took the tracker's delay before the start set it to 2).
     - serious
     - The restart term of the aligner's delay takes D = 2 when a sweep starts in that cycle.
     - ``acquire_end_dwell``, ``acquire_end_swap``

Review of release 2.1's change
------------------------------

The specification text and the planned logic of release 2.1 were reviewed from
the requirements, the specification and the RTL, by working the resets, the
passing edge, the bridge, a random and an unknown start state and scan case by
case, in a small simulation of the register port with both synchronizers and
a core model.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E24
     - The first plan set the record from waiting. A configuration reset that asserts at the passing edge can reach command_req and waiting on different sides of the edge: the core runs the write while the record stays clear, so the held request is passed and runs again, or the record is set for a request that never ran.
     - serious
     - The record follows command_req, the level that the core sees: request_passed <= req_q && (request_passed || command_req).
     - Forced split values in the review's port simulation; ``port_held_write`` and ``port_held_switch`` sweep the reset over the passing edge.
   * - E25
     - With cfg_req held high from power-up, no logic can tell that request from one held through both resets, so in a four-state simulation from an unknown state the record and command_req stay unknown.
     - minor
     - None possible without breaking the bridge case. The specification gives the two outcomes of a random start and has the four-state simulation hold cfg_req low at power-up.
     - ``port_power_up_held`` (random start, both outcomes accepted), ``port_power_up``; the four-state reset simulation with cfg_req low
   * - E26
     - The specification said that a held request that was passed ran before the reset. A write that a swap holds ends after a reset of minimum length.
     - minor
     - The text says that it runs once, started before the reset.
     - ``port_held_write`` (a STATE_CMD held through the reset)
   * - E27
     - A host that saw cfg_ack before the reset and keeps cfg_req high gets a second acknowledge, with data 0, which the text did not say.
     - minor
     - Stated: one acknowledge after the reset.
     - ``port_held_acked``: the host reset falls 2 to 38 ns after the acknowledge edge and up to 3 cycles later, with cfg_req kept high, for a DWELL read and a SWITCH write.
   * - E28
     - The text on overlapping resets left out a held request that neither reset found passed.
     - minor
     - Stated: it is passed once the core is idle after both resets and runs once.
     - ``port_held_core``
   * - E29
     - A drop of cfg_req after the reset and before the pass also makes a new request, and the earliest pass was not given, so no case could place it.
     - minor
     - The fifth rising clk_cfg edge after rst_cfg_n rises is given as the earliest pass, and the sixth as the earliest acknowledge of a held request that was passed.
     - ``port_repeat`` for the drop; ``port_earliest`` for the edges with the core idle (the pass seen through a SWITCH write, the acknowledge at the port). ``port_busy`` holds the core busy past them. With both sample clocks running no swap lasts to the fifth edge, so the case stops both clocks in a swap that holds a STATE_CMD or VALID write, and runs them again 12 clk_cfg cycles after the reset. A held write that passed before the reset is acknowledged once with cfg_rdata 0, and a DWELL access raised in or after the reset, or held through a second one, is passed once and acknowledged with its data. Both come only after the core is idle, within the clk_cfg cycles that those edges give.

Review of release 2.0's power plan
----------------------------------

The plan of release 2.0 (run record 17, The plan) was reviewed from the
requirements, the specification, the plan, its RTL change and its synthesis
and spare-cell scripts, by working the new clock gates, the landing registers,
the resets, swaps and restarts, scan, hold and the crossings case by case. P8
and P9 are the rows that the release asks for on spare flops and on registers
taken off the chains or out of reset.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Spare flops with their clock pins tied low are unclocked registers, which a check of the constraints can reject, and the trials ran only sign-off's power check on them.
     - serious
     - Kept, and judged by sign-off's whole run: its constrained and clocks checks pass with the spare flops unclocked (run 18). The flow's own placement check lets through exactly the clock pins of spare flops.
     - sign-off's constrained and clocks checks, run 18; ``make r2-early``
   * - P2
     - The ECO rule joined a spare flop's clock to the nearest leaf of clk_core, which after gating is mostly behind a gate, and said nothing of the other clocks, the reset pin or the chains.
     - minor
     - The specification (Spare cells) now asks for an ungated leaf of the flop's own domain, its reset from a spare inverter or the domain's reset, and its scan pins on a chain or tied. The hand-off list gives the nearest ungated clk_core net of each cluster.
     - ``make spares-check``, its list
   * - P3
     - No trial had been routed with the RTL change and the new floorplan, and none reported insertion, skew or hold buffers; the smallest tree was never measured alone.
     - minor
     - Trial 17f measured it. Run 18a routed all measures with 17f's tree and missed the insertion limit (2.735 ns) and the skew (0.639 ns), so release 2.0 takes 17c's tree, which met every clock target.
     - ``make clock-report`` on runs 18a and 18
   * - P4
     - The plan put a clock gate's enable half a cycle early; the gate checks its enable at its own clock edge, a subtree's delay ahead of its registers.
     - minor
     - Corrected in the plan. The measure that was weighed on it is left out for its slack alone.
     - sign-off's slack check, run 18
   * - P5
     - Every gate's test input is test_mode, so in capture each gate is open and a stuck enable of any of about 300 gates cannot be seen by scan patterns.
     - minor
     - No change in 2.0: test_mode opens every gate as the interface states, as for release 1.x's 32 gates. Listed as a known limit in the release notes.
     - none; release notes 2.0, known limits
   * - P6
     - The per-register figure (5.3 uW against 4.94 uW on average), the memories' count and the M2 row's list of registers did not match the breakdown or the patch.
     - minor
     - Corrected in the plan.
     - run record 17
   * - P7
     - The savings hold at the workload's stream duty of about a quarter; with both streams running M2 saves about 1.5 mW, not 2.3.
     - minor
     - Stated in the plan. The power target is over the workload run, as for 1.0 and 1.2.
     - run record 17
   * - P8
     - A spare flop is on no scan chain, which the scan check would report as an unstitched register.
     - by design
     - The scan check leaves out exactly the cells named ``spare_*`` and still fails on any other register that is on no chain. The spare-cell check holds every spare tied and unloaded.
     - ``make flow-check``, ``make flow-check-spares-bad``, ``make spares-check``, ``make spares-check-bad``
   * - P9
     - A register taken off the chains or out of its reset to save power would break full scan or a reset that the specification states.
     - none found
     - No register was: every working register is on a chain and keeps its reset. The landing registers had no reset in 1.2 and have none now.
     - ``make flow-check`` (scan_chains), ``make scan-sim-final``, ``make reset-sim``, sign-off's mutants (lost resets)

Release 3.0, targets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - 2.1's 7.0 ns bound on every crossing is longer than the 6.51 ns core
       period. On a core reset from busy, the register port's two-bit Gray
       state steps 11, 10, 00 on consecutive core edges, so with the bits a
       period apart the host side can see 01 (acknowledge) and answer with an
       older access's data while the core is in reset.
     - high
     - Every crossing is bounded at 5.2 ns, one core period less the skew of
       the launching registers and of the first stages and an aperture (5.9 ns
       at first, which took off the launching side alone, row H1). The two
       state bits arrive 0.003 ns apart on the routed block of run 29b.
     - sign-off's constrained and exceptions checks on 3.0's constraints,
       ``make r3-state-skew`` and ``r3-state-skew-bad``
   * - F2
     - A stage added to the LMS loop or the tap path changes the captured words
       that the locked bench compares with the model in 54 of its cases.
     - high
     - No stage is added. The loop keeps its seven pair steps and its
       one-cycle accumulate-and-saturate, and the paths were closed at their
       cause in the layout's estimates and the reset stage.
     - sign-off's bench and gatesim checks, every run at 6.510 ns
   * - F3
     - A power goal of 31.5 mW took every milliwatt to scale with clk_core and
       left room for about 400 ungated registers.
     - medium
     - The goal is 29.5 mW: only 2.0's tree and the clock pins of its 500
       ungated registers follow clk_core. The gated share may not fall below
       2.0's 5,111 of 5,611.
     - sign-off's power and goals checks, ``make r3-gated`` and ``r3-gated-bad``
   * - F4
     - With the gates' test enable on ``scan_en`` alone, ``test_mode`` has no
       load, so sign-off's structure check fails on an unread input and its
       exceptions check on a case analysis that matches nothing.
     - high
     - The test enable is ``scan_en`` AND ``test_mode``. In capture each gate
       follows its enable.
     - sign-off's structure and exceptions checks, ``make r3-scan-capture``
       and ``r3-scan-capture-bad``
   * - F5
     - A goal on the declared period passes with negative slack.
     - medium
     - The goal is the achieved period, ``period_ns - setup_slack_func_slow_ns``,
       at most 6.510 ns.
     - sign-off's goals and slack checks
   * - F6
     - Two synchronizers of one reset can release a cycle apart, and parts of
       one domain then leave reset on different edges.
     - medium
     - One synchronizer for each reset port. The core's feeds one register
       stage of nine equal copies, so every core register leaves reset on the
       same edge.
     - ``make reset-sim`` in the 3.0 tree, sign-off's crossings check
   * - F7
     - The simulator ends with 0 on a failing bench, so a bench run by hand
       passes on its exit code alone.
     - low
     - ``make r3-bench`` passes only on the bench's BENCH PASS line. Sign-off
       reads the verdict itself.
     - ``make r3-bench`` with an unknown case name fails

Release 3.0, plan
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The 5.9 ns crossing bound took off only the launching registers' skew.
       With ``-ignore_clock_latency`` the capture side's skew counts too. One
       state bit's path at 5.9 ns behind a register clocked 0.6 ns late, the
       other's at 0.3 ns, and first stages 0.6 ns apart leave a 0.29 ns window
       in which the host side samples acknowledge (11) on a core reset from
       busy and answers with the dropped access's data.
     - high
     - The bound is 5.2 ns: 6.51 - 0.6 - 0.6 - 0.1 (aperture). The plan gives
       the derivation and the case.
     - sign-off's constrained and exceptions checks, ``make r3-state-skew``
   * - H2
     - The reset stage lets the core run one more edge after ``rst_core_n``
       falls. An access that would finish at that edge now reaches
       acknowledge with its data, and a STATE_CMD, COEF_CMD or swap writes one
       more RAM word, where the phase table read "busy" and "nothing more is
       written".
     - medium
     - The plan takes the phase at the reset's edge, the second core edge
       after the fall, and says so in the specification and the interface.
       No bench case puts the fall exactly one core cycle before an access
       ends. The locked bench's core reset cases pass on 3.0.
     - bench cases port_core_reset_read, port_core_reset_write,
       port_swap_core_reset (no case at that exact edge)
   * - H3
     - The plan said every core register enters reset on one edge. The
       synchronizer asserts at once, so a fall just ahead of an edge can
       reach one reset copy at that edge and another at the next.
     - medium
     - Corrected in the plan: units may enter reset one edge apart, as
       registers could in every release, and all leave it on one edge. Making
       the synchronizer assert on a clock edge too was not taken, because the
       reset scheme of every release asserts at once.
     - ``make reset-sim`` in the 3.0 tree
   * - H4
     - The interface still gave clk_core at 137.5 MHz, and ``test_mode`` alone
       as opening the clock gates.
     - medium
     - Corrected in the interface.
     - none needed
   * - H5
     - The hold-buffer budget "about 45,000 um2" is 8% of an early cell-area
       estimate, not of the layout's.
     - medium
     - The plan gives 8% of 3.0's 946,700 um2, about 75,000 um2.
     - ``make hold-share``
   * - H6
     - The macro area (529,742 um2 by the macros' sizes against 530,400) and
       the cell count in the opening (62,000 against 65,000) disagreed with
       the rest of the plan.
     - low
     - Corrected in the plan.
     - none needed
   * - H7
     - The 0.4 to 0.8 ns offset window named no corner, while the same cells
       give 0.15 to 0.29 ns at the fast corner.
     - low
     - The plan names the slow corner for the window and gives the fast range.
     - ``make clock-report``
   * - H8
     - The spare-flop rule wired a clk_core spare flop's reset to the
       synchronizer's output, which in 3.0 runs one edge ahead of every core
       register.
     - low
     - The rule names the ``reset_tree`` copy of the nearest unit.
     - none needed
