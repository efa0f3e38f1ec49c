Bench at the trial grades for release 5.0
=========================================

Release 5.0 signs off at 4.0's grade, 125/90/50 MHz, which design.json gives every run. Its RTL is 4.0's
(d51c219) with the ID version 0x07 in rtl/scr_ahb_regs.sv, and the model changes only in its VERSION constant.
The locked testbench therefore meets the earlier grades, 103/75/50 MHz (2.2) and 120/90/50 MHz (3.0), only
through ``make bench-trial``, outside sign-off. Every run below is on the RTL of cd9ebae, in a worktree at
4c97baa with a build folder of its own and four threads. The review bench is that of 4c97baa, which adds the
read selection check (runs/function_5_0.rst).

Runs
----

``make bench-trial TRIAL_DIR=build/trial THREADS=4`` took 150 s and ended with::

  TRIAL PASS: 30 runs at grades 103 120

For comparison the 125/90/50 MHz grade ran into its own folder with ``TRIAL_GRADES=125`` (``TRIAL PASS: 15 runs
at grades 125``). Both builds are the two-state ones that sign-off makes, with the testbench's own SRAM
models. Check counts are from each run's first RESULT line.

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

Every run gives exactly the check count of 4.0's bench trial at the same grade (runs/bench_trial_4_0.rst), as
expected for a version constant that only the ID read sees. The ID check of the locked bench and of the review
bench reads the model's VERSION, so every run also saw 0x07.

In the review runs the read selection check was bound to the four HIST memories and judged 32,562 to 50,207
port-A reads and 927 to 1,931 selection changes per memory and run, with no fault. The HIST write-back check
judged 137,252 to 187,542 macro reads per run, as in 4.0.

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

No workload frame was extended. The figures equal 4.0's to the last digit.

Not run
-------

- The eleven locked runs other than the workload print no period, as before. Their periods rest on the
  command line that each log opens with. The review runs and the workload are held to their grade's periods.
- The trial grades were run on the RTL only, not on a netlist.
