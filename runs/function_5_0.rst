Function checks of release 5.0
==============================

Release 5.0 is release 4.0 (d51c219) in a larger outline. Its RTL differs from 4.0's only in the ID version
(0x07 in rtl/scr_ahb_regs.sv), the model only in its VERSION constant, and the testbench is locked as released
in 2.2, so every function check runs on the RTL and needs no layout. We ran them in a worktree at 4c97baa (the
RTL, model and testbench of cd9ebae, the review bench of a3db94c and the pairing seeds of 4c97baa) with a build
folder of its own and four threads. 5.0 also closes one open point of 4.0, since the read selection of each
HIST memory is now checked inside its wrapper.

Read selection check
--------------------

Each logical 1024x32 HIST memory (rtl/scr_sram_hist.sv, u_hist_path.g_rmw[0..3].u_rmw.u_sram) picks its read
data with the register a_select, which takes a_addr[9] at each port-A read (a_men with scan_mode low) and keeps
it until the next one. 4.0 found that a copy which loads a_select at every edge cannot be seen at the block's
ports or at the HIST path's, because rd_data is used only at the edge right after its read, where the copy
loads the same bit (runs/hist_org_4_0.rst and runs/mutants_4_0.rst, Read selection). The rule is now checked
where it lives.

The review bench (tests/bench/scr_review_tb.sv) binds the module scr_hist_select_check into scr_sram_hist by
module name, so each of the four wrappers gets one. At every clock edge of the wrapper it judges the edge
before, whose load is then visible:

- after an edge with a read, a_select must equal that read's a_addr[9];
- after an edge without a read, a_select must keep its value.

a_select has no reset, so its first load from unknown is judged only where it comes with a read. An edge at
which the read enable is unknown is not judged. The check counts, per memory, the reads that it judged and
the changes of a_select that it saw. A fault stops the run with a BENCH FAIL line at the next clk_hist edge. At
the end of every run each memory prints its counts, and the run fails unless exactly four memories were bound
and each saw at least one read and one change.

On the RTL, four-state, in make review-broken's runs of the sources:

.. list-table::
   :header-rows: 1

   * - Run
     - g_rmw[0] reads, changes
     - g_rmw[1]
     - g_rmw[2]
     - g_rmw[3]
   * - swap_in_flight
     - 36,164, 1,029
     - 34,648, 1,023
     - 34,938, 929
     - 33,600, 927
   * - reset_frames
     - 51,577, 1,967
     - 49,704, 1,967
     - 44,818, 1,813
     - 42,409, 1,813
   * - reset_frames, seed 4
     - 46,905, 1,929
     - 49,820, 1,932
     - 42,528, 1,817
     - 45,331, 1,817

a_addr[9] is the column's top bit for a count. Each shot that counts in a memory's bank moves its reads from
columns 0 to 31 to columns 32 to 63 and back, and each readout of the bank crosses the halves too, so a memory
sees about one change per shot of the run.

make review-broken has a new copy, tests/cases/bench/hist_selection_loaded_every_edge.patch, in which a_select
takes a_addr[9] at every edge. It fails within the first microsecond, since the port-A address follows the
readout address on edges without a read::

  REVIEW hist_selection_loaded_every_edge fails review +test=swap_in_flight +seed=1 as it must: BENCH FAIL at
  114.200 ns in swap_in_flight: scr_review_tb.dut.u_hist_path.g_rmw[0].u_rmw.u_sram.u_select_check.flag:
  a_select went from 0 to 1 at 98.200 ns without a read on port A
  REVIEW PASS: 14 broken copies each fail their run, and the sources pass every run

Each part of the check was also seen to fail once on a bad input, in two-state builds made as bench-trial makes
them:

.. list-table::
   :header-rows: 1

   * - Bad input
     - How the run ended
   * - a_select loaded at every edge (the copy above), all three review runs
     - change without a read at 121.063 ns, 121.063 ns and 113.063 ns
   * - a_select loaded with the inverted bit at each read (scratch copy of rtl/)
     - ``a_select is 1 after the read at 8617.063 ns with a_addr[9] 0`` in g_rmw[1]
   * - the bound check's a_men and a_select tied low (scratch copy of the bench)
     - every memory prints 0 reads and 0 changes, ``BENCH FAIL ... saw 0 reads and 0 selection changes``

The mutant check of sign-off simulates a netlist flattened from the RTL. It keeps the macros, so the write-back
checks bind as before, but it has no scr_sram_hist, so the selection check binds to nothing there. The bench
then prints ``RESULT read selection not checked: no HIST memory wrapper in this build, 8 HIST macros`` and the
selection check adds nothing to the mutant draw (runs/mutants_5_0.rst). Any other build without the wrappers
and with another count of macros fails the run.

Frame pairing on four seeds
---------------------------

``make review-pairing-broken`` now runs seeds 1 to 4 (PAIRING_SEEDS in tests/bench/review.mk), four-state at
125/75/50 MHz. Every seed passes at its length and fails at the other one::

  PAIRING steady_frames seed 4 passes with 28-shot frames at 125/75/50 MHz
  PAIRING extended_frames seed 4 passes with 27-shot frames at 125/75/50 MHz
  PAIRING PASS: 8 runs, seeds 1 2 3 4
  PAIRING steady_frames seed 4 +frame_shots=27 fails as it must:
    PAIRING MISS: frame 1 has 54 shots (extended 1), 27 without extension expected
    PAIRING MISS: 11 FRAME_EXTENDED events without an extended frame
  PAIRING extended_frames seed 4 +frame_shots=28 fails as it must:
    PAIRING MISS: frame 1 has 28 shots (extended 0), extended once to 56 expected
    PAIRING MISS: 0 FRAME_EXTENDED events for 10 extended frames
  PAIRING BROKEN PASS: every run passes as it is and fails at the other frame length, seeds 1 2 3 4

.. list-table::
   :header-rows: 1

   * - Seed
     - 28 shots: frames, extended, events
     - 28 shots: readout, last beat to next boundary
     - 27 shots: frames, extended, events
     - 27 shots: readout, last beat to next boundary
   * - 1
     - 11, 0, 0
     - 14.244 us, 0.092 us
     - 11, 10, 11
     - 14.245 us, -0.421 us
   * - 2
     - 11, 0, 0
     - 14.244 us, 0.092 us
     - 11, 10, 11
     - 14.245 us, -0.421 us
   * - 3
     - 11, 0, 0
     - 14.244 us, 0.092 us
     - 11, 10, 11
     - 14.245 us, -0.421 us
   * - 4
     - 11, 0, 0
     - 14.244 us, 0.092 us
     - 11, 10, 11
     - 14.243 us, -0.419 us

The 28-shot frame keeps 0.092 us at every seed, as 4.0 measured at seed 1. The readout time is set by its
1,040 clk_ro beats and not by the traffic, so the seeds move it by 2 ns at most.

Formal targets and broken copies
--------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - make formal
     - the eight FIFO link tasks pass (steady 163 s, cover_reset 208 s, words_pointers 62 s, cover 48 s, the
       rest 1 to 5 s)
     - 499 s
   * - make formal-broken
     - every copy ends with a failed assertion: depth_bound (step 30), flag_pop_linked (35), push_not_full
       (47), pointer_held (54), pointer_read_count (34)
     - 60 s
   * - make formal-skips
     - unit0 to unit3 pass (6 to 11 s), after_clear passes (338 s), prof lane and lane_search pass,
       witness_counted_word_read_out at step 113, witness_upper_half_counted at 83, witness_skipped_write_back
       at 13
     - 516 s
   * - make formal-skips-broken
     - skipped_zero_write_finds_zero (step 115), zero_three_edges_after_read (121), and
       skipped_write_back_holds_value on both PROF copies (13)
     - 101 s
   * - make formal-window-reset
     - prove passes in 23 s, witness_column_17_after_stale_entry at step 38
     - 28 s
   * - make formal-window-reset-broken
     - both copies fail on same_rd_start (entry_clock at step 38)
     - 47 s
   * - make lane-equiv
     - 377 of 377 cells proven
     - 1 s
   * - make lane-equiv-broken
     - 1 unproven cell
     - 2 s
   * - make hist-org-compare
     - seeds 1 to 4 of a million cycles equal to release 3.0's organization
     - 170 s
   * - make hist-org-compare-broken
     - mismatch on push_data at cycle 1475
     - 1 s
   * - make review-broken
     - 14 copies fail their runs, the sources pass every run
     - about 1 min

Every figure that 4.0 recorded is the same (runs/hist_org_4_0.rst), apart from the run times, which moved with
the load of the machine. hist-org-compare gives 4.0's counts seed for seed (seed 1 has 386 frames read out,
417,111 beats and 28 resets).

Locked bench and coverage
-------------------------

Sign-off's function checks ran in the worktree::

  signoff run signoff/magelang_scr.toml --only lock,design,bench,coverage --out build/h1_50_fn

The worktree has no lock beside it, so lock is not applicable there. The lock check ran on its own from the
checkout (``--only lock --out build/h1_50_lock``) and passed 3 of 3.

.. code-block:: text

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        17 of 17 items passed, 46 s
  PASS  coverage     3 of 3 items passed, 48 s
        note: lines: 100.0% by the design's own bench alone, which is what binds at a release
        note: branches: 100.0% by the design's own bench alone, which is what binds at a release
  figures: bench_shots_per_second=1.953e+06

The bench check ran the twelve locked runs in the two-state build at clk_hist 8.0 ns, clk_ro 11.11 ns and
clk_ahb 20.0 ns, and the workload gave 1,953,003 shots/s (``WORKLOAD 9 frames measured, one every 12.289 us,
each read out in 11.555 us or less``). The four-state simulator's target of tools/sim.mk ran the same twelve
runs at 125/90/50 MHz, and every run passed (1,953,199 shots/s, one frame every 12.288 us).

.. list-table::
   :header-rows: 1

   * - Run
     - Checks, sign-off (two-state)
     - Checks, four-state
   * - workload
     - 76
     - 76
   * - stop_restart (34 restarts)
     - 1,262
     - 1,262
   * - resets
     - 1,963
     - 2,019
   * - registers
     - 1,115
     - 1,113
   * - window
     - 82
     - 82
   * - saturation
     - 32,413
     - 32,412
   * - overrun
     - 6,653
     - 6,764
   * - shortshots
     - 65
     - 65
   * - commit
     - 4,418
     - 5,086
   * - random
     - 2,004
     - 2,373
   * - stop_irq
     - 2,497
     - 2,500
   * - shot_overrun
     - 1,578
     - 1,517

The bench draws its random values on three clocks, so the two simulators run different sequences, and the
counts differ where a run's traffic is random.

Coverage is 100 % of 808 lines and 100 % of 333 branches by the design's own bench alone, as in 4.0.
coverage/uncovered.txt is empty, so no gap is listed. One point in constant functions, or in code that
constants switch off, is not counted, as the check notes.

Misses and weaknesses
---------------------

- The selection check runs wherever the HIST memory wrapper exists (make review-broken, make review-pairing,
  bench-trial and sign-off's coverage runs), but not in the mutant check's flattened netlist, where it prints
  that it was not bound. A mutant of the selection's enable would therefore be judged there by the other
  checks only.
- scan_mode stays low in every run, so the check's scan_mode term is never exercised.
- By the design's own bench alone the mutant draw is one short of 3.0, as in 4.0 (runs/mutants_5_0.rst).

Not run
-------

- No netlist. The synthesized and final netlists of 5.0 are run by sign-off's gatesim on the 5.0 layout.
- The review bench's pairing runs were not tried at lengths other than 27 and 28 shots.
- The selection check in a netlist that keeps the wrapper's hierarchy.
