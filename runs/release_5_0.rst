Release build of 5.0
====================

R50b is the clean release build of 5.0: a fresh clone of bbf8b58 beside the repository, so that the lock check
compares it with the lock of its time, an empty build folder and 8 threads. It ran ``make signoff
SIGNOFF_ARGS=--release``, which built release 4.0's final layout from d51c219 for the frozen check, built 5.0
from RTL to GDS with its views and equivalence, ran the own checks, signed off 5.0 with the release bars and
measured the spares' power from the run's instance report. It then ran ``make sdc-check model-check
lef-compare``. R50 was the same build of da8a597, before the model check's fix (b944eb0); its sign-off gave the
same verdict and the same final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - R50
     - da8a597
     - SIGNOFF PASS, 31 checks; own checks and spare power pass
     - 22.5 min
   * - R50b
     - bbf8b58, the release commit
     - SIGNOFF PASS, 31 checks; own checks, spare power and the views checks pass
     - 22 min, then 1.5 min

From R50b:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ...                                                  (synthesized netlist)
   build/release_4_0/build/magelang_scr/final.def: OK
   RESET X PASS: 254 samples and 12 register reads, every control output and read known   (RTL and final netlist)
   FLOORPLAN CHECK PASSED
   CLOCK func slow clk_hist: 7297 sinks (24 macro clock pins: 16 HIST, 8 PROF), insertion 2.249 ns, skew 0.507 ns
   CLOCK CHECK PASSED
   SPARE INVENTORY PASSED
   SCAN SHIFT PASS
   SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults
   SPARE POWER PASSED: 0.079 mW, within the limit of 0.400 mW
   SDC func  slow setup +0.420 ns  hold +0.207 ns  router +0.420 / +0.207 ns
   SDC func  fast setup +2.653 ns  hold +0.074 ns  router +2.653 / +0.074 ns
   SDC CHECK PASSED
   MODEL CHECK PASSED
   LEF COMPARE PASSED: outline 2364.0 x 1697.22 um to 2451.84 x 1761.48 um, 636 pins with the same names, directions, layers, edges and order

R50b gave 4.0's final DEF as released (87b0c65f...) and 5.0's final DEF of S50b (27bc4aa8...), so the working
build that recorded the sign-off figures and the release build are the same layout. The GDS stamps its date and
differs in checksum from S50b's. The sign-off figures equal S50b's: setup +0.422 ns (HIST read), hold +0.043 ns,
76.43 mW, 1,953,000 shots/s, 21,244 synthesized cells, die 4,318,867 um2.

signoff/pending holds one row, the project's own congestion bound (48, 70 and 72 full GCells against 47, 67 and
69), which sign-off does not check, and the release bars took it without a remark.

Not run in the release build:

- The broken inputs of the own checks (make checks-broken), which ran on S50b's build, each failing as it must
  (runs/layout_5_0.rst).
- ``make congestion-check``, ``make drc-extra`` and ``make antenna-strict``, which ran on S50b's layout
  (runs/floorplan_5_0.rst, runs/drc_extra_5_0.rst); the layout is the same.
- The function targets outside sign-off (formal, review-broken, review-pairing, bench-trial), which ran on the
  RTL (runs/function_5_0.rst, runs/bench_trial_5_0.rst).
