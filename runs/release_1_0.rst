R1: clean build of release 1.0
==============================

Commit f9813ac was cloned beside the project's workspace, with build/ linked to an empty folder, and built
with ``make signoff SIGNOFF_ARGS=--release`` followed by ``make sdc-check model-check``. The flow ran from
synthesis to the views in this one build. Its final DEF has the same SHA-256 as that of S4 and of the
extra-rule DRC run X2, so those records hold for this layout. The run took 16.5 minutes before the view checks.

Sign-off with the release bars::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS magelang_scr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks, in the same build::

  RESET X PASS: 254 samples, every control output known          (RTL)
  RESET X PASS: 254 samples, every control output known          (final netlist)
  utilization at the floorplan 52.99 %
  FLOORPLAN CHECK PASSED
  CLOCK CHECK PASSED                                              (12 lines, worst below)
  SCAN SHIFT PASS                                                 (final netlist, 8 chains)
  SDC CHECK PASSED
  MODEL CHECK PASSED

Stop/restart on the final netlist
---------------------------------

The gatesim check ran every bench run on the synthesized netlist (build/magelang_scr/synth.v) and on the final
netlist that sign-off takes from the final layout (build/magelang_scr/final.def), each from three random start states
and from all ones, with the cells' Liberty functions and no delays. Every item passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized netlist
     - Final netlist
   * - test=stop_restart
     - pass (seed1, seed2, seed3, ones)
     - pass (seed1, seed2, seed3, ones)
   * - test=resets
     - pass (seed1, seed2, seed3, ones)
     - pass (seed1, seed2, seed3, ones)
   * - the other eight runs
     - pass
     - pass

The bench check ran the same ten runs on the RTL, with stop_restart and resets among them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
   * - setup slack, worst (func, slow)
     - +1.166 ns
   * - hold slack, worst (func, fast)
     - +0.053 ns
   * - clk_hist insertion, slow / skew, fast (make clock-check)
     - 2.016 / 0.200 ns
   * - hand-off SDC, worst slack against the flow's (make sdc-check)
     - within 1 ps in both modes at both corners
   * - timing model against the flat block (make model-check)
     - within 4.4 ps on every compared row
   * - mutants
     - 29 of 30, 20 of 20 in control logic
   * - power on the workload (typical corner)
     - 89.3 mW

Not run in this build: make drc-extra (run X2 on the same layout) and make formal (results in Magelang-SCR
specification, Formal check of the FIFO link).
