Release build R7 (2.2)
======================

R7 is the clean release build of commit c5e5559: a fresh clone beside the repository, an empty build folder, 8
threads. It ran ``make signoff SIGNOFF_ARGS=--release``, which built release 2.1's final layout from 1bdf80a for
the frozen check (2.0's flow and 2.1's ECO stage), built 2.2 from RTL to GDS with its views and equivalence, ran
the own checks, signed off 2.2 and measured the spares' power from the run's instance report. It then ran
``make sdc-check model-check lef-compare``. The sign-off part took 17 minutes and the views checks 3.

.. code-block:: text

   RESET X PASS: 254 samples and 12 register reads, every control output and read known   (RTL and final netlist)
   FLOORPLAN CHECK PASSED
   RESET func slow FRAME_EXTENDED: margin 0.179 ns ... ok      (worst of five at the slow corner)
   RESET func fast FRAME_EXTENDED: margin 0.074 ns ... ok      (worst of five at the fast corner)
   CLOCK CHECK PASSED
   SPARE INVENTORY PASSED
   SCAN SHIFT PASS
   SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults
   SPARE POWER PASSED: 0.062 mW, within the limit of 0.400 mW
   SDC CHECK PASSED
   MODEL CHECK PASSED
   LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

An earlier clean build, R6 of d247104, also gave SIGNOFF PASS (31 checks) with the same final DEF; the testbench
then gained the resets run's rounds for the restart hold (faf9335), so the release was built again as R7.

2.1's final DEF came out as released (6d6fb2fc...), and 2.2's final DEF has the SHA-256 of S22b, the working
build that recorded the sign-off figures (13d30b7a...), so the figures below are those of S22b.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (R5)
     - 2.2 (R7)
     - Source
   * - power on the workload (typical corner)
     - 70.50 mW
     - 70.03 mW
     - sign-off power
   * - spares' power
     - 1.09 to 1.22 mW
     - 0.062 mW
     - make spare-power
   * - worst setup slack (clk_hist, slow)
     - +1.159 ns
     - +1.089 ns
     - sign-off slack
   * - worst hold slack (func, fast)
     - +0.053 ns
     - +0.049 ns
     - sign-off slack
   * - frozen items (ports, pins, pin order, outline)
     - -
     - 4 of 4 against 2.1's final layout
     - sign-off frozen
   * - synthesized cells
     - 20,200 (the ECO copy)
     - 20,223
     - sign-off size
   * - clk_hist skew and insertion (slow)
     - 0.221, 2.103 ns
     - 0.228, 2.146 ns
     - make clock-check
   * - events' reset margin, worst (slow, fast)
     - -
     - +0.179, +0.074 ns
     - make clock-check
   * - static IR drop
     - 0.053 %
     - 0.059 %
     - sign-off ir
   * - masks changed against 2.1
     - -
     - all: a new implementation
     -

Not in R7
------------

- make drc-extra and make antenna-strict ran on S22b's layout, which is the same (``drc_extra_2_2.rst``: 0
  markers each).
- The formal checks, make review-broken, make bench-trial, make checks-broken and make speed-scoping ran on the
  working tree of the same sources (``formal_2_2.rst``, ``bench_bounds_2_2.rst``, ``reset_margin_2_2.rst``,
  ``speed_scoping_2_2.rst``).
- Mutant draws beyond sign-off's own are in ``mutants_2_2.rst``.
