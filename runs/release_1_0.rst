Release builds of 1.0
=====================

Each release build clones the release commit beside the project's workspace, links build/ to an empty
folder, and runs ``make signoff SIGNOFF_ARGS=--release`` followed by ``make sdc-check model-check``. The flow
runs from synthesis to the views in that one build.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Layout
     - Verdict
     - State
   * - R1
     - f9813ac
     - S4's (same final DEF)
     - SIGNOFF PASS, 30 passed
     - withdrawn: the histogram RMW used colliding reads (runs/signoff_s5.rst)
   * - R2
     - 8aac207
     - S5's and X3's (same final DEF)
     - SIGNOFF PASS, 30 passed
     - release 1.0 (doc/release.rst)

R2
--

Sign-off with the release bars, 15 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS magelang_scr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks, in the same build::

  RESET X PASS: 254 samples, every control output known          (RTL)
  RESET X PASS: 254 samples, every control output known          (final netlist)
  FLOORPLAN CHECK PASSED
  CLOCK CHECK PASSED                                              (clk_hist 2.189 ns, 0.219 ns worst)
  SCAN SHIFT PASS                                                 (final netlist, 8 chains)
  SDC func  slow setup +1.117 ns  hold +0.208 ns  router +1.117 / +0.208 ns
  SDC CHECK PASSED
  MODEL ahb_in    clk_ahb  slow hold  flat   +0.3324  model   +0.3372  difference    +4.8 ps  ok
  MODEL CHECK PASSED

The largest difference between the timing model and flat timing is 4.8 ps, on the AHB inputs' hold at the slow
corner, against the 5 ps limit. It was 4.4 ps on the S4 layout (runs/model_validation.rst) and most likely
comes from the input pin's capacitance, which the model gives as one lump.

Stop/restart on the final netlist
---------------------------------

The gatesim check ran every bench run on the synthesized netlist (build/magelang_scr/synth.v) and on the final
netlist that sign-off takes from the final layout (build/magelang_scr/final.def), each from three random start
states and from all ones, with the cells' Liberty functions, no delays and our SRAM model. Every item passed:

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

The bench check ran the same ten runs on the RTL.

Figures of R2
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
   * - setup slack, worst (func, slow)
     - +1.119 ns
   * - hold slack, worst (func, fast)
     - +0.054 ns
   * - clk_hist insertion, slow / skew, fast (make clock-check)
     - 2.189 / 0.219 ns
   * - hand-off SDC, worst slack against the flow's (make sdc-check)
     - equal to 1 ps in both modes at both corners
   * - timing model against the flat block (make model-check)
     - within 4.8 ps on every compared row
   * - mutants
     - 29 of 30, 20 of 20 in control logic
   * - power on the workload (typical corner)
     - 90.8 mW

Not run in this build: make drc-extra (run X3 on the same layout) and make formal (results in Magelang-SCR
specification, Formal check of the FIFO link; the FIFO is unchanged since 8c3881d).
