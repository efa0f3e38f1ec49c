Release builds R30 to R32 (3.0)
===============================

R30, R31 and R32 are clean release builds of 3.0: a fresh clone beside the repository, an empty build folder, 8
threads. Each ran ``make signoff SIGNOFF_ARGS=--release``, which built release 2.2's final layout from c5e5559
for the frozen check, built 3.0 from RTL to GDS with its views and equivalence, ran the own checks, signed off
3.0 with the release bars and measured the spares' power from the run's instance report. Each then ran ``make
sdc-check model-check lef-compare``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - R30
     - 3fba3fc, the commit that recorded S30b
     - SIGNOFF PASS, 31 checks; own checks, spare power and the views checks pass
     - 17.5 min, then 1.5 min
   * - R31
     - 5df88ba, with the lane netlist targets and the 3.0 records and documents
     - SIGNOFF PASS, 31 checks; own checks, spare power and the views checks pass
     - 17.6 min, then 1.8 min
   * - R32
     - ecfc907, the release commit: the review bench with its PROF write-back check and the further runs that
       the mutant draws of seeds 2 to 15 asked for (runs/mutants_3_0.rst)
     - SIGNOFF PASS, 31 checks; own checks, spare power and the views checks pass
     - 15.9 min, then 1.5 min

From R32:

.. code-block:: text

   build/release_2_2/build/magelang_scr/final.def: OK
   RESET X PASS: 254 samples and 12 register reads, every control output and read known   (RTL and final netlist)
   FLOORPLAN CHECK PASSED
   LEAD func slow u_hist_path.g_rmw[0]: capture early 1.873 ns, macro late 1.724 ns, lead 0.149 ns ok
   LEAD func slow u_hist_path.g_rmw[3]: capture early 1.943 ns, macro late 1.793 ns, lead 0.151 ns ok
   RESET func fast FRAME_EXTENDED: margin 0.072 ns ... ok      (worst of five at the fast corner)
   CLOCK CHECK PASSED
   SPARE INVENTORY PASSED
   SCAN SHIFT PASS
   SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults
   SPARE POWER PASSED: 0.067 mW, within the limit of 0.400 mW
   SDC CHECK PASSED
   MODEL CHECK PASSED
   LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

All three builds gave 2.2's final DEF as released (13d30b7a...) and 3.0's final DEF of S30b (c37b3c70...), so the
figures are S30b's: setup +0.121 ns, hold +0.047 ns, 81.92 mW, 1,875,200 shots/s, with the record check
passing (16 of 16 figures within their bands of runs/signoff.csv). Every view of R31 and R32 other than the GDS
equals R30's byte for byte; the GDS differs only by the dates that the merge writes into its headers.
