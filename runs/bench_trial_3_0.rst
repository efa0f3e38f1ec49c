Bench at the trial grades and frame pairing for release 3.0
===========================================================

Release 3.0 signs off at 120/90/50 MHz, and design.json now gives every run ``+ro_period_ns=11.111
+ahb_period_ns=20.0``. The locked testbench therefore runs at 2.2's periods (103/75/50 MHz) and at the next
grade's (125/90/50 MHz) only through ``make bench-trial``, outside sign-off. The review bench also gains two runs
at clk_hist 120 MHz with clk_ro 75 MHz, which show the least frame length of that pairing. Every run below is
on the RTL of 7cf80f9 (ID 0x534305WW, the tracker lane with the per-row write-back), which rtl/ still holds at
ab78254. tools/sim.mk is that of 6241d27, and the review bench and tests/bench/review.mk are those of this
record's commit.

Period plusargs
---------------

Both benches read a period with ``$value$plusargs``, which takes the first match on the command line. Until
6241d27, bench-trial put the grade's periods after a run's own plusargs, so at 103/75/50 MHz every run would
have taken design.json's ``+ro_period_ns=11.111`` and run clk_ro at 90 MHz. We confirmed the first-match rule
in both simulators: a run given ``+period_ns=8.333 +ro_period_ns=13.333 +period_ns=9.708
+ro_period_ns=11.111`` prints ``PERIODS clk_hist 8.333 ns, clk_ro 13.333 ns``.

The fix puts the grade's three periods ahead of the run's own. Each log now opens with the command, for example::

    COMMAND simv +period_ns=9.708 +ro_period_ns=13.333 +ahb_period_ns=20.0 +test=swap_in_flight +ro_period_ns=11.111

The periods are also checked from the logs, and a run whose log shows other periods fails:

- the workload's frame interval must be 1,536 clk_hist periods and its readout 1,040 clk_ro periods, each
  within 2 ns (``WORKLOAD 36 frames measured, one every 14.911 us, each read out in 13.866 us or less`` at
  103/75/50 MHz);
- the review bench now prints its periods at start-up (``PERIODS clk_hist 9.708 ns, clk_ro 13.333 ns, clk_ahb
  20.000 ns``), and every review run must show its grade's.

The other eleven runs of the locked bench print no period. Their command lines are built in the same way as
the workload's, but their periods are not seen in their logs.

The same change applies to the other bench targets. HIST_PERIOD now defaults to 8.333 ns, and tools/sim.mk's
two-state, four-state and single-run targets pass ``+ro_period_ns=11.111 +ahb_period_ns=20.0`` as well, ahead of
a run's own plusargs. ``make review-broken`` therefore runs its copies at 120/90/50 MHz instead of at 120 MHz with the
bench's default clk_ro of 75 MHz.

The period check was seen to fail. A scratch copy of tools/sim.mk with the periods put back after the run's
own plusargs fails 4 of the 15 runs at 103/75/50 MHz, and the other 11 pass, as noted above::

    103  magelang_scr_tb  test=workload             3.5 s  FAIL (wrong periods: readout 11.555 us, 13.8663 expected)
    103  scr_review_tb    test=swap_in_flight       1.9 s  FAIL (wrong periods: periods 9.708, 11.111 and 20.000 ns)
    TRIAL FAIL: 4 of 15 runs failed, 15 finished

Applied to the 103 MHz workload log with the 125 MHz periods, the check prints ``frame every 14.911 us, 12.288
expected`` and the readout line. On a workload log without its WORKLOAD line it prints ``no period line``.

Trial grades
------------

``make bench-trial TRIAL_DIR=build/h1_trial_final THREADS=4`` took 2 min 9 s and ended with ``TRIAL PASS: 30
runs at grades 103 125``. An earlier run of the same sources (build/h1_trial) gave the same RESULT line in
every run. For comparison, 120/90/50 MHz ran separately with ``TRIAL_GRADES=120`` (build/h1_trial120, 15 of 15
pass). Check counts are from the RESULT lines.

.. list-table::
   :header-rows: 1

   * - Run
     - 103/75/50 MHz
     - 120/90/50 MHz
     - 125/90/50 MHz
   * - workload (40 frames)
     - pass (103 checks)
     - pass (103)
     - pass (103)
   * - stop_restart
     - pass (1,262)
     - pass (1,263)
     - pass (1,263)
   * - resets
     - pass (1,862)
     - pass (1,805)
     - pass (1,894)
   * - registers
     - pass (1,151)
     - pass (1,103)
     - pass (1,112)
   * - window
     - pass (82)
     - pass (82)
     - pass (82)
   * - saturation
     - pass (32,777)
     - pass (33,757)
     - pass (32,413)
   * - overrun
     - pass (6,726)
     - pass (6,952)
     - pass (6,731)
   * - shortshots
     - pass (65)
     - pass (65)
     - pass (65)
   * - commit
     - pass (6,248)
     - pass (3,669)
     - pass (5,187)
   * - random
     - pass (4,359)
     - pass (4,971)
     - pass (4,255)
   * - stop_irq
     - pass (2,429)
     - pass (2,498)
     - pass (2,493)
   * - shot_overrun
     - pass (2,006)
     - pass (1,819)
     - pass (1,728)
   * - review swap_in_flight
     - pass (35)
     - pass (35)
     - pass (35)
   * - review reset_frames
     - pass (4,000)
     - pass (4,012)
     - pass (4,048)
   * - review reset_frames, seed 4
     - pass (4,025)
     - pass (4,052)
     - pass (3,935)

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Grade and run
     - Shots/s
     - One shot per 64 clk_hist cycles
     - Frame every
     - Readout, info beat to last beat
   * - 103/75/50, bench-trial, 36 frames
     - 1,609,498
     - 1,609,497
     - 14.911 us
     - 13.866 us
   * - 120/90/50, sign-off bench run, 9 frames
     - 1,875,200
     - 1,875,075
     - 12.799 us
     - 11.555 us
   * - 120/90/50, bench-trial, 36 frames
     - 1,875,109
     - 1,875,075
     - 12.799 us
     - 11.555 us
   * - 125/90/50, bench-trial, 36 frames
     - 1,953,101
     - 1,953,125
     - 12.288 us
     - 11.555 us

The sign-off figure, bench_shots_per_second = 1,875,200, is above the grade's goal of 1,870,000 and the locked
1,600,000. It is 125 shots/s above the ideal because the workload stamps frame ends at clk_ro edges (R30-2).
No frame was extended in any workload run.

Sign-off function checks
------------------------

``signoff run signoff/magelang_scr.toml --only lock,design,bench,coverage --out build/h1_fn`` (32 s) gave SIGNOFF
PARTIAL with 4 passed:

- lock 3 of 3, design 14 of 14 (12 runs, at most 12);
- bench 17 of 17: the twelve runs pass, with ``period_ns is 8.333; the runs applied 8.333 ns``, clk_ro applied
  at 11.11 ns and clk_ahb at 20.0 ns. Sign-off appends ``+period_ns=8.333`` after each run's plusargs;
- coverage 3 of 3: lines 100 % (804 of 804) and branches 100 % (329 of 329), by the design's own bench alone.

tools/sim.mk's own bench targets at their new defaults (120/90/50 MHz) pass 12 of 12 in each simulator
(build/h1_bench). Each workload prints ``FIGURE shots_per_second 1875200``. ``make review-broken
REVIEW_DIR=build/h1_review`` ends with ``REVIEW PASS: 7 broken copies each fail their run, and the sources pass
every run``, and its three unbroken runs print ``PERIODS clk_hist 8.333 ns, clk_ro 11.111 ns, clk_ahb 20.000 ns``.

Frame pairing at 120/75/50 MHz
------------------------------

The specification (Release 3.0, Clock pairing and frame length) puts the readout at 120/75 MHz at 14.271 us,
so 24-shot frames (12.799 us) are extended and 27 shots (14.399 us) is the least frame without dead time. The
review bench gains two runs for this case:

- steady_frames commits FRAME_SHOTS = 27 before the first shot and feeds shots back to back with ro_tready
  high. Every frame must have 27 shots and no extended flag, and FRAME_EXTENDED must never be raised;
- extended_frames does the same with 24. Frame 0 must have 24 shots. Every later frame must have 48 shots and
  the extended flag, so it runs exactly to the next boundary. FRAME_EXTENDED must be raised once for each
  extended frame (10 or 11, since the open frame may already have raised its own).

FRAME_EXTENDED is the only enabled interrupt, and the bench reads and clears IRQ_STATUS at each rise of
ctl_irq. The scoreboard checks every frame against the model as in the other review runs, including the
extended flag against the shot count. ``+frame_shots=N`` sets another length. Each run checks 11 whole frames
and reports every check that misses before it fails.

Both runs are left out of the sign-off configuration, whose extra benches take the grade's clk_ro of 90 MHz.
``make review-pairing`` runs them in the four-state simulator with the kit's SRAM models and fails if either
fails or prints other periods. ``make review-pairing-broken`` first runs review-pairing, then runs each case at
the other side of the readout (26 and 28 shots). Each of those runs must fail and show both the frame miss and
the FRAME_EXTENDED miss.

``make review-pairing-broken PAIRING_DIR=build/h1_pairing``::

    PAIRING steady_frames passes at 120/75/50 MHz
    PAIRING extended_frames passes at 120/75/50 MHz
    PAIRING PASS: 2 runs
    PAIRING steady_frames +frame_shots=26 fails as it must:
      PAIRING MISS: frame 1 has 52 shots (extended 1), 26 without extension expected
      PAIRING MISS: 11 FRAME_EXTENDED events without an extended frame
    PAIRING extended_frames +frame_shots=28 fails as it must:
      PAIRING MISS: frame 1 has 28 shots (extended 0), extended once to 56 expected
      PAIRING MISS: 0 FRAME_EXTENDED events for 10 extended frames
    PAIRING BROKEN PASS: both runs pass as they are, and both fail at the other frame length

In the table below, boundary means the acceptance of the first column of the shot that closes a frame, and
readout is the time from there to the frame's last beat. The four-state figures are from build/h1_pairing, all
at seed 1. The two-state figures are from the bench-trial build at seeds 1 to 8, each of which passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 27 shots
     - 24 shots
     - 26 shots (bad input)
     - 28 shots (bad input)
   * - frame, shots x 64 x 8.333 ns
     - 14.399 us
     - 12.799 us
     - 13.866 us
     - 14.933 us
   * - frames checked, extended
     - 11, 0
     - 11, 10 (48 shots each)
     - 11, 10 (52 shots each)
     - 11, 0
   * - FRAME_EXTENDED events
     - 0
     - 11
     - 11
     - 0
   * - readout, four-state
     - 14.254 us
     - 14.256 us
     - 14.256 us
     - 14.254 us
   * - readout, two-state, seeds 1 to 8
     - 14.248 to 14.258 us
     - 14.250 to 14.258 us
     -
     -
   * - last beat to the next boundary at the set length, least, four-state
     - 0.145 us (0.142 us two-state)
     - -1.456 us
     - -0.390 us
     - 0.679 us
   * - info beats, apart less the frame's length, four-state
     - +0.216 ns
     - +0.384 ns
     - +0.416 ns
     - +0.224 ns

The measured readout is 13 to 23 ns shorter than the specification's estimate of 14.271 us. The 27-shot
frames keep 0.142 us (about 10 clk_ro cycles) in hand. Each info beat leaves a fixed number of clk_hist
cycles after its boundary, at the next clk_ro edge, so consecutive info beats are one frame's length apart to
within one clk_ro period. At seeds 2 to 6 the spread is -13.117 to +0.216 ns, one clk_ro period wide. In
every run the feed was never idle while live (``0 idle feed cycles``), so the 11 frames of each run are
exactly their shots times 64 clk_hist cycles long.

What was not run or checked
---------------------------

- The gate-level runs, mutants and the goals check of sign-off were not run for this record, so 1,875,200
  shots/s has been compared with the goal here and not yet by sign-off.
- The eleven locked-bench runs other than the workload show no period in their logs. Their periods rest on the
  command line that each log opens with.
- The info beat spacing, the readout time and the idle feed cycles are printed figures, not checks. The
  pairing checks are the frame lengths, the extended flags and the FRAME_EXTENDED count.
- The extended run requires exactly one extension per frame. That holds only while a readout is shorter than
  two frames, as it is here (14.26 against 25.60 us).
- make review-pairing runs seed 1 only. Seeds 2 to 8 were run only in the two-state build, by hand, and 25
  and 29 shots were not tried.
- The Makefile's bench-trial comment still names 120/90/50 and 125/90/50 MHz.
