Release build R40 (4.0)
=======================

R40 is the clean release build of 4.0: a fresh clone of d51c219 beside the repository, an empty build folder, 8
threads. It ran ``make signoff SIGNOFF_ARGS=--release``, which built release 3.0's final layout from ecfc907 for
the frozen check, built 4.0 from RTL to GDS with its views and equivalence, ran the own checks, signed off 4.0
with the release bars and measured the spares' power from the run's instance report. It then ran ``make
sdc-check model-check lef-compare``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - R40
     - d51c219, the commit that recorded S40b
     - SIGNOFF PASS, 31 checks; own checks, spare power and the views checks pass
     - 20 min, then 2 min

From R40:

.. code-block:: text

   build/release_3_0/build/magelang_scr/final.def: OK
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 12        (synthesized netlist)
   RESET X PASS: 254 samples and 12 register reads, every control output and read known   (RTL and final netlist)
   FLOORPLAN CHECK PASSED
   CLOCK func slow clk_hist: 7289 sinks (24 macro clock pins: 16 HIST, 8 PROF), insertion 2.420 ns, skew 0.582 ns
   LEAD func slow u_hist_path.g_rmw[0] lo: capture early 1.989 ns, macro late 1.845 ns, lead 0.144 ns ok
   LEAD func slow u_hist_path.g_rmw[1] lo: capture early 2.112 ns, macro late 1.939 ns, lead 0.173 ns ok
   LEAD func slow u_hist_path.g_rmw[3] hi: capture early 2.085 ns, macro late 1.949 ns, lead 0.136 ns ok
   CLOCK CHECK PASSED
   SPARE INVENTORY PASSED
   SCAN SHIFT PASS
   SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults
   SPARE POWER PASSED: 0.062 mW, within the limit of 0.400 mW
   SDC func  slow setup +0.425 ns  hold +0.172 ns  router +0.425 / +0.171 ns
   SDC CHECK PASSED
   MODEL CHECK PASSED
   LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

R40 gave 3.0's final DEF as released (c37b3c70...) and 4.0's final DEF of S40b (87b0c65f...), so the working
build that recorded the sign-off figures and the release build are the same layout. The broken inputs of the
own checks (make checks-broken: reset margin, clock lead, spare inventory, spare power, floorplan and place
checks) were run on S40b's layout, each failing as it must; R40 does not run them.
