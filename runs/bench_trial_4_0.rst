Bench at the trial grades, frame pairing and netlist runs for release 4.0
=========================================================================

Release 4.0 signs off at 125/90/50 MHz, the periods that design.json gives every run. The locked testbench
therefore runs at the two earlier grades, 103/75/50 MHz (2.2) and 120/90/50 MHz (3.0), only through ``make
bench-trial``, outside sign-off. The review bench shows the least frame length at clk_hist 125 MHz with clk_ro
75 MHz. Every run below is on the RTL of b8464ca (organization (a), ID 0x534306WW), which 07ec5fd still holds,
in a clone of the checkout, with tools/sim.mk of d282ab6 and the review bench, tests/bench/review.mk and
tests/cases/bench/ of this record's commit.

Trial grades
------------

bench-trial now defaults to the grades 103 and 120 (``TRIAL_GRADES``). The period plusargs and the period
check from the logs are 3.0's (runs/bench_trial_3_0.rst).

``make bench-trial TRIAL_DIR=build/h3_trial3 THREADS=4`` took 1 min 47 s and ended with ``TRIAL PASS: 30 runs
at grades 103 120``. The first run, with the review bench of b8464ca (build/h3_trial), also passed 30 of 30.
For comparison, ``TRIAL_GRADES=125`` ran into the same folder (``TRIAL PASS: 15 runs at grades 125``). Check
counts are from the RESULT lines.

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
     - pass (1,751)
     - pass (1,802)
     - pass (1,733)
   * - review reset_frames
     - pass (4,000)
     - pass (4,012)
     - pass (4,048)
   * - review reset_frames, seed 4
     - pass (4,025)
     - pass (4,052)
     - pass (3,935)

Every run of the locked bench gives the check count that it gave on 3.0's RTL at the same grade, since the
split memories answer cycle for cycle as the 1024x32 macros did. swap_in_flight checks more than in 3.0 (35)
because it now ends with the extension events run (runs/mutants_4_0.rst), which checks every stalled beat.
The HIST write-back check of the review bench judged 137,252 to 188,466 macro reads in each review run of
bench-trial and of make review-broken, with no miss.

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
   * - 125/90/50, sign-off bench run, 9 frames
     - 1,953,003
     - 1,953,125
     - 12.289 us
     - 11.555 us

No frame was extended in any workload run.

Frame pairing at 125/75/50 MHz
------------------------------

The specification (Release 4.0) estimates the readout at 125/75 MHz at about 14.25 us, so 28 shots (14.336 us)
would be the least frame without dead time, with about 0.09 us in hand. We measured it with the review bench's
pairing runs, which the other bench changes of this record's commit leave as they were, in the two-state build
of bench-trial (build/h3_trial/scr_review_tb), seed 1, at
``+period_ns=8.0 +ro_period_ns=13.333 +ahb_period_ns=20.0``:

.. list-table::
   :header-rows: 1

   * - FRAME_SHOTS
     - Frame
     - steady_frames
     - Last beat to the next boundary, least
   * - 26
     - 13.312 us
     - fail, 10 of 11 frames extended to 52 shots
     - -0.932 us
   * - 27
     - 13.824 us
     - fail, 10 of 11 frames extended to 54 shots
     - -0.419 us
   * - 28
     - 14.336 us
     - pass, no frame extended
     - 0.091 us
   * - 29
     - 14.848 us
     - pass
     - 0.604 us
   * - 30
     - 15.360 us
     - pass
     - 1.121 us

28 shots is the least frame without dead time at 125/75/50 MHz. The readout, from the boundary to the frame's
last beat, is 14.239 to 14.245 us over these runs, so a 28-shot frame keeps about seven clk_ro cycles in hand.

``make review-pairing`` now runs steady_frames at 28 shots and extended_frames at 27 shots, at 125/75/50 MHz,
and the broken runs are the other side of the readout (27 and 28 shots). The bench's default lengths follow
(28 and 27), and tests/bench/review.mk passes both lengths explicitly. ``make review-pairing-broken
PAIRING_DIR=build/h3_pairing2`` (four-state, kit SRAM models)::

    PAIRING steady_frames passes with 28-shot frames at 125/75/50 MHz
    PAIRING extended_frames passes with 27-shot frames at 125/75/50 MHz
    PAIRING PASS: 2 runs
    PAIRING steady_frames +frame_shots=27 fails as it must:
      PAIRING MISS: frame 1 has 54 shots (extended 1), 27 without extension expected
      PAIRING MISS: 11 FRAME_EXTENDED events without an extended frame
    PAIRING extended_frames +frame_shots=28 fails as it must:
      PAIRING MISS: frame 1 has 28 shots (extended 0), extended once to 56 expected
      PAIRING MISS: 0 FRAME_EXTENDED events for 10 extended frames
    PAIRING BROKEN PASS: both runs pass as they are, and both fail at the other frame length

Every frame of each run is checked against the model by the scoreboard, as in the other review runs. The
steady run checked 11 frames (308 shots), the extended run 11 frames (567 shots, 10 extended).

.. list-table::
   :header-rows: 1

   * - Figure
     - 28 shots
     - 27 shots
   * - frame, shots x 64 x 8.0 ns
     - 14.336 us
     - 13.824 us
   * - frames checked, extended
     - 11, 0
     - 11, 10 (54 shots each)
   * - FRAME_EXTENDED events
     - 0
     - 11
   * - readout, four-state
     - 14.244 us
     - 14.245 us
   * - readout, two-state, seeds 1 to 8
     - 14.244 to 14.245 us
     - 14.243 to 14.245 us
   * - last beat to the next boundary at the set length, least, four-state
     - 0.092 us (0.091 to 0.092 us two-state)
     - -0.421 us (-0.419 to -0.421 us two-state)
   * - info beats, apart less the frame's length, four-state
     - -3.025 to +10.308 ns
     - -8.691 to +4.642 ns

Every two-state run at seeds 1 to 8 passed at its length. The 28-shot frame's 0.09 us is the figure that the
plan called thin, and it is the same at every seed, because the readout time is set by 1,040 clk_ro beats and
not by the traffic. A readout stalled by ro_tready for more than about seven clk_ro cycles in a frame, or a
slower clk_ro, can extend 28-shot frames.

Synthesized netlist
-------------------

We synthesized the RTL of b8464ca into build/h3_synth (``make synth BUILD=build/h3_synth THREADS=4``, 21,232
cells, 7,424 of them registers, eight 512x32 and four 256x32 macros) and ran sign-off's netlist check on it::

    signoff run signoff/magelang_scr.toml --only gatesim -j 4 -D build=build/h3_synth --out build/h3_gatesim

All twelve runs pass on the synthesized netlist at 125/90/50 MHz, each from three random starts and from all
ones (``passes from seed1, seed2, seed3, ones``, 72 s). Each run's command ends ``+ro_period_ns=11.111
+ahb_period_ns=20.0 +period_ns=8``, and the workload prints ``FIGURE shots_per_second 1953003`` (1,953,199
from one of the random starts) with ``WORKLOAD 9 frames measured, one every 12.289 us, each read out in 11.555
us or less``.

The check as a whole ended in ERROR, because the final netlist's item has no layout in that folder::

    error final/build: files.def: there is no file build/h3_synth/final.def

The final netlist of 4.0 was not run here. It runs in the sign-off of the release layout.

Coverage
--------

``signoff run signoff/magelang_scr.toml --only lock,design,bench,coverage --out build/h3_fn3`` (33 s) gave 4
passed:

- lock 3 of 3, design 14 of 14 (12 runs, at most 12);
- bench 17 of 17, ``period_ns is 8.0; the runs applied 8.0 ns``, clk_ro applied at 11.11 ns and clk_ahb at
  20.0 ns, 1,953,003 shots/s;
- coverage 3 of 3: lines 100 % (808 of 808) and branches 100 % (333 of 333), by the design's own bench alone.

The four lines and four branches more than 3.0 (804 and 329) are the split memory's. coverage/uncovered.txt is
empty, so no gap is listed. One point in constant functions, or in code that constants switch off, is not
counted, as the check notes. The same run with the review bench of b8464ca (build/h3_fn) gave the same figures.

What was not run or checked
---------------------------

- The final netlist of 4.0 (gatesim's final item) and the goals check of sign-off.
- The eleven locked-bench runs other than the workload show no period in their logs, as in 3.0. Their periods
  rest on the command line that each log opens with.
- make review-pairing runs seed 1 only. Seeds 2 to 8 were run only in the two-state build, by hand, and
  lengths other than 26 to 30 shots were not tried at 125/75/50 MHz.
- The pairing's readout time, info beat spacing and idle feed cycles are printed figures, not checks. The
  pairing checks are the frame lengths, the extended flags and the FRAME_EXTENDED count.
- The Makefile's bench-trial comment still names 103/75/50 and 125/90/50 MHz.
