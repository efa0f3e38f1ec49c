S5: whole sign-off run after the histogram RMW's whole-word writes, SIGNOFF PASS
================================================================================

After the first release build, the SRAM model was made faithful to the macros' lack of conflict handling: a
read of the word that the other port writes at the same edge now returns unusable data. Three bench runs then
failed on wrong counts::

  stop_restart  column 2 bin 12 got c6d4 expected 0016
  saturation    column 0 bin 10 got 8527 expected 00a3
  shortshots    column 0 bin 16 got 88a5 expected 001d

A count issued three cycles after a count of the other half of the same word read that word at the edge that
wrote it, and the RMW took the other half from that read. It happens only when a column comes back within
three cycles (one-column shots, an early or repeated fe_first, a restart), 21 times in the ten runs. Commit
7e29aac makes every count write its whole word, with the other half from the bypassed word, and matches the
writes in flight by word address alone. All ten runs then passed with the faithful model.

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 09ddeee with an empty build folder and
ended::

  SIGNOFF PASS magelang_scr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks passed in the same build (four-state reset on RTL and final netlist, floorplan, clock check,
scan shift through all eight chains).

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - S5
   * - setup slack, worst (func, slow)
     - +1.166 ns
     - +1.119 ns
   * - hold slack, worst (func, fast)
     - +0.053 ns
     - +0.054 ns
   * - hold slack, shift, fast
     - +0.080 ns
     - +0.085 ns
   * - clk_hist insertion, slow / skew, fast (make clock-check)
     - 2.016 / 0.200 ns
     - 2.189 / 0.219 ns
   * - placed cells / registers
     - 31,596 / 7,199
     - 32,681 / 7,383
   * - utilization at the floorplan (fixed outline)
     - 52.99 %
     - 53.48 %
   * - cell area without macros
     - 0.737 mm2
     - 0.757 mm2
   * - power on the workload (typical corner)
     - 89.3 mW
     - 90.8 mW
   * - static drop, worst rail
     - 0.067 % (0.80 mV, VSS)
     - 0.054 % (0.65 mV, VDD)
   * - coverage / mutants
     - 100 % / 29 of 30, 20 of 20
     - 100 % / 29 of 30, 20 of 20
   * - DRC markers, LVS
     - 0 (590 rules), clean
     - 0 (590 rules), clean

The whole-word writes add 184 flops (the write, done and older words grow from 16 to 32 bits in each of the
four RMW pipelines) and about 1,100 cells after repair. The worst setup path is still the HIST macro's read data
into the RMW's capture register, now 1.12 ns to spare. The mutant draw left the same single survivor, the
window-file entry without reset (runs/signoff_s4.rst).

DRC with the kit's extra rules ran on this layout as run X3 (runs/drc_extra.rst); its final DEF has the same
SHA-256 as S5's.
