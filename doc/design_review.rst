Design review
=============

Before design work the plan was checked against the requirements by working concrete cases through it, and a
second pass followed. Every fault below was shown with a failing case. DR-13 and DR-14 were found later by the window
run. The last column names the testbench runs and checks that cover each fix, and their results are in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - FRAME_SHOTS is written twice within one shot. The hist side samples the register while its bits change
       and runs a shot with a mixed value, and two update toggles cancel.
     - serious
     - staging registers, a COMMIT that loads hold registers and toggles a request only when the acknowledge
       matches, capture at the next frame boundary, ERROR on a COMMIT while one is pending, generation in the
       info beat
     - commit, registers
   * - DR-2
     - The pop-to-write loop of the readout FIFO is about 8 clk_ro cycles, so 8 entries have no slack. One more
       register gives 8/9 of the rate, about 1,171 cycles (15.6 us) for a readout against a 14.91 us frame.
     - serious
     - 16 entries, and a readout beat buffer with credits that starts a beat every cycle
     - workload, asserting no extended frame at 24 shots
   * - DR-3
     - After a reset every count is 0. A zero divisor gives a quotient of 255, and the window walks to the array
       edge in four shots, out of reach of the line.
     - serious
     - below TRK_MIN_SUM (at least 1) the window stays and the position is flagged as no fit
     - window
   * - DR-4
     - The fits of columns 44 to 63 of a frame's last shot retire up to 20 cycles after the frame ends, so a
       copy at the end takes the previous shot's positions for 20 columns.
     - serious
     - the tracker writes each last-shot fit into the header buffer as it retires, and position beats start
       32 cycles after the swap, after column 63's fit (24 of the 77 spare clk_ro cycles)
     - the header compare in every run, overrun
   * - DR-5
     - A reset of one FIFO side alone leaves the other pointer in place. The ro side then counts stale words, or
       a ro reset jumps the Gray read pointer by more than one bit. A hist reset while clk_ro is stopped is
       never seen.
     - serious
     - either reset flushes both pointers, seen across through a synchronizer and a sticky flag, a
       start-of-frame bit in every word, and an abort beat after a hist reset
     - resets
   * - DR-6
     - The soft stop is ORed with the pin ahead of one synchronizer. Clearing it in the cycle in which the pin
       rises drops the OR for a moment, and a restart slips in. Registering the OR in clk_ahb gives 7.1 cycles.
     - serious
     - separate synchronizers for the pin and the soft bit, ORed after the last stage
     - stop_restart
   * - DR-7
     - A crossing bound of one clk_hist period on the stop pins, which carry a 10 ns input delay, fails by
       about 0.5 ns in any layout.
     - serious
     - the stop pins go straight into raw-clock synchronizers, and each crossing's bound is derived in the
       Magelang-SCR specification, Clocks, resets and stops
     - the sdc and constrained checks of the sign-off, and the restart check of stop_restart
   * - DR-8
     - A write to a tracker register completes OKAY during a hist reset and is lost.
     - serious
     - ERROR while the domain's reset copy in clk_ahb is asserted, with the first accepted cycle specified
     - resets, registers
   * - DR-9
     - A soft reset bit that the hist reset clears becomes a runt pulse of about 1 ns, with a loop through the
       clear arcs. One that the AHB reset clears lets an AHB reset release a soft stop.
     - serious
     - soft stops cleared by their own domain's reset, soft resets counted as fixed pulses in clk_ahb
     - resets
   * - DR-10
     - fe_first at column times 0 and 2 brings column 0 back before its first update is written, and a count
       is lost. Shots under about 20 columns read PROF before the tracker writes back.
     - minor
     - a bypass from the writes in flight, and a skipped tracker update, in RTL and model alike
     - shortshots, saturation
   * - DR-11
     - The clk_hist insertion estimate of 2.1 ns left out the inner clock gates (about 0.3 ns) and the 5%
       derate, so far less margin remains against 2.7 ns than planned.
     - minor
     - estimate raised to 2.57 ns, and the far sinks to move if the trial placement gave more than 2.4 ns (the
       routed trial gave 2.30 ns)
     - the clock check on the trial placement and on the routed block (runs/layout_l3_clock.rst)
   * - DR-12
     - An 80 um PROF channel keeps 40 um of rows after halos, too little for its logic and about 350 hold
       delay cells.
     - minor
     - 120 um channels, with area kept for hold cells
     - placement density and hold slack at both corners in the routed runs
   * - DR-13
     - With a truncating leak every row keeps up to 2^TRK_LEAK - 1, and 3% background alone sums past a
       TRK_MIN_SUM of 16. A column then fits its own background, reports a position and never starts the
       search, so a line outside its span is never found.
     - serious
     - the leak rounds up, so a row without hits decays to 0, and the default TRK_MIN_SUM is 128
     - window
   * - DR-14
     - The search stepped s + 8 and wrapped to s - 48. A column that left start row 0 then cycled through 8,
       16, ..., 56 and back to 8, whose spans never read rows 0 to 3, so a line there was lost for good.
     - serious
     - the search wraps to start row 0, so every start reaches the cycle 0, 8, ..., 56, whose spans cover all
       64 rows (Magelang-SCR interface, Line tracker)
     - window
   * - NT-1
     - Skew and insertion goals in the locked limits.
     - not taken
     - the command counts only one level's registers, not macro clock pins, and not from the clk_hist corner
       pin, so the project's own script measures both per domain
     - the clock check (make clock-check)
   * - NT-2
     - A cell ceiling of 30,000 in place of 60,000.
     - not taken
     - the locked value is a ceiling at twice the planned size, since synthesis settings alone move the count
       by half, and W is chosen at the trial synthesis to come nearest 30,000
     - the trial synthesis (runs/synthesis_trials.rst)
   * - SR-1
     - A column whose line lies outside its 16-row span reports no fit, so its window never moves and the line
       is never found.
     - serious
     - settled in Magelang-SCR interface, Line tracker: after TRK_SEARCH no-fit updates the window moves on by
       8 rows and wraps, and the reset start row is 32 - W/2
     - window
   * - SR-2
     - clk_ro stops with the last words of a frame in the FIFO. Frame N swaps in, and 24 shots later the next
       last shot overwrites the single header buffer, so frame N leaves with later positions.
     - serious
     - settled in Magelang-SCR interface, Frames: a frame ends only when its last shot's position words were all
       written, and otherwise the header writes are suppressed and the frame is extended
     - overrun
   * - SR-3
     - The memory clear after a hist reset ends in mid-shot, and the following columns are counted and tracked
       from column number 0. A restart after a stop that cut a shot does the same.
     - serious
     - settled in Magelang-SCR interface, Column input: columns are discarded until fe_first after a hist reset
       and after every restart
     - resets, stop_restart
   * - SR-4
     - A hist reset while clk_ro is stopped clears the write pointer only. Against the old read pointer 25 words
       enter 16 entries, the start-of-frame word is overwritten and the frame is lost.
     - serious
     - settled in Magelang-SCR interface, Resets: pushes and pops are blocked until both FIFO sides are out of
       reset and have seen each other
     - resets, with the other clock stopped
   * - SR-5
     - A hist reset clears the FIFO's data flops while the ro side pops the last two words of a frame, which
       then end as a good frame with wrong counts.
     - serious
     - settled in Magelang-SCR interface, Resets: the FIFO data flops have no reset, and words already pushed
       stay stable until the ro side has flushed
     - resets, with a reset in each cycle of a FIFO transfer
   * - SR-6
     - An AHB reset 3 ns after a soft hist reset starts clears its counter. The hist domain is reset for a few
       nanoseconds, and the clk_ahb copy that resets the hist registers misses it.
     - serious
     - settled in Magelang-SCR interface, Registers: the soft-reset counter is cleared only while ahb_hresetn
       and the domain's own reset pin are both low
     - resets, with an AHB reset during a soft reset

After the whole sign-off run S3 the open items and weak points of its record were worked through in the same
way. Each row below names the check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - The limits named clock patterns clk_hist_*, clk_ro_* and clk_ahb_* for generated clocks. The block has
       none, since the root gates pass their clocks unchanged, so the sdc check found entries that bind nothing
       and S3 stayed open.
     - moderate
     - the limits name each functional clock by its base name alone; the outline is a locked goal, and the
       project's own area goal was removed
     - sign-off sdc and goals, S4 and S5 (SIGNOFF PASS)
   * - R2-2
     - Three mutants survived: the HIST macro clock enable stuck at 1, the FIFO flush flag forced set, and a
       window-file entry without reset. The gating rule was not specified, so no test could fail on the first.
       The outcome of a ro reset while clk_hist is stopped before a frame's info beat was not specified, and the
       interface's two rules disagreed in that case.
     - moderate
     - the gating rule is stated per gate in Magelang-SCR specification, and our SRAM model checks it at every
       macro clock edge; the ro-reset outcome is settled in Magelang-SCR interface, Resets (the RTL's behaviour,
       the frame is delivered whole); the window-file entry is held equivalent at the ports by the clear
       sequence (runs/signoff_s4.rst), proved by make formal-window-reset (runs/carry_2_1.rst)
     - mutants: 29 of 30 and 20 of 20 in S4 and S5; resets run (two new directed cases); one survivor left,
       proved equivalent by make formal-window-reset, which fails on two broken copies
   * - R2-3
     - The FIFO's link flags were a crossing of scheme "other", argued in writing only. A formal check found a
       fault: a ro reset while clk_hist is stopped leaves the write side's synchronized flags stale behind the
       closed gate, and the first push after the restart is accepted and lost (and symmetrically a stale pop
       after a hist reset with clk_ro stopped).
     - serious
     - restart_hold from each stop controller masks push_ready and pop_valid until the second gated edge
       after a restart (RTL 8c3881d); the latency of a side that sees the other's reset while running is
       stated in Magelang-SCR specification, Clocks, resets and stops
     - make formal (the link protocol proof, see Verification); resets run
   * - R2-4
     - DRC ran with the kit's main rules only, since sign-off leaves the extra rules out at this size.
     - moderate
     - make drc-extra runs them on the final GDS outside CI
     - runs X1 and X2, 0 markers in 862 rules (runs/drc_extra.rst)
   * - R2-5
     - The hand-off SDC files were copies of constraints/, which source the sign-off command's helper file, so
       a chip team could not read them. The timing model had not been compared with the block.
     - serious
     - each mode's SDC is written by the timer on the final layout, with every port delay naming its
       reference pin; the model is written from that SDC with gate inputs timed one by one
     - make sdc-check and make model-check (runs/model_validation.rst)
   * - R2-6
     - A count issued three cycles after a count of the other half of the same HIST word reads that word at
       the edge that writes it. The macros have no conflict handling, but the RMW took the other half from
       the colliding read. The SRAM model returned the old word, so no run failed; with a faithful model the
       stop_restart, saturation and shortshots runs got wrong counts (21 such reads in ten runs).
     - serious
     - every count writes its whole word, with the other half from the bypassed word, and the writes in
       flight are matched by word address alone (RTL 7e29aac); the SRAM model returns unusable data for a
       colliding read
     - every bench run, on RTL and both netlists; the failing runs on the RTL before the fix

Release 1.1 plan
----------------

The plan for release 1.1 (stop-acknowledge interrupts and ID version 2, made as a functional ECO on the 1.0
final database) was checked in the same way before its patches and ECO stage were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E-1
     - The ID bump and the read-back of IRQ bits 3:2 change only the combinational cones of ahb_hrdata[9:8]
       and [3:2]. An ECO that brings in the cones of the changed registers alone leaves ID at 0x01 and bits 3:2
       reading 0.
     - serious
     - eco/cone_diff.py compares every register input and every output of the 1.0 and patched synthesized
       netlists, and the ECO stage brings in the cones of all that differ: the six new flops, ctl_irq and
       ahb_hrdata[2], [3], [8] and [9]
     - equiv and rtl of the ECO configuration; registers run (ID 0x534302WW); run E1
   * - E-2
     - The six new flops share one nearest clk_ahb leaf. Leaves hold up to 8 sinks against a fanout limit of
       8, so that leaf would reach 9 to 14 loads and break the slew and fanout limits.
     - serious
     - each new flop hangs on the nearest clk_ahb leaf with fewer than 8 sinks (leaves 3, 5, 12 and 13, 12 to
       29 um from their buffers); each added sink is listed under the frozen table's except
     - electrical and clocks of the ECO sign-off; clock check on the ECO layout (clk_ahb skew 0.011 ns)
   * - E-3
     - Starting from 1.0's routed database loses the hold buffers of 1.0's timing ECO stage, and the final
       database has filler in every free site, so locked cells leave no room for new ones.
     - serious
     - the ECO starts from 1.0's final database, the one that the frozen table names, removes the filler,
       locks every other cell, places and routes the new cells and fills again
     - frozen placement and clock_tree; goal cells_moved at most 0 (0 in E1)
   * - E-4
     - The acknowledge copies are reset by their own domain's reset copy, not the AHB reset. An edge detector
       reset by the AHB reset sees a rise in the first cycle after an AHB reset while a domain is stopped, and
       sets HIST_STOPPED or RO_STOPPED with no new stop.
     - minor
     - each edge detector's delay flop is reset with its acknowledge copy; the outcome is stated in
       Magelang-SCR interface, Where requests meet
     - stop_irq run, AHB reset while each domain is stopped
   * - E-5
     - The scan shift check reads the chain list of the place stage, so the ECO layout would be shifted with a
       chain 7 six flops short.
     - minor
     - the ECO stage writes its own chain list in shift order, with the new flops as one run in chain 7
     - make eco-scan-shift, 152 flops in chain 7
   * - E-6
     - A hist reset during a soft stop clears HIST_STOP, so the acknowledge never rises and a driver that waits
       only for the interrupt waits forever.
     - minor
     - Magelang-SCR interface states that a domain reset cancels a pending soft stop without an interrupt,
       and gives software's bounded wait
     - stop_irq run, hist and ro resets during each stop handshake

The review did not check whether antenna repair moves locked 1.0 cells. In run E1 the stage found no antenna
violation after routing, so no diode was added, and frozen placement passed.

Release 2.0 plan
----------------

The plan for release 2.0 (power recovery with 1.1's function, pins and outline, and spare cells in the base)
was read against 1.1's layout and RTL before the measures were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R20-1
     - The flow places pins at the floorplan and again after the first global placement, so a new netlist
       through 1.1's flow gets other pins. B0, the merged main line through that flow, moved 608 of 634
       signal pins.
     - serious
     - every signal pin comes from flow/pins_1_1.txt, written by scripts/pin_file.py from 1.1's final DEF,
       and pin placement no longer runs; the first placement sees the pins, since with them fixed a
       pin-blind first placement left 15 Metal3 spacing faults at the packed ``fe_`` pins (runs/baseline_b0.rst)
     - frozen (ports, pins, pin order, outline) against release 1.0's final layout, rebuilt by make
       release-layout; make lef-compare against 1.0's abstract, whose pins and outline equal 1.1's
   * - R20-2
     - Readout reads, captures, writes and clears through the read, capture and write stages of each RMW
       unit, and the hist reset's clear through the write stages of all four. A unit gate closed during
       readout would lose beats and clears, and freeze a frame's last count in the write stage.
     - serious
     - gates only on the data-out, increment and done stages, each opened by its own valid and its input
       valid, and open while the hist reset is asserted; the read, capture and write stages and the macro
       gate keep their clock (Magelang-SCR specification, RMW stage gates)
     - review bench runs swap_in_flight (28 frames with counts in flight at the bank swap) and reset_frames
       (the first frames after every kind of reset); the locked bench on RTL, synthesized and final netlists
   * - R20-3
     - Spare flops with a tied clock count as flops on no chain in the floorplan check, as unclocked
       registers in the place check and in sign-off's constrained check.
     - serious
     - each spare flop is clocked from its domain's root net, so the tree hangs it on a leaf, and stitched
       into that domain's chain with its data input tied and its reset inactive; the set costs 1.2 mW
       (runs/layout_s20_spares.rst), not the 0.25 mW of the plan
     - place-check and floorplan-check in CI; constrained at sign-off; scan shift through every chain at
       the new lengths
   * - R20-4
     - The standard-cell rows cover about 2.2 mm2; a spare of each function within 150 um of every cell
       needs a pitch of about 210 um, about 60 clusters, near 2 % of the instances.
     - minor
     - a grid sized from the distance with a row of clusters in each macro channel and a finer pitch by the
       register unit and the clock controls: 73 clusters of 12 cells (three tie cells, since a tie drives
       at most eight pins), about 2.9 % of the instances
     - the floorplan check measures every standard cell's distance to the nearest spare of each function
       (at most 136 um) and fails on a layout with one cluster removed

The review did not check whether the mutant draw reaches the new gates and skips, which change power and
not function. The locked bench cannot see a gate that stays open; such survivors are listed with the
mutant results (runs/power_p6.rst).

Release 2.1 plan
----------------

The plan for release 2.1 (the SHOT_OVERRUN interrupt and ID version 0x03, made in metal alone on 2.0's layout
from its spare cells) was read against 2.0's layout and constraints before the mapping was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R21-1
     - The SDC bounds each crossing by its cells' names and constraints/ stays at 2.0, so the new toggle to
       first stage path is timed as an ordinary clk_hist to clk_ahb path, whose edges come within a few
       picoseconds, and setup fails by nanoseconds.
     - serious
     - eco/shot_overrun.sdc sets the crossing's maximum delay (9.708 ns, no clock latency) and removes its
       hold check, as for FRAME_EXTENDED, by the ECO names (spare_40_flop0 to spare_39_flop0); the 2.1
       configuration lists it in both modes, and the crossing table names spare_40_flop0. The copy's
       synthesis reads the same bound by RTL names (eco/shot_overrun_rtl.sdc); without it synthesis missed
       clk_ahb by 1.09 ns
     - slack, constrained, exceptions and crossings of the 2.1 sign-off (crossing slack +8.77 ns at the
       router's extraction, runs/eco2_run.rst)
   * - R21-2
     - 2.0 routes signals up to Metal5; an ECO that rips up and reroutes each changed net on Metal1 to Metal4
       loses its Metal5 wires, and the router's repair moves neighbours too.
     - serious
     - every unchanged net is held with fixed wiring, the changed nets are held to Metal2 to Metal4, no
       global route session is opened (one laid 13 changed nets anew), and only a net left without a load
       loses its wire; the first runs moved 7 neighbours and put branches on Metal5 (runs/eco2_run.rst)
     - frozen (base_layers, clock_tree, layers Metal5 and above) of the 2.1 sign-off; make eco-wire-check
       (held nets unchanged, nothing on Metal5 or above, every wire kept on a net that only gains pins);
       the GDS comparison (seven masks)
   * - R21-3
     - The plan's own logic counts about 58 changed nets, 66 with a full eight-input detect, against a cap
       of 60.
     - serious
     - the cap is 100; the detect reuses the increment's carry, last_col[5] inverted and acc_valid
       inverted, and takes three gates; the mapping's own count was 53 before the first ECO run and 54 at
       the last (runs/eco2_mapping.rst)
     - nets_rerouted goal of the 2.1 sign-off (54)
   * - R21-4
     - Perhaps four clk_ahb spare flops lie within 150 um of the register unit, against five needed.
     - serious
     - the survey found three within 100 um (clusters 68, 34 and 35: IRQ_STATUS[4], IRQ_ENABLE[4] and the
       last-value flop) and took both stages from cluster 39 (193 and 200 um), the nearest cluster with two
       clk_ahb flops; no spare buffer was needed at 20 ns (runs/eco2_survey.rst)
     - slack and electrical of the 2.1 sign-off; the mapping table with distances
   * - R21-5
     - Reset leaves are built to the fanout limit of eight, and 2.0 cures antennas with diodes, which a
       metal-only change cannot add.
     - minor
     - the new reset loads go on leaves with room (net6466, net2737 to eight loads, net2806, net2807 to
       eight), with the second stage and the last-value flop on one leaf; antenna violations would be cured
       by jumpers alone, and the run had none
     - electrical and antenna of the 2.1 sign-off

Of the points that the review left unchecked: hold on ahb_hwdata[4] to IRQ_ENABLE[4] is +0.239 ns at the
router's extraction; the counter's added loads moved no path of 2.0 that the sign-off reports show; the first
stage (spare_39_flop0) does not end a chain, since its Q feeds the second stage's scan input in the same
cluster; the second stage and the last-value flop share one reset leaf, whereas 2.0's FRAME_EXTENDED pair
still hangs on two, which was left as it is.

Release 2.2 plan
----------------

The plan for release 2.2 (2.1's function in the base layers as a new implementation from RTL, ID version 0x04,
interrupt events closed by their reset, gated spare branches and the SDC's period variables) was read against
the requirements, the whole plan, the limits and the project at release 2.1, before the RTL and flow changes
were written. The covering results come from sign-off run S22b, whose layout is that of release 2.2, and from
the 2.2 run records. The clean release build R7 (c5e5559) came out with the same final DEF and signed off with
the release bars (runs/release_2_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R22-1
     - The plan counted only the 0.62 mW at the 146 spare flops' clock pins and proposed a clock gate per
       cluster. 2.0's records put the spares at 1.09 to 1.22 mW, 0.47 mW of it in the clock cells that reach
       the 73 clusters. A gate per cluster keeps that tree, and its clock pin costs 0.86 of a flop's (typical
       Liberty: 15.1 fJ a cycle and 5.0 fF against 21.7 fJ and 2.9 fF), so the spares would still draw about
       0.74 mW against the 0.4 mW goal.
     - serious
     - the spare flops of each clock in each core quarter hang on a branch below one spare clock gate
       (spare_gate_<clock>_<region>, SCE on scan_mode), at most 12, so each branch stops above its tree; the
       enable is a flop whose D sits on a tie-low, since the timer folded a tied enable into a constant clock
       and saw the spare flops unclocked; a fix moves that D to the tie-high beside it; estimate about
       0.19 mW, and the 1.09 to 1.22 mW baseline is in the plan (Magelang-SCR specification, Release 2.2,
       Spare branches)
     - the spares' share from S22b's power instance report by the project's power groups, 0.062 mW against
       0.4 mW (runs/spares_2_2.rst); scan shift through all eight chains of S22b's final netlist with the
       spare and enable flops on them; place-check, which failed on the tied enable (L22-1) and passes with
       the enable flop, and S22b's constrained check in both modes (runs/layout_2_2.rst)
   * - R22-2
     - clk_hist is stopped and HIST_STOPPED cleared, so the acknowledge copy and its delay flop both hold 1.
       A pulse on rst_hist_n, which should raise nothing, clears both through the clk_ahb copy at a random
       phase, but the copy falls tens of picoseconds after the delay flop (reset-to-output 0.380 ns at 1 fF
       and 0.464 ns at 23 fF, slow corner), and a clk_ahb edge in that gap sets IRQ_STATUS[2], which only
       the AHB reset clears, or leaves it metastable. RO_STOPPED and the three pulse synchronizers have the
       same exposure. One leaf for both flops equalizes the reset's arrival but not their reset-to-output, and
       a check that only reports arrival cannot fail.
     - serious
     - each of the five events is ANDed at the IRQ_STATUS input with the reset copy that clears its two
       flops (scr_event_gate, one sg13g2_and2_1 each, kept by synthesis), and the AND and the two flops get a
       reset leaf of their own at placement, so the term closes one gate delay after the reset edge, before
       either flop can move (reset-to-output at least 0.163 ns fast and 0.38 ns slow); zero-delay function
       unchanged; no timing exception on the reset nets
     - the clock check's margin for all five events at both corners, failing unless every margin is
       positive: 0.179 to 0.215 ns slow and 0.074 to 0.088 ns fast on S22b's layout, and both copies of
       make reset-margin-broken fail, one with an AND's reset input on another leaf
       (runs/reset_margin_2_2.rst); the bench's twelve runs on the RTL and both netlists in S22b
   * - R22-3
     - The first 2.2 make signoff after the fold-in. The overrun toggle was listed only in the ECO
       configuration, as spare_40_flop0, and that file leaves the tree. The main configuration's synchronizer
       entry names the frame-extended and frame-sent toggles but not u_shot_overrun_sync.src_toggle, so the
       crossings check fails on an unlisted clk_hist to clk_ahb crossing.
     - serious
     - the main crossing entry names u_shot_overrun_sync.src_toggle; constraints/ bound it by the netlist's
       names beside FRAME_EXTENDED's toggle (one hist_period without clock latency, no hold check); the
       specification's crossing table has its row
     - crossings, exceptions and slack of S22b: no unlisted crossing, 848 excepted endpoints (2.1's 844 and
       the four of the overrun crossing), setup +1.089 ns and hold +0.049 ns

A minor point was added from the reviewer's notes. The SDC wrote its crossing bounds as literal periods (9.708,
13.333, 19.708 and 23.333 ns), so a trial period would have left them at today's values. Each constraint file
now takes hist_period, ro_period and ahb_period and derives every bound from them. design.json holds the twelve
runs that sign-off takes, so the bench at trial periods runs from a make target outside it. Both are covered by
the speed grade scoping record (runs/speed_scoping_2_2.rst: run SC1 at the trial periods, and
``make speed-scoping`` seen to fail on a constraint file with a literal period) and by ``make bench-trial``
(runs/bench_bounds_2_2.rst).

The review also checked a number of figures by reading alone. The runs bore out most of them:

- the SRAM clock-to-output in the Liberty (SC1 takes 7.447 ns for the 1024x32 and 5.303 ns for the 256x32 at
  the slow corner, before derate);
- the HIST read missing 120 and 125 MHz, by about 0.22 and 0.55 ns from 2.0's slack (SC1 on 2.2: 0.275 and
  0.608 ns);
- the bench's bounds at the trial periods (stop acknowledge at 37.2 and 37.5 of 40 cycles), and readout at
  90 MHz keeping up with 120 and 125 MHz frames (``make bench-trial``: every run passes at both grades, no
  frame extended);
- the frozen start (S22b's frozen check: no change in ports, pins, pin order or outline), power under the goal
  (S22b: 70.03 mW against 81.7 mW), and one more gate level within the clock limits (clk_hist 2.146 ns
  insertion and 0.228 ns skew at the slow corner).

One was not borne out. The review found that a lead of the HIST macro clocks for 125 MHz, added to today's
0.221 ns skew, stays under the 0.6 ns skew target. SC1 gives 0.646 ns with that lead at 125 MHz (0.313 ns at
120 MHz), because the HIST macros are already the earliest clk_hist sinks and their lead adds to the whole
spread (runs/speed_scoping_2_2.rst). At 125 MHz the latest clk_hist registers must therefore come in by
0.046 ns or the lead must shrink, and the tracker path, which misses by 0.474 ns, needs logic work as well.
This concerns the next speed grade and changes nothing in 2.2, which S22b passes at 103 MHz.

Of the points that the review did not check:

- Shift-mode hold into the gated spare flops is timed by S22b, since scan_mode opens every gate: worst shift
  hold +0.077 ns at the fast corner, with no unclocked register or unconstrained endpoint in shift.
- Equivalence in S22b passes (final netlist against the synthesized one, with scan_en and scan_mode at 0). The
  spare cells, branch gates and enable flops are added by the flow after synthesis and have no counterpart in
  the synthesized netlist. The check compares the clocks of 7,420 registers, the final layout's 7,581 less the
  154 spare and 7 enable flops, so the spare branches lie outside its comparison.
- The PROF, ingress and crossing paths meet both trial grades at both corners (SC1).
- make formal-window-reset, formal-skips and formal pass on the folded RTL and every broken copy fails
  (runs/formal_2_2.rst). formal-words, which stays outside make formal, was not run.
- S22b's static drop is 0.059 % on VDD and 0.047 % on VSS, and its DRC has no marker. The kit's extra rules
  (X6) and the strict antenna deck (A3) give no marker either (runs/drc_extra_2_2.rst).
- The 1bdf80a rebuild took about 1.3 minutes of R7 (archive at 00:46:56, 2.1's DEF checked at 00:48:12), since
  the flow is fast on this machine.

Release 3.0 plan
----------------

The plan for release 3.0, the 120 MHz speed grade of 2.2 (clk_hist 120 MHz, clk_ro 90 MHz, clk_ahb 50 MHz, ID
version 0x05, 2.2's function, pins and outline), was read against the requirements, the plan, the locked limits
and testbench, and 2.2's scoping, bench-bound and release records, with cases worked at 120/90/50 MHz. Two
serious faults and two minor ones were shown, each with its failing case, and the plan was corrected. The
results come from sign-off run S30b, whose layout is that of the 3.0 release candidate (runs/layout_3_0.rst),
and from the 3.0 run records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R30-1
     - The plan asked for a HIST macro clock lead of 0.15 to 0.30 ns, which it said keeps skew near 0.5 ns.
       The 0.015 ns lead for zero slack is the capture registers' early arrival less the macro's late
       arrival, but skew counts late arrivals, so it also pays the capture registers' derate gap (about
       0.2 ns) and their distance to the latest sink (0.1 ns). A 0.30 ns lead puts g_rmw[1]'s macro at
       1.555 ns against the latest sink at 2.152 ns, 0.597 ns of skew. Moving the capture registers later
       instead costs skew one for one (0.458 ns plus the lead), so 0.15 ns already gives 0.608 ns. A check
       that fails only where a macro does not lead would pass a read that misses by 0.2 ns.
     - serious
     - the lead is defined as the timer sees the read path (capture early less macro late) and held to 0.10
       to 0.20 ns at the slow corner, about 0.40 to 0.50 ns of clk_hist skew; it comes from the macro's own
       branch only, with no SDC latency, ideal clock or exception, and delaying the capture registers is
       ruled out; more margin comes from bringing the latest sinks earlier (Magelang-SCR specification,
       Release 3.0, HIST macro clock lead)
     - ``make clock-check`` on the 3.0 layout: each HIST macro's lead at both corners and clk_hist skew with
       the macro pins counted, failing under 0.10 ns of lead or over 0.6 ns of skew; ``make
       clock-lead-broken`` must fail on 2.2's layout
     - passed: on S30b's layout every lead is 0.149 to 0.151 ns at the slow corner (0.055 to 0.095 ns fast),
       and clk_hist skew with the macro pins is 0.477 ns; the lead was built at the tree stage and trimmed at
       the ECO stage, and the latest sinks did not have to come earlier; the HIST read meets with +0.105 ns
       (SC30) where the build without the lead missed by 0.138 ns; clock-lead-broken fails on all four leads
       of 2.2's layout (-0.277 to -0.091 ns) (runs/clock_lead_3_0.rst)
   * - R30-2
     - A throughput goal of 1,875,000 shots/s leaves 4.6 ns over the nine measured frames (ideal 1,875,075
       at 8.333 ns). The workload stamps frame ends at clk_ro edges, and 2.2's sign-off run came out 7.2 ns
       late, which at 120 MHz gives 1,874,958 and fails on the clocks' phases alone.
     - serious
     - goal at 1,870,000 shots/s, 0.3% under the ideal; one lost cycle a shot gives 1,846,000 and still
       fails
     - the sign-off goal bench_shots_per_second >= 1,870,000 on the workload run of the 3.0 sign-off
     - passed: S30b's workload gives 1,875,200 shots/s and the goal passes, with the locked 1.6 M; the
       frame ends came out 125 shots/s above the ideal of 1,875,075, not under it, so the clocks' phase can
       fall either way and the goal's margin is needed (runs/bench_trial_3_0.rst)
   * - R30-3
     - The plan ran the bench once more at 2.2's periods as a sign-off run. design.json holds twelve runs,
       the most that sign-off takes, and its clock list sets the period that sign-off passes to every run.
     - minor
     - design.json's clock list carries 8.333, 11.111 and 20 ns, and every run takes +ro_period_ns=11.111 and
       +ahb_period_ns=20.0 (cf4930d); the 103/75/50 MHz set runs through ``make bench-trial``, which also
       runs 125/90/50 MHz, outside sign-off
     - the bench runs of the 3.0 sign-off at 120/90/50 MHz; ``make bench-trial`` at 103/75/50 and
       125/90/50 MHz, recorded in runs/bench_trial_3_0.rst
     - passed: S30b's bench passes 17 of 17 items with the periods applied at 8.333, 11.11 and 20.0 ns, and
       the twelve runs pass on both netlists (24 of 24); ``make bench-trial`` passes 30 of 30 runs at
       103/75/50 and 125/90/50 MHz, and fails 4 of 15 runs at 103/75/50 MHz on a copy that puts the periods
       after a run's own plusargs (runs/bench_trial_3_0.rst)
   * - R30-4
     - The pairing of clk_hist at 120 MHz with clk_ro at 75 MHz cannot be shown by the locked workload, whose
       frames are 24 shots: 12.80 us against about 14.27 us of readout (1,041 beats, the fit wait and the
       first word), so every frame boundary finds the bank busy and frames are extended.
     - minor
     - the review bench runs at 120/75/50 MHz with 27-shot frames (14.40 us), which must run without dead
       time, and with 24-shot frames, which must be extended; the specification derives the least frame for
       each pairing and the integration notes give it
     - ``make review-pairing``, both cases checked against the model
     - passed: 27-shot frames run without extension and raise no FRAME_EXTENDED, and every 24-shot frame
       after the first is extended once to 48 shots; ``make review-pairing-broken`` fails both at 26 and 28
       shots; the readout takes 14.254 us, and 27 shots keep at least 0.142 us in hand
       (runs/bench_trial_3_0.rst)

The review also checked these figures by reading alone, without a run:

- 1,152 clk_ro cycles in a 24-shot frame at 120/90 MHz against about 1,075 needed;
- the readout FIFO's pop-to-push loop of about 8.75 clk_ro cycles against 16 entries;
- the restart bound of 6 clk_hist cycles, with the stop pin's bound following the period variable, and the
  stop acknowledge at 37.2 of 40 cycles;
- the uncertainties of 3.5% and 3.6% within the locked floors, and the port budgets at 120 MHz from SC1
  (``fe_`` +1.788 ns, ``ro_`` outputs +3.603 ns, ro_tready +1.131 ns);
- the power goal's arithmetic;
- ID 0x05 needing only the model's constant, since the locked testbench reads it from the model.

It did not check:

- Whether one register stage closes the tracker lane. The lane was reordered without a register stage instead
  (Magelang-SCR specification, Release 3.0, Tracker lane), and whether that meets 8.333 ns at placement is for
  the trial placement to show.
- The reconvergence credit lost when a macro gate taps the tree higher up.
- Fast-corner hold once hold cells at the macro inputs go.
- The port-register clock-spread rule at the shorter periods.
- Pulse width and power with clk_ro at 90 MHz.

The 3.0 runs settle these points:

- No register stage was needed. The reordered lane met with 1.48 ns at placement after setup repair, and on
  the routed layout the tracker logic keeps +1.304 ns at 120 MHz and +0.971 ns at 125 MHz (SC30), so no write
  is delayed and the check for a read or clear between an update and its write does not apply.
- The reconvergence credit on the worst HIST read is 0.087 ns in SC30 against 0.083 ns in SC1, so tapping the
  macro gates higher did not cost it.
- The lead takes 46 hold cells off the HIST macro inputs (178 against 224 without the lead). Hold at those
  inputs keeps +0.085 ns or more at the fast corner, and S30b's worst hold is +0.047 ns, in func mode at the
  fast corner (runs/clock_lead_3_0.rst).
- Sign-off's clocks check, which holds the port registers' clock arrivals near their mean, passes on S30b (22 of
  22 items), and so does its slack check with pulse width (42 of 42).
- Power with clk_ro at 90 MHz is in S30a's workload run. The clk_ro logic draws 1.07 mW against 0.84 mW in 2.2,
  by a side analysis of the instance report (runs/power_3_0.rst).

Release 4.0 plan
----------------

The plan for release 4.0, the 125 MHz derivative of 3.0 with each 1024x32 HIST macro replaced by two 512x32
macros (clk_hist 125 MHz, clk_ro 90 MHz, clk_ahb 50 MHz, ID version 0x06, 3.0's function, pins and outline),
was read against the requirements, the whole plan and release 3.0's sources and records. The 4.0 section's
figures were recomputed from the kit's Liberty and LEF views and 3.0's floorplan script. One serious fault and
two minor ones were shown, each with its failing case, and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R40-1
     - The derivative keeps 3.0's core of 3,924,854 um2. 3.0 measured 53.18% at the floorplan (2,087,270 um2
       of instances), and eight 512x32 macros add 148,532 um2 over four 1024x32, so the first 4.0 floorplan
       is at about 57.0%, more with eight lanes. The floorplan check, which held 53% within 1%, would fail at
       every landing. The plan only said that the figure would be stated.
     - serious
     - the outline stays the one fixed at 1.0's freeze, because the chip's four placements and the locked die
       area hold it, and the 53% stays the recorded figure of that sizing; the floorplan check holds the frozen
       outline exactly and, for utilization, the 57.0% that the specification derives from that outline and
       4.0's instances, with the reason beside it (Magelang-SCR specification, Release 4.0, Floorplan)
     - ``make floorplan-check`` at the derived utilization on 4.0's floorplan; ``make floorplan-check-broken``
       on two broken inputs, a floorplan off the frozen outline and one off the derived utilization, which
       must both fail
     - passed on the first 4.0 build (the layout of S40a): frozen die and core exact, 57.04% at the
       floorplan against 57.0 +- 0.5%, 58.88% after placement; floorplan-check-broken fails a die grown east by
       10.08 um on the outline alone and a floorplan with every scan flop at drive 2 on its 57.73% alone
       (runs/floorplan_4_0.rst)
   * - R40-2
     - The plan costed organization (a)'s read mux at 0.1 to 0.15 ns, the Liberty's lightest point. At the
       macro's output slew (0.06 to 0.08 ns) and a flop and wire load of 0.005 to 0.02 pF it takes 0.16 to
       0.27 ns before derate, so the read keeps +0.25 to +0.35 ns without a lead, not +0.5 ns.
     - minor
     - the mux is costed at 0.2 to 0.3 ns, and the organization is chosen by the HIST read slack measured at
       placement, with the cell count and the congestion
     - the organization trial at placement at 8.0 ns, ideal clocks, of (a) and (b) (runs/org_trial_4_0.rst)
     - measured on (a): the worst read passes a sg13g2_nor2b and a sg13g2_a21o for 0.274 ns after the
       macro's 6.904 ns late clock-to-output and keeps +0.197 ns with no lead, within the corrected estimate;
       (b) keeps +0.464 ns on the read but takes 1,964 more cells (764 more registers), 58.7% against 57.0% at
       the floorplan, 19% more wire and about twice as many GCells at 80% or more in the HIST channels; (a) was
       chosen (runs/org_trial_4_0.rst); on S40a's routed layout the selection takes 0.183 ns
       (runs/speed_scoping_4_0.rst)
   * - R40-3
     - The plan estimated the readout at 125/90 MHz at about 11.9 us, where 3.0's bench trial measured
       11.555 us at 125/90/50 MHz.
     - minor
     - the plan quotes the measured 11.555 us; the conclusion, 24-shot frames without dead time, stands
     - the specification's pairing (Release 4.0, Clock pairing and frame length), from ``make bench-trial`` of
       3.0 at 125/90/50 MHz (runs/bench_trial_3_0.rst); the bench runs of the 4.0 sign-off at 125/90/50 MHz
     - quoted: 24 shots take 12.288 us against 11.555 us of readout, 0.733 us in hand; S40b's bench passes 17
       of 17 at 125/90/50 MHz with 1,953,000 shots/s (runs/layout_4_0.rst), and the sign-off bench run on 4.0's
       RTL reads each 24-shot frame out in 11.555 us with no frame extended (runs/bench_trial_4_0.rst)

The review also checked these figures by reading alone, without a run:

- the 512x32's clock-to-output is 0.850 to 0.865 ns below the 1024x32's across the slow table, so the read
  takes about 7.48 ns at 8.0 ns, +0.52 ns without a lead or a mux;
- the 512x32's setup and hold tables equal the 1024x32's at both corners, so 3.0's hold cells and input hold
  carry over, and read hold at the fast corner stays near +2.0 ns (clock-to-output 2.387 against 2.718 ns);
- the stack heights (HIST 1,159.08 um, PROF 393.94 um, 121.52 um between, about 81 um of rows inside the
  halos), every 512x32 signal pin on the south edge and the same Metal4 supply pins, so the R0 and MX facing
  pairs and the grid pitch work;
- 24 macro clock pins on clk_hist, with skew about 0.50 to 0.55 ns at 3.0's spread and the lead;
- 28-shot frames at 125/75 MHz (14.336 us against about 14.24 us of readout), and 24-shot frames at 133 MHz
  (11.52 us) not fitting the 90 MHz readout;
- the power goal (99.15 mW scaled, about 85.3 mW expected) and the 512x32's lower access energy;
- the throughput goal, the 48 ns restart bound and the 3.7% uncertainty;
- the rule that a selection keeps the last read's choice, since rd_data is captured in every cycle and the
  readout's zero-write test uses it.

It did not check:

- sign-off's own extraction;
- PROF, tracker and readout timing beyond SC30's figures;
- congestion in the 81 um gap between the stacks, and IR drop;
- scan chain balance with the organization's new cells;
- recovery and removal at 125 MHz beyond SC30's +2.104 ns.

The 4.0 runs settle these points:

- Sign-off's own extraction. S40b, the release candidate's layout, passes sign-off's slack check at every corner
  in both modes (42 of 42), with setup +0.473 ns on the HIST read and hold +0.040 ns in func mode at the fast
  corner (runs/layout_4_0.rst).
- PROF, tracker and readout timing. On S40b's layout at 125 MHz the PROF read keeps +1.379 ns, the column path
  logic +1.082 ns, the tracker lane +1.047 ns and the readout's tready path +1.595 ns (SC40b,
  runs/speed_scoping_4_0.rst).
- Congestion between the stacks. The global route of the first 4.0 build ends without overflow, and the 81.52 um
  of rows inside the halos reach 80% on Metal2 and Metal4 at most and are never full. They hold no cell, since
  the legalizer keeps every cell out of the band's partial blockage. The channels carry the full GCells, mostly
  on Metal2 (runs/floorplan_4_0.rst).
- IR drop. ``make ir-estimate`` on S40b's layout solves all 36 supply pins of the twelve macros and gives 0.220%
  on VDD and 0.221% on VSS at the typical corner against 3% (runs/layout_4_0.rst), and on the first build 0.173
  to 0.221% over both corners and both activities (runs/floorplan_4_0.rst). ``make ir-estimate-broken`` fails all
  twelve macros when VDDARRAY! is left off VDD.
- Chain balance. S40b's scan shift passes through all eight chains, with 1,210 or 1,211 flops on each of the six
  clk_hist chains, 139 on the clk_ro chain and 168 on the clk_ahb chain (the scan shift run of S40b).
- Recovery and removal. On S40a's layout recovery keeps 1.258 ns or more and removal 0.103 ns or more at every
  grade and corner (SC40, runs/speed_scoping_4_0.rst).
- The selection's hold rule. The reading above was wrong. rd_data is captured at every edge, but a count and the
  readout's zero test use only the capture at the edge right after their read, where a register loaded at
  every edge would select the same macro. The rule keeps rd_data equal to 3.0's, but no comparison at the ports
  can see it, so such a copy is a listed miss of ``make hist-org-compare``, whose broken copy takes the selection
  from the present address instead (runs/hist_org_4_0.rst).

The runs found two points that the review had not raised. 3.0's lead taps, moved to eight macros, loaded the
clk_hist trunk and took skew to 0.756 ns on S40a, which the tree and ECO stages then answered with a spine for
each HIST channel (runs/clock_lead_4_0.rst, runs/layout_4_0.rst). The mutant draw's FRAME_EXTENDED mutant
escapes the locked testbench at 125 MHz and is caught only by the review bench (runs/mutants_4_0.rst).

Release 5.0 plan
----------------

The plan for release 5.0, release 4.0 in the outline that the specification's 53% starting utilization gives for
4.0's instances (die 2,451.84 x 1,761.48 um, ID version 0x07, 4.0's function, grade, ports and pin order), was
read against the requirements, the whole plan, the new limits and release 4.0's sources and records. The
outline, stacks, pins, skew and lead budgets were recomputed. Three serious faults and one minor one were
shown, each with its failing case, and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 25 20 12

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R50-1
     - The new lock raises the die-area ceiling to 4,330,000 um2, but the release commits of 2.2, 3.0 and 4.0
       each hold a limits file with 4,012,229 um2. A rebuild of d51c219 beside the 5.0 lock fails the lock
       check, so 4.0 would no longer be buildable to SIGNOFF PASS as the plan and the README promise.
     - serious
     - an earlier release is rebuilt and signed off with its own limits file and no later lock beside it; the
       rebuild of 4.0 is run once that way and recorded, and the README says how earlier releases are signed
       off
     - the rebuild R40r of d51c219 in a clean clone with no lock beside it, ``make signoff`` with the release
       bars (runs/release_4_0_rebuild.rst)
     - passed: SIGNOFF PASS, 30 checks with the lock not applicable; the final DEF equals S40b's and R40's,
       3.0's layout came out as released, and the spares draw 0.062 mW; the same commit beside the 5.0 lock
       fails the lock check on its limits file alone
   * - R50-2
     - The plan read S40b's skew as the registers' span plus the lead, 0.549 ns against the measured 0.582 ns.
       Skew is the latest sink (2.420 ns) less the earliest bank's capture-early arrival (1.989 ns, bank 0)
       plus that bank's lead (0.151 ns), so 0.55 ns allows about 0.12 ns of lead on bank 0 and the plan's
       window top of 0.20 ns gives 0.631 ns. The plan's figure for a build without the lead also mixed two
       layouts.
     - serious
     - skew budgeted per bank from the latest sink and that bank's capture-early arrival; each bank's lead
       window set from the budget, its bottom a built lead of 0 ns with every macro on its own gate and branch;
       the ECO aims each lead at 0.15 ns or at 0.50 ns less the latest sink's lead over its memory's capture
       registers, whichever is lower; the HIST read keeps +0.25 ns or more at sign-off; the flow's lead
       switched off stays ruled out (Magelang-SCR specification, Release 5.0, Clock tree and lead)
     - ``make clock-check`` with the windows 0.00 to 0.20 ns (bank 0) and 0.00 to 0.17 ns (bank 1) at the
       slow corner and an AIM line over 0.55 ns; ``make clock-lead-broken``, which must fail on gates moved
       onto a capture leaf and on a gate moved onto its spine ahead of the lead buffers
     - clock-lead-broken on L50a's layout fails the three leaf copies (-0.446, -0.630 and -0.419 ns) and the
       spine copy at 0.422 ns over bank 1's 0.17 ns, each on its own lead alone; the clock check passes on
       L50b (skew 0.488 ns) and L50d (0.505 ns); release layout: skew 0.507 ns,
       HIST read +0.422 ns (S50b)
   * - R50-3
     - The plan kept ID version 0x06 since the function is 4.0's. 5.0 is a new mask set with its own
       placement and scan chain order, and a tester reading 0x534306WW could not tell which chain order
       applies. The ID changed for 2.2 for the same reason.
     - serious
     - ID version 0x07 in the RTL and in the model's VERSION; the locked testbench reads it from the model, and
       the four-state reset run expects 0x07
     - the locked bench and the review bench on 5.0's RTL; ``make reset-x`` on the RTL and the final netlist
     - the bench runs on 5.0's RTL read 0x07 through the model's VERSION (runs/bench_trial_5_0.rst,
       runs/function_5_0.rst); ``make reset-x``: passes on the RTL and on S50b's final netlist (254 samples, 12 register reads, ID 0x07)
   * - R50-4
     - The ceiling was described as the derived die with 0.25% for row and site rounding, but the derived
       die already lies on the grid, and a die derived again from a netlist 0.3% larger would pass the ceiling.
     - minor
     - the outline is fixed in flow/floorplan.tcl at the derivation from 4.0's 2,238,852 um2 of instances and
       not derived again; the ceiling is that die with about one row to spare
     - ``make floorplan-check``, which holds the fixed die and core exactly and 53.0% within 0.5 points at the
       floorplan; ``make floorplan-check-broken``, which must fail on a die grown east and on a floorplan off
       the utilization
     - floorplan-check passed on L50a: die and core exact, 52.96% at the floorplan, 54.70% after placement
       (runs/floorplan_5_0.rst); floorplan-check-broken:
       fails on S50b's build on the die grown to 2,461.92 um and on 53.59% with every scan flop at drive 2

The review also checked these figures by reading alone, without a run:

- the core of 2,431.68 x 1,738.80 um (5,066 sites by 460 rows, 52.95%) and the die of 2,451.84 x 1,761.48 um
  (4,318,867 um2, 1.392:1), 7.6% more than 4.0 and 1.227 mm2 more for four copies;
- the stacks' growth by 87.84 and 64.26 um, which leaves 185.78 um between them at 4.0's channel widths;
- the SRAM supply straps, which are built per macro, so moved stacks keep every supply pin on its own vias;
- the pins scaled by about 1.037, which keep their order and tracks and stay west of the moved stacks, and a
  frozen table on ports and pin order, which fits new positions;
- insertion growing by about 0.05 ns over 2.420 ns;
- power of 75.68 mW (about 88.0 mW priced at each macro clock rise) against the goal of 99.0 mW.

It did not check:

- whether the congestion bound (half of 4.0's full GCells in each channel) can be met, and congestion in the
  larger gap between the stacks;
- IR drop on the larger die, and the spare count;
- the clock tree beyond a linear extrapolation, and the fast-corner leads at the chosen slow-corner lead;
- hold in shift mode, and the timing model.

The 5.0 runs settle these points:

- Congestion. The floorplan put the height into the channels (163.2 um each) and left 56.18 um between the
  stacks, where the rows inside the halos reach 80% at most. The bound fails 4.0's tree-stage layout on all
  three channels (94, 134, 138). Four attempts (the floorplan, placement padding on every cell, padding on the
  channel cells, a PROF clock spine that halved the PROF channel's delay cells) came to within 1 to 5 GCells of
  it, and the release layout S50b gives 48, 70 and 72, 1 to 3 GCells over the bound, which stays on the
  pending list (runs/floorplan_5_0.rst).
- Insertion. The trees gave 2.331 ns (L50a) to 2.249 ns (S50b) at the slow corner, below S40b's 2.420 ns.
- IR drop: 0.308% on VDD and 0.294% on VSS with all 36 macro supply pins solved (make ir-estimate on S50b);
  spares: 924 cells, reach 138.7 um at most, 11 clk_ahb spare flops within 150 um of the register unit.
- Fast-corner leads at the chosen slow leads: -0.011 to +0.057 ns (S50b), reported and not bounded, as in 4.0.
- Hold in shift mode: +0.060 ns at the fast corner in sign-off (S50b).
