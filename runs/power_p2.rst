P2: FIFO word gates
===================

The 16 words of scr_ro_fifo (66 flops each) had a load enable and were clocked at every clk_hist edge. P2
gives each word its own scr_icg, whose enable is the former load enable, push_fire with the write pointer at
that word, and whose test enable is scan_mode (Magelang-SCR specification, section FIFO word gates). The
words keep the name memory, so the constraints and the crossing list still find them. scr_ro_fifo gets a
scan_mode port, which magelang_scr connects. The load-enable muxes go away.

Estimate
--------

Written before the change. In P1 the 1,056 word flops draw 4.41 uW each, 4.66 mW, nearly all of it clock pin
power. A gated flop whose data input still moves draws 0.7 to 1.2 uW in the same report (beat buffer and
header words), so the flops should drop by about 3.7 mW. The clock tree below the 16 gates runs one cycle in
24 instead of every cycle. Those flops are 14% of the 7,409 sinks, so about 1.2 mW of the 12.1 mW clock
network. We expected 4.5 to 5 mW in all.

Runs
----

Built as P1 (a full flow of a clean export with ``THREADS=4``), on the flow of 6e8aac4, so that P1 and P2
differ only in the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Power run folder
     - power_mw
   * - P1
     - build/h1_p1
     - build/h1_p1_so
     - 84.072
   * - P2
     - build/h1_p2
     - build/h1_p2_so
     - 78.177

A word gate passes 3.9 M edges a second (word 3, 1.9% of the time), and a word flop's power falls from 4.41
to 0.20 uW::

  u_ro_fifo.g_word[3].u_icg.u_cell.GCLK  {7.79225e+06 0.0189118}
  P1  u_ro_fifo.memory[3][5]$_DFFE_PP_  sg13g2_sdfrbp_1  4.410e-06 W
  P2  u_ro_fifo.memory[3][5]$_DFF_P_    sg13g2_sdfrbp_1  2.014e-07 W

Power by group (``scripts/power_groups.py``), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - P1
     - P2
     - Change
   * - macros
     - 32.37
     - 32.36
     - -0.01
   * - clock network
     - 12.07
     - 10.68
     - -1.39
   * - registers
     - 35.52
     - 31.14
     - -4.38
   * - combinational
     - 4.11
     - 4.00
     - -0.11
   * - total
     - 84.07
     - 78.18
     - -5.90

Power by unit (``scripts/power_units.py`` with the final netlist), mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - P1
     - P2
     - Change
   * - u_ro_fifo
     - 7.01 (registers 4.91, clock network 1.91)
     - 0.99 (registers 0.52, clock network 0.40)
     - -6.02
   * - every other unit
     - 77.06
     - 77.19
     - +0.13

The gated flops draw less than the estimate assumed (0.2 uW, since a FIFO word's data input moves only when
the beat buffer's output changes), and the cell count falls by 2,634 with the muxes.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench`` (build/h1_chk)
     - pass, 16 of 16 bench runs, shots_per_second 1.6095e+06
   * - ``make equiv BUILD=build/h1_p2``
     - EQUIVALENT, synthesized netlist against the RTL
   * - ``make reset-x BUILD=build/h1_p2``
     - RESET X PASS on the RTL and on the final netlist (254 samples each)
   * - flow, ``make finish BUILD=build/h1_p2``
     - 30,167 cells, ECO with no slew, capacitance or fanout violation, setup +1.134 ns, hold +0.077 ns
   * - ``signoff run -D build=build/h1_p2 --only power``
     - pass, 78.177 mW
   * - ``signoff run -D build=build/h1_p2 --only gatesim`` (build/h1_p2_so2)
     - pass, every bench run on the synthesized and final netlists (22 of 22 items)

The simulator's lint reports the 16 word processes as multiple drivers of memory (MULTIDRIVEN). Each process
writes its own word, and keeping one array keeps the flop names that the constraints, the crossing list and
the formal harness use.

Failed: ``make formal`` can no longer elaborate the FIFO, because its harness reads scr_ro_fifo.sv without
scr_icg (``unknown module 'scr_icg'``, seen on the link task in a scratch copy). The harness needs scr_icg, a
model of the gate cell and scan_mode tied low, and its word-rule tasks must then be run again. Not run on
P2: timing sign-off, including the gating checks of the new gates, coverage (the change adds no branch)
and mutants.
