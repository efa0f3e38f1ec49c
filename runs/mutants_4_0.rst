Mutant draw on the release 4.0 RTL
==================================

The mutant check draws from the RTL as synthesis reads it and runs both benches on each mutant, every run at
the grade's periods (clk_hist 8.0 ns, ``+ro_period_ns=11.111 +ahb_period_ns=20.0``). Release 4.0 changes the
HIST memory wrapper (rtl/scr_sram_hist.sv, now two rtl/scr_sram_hist_macro.sv instances and the read
selection) and the ID version, so the default draw moves only where that text moved. The bars are 26 of 30 and
14 of 20, and 4.0 must do no worse than 3.0's default draw (29 of 30 and 20 of 20).

How it was run
--------------

Every draw ran in a clone of the checkout at b8464ca, whose RTL, testbench, model and design.json 07ec5fd still
holds, with four jobs::

  signoff run signoff/magelang_scr.toml --only mutants -j 4 --out build/h3_mut3

build/h3_mut is the same command with the review bench of b8464ca, and build/h3_mut3 with the review bench of
this record's commit. build/h3_mut2, with the extension events run alone, gave h3_mut3's verdicts. The draws
hold the same 53 mutants.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Own bench alone, all and control
     - Set aside, proved equivalent
     - Survivors
     - Check time
   * - 3.0, default seed (release run)
     - 29 of 30
     - 20 of 20
     - 29, 20
     - 3, 1
     - 6
     - (in the full run)
   * - 4.0, review bench of b8464ca (build/h3_mut)
     - 28 of 30
     - 20 of 20
     - 28, 20
     - 2, 1
     - 6, 22
     - 192 s
   * - 4.0, review bench of this commit (build/h3_mut3)
     - 29 of 30
     - 20 of 20
     - 28, 20
     - 2, 1
     - 6
     - 197 s

The set-aside mutants are 4 (all) and 99 (control), and mutant 102 (the done gate's enable of g_rmw[3] stuck
at 1) was proved equivalent and redrawn, as in 3.0. 3.0 also set aside its mutant 24, the old wrapper's
``~scan_mode``, whose text is gone. Both bars pass. By both benches the draw equals 3.0's. By
the design's own bench alone it is one short of 3.0 (93.3 % against 96.7 %), which is listed as a miss below.

Against 3.0's draw, 46 of the 53 mutants have the same change and verdict. Four more are 3.0's with another
line or instance name (4, 90, 93 and 102, whose nets are now named after ``u_sram.u_hi``). Three are new, and
each takes the place of a mutant in text that 4.0 moved:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Verdict
   * - 0 (all)
     - scr_sram_hist_macro.sv:29, ``b_men`` stuck at 1 in ``b_men & ~scan_mode`` (g_rmw[3], u_lo)
     - caught (registers)
   * - 13 (all)
     - scr_hist_rmw.sv:157, ``&inc_base`` inverted (g_rmw[3])
     - caught (registers)
   * - 19 (all)
     - scr_sram_hist.sv:27, ``b_men`` stuck at 1 in ``b_men & ~b_addr[9]`` (g_rmw[2])
     - caught (registers)

Two of the new mutants lie in the new memory selection, and the design's own bench catches both. No mutant of
this draw survives there.

Survivors
---------

Mutant 6 is 2.2's survivor (``g_entry[17].code_q`` never reset), which make formal-window-reset proves has no
effect at any output (runs/mutants_3_0.rst, runs/formal_3_0.rst). No test can catch it, and it stays listed.

Mutant 22 is new against 3.0::

  note: survivor 22 (all): rtl/scr_pulse_sync.sv:33: u_frame_extended_sync.dst_toggle_last stuck at 0

3.0's draw held the same mutant (its number 20), and the design's own bench caught it there with registers. The
mutant makes FRAME_EXTENDED's pulse follow the synchronized toggle, so after an odd number of extending
boundaries IRQ_STATUS[1] is set again in every clk_ahb cycle, and an even one sets nothing. We ran the mutant's
own bench (build/h3_mut/mutants/bench0) on every locked run with ``+signoff_mutant=22``, at both periods::

  registers at 120/90/50 MHz   BENCH FAIL at 73101.978 ns in registers: after clearing FRAME_EXTENDED
                               IRQ_STATUS 00000002, expected 0000 with SHOT_OVERRUN 0
  registers at 125/90/50 MHz   BENCH PASS
  the other eleven runs        BENCH PASS at both periods

As with 3.0's misses at the new periods, the bench's random values are drawn on three clocks, so at 125 MHz
the registers run makes another sequence, which no longer reaches the case. tb/ is locked, so the answer is in
the review bench.

Review bench
~~~~~~~~~~~~

swap_in_flight now ends with an extension events run. With FRAME_EXTENDED the only enabled interrupt, the
readout is stalled (ro_tready low) for two and a half frames under sustained traffic and then released, so
boundaries extend the open frame. On every rise of ctl_irq the bench reads IRQ_STATUS, clears bit 1 and reads
it again. Boundaries are a whole frame (over 12 us) apart in this run, so the bit must read 0 after its clear
and ctl_irq must fall. After the catch-up the number of events must equal the boundaries that extended a
frame, counted from the shots of the frames that left (at least two). On the RTL it prints, at 125/90/50
MHz::

  EXTENSIONS 2 FRAME_EXTENDED events, 2 boundaries that extended a frame, 7 frames left

and the same counts at 103/75/50 and 120/90/50 MHz. The run now ends at 574 us of simulated time instead of
456 us.

A broken copy for make review-broken (tests/cases/bench/event_pulse_held_from_odd_toggle.patch) holds the last
value flop of every event synchronizer at 0, as mutant 22 does for FRAME_EXTENDED. With the review bench of
b8464ca swap_in_flight passes on that copy (``BENCH PASS``, 33 frames, 0 extended). With this commit's bench it
fails::

  REVIEW event_pulse_held_from_odd_toggle fails review +test=swap_in_flight +seed=1 as it must: BENCH FAIL at
  463480.152 ns in swap_in_flight: FRAME_EXTENDED reads 1 again right after its clear (IRQ_STATUS 00000003)

In build/h3_mut3 mutant 22 is caught by the review bench's swap_in_flight::

  22,all,caught,"scr_review_tb.test=swap_in_flight,ro_period_ns=11.111",rtl/scr_pulse_sync.sv:33:
  u_frame_extended_sync.dst_toggle_last stuck at 0

The copy count_frozen_in_readout_bank did not apply to b8464ca's scr_hist_rmw.sv, whose declaration of
``b_dout`` it used as context, so make review-broken stopped there. Its patch as ef30ef7 rewrote it, with the
same change, applies, and these runs used it.

Read selection
~~~~~~~~~~~~~~

The rule that the selection keeps the last read's macro is not seen by either bench. A copy of
rtl/scr_sram_hist.sv whose ``a_select`` takes ``a_addr[9]`` in every cycle passes all twelve locked runs and the
three review runs in the four-state simulator (build/h3_sel). By reading the RTL, rd_data is used only at the
edge after its read, by the increment stage (inc_valid) and by the readout's beat data and zero-write test
(stage 2), and at that edge the copy selects the same macro as the design. No mutant of that enable was drawn
in the default draw or in seeds 2 to 5. The rule is for the organization's comparison at the HIST path, not
for the block's ports.

Further seeds
-------------

To look for survivors in the new memory selection beyond the default draw, seeds 2 to 5 ran with four jobs
each, two draws at a time (``--seed N -j 4 --out build/h3_mutseed/seedN``). The first draws, with the review
bench before the HIST write-back check below, left one survivor in the selection::

  note: survivor 14 (all): rtl/scr_sram_hist_macro.sv:28: u_hist_path.g_rmw[3].u_rmw.u_sram.u_hi.a_enable
  stuck at 1

The upper macro of g_rmw[3] then reads at every edge on which its clock runs, that is, also when only its port
B writes. The extra reads change A_DOUT of a macro that is not selected, or of one selected with no use of
rd_data at that edge, so no port differs. The check's own analysis of unused reads did not finish (its pdr run
was stopped at its time limit), and the mutant stayed a survivor.

HIST write-back check
~~~~~~~~~~~~~~~~~~~~~

A check module is now bound into every HIST macro (RM_IHPSG13_2P_512x32_c2_bm_bist, by module name, so that it
finds the eight macros in the RTL and in the check's flattened netlist, as the PROF check does). Port A reads
only for a count, whose word is written back three clk_hist cycles later, and for a readout beat, whose word
is cleared three cycles later when it read nonzero. The check keeps each port-A read with its address and the
read data at the falling edge of the macro clock, and fails the run when a read of a known nonzero word is not
followed by a port-B write of the same address three periods later, within a quarter period. Reads are judged
only while columns are live, and a hist reset drops the reads in flight. Each run prints the reads that it
judged (four-state, make review-broken's unbroken runs in build/h3_review2)::

  swap_in_flight     RESULT 139350 HIST reads checked for their write-back
  reset_frames       RESULT 188466 HIST reads checked for their write-back
  reset_frames, 4    RESULT 184541 HIST reads checked for their write-back

make review-broken has a second new copy, hist_upper_macro_reads_on_writes, in which the upper macro of every
logical memory reads whenever it is clocked (``.a_men (a_hi | b_hi)``). With the review bench of b8464ca all
three review runs pass on it. With this commit's bench swap_in_flight fails::

  REVIEW hist_upper_macro_reads_on_writes fails review +test=swap_in_flight +seed=1 as it must: BENCH FAIL at
  21322.200 ns in swap_in_flight: scr_review_tb.dut.u_hist_path.g_rmw[2].u_rmw.u_sram.u_hi.u_macro.
  u_write_back_check.judge_overdue: HIST word 3 read with 00010000 at 21274.200 ns, no write-back

``make review-broken REVIEW_DIR=build/h3_review2`` ends with ``REVIEW PASS: 13 broken copies each fail
their run, and the sources pass every run``.

Seeds with this commit's review bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second draws ran with this commit's review bench. 3.0's figures are those of its draws with the review
bench of ecfc907 (runs/mutants_3_0.rst).

.. list-table::
   :header-rows: 1

   * - Draw
     - All, 3.0 and 4.0
     - Control, 3.0 and 4.0
     - Own bench alone, 3.0 and 4.0, all and control
     - Survivors on 4.0
     - Check time
   * - seed 2
     - 29, 29 of 30
     - 20, 20 of 20
     - 29 and 20, 29 and 20
     - 3
     - 203 s
   * - seed 3
     - 26, 27 of 30
     - 18, 18 of 20
     - 25 and 18, 26 and 18
     - 5, 7, 10, 98, 109
     - 324 s
   * - seed 4
     - 29, 29 of 30
     - 20, 20 of 20
     - 28 and 20, 29 and 20
     - 6
     - 215 s
   * - seed 5
     - 30, 30 of 30
     - 19, 19 of 20
     - 30 and 19, 29 and 19
     - 96
     - 179 s

Every draw passes both bars and is at least as good as 3.0's draw of the same seed. The five draws put 15
mutants into rtl/scr_sram_hist.sv and rtl/scr_sram_hist_macro.sv. All are caught, 14 by the design's own
bench (registers or stop_irq first) and seed 5's mutant 14 by the review bench's swap_in_flight, through the HIST
write-back check::

  build/h3_mutseed/seed5/mutants/mutants.csv:
  14,all,caught,"scr_review_tb.test=swap_in_flight,ro_period_ns=11.111",rtl/scr_sram_hist_macro.sv:28:
  u_hist_path.g_rmw[3].u_rmw.u_sram.u_hi.a_enable stuck at 1

Seed 5 is therefore one short of 3.0 by the design's own bench alone, since no port shows the extra reads. Seed
3's mutant 30 (the lane's ``count != 8'hFF`` stuck at 1) is caught by the PROF write-back check, as in 3.0.

No survivor of seeds 2 to 5 lies in the new memory selection. The survivors are:

- seed 2, mutant 3: the lane's leak share, ``g_row[1].count[6]`` stuck at 0 in g_lane[1]'s ``leaked_by``;
- seed 3, mutant 5: ``u_ro_stream.slot_free`` stuck at 1 in the abort load;
- seed 3, mutant 7: ``g_rmw[1].use_older[1]`` stuck at 1, as 3.0's seed 3 mutant 33, which changes only the
  high byte of a lower count (runs/mutants_3_0.rst);
- seed 3, mutant 10: ``u_readout.clear_addr[7]`` inverted;
- seed 3, mutant 98: ``settle_count != 5'(LAST_STAGE)`` inverted in the tracker;
- seed 3, mutant 109: ``boundary`` stuck at 1 in ``new_shot & boundary``;
- seed 4, mutant 6: ``u_ctrl.hdr_quiet[4]`` stuck at 0;
- seed 5, mutant 96: bit 1 of ``u_ro_clock.count`` inverted.

We did not work on these. They lie in logic that 4.0 did not change, and their draws meet 3.0's figures.

Misses
------

- By the design's own bench alone the default draw catches 28 of 30, one short of 3.0 (mutant 22), and seed 5
  catches 29 of 30, one short of 3.0 (mutant 14). tb/ is locked, so both stay listed. With the review bench
  every draw equals or passes 3.0's.
- Mutant 6 of the default draw survives, as in 2.2 and 3.0.

Not run
-------

- No seed beyond 5.
- The check's own proof was not rerun on mutants 22 and 14 with the macros modelled. They are answered by the
  review bench.
- The survivors of seeds 2 to 5 were not compared one by one with 3.0's, whose mutant lists are not kept.
