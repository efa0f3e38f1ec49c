P4: tracker configuration copies
================================

scr_tracker copies the active tracker fields into every stage that uses them (in_en, in_leak, in_inc,
in_search and in_min_sum at stage 1, then stage_leak, lane_leak, stage_inc, stage_min_sum and stage_search),
219 flops that were clocked at every edge and change only for 23 cycles after a commit is taken or after a
hist reset. P4 puts them behind one gate (Magelang-SCR specification, section Tracker configuration copies).
scr_hist_ctrl brings take_cfg out as trk_load, which scr_hist_path and magelang_scr pass to the tracker. A
5-bit settle_count restarts at 0 with trk_load and at the hist reset and stops at 24. The gate is open while
trk_load is high, settle_count is below 24 or the hist reset is asserted.

Estimate
--------

Written before the change. In B0 the 219 copies drew 0.99 mW (stage_search 0.39, stage_min_sum 0.33, the rest
0.27), about 4.5 uW a flop, nearly all clock pin power, since their data does not move. Behind a closed gate
with a still data input a flop draws well under 1 uW, so we expected about 0.8 mW, less 0.03 mW for the count
and the gate, and a little more from the clock tree below the gate.

Runs
----

Built as P1 to P3 (a full flow of a clean export with ``THREADS=4``, on the flow of 6e8aac4).

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Power run folder
     - power_mw
   * - P3
     - build/h1_p3
     - build/h1_p3_so
     - 76.015
   * - P4
     - build/h1_p4
     - build/h1_p4_so
     - 74.319

Power by group (``scripts/power_groups.py``), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - P3
     - P4
     - Change
   * - macros
     - 32.36
     - 32.36
     - 0.00
   * - clock network
     - 10.62
     - 10.12
     - -0.50
   * - registers
     - 28.86
     - 27.79
     - -1.08
   * - combinational
     - 4.17
     - 4.05
     - -0.12
   * - total
     - 76.01
     - 74.32
     - -1.70

Power by unit (``scripts/power_units.py`` with the final netlist), mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - P3
     - P4
     - Change
   * - u_tracker (registers, clock network)
     - 6.74 (4.80, 1.78)
     - 5.48 (3.82, 1.46)
     - -1.26
   * - u_tracker.g_lane (4 lanes)
     - 26.15
     - 25.97
     - -0.18
   * - every other unit
     - 43.13
     - 42.87
     - -0.26

The 219 copies draw 0.040 mW in P4 against 1.019 mW in P3 (sum over their flops in each instance report), so
the tracker's registers fall by 0.98 mW, as estimated, and the clock tree below the gate by 0.32 mW, which
the estimate did not count. The remaining 0.44 mW spreads over other units and is within the difference
between two placements and trees; we count it as part of the measured figure but do not rely on it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench`` (build/h1_chk)
     - pass, 16 of 16 bench runs, shots_per_second 1.6095e+06
   * - ``make equiv BUILD=build/h1_p4``
     - EQUIVALENT, synthesized netlist against the RTL
   * - ``make reset-x BUILD=build/h1_p4``
     - RESET X PASS on the RTL and on the final netlist (254 samples each)
   * - flow, ``make finish BUILD=build/h1_p4``
     - 30,692 cells, ECO with no slew, capacitance or fanout violation, setup +1.063 ns, hold +0.080 ns
   * - ``signoff run -D build=build/h1_p4 --only power``
     - pass, 74.319 mW
   * - ``signoff run -D build=build/h1_p4 --only coverage,gatesim`` (build/h1_p4_so2)
     - pass. Lines and branches 100%. Every bench run passes on the synthesized and final netlists (22 of 22
       items).

The workload takes no configuration after the reset, so its copies settle once and the gate then stays
closed. A commit during the workload would open it for 24 cycles a frame. The bench's commit run, which
changes the tracker fields at frame boundaries, passes on the RTL and the netlists. Not run on P4: timing
sign-off, including the gating check of the new gate, and mutants.
