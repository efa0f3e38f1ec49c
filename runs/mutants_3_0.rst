Mutant draw on the release 3.0 RTL
==================================

The mutant check draws its mutants from the synthesized RTL and runs both benches on each, with every run at
the grade's periods (+ro_period_ns=11.111 +ahb_period_ns=20.0 from design.json, clk_hist at 8.333 ns). Release
3.0 changes the tracker lane's stage 4 and the ID version, so the default draw moves only where the lane's
logic moved. The bars are 26 of 30 and 14 of 20, and 3.0 must do no worse than 2.2's default draw (29 of 30
and 20 of 20).

How it was run
--------------

The draw ran in a clone of 7cf80f9 with four jobs::

  signoff run signoff/magelang_scr.toml --only mutants -j 4 --out build/h4_mut

The 33 inputs that the report lists (RTL, testbench, model, review bench and design.json) all equal 7cf80f9's.
A first run of the same command in the working checkout gave the same mutants and the same verdicts, but its
review bench was not a committed version, so the clone's run is the one recorded. The two differ only in the
run that caught a mutant first (stop_irq in one, shortshots in the other), which follows the order in which
the jobs finished.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Set aside, proved equivalent
     - Survivors
     - Check time
   * - 2.2, S22b, default seed
     - 29 of 30
     - 20 of 20
     - 3, 1
     - 6
     - (in the full run)
   * - 3.0, default seed
     - 29 of 30
     - 20 of 20
     - 3, 1
     - 6
     - 198 s

The design's own bench alone caught 96.7% and 100.0%, the same as both benches together. The set-aside
mutants are 4 and 24 (all) and 99 (control), and mutant 102 (the done gate's enable of g_rmw[3] stuck at 1)
was proved equivalent and redrawn.

51 of the 54 mutants are 2.2's, with the same change and verdict. The other three moved with the lane's
logic:

.. list-table::
   :header-rows: 1

   * - Mutant
     - 2.2
     - 3.0
     - Verdict
   * - 12 (all)
     - ro soft reset's ``active <= 1'b0`` constant inverted (now mutant 13)
     - ``g_lane[1].g_row[3].leaked_by[42]`` stuck at 1, bit 2 of the share for a leak of 5
     - caught (commit)
   * - 13 (all)
     - ``g_lane[0].g_row[1].kept[3]`` stuck at 0
     - ro soft reset's constant, 2.2's mutant 12
     - caught
   * - 108 (control)
     - ``held_en & counts_changed`` inverted, line 124
     - the same change, now line 131
     - caught

Two more control mutants reach the lane's macro pins through scr_sram_prof (90, scan_mode stuck at 1 in
g_lane[2]'s write enable, and 111, ``wr_en`` inverted in g_lane[3]), and both were caught.

Survivor
--------

The one survivor is 2.2's::

  note: survivor 6 (all): rtl/scr_trk_window_file.sv:49: u_tracker.u_window.g_entry[17].code_q is never reset

The check's own proof was undecided at 8 frames (``No output failed in 7 frames``). No test can catch it:
make formal-window-reset proves that the window file with entry 17's start row unreset gives the same outputs
as the file as it is in every state that the ingress and the tracker reach, and that proof passed again on
this RTL (runs/formal_3_0.rst). It stays listed as a miss, since no test in tb/ or tests/bench/ can see it.

Not run
-------

- The default draw put no mutant into the per-row decision itself (``row_changed``). make lane-equiv and the
  PROF skip proof cover it, and each of their broken copies of that line fails. Seeds 3, 6 and 15 did draw
  there (below).
- The review bench gained the pairing runs in 9d7b42e, after this draw. The draw was repeated with the review
  bench of ecfc907 (below) and gave the same figures. The binding figures come from the testbench in tb/,
  which did not change.

Seeds 2 to 15
-------------

Release 2.2 drew seeds 2 to 15 besides its default draw (runs/mutants_2_2.rst). We drew the same seeds on the
3.0 RTL in a clone of c87af4d, two draws at a time with four jobs each::

  signoff run signoff/magelang_scr.toml --only mutants --seed N -j 4 --out build/h8_mut/seedN

c87af4d holds the RTL of the release commit 5df88ba, and the 33 inputs that each report lists equal its files.
The testbench is 2.2's as locked, but every run now takes 3.0's periods (120/90/50 MHz), where 2.2's draws ran
at 103/75/50 MHz. 2.2's figures below are from its last run of each seed (seeds 3, 4 and 7 from build/h6,
seeds 8 and 13 from build/h9, the others from build/h5m and build/h7). Some of those runs had an earlier
testbench than the one locked for 3.0, as runs/mutants_2_2.rst says.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, 2.2 and 3.0
     - Control, 2.2 and 3.0
     - Set aside, proved equivalent
     - Survivors on 3.0
     - Check time
   * - seed 2
     - 29, 29 of 30
     - 20, 20 of 20
     - 1, 3
     - 11
     - 216 s
   * - seed 3
     - 26, 25 of 30
     - 18, 18 of 20
     - 4, 2
     - 5, 9, 29, 33, 34, 98, 108
     - 444 s
   * - seed 4
     - 29, 28 of 30
     - 20, 20 of 20
     - 2, 3
     - 5, 30
     - 241 s
   * - seed 5
     - 30, 30 of 30
     - 19, 19 of 20
     - 4, 2
     - 96
     - 204 s
   * - seed 6
     - 29, 27 of 30
     - 19, 19 of 20
     - 1, 4
     - 4, 31, 33, 92
     - 275 s
   * - seed 7
     - 28, 28 of 30
     - 17, 17 of 20
     - 0, 2
     - 26, 28, 100, 101, 105
     - 283 s
   * - seed 8
     - 29, 29 of 30
     - 20, 20 of 20
     - 0, 0
     - 29
     - 189 s
   * - seed 9
     - 28, 27 of 30
     - 16, 16 of 20
     - 2, 1
     - 21, 28, 31, 90, 98, 102, 109
     - 354 s
   * - seed 10
     - 27, 27 of 30
     - 19, 19 of 20
     - 2, 2
     - 9, 10, 13, 104
     - 276 s
   * - seed 11
     - 29, 29 of 30
     - 19, 19 of 20
     - 2, 3
     - 10, 98
     - 256 s
   * - seed 12
     - 29, 29 of 30
     - 18, 18 of 20
     - 1, 7
     - 0, 94, 98
     - 303 s
   * - seed 13
     - 29, 29 of 30
     - 19, 19 of 20
     - 4, 1
     - 27, 108
     - 280 s
   * - seed 14
     - 28, 28 of 30
     - 17, 17 of 20
     - 3, 4
     - 19, 25, 94, 96, 98
     - 385 s
   * - seed 15
     - 28, 28 of 30
     - 18, 18 of 20
     - 1, 2
     - 7, 11, 92, 98
     - 247 s

Seed 3 failed the first bar::

  FAIL  mutants      1 of 2 items passed, 444 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 3 set aside); see ...
          note: all: 83.3% by the design's own bench alone, which is what binds at a release

Seeds 4, 6 and 9 passed with one or two fewer caught than on 2.2. Every other draw gave 2.2's figures and
survivors. In every draw but seed 7 the design's own bench alone caught as many as both benches together.
In seed 7 it caught 27 of 30, one fewer than on 2.2 (mutant 19, below).

What moved
~~~~~~~~~~

Seeds 7, 8, 9 and 14 drew 2.2's mutants exactly. In the other ten, one to three mutants differ, and each is a
lane mutant or one drawn in the place of a lane mutant. Over the 14 draws the lane took 33 mutants (2.2: 28),
12 of them in text that 2.2 does not have (the eight leak shares, the share select and ``row_changed``). Nine
of the 12 were caught by the design's own bench and three survived. Every mutant that both releases drew kept
its verdict, except two outside the lane, and in seed 7 one more was caught by the review bench alone.

Five survivors are new against 2.2:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Place and change
     - Why it is new
   * - seed 3
     - 29 (all)
     - scr_trk_prof_lane.sv:117, ``count != 8'hFF`` stuck at 1 (g_lane[2])
     - lane text of 3.0
   * - seed 6
     - 4 (all)
     - scr_trk_prof_lane.sv:117, ``leaked != added`` stuck at 1 (g_lane[3])
     - lane text of 3.0
   * - seed 6
     - 31 (all)
     - scr_trk_prof_lane.sv:117, ``row_changed[1]`` stuck at 1 (g_lane[2])
     - lane text of 3.0
   * - seed 4
     - 30 (all)
     - scr_trk_window_file.sv:49, ``g_entry[1].miss_q[2]`` stuck at 0
     - caught on 2.2 by commit
   * - seed 9
     - 28 (all)
     - scr_hist_rmw.sv:184, ``g_rmw[0].older_word[26]`` inverted
     - caught on 2.2 by shortshots

The three lane survivors
~~~~~~~~~~~~~~~~~~~~~~~~

Each of them makes a row count as changed where it is not. Seed 3 mutant 29 does so for a row that saturates
from 255, seed 6 mutant 4 for a row whose leak equals its hits (a row at 0 without a hit is the common case),
and seed 6 mutant 31 for row 1 of every word in one lane. The lane then writes back a word with the four counts
that it read. No other write reaches that word between its read and the write-back (the 24-cycle rule of Line
tracker), so the macro holds the same word and no port can differ. What differs is the PROF write-back skip of
the specification (Release 2.0 power measures), which writes only a word whose four counts change. Its
verification notes say that the ports cannot show a skipped write, and the design's own bench has no check of
one. The check's proof treats the macro pins as outputs and was undecided at 8 frames on all three.

The saturating case also needs counts at 255. The review bench ran only the reset tracker fields (increment
16, leak 3), with which no row reaches 255, and the design's own bench, which reaches 255 in some runs, cannot
see a write.

Misses of the locked bench at the new periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants that the locked bench caught on 2.2 lie in files that 3.0 did not change. We ran each draw's
mutated netlist in its locked bench (build/h8_mut/seedN/mutants/bench0, by hand) on the run that caught the
mutant on 2.2, at both period sets::

  seed 4 mutant 30, commit at 120/90/50 MHz      BENCH PASS
  seed 4 mutant 30, commit at 103/75/50 MHz      BENCH FAIL at 221469.632 ns in commit: frame 9 (shots 275+33,
                                                 generation 9) has 6 wrong words
  seed 9 mutant 28, shortshots at 120/90/50 MHz  BENCH PASS
  seed 9 mutant 28, shortshots at 103/75/50 MHz  BENCH FAIL at 116405.592 ns in shortshots: frame 4 (shots
                                                 264+72, generation 1) has 1 wrong words
  seed 7 mutant 19, resets at 120/90/50 MHz      BENCH PASS
  seed 7 mutant 19, resets at 103/75/50 MHz      BENCH FAIL at 552426.655 ns in resets: frame 1 starts at shot
                                                 1, expected frame 0 at shot 0 (epoch 14)

With no mutant selected every run passed at both period sets. The bench's random values are drawn by
processes on three clocks, so at other periods these runs make other sequences, which no longer reach the
cases:

- Seed 4 mutant 30 holds bit 2 of column 1's miss count at 0, so the count never gets past 3 and the column
  never searches when TRK_SEARCH is 5 or more. At the reset TRK_SEARCH of 4 the count is cleared as it
  reaches 4, so bits 2 and 3 of a miss count are only used after a commit of another search.
- Seed 9 mutant 28 corrupts the upper count of a HIST word in g_rmw[0] when the increment takes the word from
  the count of that word three cycles before, with no nearer one in flight. Only single-column shots give that
  spacing, and swap_in_flight's four single-column shots come back to back, so the nearest count wins.
- Seed 7 mutant 19 (``u_ro_fifo.read_confirm`` never reset) is still caught, by the review bench's
  reset_frames, so it shows only in the design's own bench figure.

Review bench
~~~~~~~~~~~~

We answered the five new survivors with the review bench (ecfc907, tests/bench/scr_review_tb.sv):

- A check module is bound into every PROF macro (RM_IHPSG13_2P_256x32_c2_bm_bist, by module name, so that
  it finds the macros in the RTL and in the check's flattened netlist). It keeps its own copy of each word from
  the writes at B_CLK, and fails the run when a write outside the profile clear leaves a word as it was. Writes
  are judged only while the bench presents live columns, and the clear after a hist reset has ended by then.
  Each run prints the number of writes that it judged (in build/h8_fn's coverage runs on the RTL, 162,418 in
  swap_in_flight, 386,172 and 394,545 in the two reset_frames runs).
- swap_in_flight goes on after its own checks. It commits TRK_CTRL with increment 255, leak 1, search 15 and
  minimum sum 600, and feeds the scene's lines at 100 % without drift. In the first frame with the new fields
  columns 0 to 31 are dark, and in the next frame columns 32 to 63. A lit row then stays at 255, so most
  updates leave their word as read, and a dark column misses up to 15 shots before it searches. The frame
  before the commit and the first frame after it each end with six single-column shots, which count twice in
  one HIST word three cycles apart and once more two cycles after that, for each macro of the bank. The two
  frames run in different banks, so all four RMWs are reached.
- The run now ends at 456 us of simulated time instead of 406 us. On the RTL it took 2.8 s in the coverage
  check, and the three review runs took 11.5 s together.

In a temporary copy of the lane (not kept) we counted the updates that kept a saturated row at 255 and skipped
their write-back in this run. Every row of every lane had some, from 84 (g_lane[3], row 0) to 228 (g_lane[1],
row 2), so ``count != 8'hFF`` stuck at 1 fails in any of the 16 places.

make review-broken has four new broken copies, each run with swap_in_flight. All four fail, and the sources
pass every run (build/h8_review)::

  REVIEW hist_older_copy_unused fails review +test=swap_in_flight +seed=1 as it must: BENCH FAIL at
  430648.203 ns in swap_in_flight: frame 30 (shots 720+24, generation 0) has 2 wrong words:
  REVIEW miss_count_without_bit_3 fails review +test=swap_in_flight +seed=1 as it must: BENCH FAIL at
  443448.075 ns in swap_in_flight: frame 31 (shots 744+24, generation 1) has 20 wrong words:
  REVIEW prof_write_back_of_saturated_row fails review +test=swap_in_flight +seed=1 as it must: BENCH FAIL at
  419585.716 ns in swap_in_flight: scr_review_tb.dut.u_tracker.g_lane[3].u_lane.u_sram.u_macro.u_write_check:
  PROF word 133 written with the ff000000 that it holds
  REVIEW prof_write_back_of_unchanged_row fails review +test=swap_in_flight +seed=1 as it must: BENCH FAIL at
  8943.809 ns in swap_in_flight: scr_review_tb.dut.u_tracker.g_lane[1].u_lane.u_sram.u_macro.u_write_check:
  PROF word 2 written with the 00000000 that it holds
  REVIEW PASS: 11 broken copies each fail their run, and the sources pass every run

On the RTL of ecfc907 the other runs pass as well:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/magelang_scr.toml --only lock,design,bench,coverage --out build/h8_fn``
     - lock 3 of 3, design 14 of 14, bench 17 of 17, coverage 100.0 % of 804 lines and 329 branches by the
       design's own bench, 1,875,200 shots/s
   * - make review-pairing-broken (build/h8_pairing)
     - both pairing runs pass at 120/75/50 MHz and fail at 26 and 28 shots
   * - make bench-trial (build/h8_trial)
     - 30 of 30 runs pass at 103/75/50 and 125/90/50 MHz

Draws with the review bench of ecfc907
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We drew every seed again, and the default seed, in a clone of ecfc907 with the same command into
build/h8_mut2. The inputs differ from the first draws only in tests/bench/scr_review_tb.sv, so each draw holds
the same mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, 2.2, 3.0 first and now
     - Control, 2.2, 3.0 first and now
     - Own bench alone, all and control
     - Survivors now
     - Check time
   * - default
     - 29, 29, 29 of 30
     - 20, 20, 20 of 20
     - 29, 20
     - 6
     - 214 s
   * - seed 2
     - 29, 29, 29 of 30
     - 20, 20, 20 of 20
     - 29, 20
     - 11
     - 158 s
   * - seed 3
     - 26, 25, 26 of 30
     - 18, 18, 18 of 20
     - 25, 18
     - 5, 9, 33, 34, 98, 108
     - 413 s
   * - seed 4
     - 29, 28, 29 of 30
     - 20, 20, 20 of 20
     - 28, 20
     - 5
     - 220 s
   * - seed 5
     - 30, 30, 30 of 30
     - 19, 19, 19 of 20
     - 30, 19
     - 96
     - 194 s
   * - seed 6
     - 29, 27, 29 of 30
     - 19, 19, 19 of 20
     - 27, 19
     - 33, 92
     - 258 s
   * - seed 7
     - 28, 28, 29 of 30
     - 17, 17, 17 of 20
     - 27, 17
     - 26, 100, 101, 105
     - 242 s
   * - seed 8
     - 29, 29, 29 of 30
     - 20, 20, 20 of 20
     - 29, 20
     - 29
     - 147 s
   * - seed 9
     - 28, 27, 28 of 30
     - 16, 16, 16 of 20
     - 27, 16
     - 21, 31, 90, 98, 102, 109
     - 337 s
   * - seed 10
     - 27, 27, 27 of 30
     - 19, 19, 19 of 20
     - 27, 19
     - 9, 10, 13, 104
     - 262 s
   * - seed 11
     - 29, 29, 29 of 30
     - 19, 19, 19 of 20
     - 29, 19
     - 10, 98
     - 208 s
   * - seed 12
     - 29, 29, 29 of 30
     - 18, 18, 18 of 20
     - 29, 18
     - 0, 94, 98
     - 271 s
   * - seed 13
     - 29, 29, 29 of 30
     - 19, 19, 19 of 20
     - 29, 19
     - 27, 108
     - 255 s
   * - seed 14
     - 28, 28, 28 of 30
     - 17, 17, 17 of 20
     - 28, 17
     - 19, 25, 94, 96, 98
     - 307 s
   * - seed 15
     - 28, 28, 28 of 30
     - 18, 18, 19 of 20
     - 28, 18
     - 7, 11, 98
     - 201 s

Seven verdicts changed, all from survived to caught by the review bench's swap_in_flight. Besides the five new
survivors these are two of 2.2's: seed 7 mutant 28 (bit 3 of the old miss count stuck at 0, which the dark
columns reach) and seed 15 mutant 92 (``counts_changed`` stuck at 1 in g_lane[2], a write-back of every word)::

  build/h8_mut2/seed3/mutants/mutants.csv:
  29,all,caught,"scr_review_tb.test=swap_in_flight,ro_period_ns=11.111","rtl/scr_trk_prof_lane.sv:117:
  'count != 8'hFF' stuck at 1 in 'raised[8] ? (count != 8'hFF) : (leaked != added)', in the logic of (cut)
  build/h8_mut2/seed3/mutants/runs/29.log:
  BENCH FAIL at 419747.026 ns in swap_in_flight: scr_review_tb.dut.u_tracker.g_lane[2].u_lane.u_sram.u_macro.
  u_write_check: PROF word 206 written with the 00ffffff that it holds

Every draw passes both bars with both benches, and each is now at least as good as 2.2's draw of the same seed.

The review bench counts for the mutants check, but not at a release. By the design's own bench alone, seed 3
stays at 25 of 30 (83.3 %), below the first bar, since its lane mutant can be caught only by a check that
sees the PROF macro's writes. Seeds 4, 6, 7 and 9 stay one or two short of 2.2 by that measure (28, 27, 27
and 27 of 30, against 29, 29, 28 and 28). A release run draws the default seed, which keeps 2.2's figures by
the design's own bench alone (29 of 30 and 20 of 20). tb/ is locked, so the own-bench figures of these five
seeds are listed here as misses.

Survivors left
~~~~~~~~~~~~~~

The survivors that remain are 2.2's, with the same change, and runs/mutants_2_2.rst gives each one's verdict.
Only their numbers moved: seed 3 mutants 5, 33 and 34 are 2.2's 4, 31 and 32, seed 6 mutant 33 is 2.2's 32,
and seed 13 mutant 27 is 2.2's 26. None lies in the lane. Seed 3 mutant 33 (``use_older[1]`` stuck at 1)
still survives the new forwarding shots. It changes only the high byte of a lower count, which stays 0 below
256 counts, and no frame of the review bench reaches 256 in one bin.

Not run in this part
~~~~~~~~~~~~~~~~~~~~

- No seed beyond 15.
- 2.2's survivors were not worked on again. Only the two that the new runs catch changed.
- The check's own proof was not rerun on the three lane survivors with the macros modelled. They are answered
  by the review bench, not by a proof.
- The design's own bench was not changed, since tb/ is locked, so the own-bench figures of seeds 3, 4, 6, 7
  and 9 stay below 2.2's.
