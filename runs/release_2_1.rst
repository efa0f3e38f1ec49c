Release build R5 (2.0 and 2.1)
==============================

R5 is the clean release build of commit 1bdf80a: a fresh clone beside the repository, an empty build folder,
8 threads. It ran ``make signoff SIGNOFF_ARGS=--release``, which built release 2.0 from RTL to GDS with its
views, equivalence, release 1.0's layout for the frozen check and 2.0's own checks, and signed off 2.0; then
the 2.1 copy, its synthesis, equivalence and reset test, the ECO stage on 2.0's final database, the wire
check, the ECO views and own checks, and signed off 2.1. It then ran ``make sdc-check model-check lef-compare
eco-sdc-check eco-model-check eco-lef-compare``. The sign-off part took 38 minutes and the views checks 3.

.. code-block:: text

   SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults
   WIRE CHECK PASSED
   SIGNOFF PASS magelang_scr_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SDC CHECK PASSED          (2.0 and 2.1)
   MODEL CHECK PASSED        (2.0 and 2.1)
   LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal   (2.0 and 2.1)

2.0's final DEF came out as released (79fc98ed...), which the ECO stage checks before it starts, and 2.1's
final DEF has the SHA-256 of the working build that recorded the sign-off figures (6d6fb2fc...).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
     - Source
   * - power on the workload (typical corner)
     - 70.50 mW
     - 70.50 mW
     - sign-off power
   * - worst setup slack (clk_hist, slow)
     - +1.159 ns
     - +1.159 ns
     - sign-off slack
   * - worst hold slack (func, fast)
     - +0.053 ns
     - +0.053 ns
     - sign-off slack
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
     - sign-off frozen
   * - nets rerouted
     - -
     - 54 (cap 100)
     - sign-off frozen and goals
   * - frozen items (ports, pins, pin order, outline, base layers, clock tree, Metal5, Via4, TopMetal1 and 2,
       TopVia1 and 2)
     - -
     - 12 of 12, 0 changes each
     - sign-off frozen
   * - synthesized cells of the copy
     - 20,140
     - 20,200
     - sign-off size
   * - clk_hist skew and insertion (slow)
     - 0.221, 2.103 ns
     - 0.221, 2.103 ns
     - make clock-check, eco-clock-check
   * - static IR drop
     - 0.053 %
     - 0.053 %
     - sign-off ir
   * - masks changed against 2.0
     - -
     - 7: Metal1 to Metal4, Via1 to Via3
     - make eco-gds-diff

2.1's own checks in the same build: reset test on the patched RTL and the ECO netlist (ID version 0x03), chain
list equal to 2.0's flop by flop, scan shift through the 8 chains, clock skew and insertion, floorplan, GDS
layers, spare inventory (68 of 68 mapped pins on their nets), all passing.

Not in R5
---------

- The ECO stage ran twice in R5: the chain list that the stage copies kept 2.0's file time, so the wire check's
  make took the layout for older than its stamp. Both runs wrote the same DEF. The stage now gives the copy
  its own time.
- DRC with the extra rules and the strict antenna deck ran on the working build of the same layout
  (runs/drc_extra_2_1.rst), not in R5.
- The pictures (make eco-pictures) and the CI run (7 min 46 s from a clean clone with an empty HOME) were made
  outside R5.
