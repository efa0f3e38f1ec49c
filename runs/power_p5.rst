P5: PROF write-back skip
========================

Each profile lane wrote back every word that an update read. P5 writes back only a word whose four counts
change: port_write_en is clear, or held_en with the updated word different from the word read (Magelang-SCR
specification, section PROF write-back skip). The write-back register and the counts sent to the fit load as
before. Only scr_trk_prof_lane changes, with a 32-bit comparator a lane.

Estimate
--------

Written before the change, from the power analysis of B0 (runs/power_p0.rst): 10,474 of the 86,272
write-backs of the workload leave their word unchanged (12.1%). At 93.3 M macro clock rises a second, 0.435
skipped writes a cycle over the four lanes and 32.95 pJ saved a skipped write, the report should lose about
1.3 mW, less about 0.1 mW for four 32-bit comparators that switch with every column: 1.2 mW.

Runs
----

Built as P1 to P4 (a full flow of a clean export with ``THREADS=4``, on the flow of 6e8aac4).

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Power run folder
     - power_mw
   * - P4
     - build/h1_p4
     - build/h1_p4_so
     - 74.319
   * - P5
     - build/h1_p5
     - build/h1_p5_so
     - 73.786

B_MEN of PROF lane 0 is high for 0.791 of the time instead of 0.906, a 12.7% cut, as the analysis found::

  P4  u_tracker.g_lane[0].u_lane.u_sram.u_macro.B_MEN  {17107 0.906106}
  P5  u_tracker.g_lane[0].u_lane.u_sram.u_macro.B_MEN  {2.04087e+07 0.791099}

Power by group (``scripts/power_groups.py``), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - P4
     - P5
     - Change
   * - macros
     - 32.36
     - 31.03
     - -1.33
   * - clock network
     - 10.12
     - 10.61
     - +0.49
   * - registers
     - 27.79
     - 28.01
     - +0.23
   * - combinational
     - 4.05
     - 4.13
     - +0.08
   * - total
     - 74.32
     - 73.79
     - -0.53

Power by unit (``scripts/power_units.py`` with the final netlist), mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - P4
     - P5
     - Change
   * - u_tracker.g_lane (macros, combinational)
     - 25.97 (20.36, 0.86)
     - 25.15 (19.03, 1.07)
     - -0.82
   * - every other unit
     - 48.35
     - 48.63
     - +0.29

The macros lose what the estimate gave, and the comparators cost 0.2 mW, twice the estimate. The rest of the
difference is not the change: the P5 tree has 2,723 clock buffers against 2,615 in P4 with no new gate, and
the clock network of the other units rises by 0.3 mW with it. We take 0.8 mW as the measure's own gain and
0.53 mW as the measured figure of this build pair. The spread between two trees of the same gates is thus
about 0.5 mW, which holds for every record in this series.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench`` (build/h1_chk)
     - pass, 16 of 16 bench runs, shots_per_second 1.6095e+06
   * - ``make equiv BUILD=build/h1_p5``
     - EQUIVALENT, synthesized netlist against the RTL
   * - ``make reset-x BUILD=build/h1_p5``
     - RESET X PASS on the RTL and on the final netlist (254 samples each)
   * - flow, ``make finish BUILD=build/h1_p5``
     - 30,908 cells, ECO with no slew, capacitance or fanout violation, setup +1.154 ns, hold +0.081 ns
   * - ``signoff run -D build=build/h1_p5 --only power``
     - pass, 73.786 mW
   * - ``signoff run -D build=build/h1_p5 --only coverage,gatesim`` (build/h1_p5_so2)
     - pass. Lines and branches 100%. Every bench run passes on the synthesized and final netlists (22 of 22
       items).

Not run on P5: timing sign-off and mutants. The comparator lies on the lane's update path into
port_write_en, and the flow's ECO timing keeps +1.154 ns of setup at the slow corner.
