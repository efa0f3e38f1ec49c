P6: header write register
=========================

The header buffer's write register (write_col and write_word) loaded the tracker's header outputs at every
edge, so the data inputs of all 1,024 word flops moved in nearly every cycle, although a word is clocked only
at a clear or a write of it. P6 puts the write register behind a gate opened by hdr_we (and by the hist
reset), so it changes only with a header write (Magelang-SCR specification, section Header write register).
Only scr_header_buf changes, 22 flops and one gate. The power analysis of B0 found this item.

Estimate
--------

Written before the change, from the power analysis of B0 (runs/power_p0.rst): the 1,024 header word flops are
clocked in 0.1% of the cycles but draw 1.21 mW, because their data inputs follow write_word, which loads at
every edge (0.44 toggles a cycle a bit). Loaded only with a header write (0.037 of the cycles), write_word
should cut those toggles by about 90%, 1.1 mW, and the 22 write register flops lose most of their clock
power as well.

Runs
----

Built as P1 to P5 (a full flow of a clean export with ``THREADS=4``, on the flow of 6e8aac4).

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Power run folder
     - power_mw
   * - P5
     - build/h1_p5
     - build/h1_p5_so
     - 73.786
   * - P6
     - build/h1_p6
     - build/h1_p6_so
     - 71.741

Power by group (``scripts/power_groups.py``), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - P5
     - P6
     - Change
   * - macros
     - 31.03
     - 31.03
     - 0.00
   * - clock network
     - 10.61
     - 9.84
     - -0.77
   * - registers
     - 28.01
     - 26.79
     - -1.23
   * - combinational
     - 4.13
     - 4.08
     - -0.05
   * - total
     - 73.79
     - 71.74
     - -2.05

Power by unit (``scripts/power_units.py`` with the final netlist), mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - P5
     - P6
     - Change
   * - u_hist_path.u_header (registers)
     - 1.97 (1.34)
     - 0.47 (0.10)
     - -1.50
   * - every other unit
     - 71.82
     - 71.28
     - -0.54

The header's registers fall by 1.24 mW, close to the estimate, and its combinational share (the clear mux
in front of the word flops) by 0.2 mW. The other 0.54 mW is the tree: P6 has 2,603 clock buffers against
2,723 in P5, the spread noted in runs/power_p5.rst, this time in our favour. We take about 1.5 mW as the
measure's own gain.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench`` (build/h1_chk)
     - pass, 16 of 16 bench runs, shots_per_second 1.6095e+06
   * - ``make equiv BUILD=build/h1_p6``
     - EQUIVALENT, synthesized netlist against the RTL
   * - ``make reset-x BUILD=build/h1_p6``
     - RESET X PASS on the RTL and on the final netlist (254 samples each)
   * - flow, ``make finish BUILD=build/h1_p6``
     - 30,833 cells, ECO with no slew, capacitance or fanout violation, setup +1.119 ns, hold +0.081 ns
   * - ``signoff run -D build=build/h1_p6 --only power``
     - pass, 71.741 mW
   * - ``signoff run -D build=build/h1_p6 --only coverage,gatesim`` (build/h1_p6_so2)
     - pass. Lines and branches 100%. Every bench run passes on the synthesized and final netlists (22 of 22
       items).
   * - ``signoff run -D build=build/h1_p6 --only slack,clocks,electrical`` (build/h1_p6_so3)
     - slack pass (42 of 42 items, the gating checks of every new gate of P2 to P6 included), clocks pass (22
       of 22). electrical fails on one item, port_buffers: ``scan_in[0]`` meets logic with no buffer between.
       B0 fails the same item on this flow (``scan_in[0], scan_in[5]``, build/h1_b0_so3), so it belongs to
       the scan stitching of the flow, not to the RTL.

``signoff run --only mutants`` on the RTL of this commit (build/h1_mut) passes with 27 of 30 mutants caught
over all modules and 18 of 20 in control logic, 90% each. One survivor is in the new logic: the done-stage
gate's enable stuck at 1 (``scr_hist_rmw.sv:179``), which changes power and not function, so the bench cannot
see it. The others are a scan_mode term of the HIST wrapper and of the reset synchronizer, the window-file
entry without reset that 1.0 and 1.1 also left, and accept_en of the clk_ro stop controller stuck at 1.

Not run on P6: the rest of sign-off on this build.
