Release build of 2.0
====================

Release 2.0 is the main line with the six RTL measures of Magelang-SCR specification, Release 2.0 power
measures, the spare cells in the base and the clock gates placed by their registers. Run R4a built commit
6d0a007 in a worktree of its own with ``make signoff SIGNOFF_ARGS=--record``, which wrote runs/signoff.csv,
and ended ``SIGNOFF PASS magelang_scr: 30 passed; not applicable: rebuilt, levels, faults, record``. Run R4
cloned commit 832fcb2, which holds that record, beside the project's workspace, linked build/ to an empty
folder and ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make sdc-check model-check lef-compare``,
in 21 minutes. It ended::

  SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 190 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s

Its synthesized netlist and every layout stage's DEF equal R4a's (final DEF 79fc98ed...), so the figures
below hold for both. The views checks passed: SDC within the router's slack to the picosecond, the model
within 4.7 ps of the flat block, the abstract's outline and pins equal to release 1.0's.

The power goal of the release, 81.7 mW, is met with 11.2 mW to spare: 70.50 mW on the sign-off workload
against 90.78 mW for 1.1, 22.3 % less. The measures themselves were judged one by one (runs P1 to P6, on an
earlier flow, 90.59 to 71.74 mW). The spare cells cost about 1.2 mW and the clock leaves gave back between
0.75 and 1.9 mW (runs S20-1 to S20-6).

Before and after
----------------

Release 1.1 is run E1, release 2.0 is R4a. Power is sign-off's, typical corner, workload activity, by the
groups of ``scripts/power_groups.py``; slack is sign-off's per mode and corner; clocks are ``make
clock-check`` in the func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (E1)
     - 2.0 (R4)
   * - power, typical, workload (mW)
     - 90.78
     - 70.50
   * - power, macros (mW)
     - 39.16
     - 31.03
   * - power, clock network (mW)
     - 12.27
     - 8.59
   * - power, registers (mW)
     - 35.39
     - 27.06
   * - power, combinational (mW)
     - 3.95
     - 3.82
   * - setup / hold, func slow (ns)
     - +1.119 / +0.233
     - +1.159 / +0.220
   * - setup / hold, func typ (ns)
     - +3.836 / +0.138
     - +3.801 / +0.122
   * - setup / hold, func fast (ns)
     - +4.320 / +0.054
     - +4.311 / +0.053
   * - setup / hold, shift slow (ns)
     - +4.005 / +0.315
     - +3.290 / +0.295
   * - setup / hold, shift typ (ns)
     - +6.206 / +0.175
     - +5.778 / +0.163
   * - setup / hold, shift fast (ns)
     - +7.448 / +0.085
     - +7.183 / +0.076
   * - placed cells
     - 32,729
     - 31,097
   * - registers
     - 7,389
     - 7,560
   * - clock network cells
     - 2,304
     - 1,599
   * - clk_hist slow: sinks, insertion, skew
     - 7132, 2.189, 0.187 ns
     - 7275, 2.103, 0.221 ns
   * - clk_hist fast: sinks, insertion, skew
     - 7132, 1.092, 0.219 ns
     - 7275, 1.055, 0.198 ns
   * - clk_ro slow: sinks, insertion, skew
     - 121, 0.933, 0.032 ns
     - 139, 0.961, 0.027 ns
   * - clk_ro fast: sinks, insertion, skew
     - 121, 0.430, 0.035 ns
     - 139, 0.444, 0.035 ns
   * - clk_ahb slow: sinks, insertion, skew
     - 152, 0.434, 0.011 ns
     - 162, 0.438, 0.021 ns
   * - clk_ahb fast: sinks, insertion, skew
     - 152, 0.200, 0.008 ns
     - 162, 0.204, 0.016 ns
   * - static drop (%)
     - 0.054
     - 0.053
   * - utilization (%)
     - 56.05
     - 55.84
   * - spare cells
     - none
     - 876 in 73 clusters (146 flops), 2.8 % of the placed cells

Power by unit (``scripts/power_units.py``), mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - B0
     - 2.0 (R4a)
   * - PROF lanes (u_tracker.g_lane), macros included
     - 23.72
     - 22.44
   * - HIST units (u_hist_path.g_rmw), macros included
     - 23.18
     - 15.16
   * - clock network outside the units
     - 11.75
     - 8.18
   * - window shifter (u_hist_path.u_shift)
     - 6.65
     - 6.63
   * - readout FIFO (u_ro_fifo)
     - 4.94
     - 0.60
   * - tracker registers (u_tracker)
     - 4.82
     - 3.78
   * - header buffer (u_hist_path.u_header)
     - 1.47
     - 0.22
   * - spare flops
     - none
     - 0.62

The HIST units lose most (clear skip and stage gates), then the FIFO (word gates) and the clock network
(gated leaves filled to eight). The window shifter and the PROF lanes, whose registers load every cycle,
change little; they are where a later release would look.

Own checks in the same build
----------------------------

::

  RESET X PASS: 254 samples, every control output known          (RTL and final netlist)
  FLOORPLAN CHECK PASSED   utilization 53.02 % at the floorplan, 54.67 % after placement,
                           farthest cell from a spare of each function 132 to 136 um
  CLOCK CHECK PASSED       skew 0.221 ns and insertion 2.103 ns worst (clk_hist, slow)
  SCAN SHIFT PASS          chains 0 to 5 with 1,209 or 1,210 flops, chain 6 139, chain 7 162
  LEF COMPARE PASSED       outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal to release 1.1's abstract

Not run on 2.0: the kit's extra DRC rules and the stricter antenna deck; a metal-only fix on a spare.
