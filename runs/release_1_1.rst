Release build of 1.1
====================

Run R3 cloned commit 84193de beside the project's workspace, linked build/ to an empty folder and ran ``make
signoff SIGNOFF_ARGS=--release``, then ``make sdc-check model-check eco-sdc-check eco-model-check``. The one
make call built 1.0 from synthesis to its views, signed it off, ran the ECO stage on 1.0's final database,
wrote the 1.1 views and signed off the ECO layout, with the own checks of both layouts in between. It took 33
minutes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF, SHA-256
     - Sign-off with the release bars
   * - 1.0 (build/magelang_scr)
     - e91fe9e2..., equal to R2 and S5
     - SIGNOFF PASS, 30 passed
   * - 1.1 (build/magelang_scr_eco1)
     - dce8c1f1..., equal to E1
     - SIGNOFF PASS, 31 passed

Both layouts came out bit for bit as before, so the frozen table's names of the removed cells and added sinks
hold from a clean build. Excerpts::

  SIGNOFF PASS magelang_scr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 189 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS magelang_scr_eco1: 31 passed; not applicable: rebuilt, levels, faults

Own checks in the same build, 1.0 then 1.1::

  RESET X PASS: 254 samples, every control output known          (RTL, final netlist; each layout)
  FLOORPLAN CHECK PASSED                                          (each layout)
  CLOCK CHECK PASSED   clk_ahb 146 sinks, 0.427 ns, skew 0.009 ns  (1.0, slow)
  CLOCK CHECK PASSED   clk_ahb 152 sinks, 0.434 ns, skew 0.011 ns  (1.1, slow)
  SCAN SHIFT PASS                                                 (each layout, 8 chains)

Views checks, the same for both layouts to the picosecond::

  SDC func  slow setup +1.117 ns  hold +0.208 ns  router +1.117 / +0.208 ns
  SDC func  fast setup +4.260 ns  hold +0.081 ns  router +4.260 / +0.081 ns
  SDC CHECK PASSED
  MODEL CHECK PASSED

The largest model difference is 4.9 ps on the 1.1 views (AHB inputs' hold, slow corner) against the 5 ps
limit. The gatesim check of the ECO configuration ran every bench run on the patched synthesized netlist and on
the 1.1 final netlist, stop_restart and the new stop_irq among them, and passed.

The kit's extra DRC rules ran on the same 1.1 layout beside this build, as run X4 (runs/drc_extra.rst): 862
rules, no marker. Not run: the stricter antenna deck.
