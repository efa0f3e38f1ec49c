P3: RMW stage gates and frame-control gates
===========================================

P3 clocks registers only in the cycles in which they can load (Magelang-SCR specification, sections RMW stage
gates and Frame-control gates).

- In each scr_hist_rmw the data-out, increment and done stages get one gate each, opened by the stage's input
  valid or its own valid, 111 flops a unit. The read stage, rd_data, the write stage and the HIST macro gate,
  which readout and the hist reset's clear use, keep the free clock.
- In scr_hist_ctrl the shot and frame counters (enable new_shot), the active configuration (take_cfg) and the
  frame info (swap) get a gate per group. bank_busy and hdr_busy move to a block of their own on the free
  clock.
- The HIST clear counter in scr_hist_readout and the PROF clear counter in scr_tracker are gated by
  clear_done low.

Every one of these gates is also open while the hist reset is asserted. The first bench run without that
term failed every run at the first frame (``frame 0 has 1 shots, frame length 24``). Verilator applies an
asynchronous reset only at an event, and the hist reset is low from time 0, so shots_less_one kept its start
value 0 instead of 23 behind its closed gate. The event-driven simulator, which sees the reset's first
transition, passed the same run. The term is in the specification since 0193136.

Estimate
--------

Written before the change. The three gated stages of an RMW hold 111 flops at about 5 uW each in P2, 2.2 mW
for the four units. A unit sees a count in about a quarter of the cycles over a frame (the B0 activity gives
0.23 for the count writes of a macro), and a gate is open for two cycles a count, so about half of that
power goes: 1.1 mW. The frame-control groups hold 222 flops at about 4 uW, 0.9 mW, which load a few times
a frame, so nearly all of it goes. With the clock tree below the new gates (about 9% of the sinks, 1 mW of
tree power, most of it idle) we expected 2 to 2.5 mW in all.

Runs
----

Built as P1 and P2 (a full flow of a clean export with ``THREADS=4``, on the flow of 6e8aac4).

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Power run folder
     - power_mw
   * - P2
     - build/h1_p2
     - build/h1_p2_so
     - 78.177
   * - P3
     - build/h1_p3
     - build/h1_p3_so
     - 76.015

Power by group (``scripts/power_groups.py``), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - P2
     - P3
     - Change
   * - macros
     - 32.36
     - 32.36
     - 0.00
   * - clock network
     - 10.68
     - 10.62
     - -0.06
   * - registers
     - 31.14
     - 28.86
     - -2.28
   * - combinational
     - 4.00
     - 4.17
     - +0.17
   * - total
     - 78.18
     - 76.01
     - -2.16

Power by unit (``scripts/power_units.py`` with the final netlist), mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - P2
     - P3
     - Change
   * - u_hist_path.g_rmw (registers)
     - 18.32 (4.37)
     - 17.03 (3.06)
     - -1.28
   * - u_hist_path.u_ctrl
     - 1.28
     - 0.12
     - -1.17
   * - u_hist_path.u_readout
     - 1.53
     - 1.50
     - -0.03
   * - u_tracker
     - 6.71
     - 6.74
     - +0.03
   * - every other unit
     - 50.34
     - 50.63
     - +0.30

The frame-control groups lose almost all of their power, as expected. The RMW stages save a little more
than the estimate. The clock network gains less than the estimate, since the tree adds 542 cells for the 17
new gates (2,968 clock cells against 2,426) and that offsets what the gated subtrees save. The PROF clear
counter's gain in u_tracker is lost in the noise between two placements.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench`` (build/h1_chk)
     - pass, 16 of 16 bench runs, shots_per_second 1.6095e+06
   * - ``make equiv BUILD=build/h1_p3``
     - EQUIVALENT, synthesized netlist against the RTL
   * - ``make reset-x BUILD=build/h1_p3``
     - RESET X PASS on the RTL and on the final netlist (254 samples each)
   * - flow, ``make finish BUILD=build/h1_p3``
     - 30,583 cells, ECO with no slew, capacitance or fanout violation, setup +1.140 ns, hold +0.079 ns
   * - ``signoff run -D build=build/h1_p3 --only power``
     - pass, 76.015 mW
   * - ``signoff run -D build=build/h1_p3 --only crossings,coverage`` (build/h1_p3_so2)
     - pass. Crossings 9 of 9, with the configuration registers now behind the take_cfg gate. Lines and
       branches 100%.
   * - ``signoff run -D build=build/h1_p3 --only gatesim`` (build/h1_p3_so3)
     - pass, every bench run on the synthesized and final netlists, from random and all-ones starts (22 of
       22 items)

Not run on P3: timing sign-off, including the gating checks of the new gates, and mutants. A mutant that
only opens one of these gates more often changes power, not function, and the bench cannot catch it.
