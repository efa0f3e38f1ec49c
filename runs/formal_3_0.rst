Formal checks on the release 3.0 RTL
====================================

Release 3.0 changes two RTL files against 2.2's release commit c5e5559. scr_ahb_regs carries ID version
0x05, and the tracker lane (scr_trk_prof_lane) was reordered for the 8.333 ns clk_hist period. Its stage 4
now forms every leak's share at once and lets the held leak pick one, and the write-back is decided per row
(leak against hits, or a saturated row that is not yet at 255) instead of by a 32-bit compare of the new word
with the old. We proved the new lane equal to 2.2's, moved the PROF skip proof's broken copies onto the new
text, and ran every formal target again on the RTL of 7cf80f9. Nothing failed.

The lane equivalence and the PROF skip tasks read the changed lane. No harness reads scr_ahb_regs. The HIST
clear tasks, the window reset proof and the FIFO link checks read no changed file, so for them the run only
confirms that 3.0 left their sources alone.

How it was run
--------------

The sby files name their broken copies under build/formal of the checkout, so the targets ran in a clone of
7cf80f9 with a build folder of its own. The clone held the formal files and patches of d7d67b4 and the
lane-equiv targets in the Makefile's formal section. The RTL is unchanged from 7cf80f9 to d7d67b4. One
target ran at a time, each task on one engine::

  make lane-equiv; make lane-equiv-broken
  make formal-skips; make formal-skips-broken
  make formal-window-reset; make formal-window-reset-broken
  make formal; make formal-broken
  make review-broken

Lane against release 2.2
------------------------

make lane-equiv takes 2.2's lane from c5e5559 with ``git show`` into build/formal/lane_equiv at run time, so
no copy of it is kept in the checkout. formal/scr_lane_equiv.ys reads each lane alone with the profile macro
wrapper and the clock gate as black boxes (formal/scr_lane_equiv_stubs.sv), renames it to lane_old or
lane_new, and runs ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct`` and ``equiv_status -assert``.
Both lanes keep their net names, so the proof pairs the registers, the macro and gate pins and the stage 4
nets (count, leaked, kept, added, raised, new_counts and counts_changed) and proves each pair::

  Found 377 $equiv cells in equiv:
    Of those cells 377 are proven and 0 are unproven.
    Equivalence successfully proven!

The broken copy (tests/cases/formal/lane_row_changed_without_saturation.patch) decides each row by
``leaked != added`` alone. A row already at 255 whose hits more than make up its leak is then written back
although it does not change. The proof leaves exactly that net open::

  Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$318: \counts_changed_gold \counts_changed_gate
  ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.

In a first form of the script, ``equiv_induct`` on the broken copy stopped with ``No SAT model available for
cell u_sram``, an error of the tool rather than an unproven cell. It now runs with ``-ignore-unknown-cells``,
which leaves the black boxes' outputs free in the induction. On the good copy ``equiv_simple`` proves every
cell, and ``equiv_induct`` has nothing left to do.

Both targets took under 2 s. Each was also seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Target
     - How it ended
   * - lane_new.sv cut off after 3,000 characters
     - lane-equiv
     - read_slang: ``Design elaboration failed``, exit 1
   * - script without ``equiv_status``
     - lane-equiv
     - exit 0, no status line, the grep for it fails
   * - a reference commit that does not exist
     - lane-equiv
     - ``git show`` fails, exit 128
   * - an empty stub file
     - lane-equiv-broken
     - read error, exit 1, no unproven cells, the target fails

The broken target thus passes only when the proof itself finds the difference.

PROF skip proof
---------------

The harness reads the lane's held_en, held_addr, held_counts, read_data, new_counts and write port, which the
new lane keeps under the same names, so formal/scr_prof_skip_props.sv is unchanged. Note that the proof takes
the lane's own new_counts as the expected value. It shows that every skipped write-back finds the word
already at that value, and the lane equivalence above shows that the value is 2.2's.

The two broken copies patched the old compare (``new_counts != held_counts``), which is no longer in the file,
and both failed to apply (``Hunk #1 FAILED at 113``). They were rewritten to plant the same fault in the new
text:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - 2.2's fault
     - 3.0's patch
   * - prof_skip_three_rows
     - compare of bits 23 to 0 only
     - ``counts_changed = |row_changed[2:0]``, so row 3 never causes a write
   * - prof_skip_against_last_write
     - ``new_counts != port_write_data``
     - each row's new count compared with the same row of the last written word

Results
-------

Passing tasks must end with PASS and witness tasks with the named cover assertion failing. The times are
sby's elapsed clock time, and the target's wall time is in the last column.

.. list-table::
   :header-rows: 1

   * - Target
     - Task and engine
     - Expected
     - Result
     - Target time
   * - lane-equiv
     - yosys equivalence
     - pass
     - 377 of 377 cells proven
     - 1 s
   * - formal-skips
     - hist_clear unit0 to unit3 (k-induction), after_clear (abc bmc3), lane and lane_search (prof_skip)
     - pass
     - pass (unit0 to unit3 5 to 6 s, after_clear 29 s, lane 0 s, lane_search 89 s)
     - 156 s
   * - formal-skips
     - witness_read_out, witness_skip
     - counterexample
     - ``witness_counted_word_read_out`` at step 113, ``witness_skipped_write_back`` at step 13
     -
   * - formal-window-reset
     - prove (k-induction, smtbmc z3); witness (abc bmc3)
     - pass; counterexample
     - pass in 21 s; ``witness_column_17_after_stale_entry`` at step 38
     - 26 s
   * - formal
     - steady, link, flush, cover, words_flags, words_pointers, words_entries, cover_reset
     - pass
     - pass (steady 123 s, cover_reset 195 s, the rest 1 to 44 s)
     - 415 s

lane_search took 89 s against at most 41 s for any skip task in 2.2's record. It is a 60-step search over the
new lane's stage 4, which has more logic than the old one.

Each broken copy must end with a counterexample (sby status 2 and a failed assertion), or for the lane with
unproven cells, and each did.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken copy (tests/cases/formal)
     - Failed assertion
   * - lane-equiv-broken
     - row decision without the saturation case
     - ``counts_changed`` unproven
   * - formal-skips-broken
     - HIST clear skip tested on the low half only
     - ``skipped_zero_write_finds_zero`` at step 115
   * - formal-skips-broken
     - HIST clear test one stage early
     - ``zero_three_edges_after_read`` at step 121
   * - formal-skips-broken
     - PROF skip on three rows
     - ``skipped_write_back_holds_value`` at step 13
   * - formal-skips-broken
     - PROF skip against the last write
     - ``skipped_write_back_holds_value`` at step 13
   * - formal-window-reset-broken
     - ingress column counter without reset
     - ``same_rd_start`` (smtbmc z3, 4 s)
   * - formal-window-reset-broken
     - entry clock gate without the clear term
     - ``same_rd_start`` at step 38 (abc bmc3, 31 s)
   * - formal-broken
     - read link without its confirm term (broken_prove, broken_flags)
     - ``depth_bound`` at step 28, ``flag_any_linked`` at step 32
   * - formal-broken
     - push without the full check (broken_steady, broken_pointers)
     - cover checks and ``push_not_full`` at step 47, ``pointer_held`` and four pointer rules at step 51
   * - formal-broken
     - read pointer not flushed (broken_reset)
     - ``pointer_read_count`` and ``pointer_read_settled`` at step 28

The broken targets took 1 s (lane), 40 s (skips), 37 s (window reset) and 53 s (FIFO link). The FIFO copies
fail on other assertions and steps than in 2.2's record, although the FIFO, its harness and its patches are
unchanged. The solver reached another counterexample of the same fault.

Review bench broken copies
--------------------------

make review-broken passed at every period set that we ran. The sources passed the three named runs, and each
of the seven broken copies failed its run with a BENCH FAIL line. At 7cf80f9 the review runs carried no
period plusargs and the simulator target passed +period_ns=9.708, so the first run in the clone was at 2.2's
103/75/50 MHz. We then gave the grade's periods on make's command line (``HIST_PERIOD=8.333`` and each
``review_run.NAME`` with ``+ro_period_ns=11.111 +ahb_period_ns=20.0`` added). Since 6241d27 the simulator
target passes 8.333, 11.111 and 20 ns by default, so we ran the target once more, unchanged, in a clone of
495ea97 with the lane-equiv targets added. Every log of that run prints ``PERIODS clk_hist 8.333 ns, clk_ro
11.111 ns, clk_ahb 20.000 ns``, and lane-equiv and lane-equiv-broken gave the same result there. Each
review-broken run took 17 to 22 s.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Run
     - First failure at 120/90/50 MHz
   * - bench_expects_a_later_frame_after_ro_reset
     - reset_frames, seed 1
     - frame 3 from shot 120 is the first after the ro reset, frame 4 from shot 144 expected
   * - count_frozen_in_readout_bank
     - swap_in_flight, seed 1
     - frame 0 (shots 0+24, generation 0) has 7 wrong words
   * - readout_beat_buffer_of_two
     - swap_in_flight, seed 1
     - frame 1 has 48 shots (extended 1), so its swap did not land on the planned shot
   * - reset_clear_without_bank1
     - reset_frames, seed 1
     - stream outputs are unknown
   * - stream_drops_unready_beat
     - reset_frames, seed 1
     - stream beat changed or dropped before ro_tready took it
   * - stream_skips_first_frame_after_flush
     - reset_frames, seed 1
     - frame 1 starts at shot 24, expected frame 0 at shot 0 (epoch 0)
   * - stream_without_abort_beat
     - reset_frames, seed 4
     - a beat with tuser 01 moved ahead of the abort beat

All three runs give the same messages. At 103/75/50 MHz each failure comes later in simulated time.

Not run or not covered
----------------------

- The lane equivalence covers the module alone. scr_tracker instantiates it with the same ports as in 2.2,
  and the rest of the tracker did not change. The macro wrapper and the clock gate are compared at their
  pins, not inside.
- ``equiv_simple`` treats the held registers behind the capture gate as if clocked every cycle. Both lanes
  have the same gate on the same enable, and every register is paired, so this changes which states are
  reached, not the pairing that the proof rests on.
- No harness reads scr_ahb_regs, whose only change is the ID version.
- formal-words stays outside make formal and was not run.
- The review bench's runs with 27-shot and 24-shot frames at 120/75/50 MHz were not part of this record.
