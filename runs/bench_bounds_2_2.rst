Testbench bounds and trial periods for release 2.2
==================================================

Release 2.2 unlocks the testbench and the model for one release. They take release 2.1's patches and ID
version 0x04, every clock period becomes a plusarg, and every bound that the bench wrote in nanoseconds is
now derived from the periods of the clocks that it counts. The bench then runs at the two trial speed grades.
All runs below are on the RTL as of b152791 (ID 0x534304WW, event gates at the IRQ_STATUS input), which
rtl/ still holds at 8dcfd16.

Fold-in of release 2.1
----------------------

8bbfc95 applied eco/tb.patch, eco/model.patch and eco/design.patch to 2.0's tb/, model/ and design.json. We
applied the three patches again to the tree of 8bbfc95's parent in a scratch folder, and the result equals
8bbfc95's tb/, model/ and design.json file for file. What came in:

- model: ID version 0x03, the column model's overrun flag and count (a column without fe_first after column
  63), and the interrupt model's SHOT_OVERRUN bit with its enable, the setting edge of each event in flight,
  events lost to a hist reset before their setting edge, and the AHB reset rules;
- testbench: the overrun event's setting edge predicted from the toggle's clk_hist edge, IRQ_STATUS[4] and
  IRQ_ENABLE[4] in the monitor and in every register check, and the shot_overrun run (shot lengths, set and
  clear in one cycle, latency, enable, lost fe_first, stops, ro, hist and AHB resets around events);
- design.json: the twelfth run, ``+test=shot_overrun``.

0b32a92 then sets the model's version to 0x04, so every run of both benches reads ID 0x534304WW at start-up.

Clock periods
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Plusarg
     - Default (ns)
     - Grade 120 (ns)
     - Grade 125 (ns)
   * - clk_hist
     - ``+period_ns``
     - 9.708
     - 8.333
     - 8.0
   * - clk_ro
     - ``+ro_period_ns``
     - 13.333
     - 11.111
     - 11.111
   * - clk_ahb
     - ``+ahb_period_ns``
     - 20.0
     - 20.0
     - 20.0

Sign-off appends ``+period_ns`` with clk_hist's period after each run's own plusargs. Both benches read every
period in each clock process and in the main process, so that no process depends on which starts first.

Until 9188663 each clock toggled every half period, and the simulator rounds each delay to 1 ps. Two halves
of 6.6665 ns became 6.667 ns, so clk_ro ran at 13.334 ns (sign-off's bench check reads 13.33 ns, within its
1%), and at the trial grades clk_hist ran at 8.334 ns and clk_ro at 11.112 ns. The 120
workload measured 1,874,850 shots/s against 1,875,075 at 8.333 ns. The high time is now half the period in
whole picoseconds and the low time the rest, so every period is exact. clk_hist at 9.708 ns and clk_ahb at
20 ns do not change.

Bounds
------

T_hist, T_ro and T_ahb are the three periods. Every bound below gives the same figure at the default
periods as the literal it replaces (5656c31).

.. list-table::
   :header-rows: 1

   * - Bound
     - Runs
     - Formula
     - Default
     - 120
     - 125
   * - minimum reset length (the interface's 60 ns: two clk_ahb periods and one for resolution)
     - every run, both benches
     - 3 T_ahb
     - 60 ns
     - 60 ns
     - 60 ns
   * - random extra length of the start-up resets
     - every run, both benches
     - 0 to 2 T_ahb
     - 0 to 40 ns
     - 0 to 40 ns
     - 0 to 40 ns
   * - longer reset of reset_frames
     - review bench
     - 3 T_ahb + 1 ns to 7 T_ahb
     - 61 to 200 ns
     - 61 to 200 ns
     - 61 to 200 ns
   * - STATUS.HIST_IN_RESET and RO_IN_RESET compared after the release
     - every register check
     - 10 T_ahb
     - 200 ns
     - 200 ns
     - 200 ns
   * - hist reset with hist-domain accesses inside it
     - resets, registers
     - 50 T_ahb
     - 1,000 ns
     - 1,000 ns
     - 1,000 ns
   * - ro reset with a STATUS and a FRAME_SHOTS read inside it
     - resets
     - 15 T_ahb
     - 300 ns
     - 300 ns
     - 300 ns
   * - hist reset during a pin stop, acknowledge seen to fall
     - resets
     - 10 T_ahb
     - 200 ns
     - 200 ns
     - 200 ns
   * - AHB reset over a hist acknowledge, acknowledge checked high before the release
     - stop_irq
     - 50 T_ahb, checked at 50 T_ahb - 8 ns
     - 1,000 ns, 992 ns
     - 1,000 ns, 992 ns
     - 1,000 ns, 992 ns
   * - SHOT_OVERRUN set after the column's edge, at most
     - shot_overrun
     - T_hist + 5 T_ahb, rounded down to 0.1 ns
     - 109.7 ns
     - 108.3 ns
     - 108.0 ns
   * - ctl_irq high after the column's edge, at most
     - shot_overrun
     - T_hist + 6 T_ahb, rounded down to 0.1 ns
     - 129.7 ns
     - 128.3 ns
     - 128.0 ns
   * - AHB reset points around an overrun event, from the column's edge
     - shot_overrun
     - -10, -7.5, -4.5, -2, 0, 1.5, 5 and 6.5 T_ahb
     - -200 to 130 ns
     - -200 to 130 ns
     - -200 to 130 ns
   * - first column of the wait for those points (95bdabb)
     - shot_overrun
     - 24 columns before, or ceil((1 ns + 10 T_ahb) / T_hist) where that is more
     - 24
     - 25
     - 26
   * - ro reset point around an overrun event, after a clk_hist edge
     - shot_overrun
     - 0 to ceil(T_hist) - 1 ns
     - 0 to 9 ns
     - 0 to 8 ns
     - 0 to 7 ns
   * - first rising edge of each clock (+ 0.1 ns)
     - every run, both benches
     - 0 to ceil(T) - 1 ns
     - 9, 13, 19 ns
     - 8, 11, 19 ns
     - 7, 11, 19 ns

The interface writes the overrun latency as 109.7 and 129.7 ns at the nominal clocks. The exact sums are
109.708 and 129.708 ns, and rounding them down to 0.1 ns keeps the checks as tight as before. Their lower
bound, T_hist + 2 T_ahb, was already a formula.

These were already counted in cycles and stay as they are:

- the stop acknowledge within 40 clk_hist cycles of the request, sampled at a clk_ahb edge
  (40 T_hist + T_ahb, 408.3 ns at the defaults, 353.3 and 340 ns at the grades). The specification's worst
  case is 29 edges plus T_hist + 3 T_ahb, that is 36.2, 37.2 and 37.5 cycles;
- the first column at the sixth clk_hist edge after a restart, the memory clear of 1,040 clk_hist cycles,
  the soft reset of 4 clk_ahb cycles with its access at the third edge after it, the hist-domain access at
  the third clk_ahb edge after rst_hist_n rises, the ro acknowledge within 64 ready clk_ro edges, the
  overrun's setting edge (third or fourth clk_ahb edge from the toggle), and the count of clearing writes,
  (length + 70) T_hist / T_ahb + 8.

f2770a2 adds one bound, written in cycles from the start: in the stop_irq run, a ro acknowledge whose request
fell before it rose must be sampled high at the pin on at least floor(4 T_ro / T_ahb) clk_ahb edges, the
specification's 4 clk_ro cycles of acknowledge seen from clk_ahb (2 edges at the defaults and at both grades).
``mutants_2_2.rst`` gives the mutant that it catches.

Drive offsets stay in nanoseconds, and each holds inside an 8 ns period: inputs change 1 ns after the edge of
their clock (columns, ro_tready, the bus and the stop pins), a soft reset's own timing is taken 0.5 ns after
its clk_ahb edge and its AHB reset comes 3 ns after that edge, a hist reset around an overrun comes 5 ns after
a clk_ahb edge, and an asynchronous pin change moves in steps of 0.4 ns, at most eight, until it is 0.3 ns
from every rising edge. The resets run moves its resets across a FIFO transfer in steps. The hist resets step by
2.3 ns over 16.1 ns, more than a clk_hist period at all three settings. The ro resets step by 1.9 ns over
13.3 ns, a clk_ro period less 33 ps at the defaults and more than one at the grades. The three resets of both
domains step by 4.1 ns over 8.2 ns, 84% of a clk_hist period at the defaults, 98% at 120 MHz and more than
one at 125 MHz. Time-outs and the random waits between events stay in microseconds, since
they only space stimulus or end a hung run.

Results at the default periods
------------------------------

To show that the rewrite changes nothing at the defaults, the runs were made with 8bbfc95's benches and the
model at 0x04, and again with those of 5656c31, each with ``+verbose``, which prints a timed note at each
reset pulse, stop and restart. For all twelve runs and the three review runs the RESULT lines, figures and
every timed note are identical (for example 127 notes in stop_restart and 35 in shot_overrun). With 95bdabb's
bench, shot_overrun (the run that it changes), stop_irq and workload are identical as well. 9188663 then
moves clk_ro's edges, so the runs take other paths, and all pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks, 8bbfc95's bench, model at 0x04
     - Checks, 8dcfd16
   * - workload
     - 76
     - 76
   * - stop_restart
     - 1,262
     - 1,262
   * - resets
     - 1,649
     - 1,772
   * - registers
     - 1,151
     - 1,151
   * - window
     - 82
     - 82
   * - saturation
     - 32,774
     - 32,777
   * - overrun
     - 6,736
     - 6,726
   * - shortshots
     - 65
     - 65
   * - commit
     - 4,369
     - 6,248
   * - random
     - 2,724
     - 4,359
   * - stop_irq
     - 2,180
     - 2,180
   * - shot_overrun
     - 1,853
     - 2,006

These counts are from tools/sim.mk's two-state bench target (build/h1b/vl). On the final sources:

- ``signoff run signoff/magelang_scr.toml --only lock,design,bench --out build/h1b/so``: SIGNOFF PARTIAL with
  lock 2 of 2, design 14 of 14 and bench 17 of 17 items passed, bench_shots_per_second 1,609,418, and the
  clocks applied at 9.708, 13.33 and 20.0 ns. The lock holds only signoff/magelang_scr.limits.toml during
  this release, so the changed tb/ and model/ do not fail it.
- tools/sim.mk's two-state and four-state bench targets, with the twelve runs named in BENCH_TESTS, pass
  12 of 12 each (build/h1b/vl and build/h1b/pp). The workload prints
  ``WORKLOAD 9 frames measured, one every 14.911 us, each read out in 13.866 us or less``.
- ``make review-broken REVIEW_DIR=build/h1b/review`` ends with
  ``REVIEW PASS: 7 broken copies each fail their run, and the sources pass every run``. Each copy stops at the
  same first failure as in runs/carry_2_1.rst. The patch of the bench copy now applies 24 lines lower.

Bench at the trial periods
--------------------------

``make -f tools/sim.mk bench-trial`` builds both benches with the testbench's SRAM model, as sign-off builds
them, and runs every run of design.json and the three review runs at each grade. The workload runs 40
frames (``+workload_frames=40``) and measures the last 36. It must show no extended frame, every frame of 24
shots and at least 1,600,000 shots/s.

The first attempts failed, and both faults were in the bench:

- 5656c31, both grades: shot_overrun stopped without a verdict. The AHB reset points waited from the column 24
  before the overrun column, so the earliest point (ten clk_ahb periods ahead) became a delay of 24 T_hist -
  201 ns, which is -1.0 ns at 8.333 ns and -9.0 ns at 8.0 ns. The simulator stopped with "Encountered process
  that should've been resumed at an earlier simulation time".
- With the wait fixed, both grades: shot_overrun hit its 400 us watchdog. Its last 12 shots left the open
  frame extended behind the readout (frames of 4 shots here), and no later shot came to end it. The run now
  queues a shot whenever the columns have run out and the stream has been idle for 200 clk_ahb cycles.

At 94d2f67 (``make -f tools/sim.mk bench-trial TRIAL_DIR=build/h1b/trial``, 2 min 16 s on 4 threads) every
run passes at both grades. 8dcfd16 changes only a comment.

.. list-table::
   :header-rows: 1

   * - Run
     - 120/90/50 MHz
     - 125/90/50 MHz
   * - workload
     - pass (103 checks)
     - pass (103 checks)
   * - stop_restart
     - pass (1,263)
     - pass (1,263)
   * - resets
     - pass (1,710)
     - pass (1,800)
   * - registers
     - pass (1,103)
     - pass (1,112)
   * - window
     - pass (82)
     - pass (82)
   * - saturation
     - pass (33,757)
     - pass (32,413)
   * - overrun
     - pass (6,952)
     - pass (6,731)
   * - shortshots
     - pass (65)
     - pass (65)
   * - commit
     - pass (3,669)
     - pass (5,187)
   * - random
     - pass (4,971)
     - pass (4,255)
   * - stop_irq
     - pass (2,210)
     - pass (2,209)
   * - shot_overrun
     - pass (1,819)
     - pass (1,728)
   * - review swap_in_flight
     - pass (35)
     - pass (35)
   * - review reset_frames
     - pass (4,012)
     - pass (4,048)
   * - review reset_frames, seed 4
     - pass (4,052)
     - pass (3,935)

The workload at each grade:

.. list-table::
   :header-rows: 1

   * - Grade
     - Shots/s
     - One shot per 64 clk_hist cycles
     - Frame every
     - Readout of a frame (info beat to last beat)
     - Extended frames
   * - 103/75/50 (defaults, 13 frames, build/h1b/vl)
     - 1,609,578
     - 1,609,497
     - 14.911 us
     - 13.866 us
     - 0
   * - 120/90/50
     - 1,875,109
     - 1,875,075
     - 12.799 us
     - 11.555 us
     - 0
   * - 125/90/50
     - 1,953,101
     - 1,953,125
     - 12.288 us
     - 11.555 us
     - 0

A readout takes 1,040 clk_ro periods from the info beat to the last beat, so the stream moves a beat in every
cycle. At 90 MHz that is 11.555 us against 12.799 us of accumulation at 120 MHz and 12.288 us at 125 MHz, so
frames run without dead time at both grades. The span leaves 1.24 us (112 clk_ro cycles) at 120 MHz and
0.73 us (66 cycles) at 125 MHz for the fit wait, the crossing and the first word. The shots/s figures differ
from one shot per 64 cycles only by the clk_ro edge at which each frame end is seen.

The same fifteen runs were also made in the four-state simulator with the bench's SRAM model, from a scratch
script that is not committed, at the defaults and at both grades, the workload with 40 frames each time. All
45 pass, with shots/s 1,609,498, 1,875,109 and 1,953,150.

Bad inputs
----------

- An RTL copy with ID version 0x03 fails every run of both benches at start-up (``ID reads 53430306``), and the
  model of 8bbfc95 (0x03) fails every run on the 2.2 RTL (``ID reads 53430406``).
- The stop acknowledge bound follows T_hist. stop_irq passes at clk_hist 4.0 ns, where a zero-delay stop
  takes about 29 edges and two clk_ahb periods. At 3.0 ns it fails with ``ctl_hist_stop_ack seen high 47.8
  clk_hist cycles after the request, 40 allowed``, and at 2.0 ns with 59.3 cycles. By the specification's
  worst case the 40-cycle bound holds down to T_hist = 6 ns with clk_ahb at 20 ns.
- The overrun latency check fails when its bound is lowered to T_hist + 2 T_ahb in a scratch copy
  (``SHOT_OVERRUN set 56.504 ns after the column's edge``).
- bench-trial fails without design.json (``TRIAL no run list``), on an unknown grade, on a run that stops
  without a verdict and on a run that fails, as the two faults above showed.

Open points
-----------

- With the reset-flag window set to 0 in a scratch copy, resets, registers and stop_irq still pass. No STATUS
  read comes early enough after a release for the 10 clk_ahb periods to matter, so the window does not limit
  the check. It was not tightened.
- tools/sim.mk's default BENCH_TESTS lists ten runs, without stop_irq and shot_overrun, and its bench
  targets use the kit's SRAM models rather than the bench's own, which sign-off and bench-trial use.
- bench-run and make review-broken pass only ``+period_ns``, so the broken copies are run at the default
  clk_ro and clk_ahb periods, and were not run at the grades.
- The four-state reset bench (tests/xreset) still toggles clk_ro every 6.6665 ns, that is 13.334 ns.
- The overrun latency of 109.7 and 129.7 ns in Magelang-SCR interface, section Registers, and the stop count
  of 36.2 cycles in the specification's section Clocks, resets and stops hold at the nominal clocks only. The
  formulas above give them at any period.
- Coverage, mutants and the gate-level runs of the changed bench were not run for this record.
