S4: whole sign-off run after the restart hold, SIGNOFF PASS
===========================================================

Three things changed since S3. The limits now name each functional clock by its base name alone, so the sdc
item that kept S3 open binds every entry. The formal check of the FIFO link found that a reset of one domain
while the other clock was stopped left stale link flags behind the closed gate, and commit 8c3881d adds the
restart hold (Magelang-SCR specification, Clocks, resets and stops). The bench now uses its own SRAM model,
which checks the clock gating at every macro, and the resets run has two new directed cases.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 10aa85d with an empty build folder. It
rebuilt the flow, passed make equiv and the own checks, and ended::

  SIGNOFF PASS magelang_scr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's workspace; ``signoff lock`` in the working
checkout reports LOCK PASS with the same limits file. The own checks printed::

  RESET X PASS: 254 samples, every control output known          (RTL and final netlist)
  utilization at the floorplan 52.99 %
  FLOORPLAN CHECK PASSED
  CLOCK func slow clk_hist: 6948 sinks, insertion 2.016 ns, skew 0.189 ns ok
  CLOCK func fast clk_hist: 6948 sinks, insertion 0.995 ns, skew 0.200 ns ok
  CLOCK CHECK PASSED
  SCAN SHIFT PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S4
   * - setup slack, worst (func, slow)
     - +0.881 ns
     - +1.166 ns
   * - hold slack, worst (func, fast)
     - +0.057 ns
     - +0.053 ns
   * - hold slack, shift, fast
     - +0.080 ns
     - +0.080 ns
   * - clk_hist insertion, slow / skew, fast (make clock-check)
     - 2.088 / 0.241 ns
     - 2.016 / 0.200 ns
   * - placed cells / registers
     - 31,809 / 7,195
     - 31,596 / 7,199
   * - cell area without macros
     - 0.739 mm2
     - 0.737 mm2
   * - power on the workload (typical corner)
     - 89.3 mW
     - 89.3 mW
   * - static drop, worst rail
     - 0.05 % (0.55 mV)
     - 0.067 % (0.80 mV, VSS)
   * - coverage / mutants
     - 100 % / 28 of 30, 19 of 20
     - 100 % / 29 of 30, 20 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0 (590 rules), clean

The four flops of the restart hold moved synthesis's cell mix a little, and the worst setup path is again
the HIST macro's read data into the RMW stage, now with 1.17 ns to spare. The gatesim check ran each of the ten
bench runs, stop_restart and resets among them, on the synthesized netlist and on the final netlist, from
three random starts and from all ones (20 of 20 items).

The mutant check catches two of S3's three survivors. The HIST macro clock enable stuck at 1 now fails the
registers run at the SRAM model's gating check, and the FIFO flush flag forced set fails the resets run's
directed ro-reset case. One survivor is left::

  note: survivor 6 (all): rtl/scr_trk_window_file.sv:49: u_tracker.u_window.g_entry[17].code_q is never reset

The check's proof stopped at its depth limit. We hold it to be equivalent at the ports: the profile clear
loads every window-file entry with its reset value during the reset and the 256 edges after it, and no column
is accepted before both clears end, at least 1,024 edges after release, so no port can see the entry's value
from before the clear. Removing the reset from all 64 entries, with random start values, passed the bench at
two seeds. No test was added, since no input sequence reaches the difference.

DRC with the kit's extra rules (runs/drc_extra.rst, run X2) read the same layout (the final DEF of S4 has the
same SHA-256 as X2's) and found no marker in 862 rules. Density was not checked, since the block carries no
metal fill. The SRAM macros stay black boxes in DRC and LVS.
