HIST path organization against release 3.0, and the HIST clear proofs
=====================================================================

Release 4.0 builds each logical 1024x32 HIST memory from two 512x32 macros split on address bit 9, with the
read data chosen by the register a_select, which takes a_addr[9] at each port-A read (organization (a),
rtl/scr_sram_hist.sv and rtl/scr_sram_hist_macro.sv). The memories make a proof of the whole HIST path against
3.0's impractical, so we compare the two cycle for cycle under random stimulus. We also moved the HIST clear
proofs onto the two macros and ran every formal target and the review bench's broken copies again. All runs
below are on the RTL of fe09eda, unchanged up to ef30ef7, which holds the bench and the proofs as run.

Comparison bench
----------------

``make hist-org-compare`` (tests/hist_org/hist_org.mk) takes release 3.0's HIST path files from ecfc907 with
``git show`` at run time and renames every module they define with the suffix ``_r30``
(scripts/renamed_release_rtl.py), so no copy is kept in the checkout. tests/hist_org/scr_hist_org_tb.sv drives
scr_hist_path, built from HIST_ORG_DUT (rtl/files.f by default), and scr_hist_path_r30 with the same inputs.
Both copies run on the testbench's own macro models, the 512x32 at 9 address bits for the current path and the
1024x32 at 10 for 3.0's, in the four-state simulator. Every output port is compared with ``!==`` twice a cycle,
at the falling edge before the inputs change and 1 ns after, and the first difference stops the run with a
nonzero exit.

The stimulus changes character in episodes of 1,500 to 12,000 cycles: full 64-column shots, single-column
shots and shots of 1 to 4 columns that hit one word in consecutive cycles, shots of up to 70 columns
(overruns), dropped columns, hit rates from 1 to 100 %, one to four bins per episode or any bin, a window start
that is random, held or walking, header writes, configuration requests with 0 to 40 shots a frame (values held
while the request differs from the acknowledge), push_ready always high, random at 90, 50 or 10 %, or in
bursts, acceptance switched off for up to 300 cycles and prof_clear_done low after each reset and rarely in
the run. The hist reset is asserted at a falling edge for 1 to 6 cycles, once in the first frames' readout and
at least twice more at random cycles (28 times in a million cycles). scan_mode stays low.

A read of the word that the other port writes at the same edge is X in the macro model. The outputs must
therefore also be known wherever they carry data: every control output in every cycle, acc_hit with acc_valid
and push_data on every count beat of the stream. Header beats are left out, because the header buffer has no
reset and is unknown at power-up until its first clear. The run fails unless it reaches at least 3 resets,
4 frames read out, an extended frame, an overrun, 4 configurations, 1,000 stalled beats, 10,000 count reads,
4,096 readout reads, 1,000 forwarded counts, 100 same-word reads and writes at one edge, 1,000 reads of the
upper half and 1,000 cycles in which the address leaves the half of the last read without a read. The counts
are taken in 3.0's copy, whose names do not change with the organization under test.

Results
-------

``make hist-org-compare`` runs seeds 1 to 4 with a million clk_hist cycles each (112 s in all)::

  HIST ORG seed 1, 1000000 cycles at 8.000 ns
  HIST ORG COUNTS compared 2000000 times, resets 28, configurations 399
  HIST ORG COUNTS frames read out 386, beats 417111, beats held by push_ready 460897
  HIST ORG PASS: outputs equal to release 3.0's organization in 1000000 cycles
  ...
  HIST ORG PASS: 4 seeds of 1000000 cycles equal to release 3.0's organization

.. list-table::
   :header-rows: 1

   * - Seed
     - Shots
     - Frames read out
     - Beats
     - Count reads
     - Readout reads
     - Writes
     - Forwarded counts
     - Same-word read and write
   * - 1
     - 128,128
     - 386
     - 417,111
     - 660,672
     - 820,454
     - 843,220
     - 40,760
     - 23,428
   * - 2
     - 169,243
     - 438
     - 469,573
     - 613,638
     - 923,552
     - 798,175
     - 64,945
     - 36,507
   * - 3
     - 167,338
     - 423
     - 451,764
     - 619,427
     - 888,554
     - 805,769
     - 61,520
     - 34,738
   * - 4
     - 138,426
     - 411
     - 438,651
     - 611,729
     - 862,716
     - 799,370
     - 59,049
     - 33,510

Reads, writes and forwarded counts are summed over the four logical memories. Each memory saw 136,984 to
155,759 upper-half reads per seed, and each seed has 1,067 to 1,862 overruns and 52,199 to 71,234 extended
frames. The same bench with HIST_ORG_DUT set to a copy of rtl/ with the rtl/ part of runs/org_trial_4_0_b.patch
applied (organization (b), eight lanes) also passes seeds 1 to 4.

Broken copies
-------------

The first broken copy, a_select loaded from a_addr[9] at every edge
(tests/cases/hist_org/selection_register_every_cycle.patch), is **not caught**. Seed 1 passes all million cycles
with it (``make hist-org-compare-broken HIST_ORG_BROKEN=`` with that patch reports ``NOT CAUGHT``). The reason is
in the RMW, not in the bench. rd_data captures the memory output at every edge, but a count (at the increment
stage) and the readout (its zero test and beat data at descriptor stage 2) use only the capture at the edge right
after their read. At that read's edge a_men is high, so that copy loads the same bit as the design. It changes
the selection only at an edge without a read, and the capture that follows is never used. A scratch copy of the
bench that also compared each rd_data with 3.0's over 100,000 cycles saw them differ in 11,561 to 19,606 cycles
per memory with this copy, and in none of them was rd_data used. With the design as it is, rd_data equalled 3.0's
in every cycle. The rule that a selection keeps the last read's choice is therefore harmless but cannot be seen
at the HIST path's ports, so no comparison at the ports can fail on this copy. The specification's sentence that
such a selection would change what the zero test sees does not hold for this pipeline.

``make hist-org-compare-broken`` therefore uses a copy whose selection follows the present address in every
cycle, the cycle without a read after each read included (``a_dout = a_addr[9] ? hi_dout : lo_dout``,
tests/cases/hist_org/selection_from_present_address.patch). It fails as it must::

  HIST ORG MISMATCH at cycle 1475 (outputs after the rising edge), 11828000, current/3.0:
    push_data xxxxxxxx00000000/001b000000000000
  HIST ORG broken copy fails as it must: HIST ORG MISMATCH at cycle 1475 ...

Each check of the bench was also seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - How the run ended
   * - selection from the present address (the target's copy)
     - mismatch on push_data at cycle 1475
   * - the upper macro's clock gate without its write enable (scratch copy)
     - mismatch on push_data at cycle 6370
   * - forwarding from the write done one cycle back removed in both copies (scratch)
     - both outputs equal, unknown push_data on a count beat at cycle 6018
   * - 20,000 cycles instead of a million
     - the counts fall short (8,247 count reads), exit nonzero

HIST clear proofs
-----------------

The HIST clear proofs (formal/scr_hist_clear*) watched one free word of the 1024x32 stand-in, named as
u_sram.u_macro. They keep what they prove: a word that a readout or the hist reset leaves behind is zero at its
next count, and a skipped zero write finds zero. What they name changes:

- formal/scr_hist_clear_models.sv stands in for the 512x32 (9 address bits) instead of the 1024x32. Each of the
  pair's macros watches its own free address.
- The clear check bound into scr_hist_rmw holds a free bit that keeps its start value and picks u_sram.u_lo or
  u_sram.u_hi. The watched logical address is that bit above the chosen macro's address, and the watched word is
  that macro's, so the proof covers every word of both halves.
- The data of a readout read in flight is now the memory's a_dout (after the selection) instead of the macro's
  A_DOUT, so the induction also carries the selection.
- A second witness, witness_upper, must reach the first count of a watched word in the upper macro. The
  readout reaches the upper half only after 529 beats, too deep for the search, so the readout witness stays on
  the lower half and the upper half's readout is covered by the proofs alone.

As a further check, unit0's proof on a copy whose selection follows the present address no longer closes
(induction fails on lemma_age_stage_1 and lemma_fresh_zero).

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result
   * - unit0 to unit3 (k-induction, smtbmc z3)
     - pass
     - pass, 5 to 9 s each (5 to 6 s in 3.0)
   * - after_clear (abc bmc3, 200 steps)
     - pass
     - pass in 273 s (29 s in 3.0 with one 1024x32)
   * - witness_read_out
     - counterexample
     - ``witness_counted_word_read_out`` at step 113
   * - witness_upper
     - counterexample
     - ``witness_upper_half_counted`` at step 83
   * - low_half (formal-skips-broken)
     - counterexample
     - ``skipped_zero_write_finds_zero`` at step 115
   * - one_stage_early (formal-skips-broken)
     - counterexample
     - ``zero_three_edges_after_read`` at step 121

make formal-skips took 397 s and make formal-skips-broken 80 s. The PROF skip tasks are unchanged and gave the
same steps as in 3.0.

Other targets
-------------

Each ran in a worktree with a build folder of its own, since the sby files name their broken copies under
build/formal of the checkout::

  make formal-skips; make formal-skips-broken; make formal-window-reset; make formal-window-reset-broken
  make lane-equiv; make lane-equiv-broken; make formal; make formal-broken; make review-broken
  make hist-org-compare; make hist-org-compare-broken

- formal-window-reset: prove passes in 22 s, the witness fails at step 38, and both broken copies fail.
- lane-equiv proves 377 of 377 cells, and lane-equiv-broken leaves 1 unproven.
- formal: the eight FIFO link tasks pass (steady 119 s, cover_reset 179 s, the rest 0 to 37 s), and each of
  formal-broken's copies ends with a failed assertion.
- review-broken: tests/cases/bench/count_frozen_in_readout_bank.patch no longer applied, because the RMW lost
  its b_dout line. Its context was written again with the same change. All 11 broken copies then fail their
  runs and the sources pass every run.

Not covered
-----------

- The selection's hold rule itself (see Broken copies). It would need a check inside scr_sram_hist, not at the
  ports.
- scan_mode stays low. In scan mode every gate is open while both MEN pins are low, which the macro model
  reports as clock edges without an access.
- The comparison runs only in the four-state simulator. In Verilator a same-word read during a write gives a
  pattern rather than X, which the comparison could only catch where the two copies differ.
- Resets are asserted and released at falling edges only, and clk_hist never stops. The root gate and the
  reset synchronizer lie outside the HIST path and are covered by the locked testbench.
- prof_clear_done, win_rd_start and the header writes are random, not the tracker's sequences.
- The upper half's readout is reached by the HIST clear proofs' induction only, not by a witness.
