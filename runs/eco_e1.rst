E1: release 1.1 as a functional ECO on the 1.0 final layout, SIGNOFF PASS
=========================================================================

Release 1.1 adds the stop-acknowledge interrupts (IRQ_STATUS bits 2 and 3, IRQ_ENABLE bits 2 and 3) and
reports version 0x02 in ID. The register patch (eco/rtl.patch) adds six clk_ahb flops: a delay flop behind each
acknowledge copy, and bits 2 and 3 of IRQ_STATUS and IRQ_ENABLE. The ECO stage (eco/eco1.tcl, ``make
eco-layout``) starts from 1.0's final database, build/magelang_scr/final.odb, whose DEF has the SHA-256
e91fe9e2... of release 1.0.

Estimate
--------

The cone comparison (eco/cone_diff.py) ran before the first complete run of the stage. Of the 7,389 register
inputs and 105 outputs, 3,624 endpoints have logic of another structure in the patched netlist, since synthesis
rebuilds the whole block, but only 23 differ in function over 8 x 1,024 random states of the ports and
registers: the inputs of the six new flops (D, RESET_B and CLK), the D input of ctl_irq, and ahb_hrdata[2],
[3], [8] and [9]. Their cones hold 58 cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - E1
   * - new flops
     - 6
     - 6
   * - cells added (flops, cones, scan enable buffer, repair buffers)
     - 75 (6, 58, 1, up to 10)
     - 70 (6, 58, 1, 5)
   * - cells removed (dead cells of the old cones)
     - about 15
     - 14
   * - nets rerouted
     - about 120
     - 169

The sign-off goals are twice the estimate: cells_added at most 150, nets_rerouted at most 240, and
cells_moved at most 0.

The stage
---------

The filler is removed and every other 1.0 cell is locked. The stage creates the six flops directly as scan
flops, then the 58 cone cells with names prefixed ``eco1_``, and joins them to the layout's nets of the same
register outputs and input ports. ctl_irq's D and the inputs of the port buffers of ahb_hrdata[2], [3], [8]
and [9] move to the new cones, and 14 cells of the old cones that then drive nothing are removed. The new cells
start at the mean place of the cells that they connect to and are legalized among the locked cells, 504 um of
displacement in all, the largest 59 um. Each new input then joins the nearest branch of its signal's buffer
tree that has a load to spare.

- Clock: each new flop hangs on the nearest clk_ahb leaf with fewer than 8 sinks (leaf 3, 5 three times, 12
  and 13, 12 to 29 um from the leaf buffers).
- Scan: the six flops join chain 7 as one run after u_ahb_regs.trk_ctrl_stage[8], and the stage writes the
  new chain list (152 flops in chain 7).
- Scan enable: every branch of the scan_en tree already drives 8 loads, so the new flops get a buffer of their
  own, fed from the scan_en net.
- Repair runs with every old cell and every untouched net held, so it can only buffer the touched nets: 5
  slew buffers and one new cell resized. No hold violation was found.
- The changed nets are rerouted incrementally (143 violations after the first pass, 0 after the second). The
  antenna check found no violation, so no diode was added and no locked cell moved. Fill follows.

The stage takes about two minutes.

Faults found on the way
-----------------------

- The first two runs stopped on script errors before the layout was written: the scan enable tree had no
  branch with a spare load (hence the buffer above), and a removed cell was still in the list of cells to
  unlock.
- In the third run a new buffer's input was moved to the nearest branch of its own signal, which was the
  buffer's own output. structure found the combinational loop, and equiv and rtl failed on ahb_hrdata[2],
  [3] and the new flops. Only 1.0 nets are now candidate branches, and the next run passed.
- The floorplan check, run for the first time on a routed layout, never ended: its wire walk waited for
  the pin code of the wire decoder instead of its end code, so on a routed net it stopped at the first pin
  or, on a net without one, ran forever. It now reads every segment to the end. With one wire of a DEF copy
  moved to TopMetal1 it fails (``net _00274_ has wire on TopMetal1``).

Sign-off
--------

``signoff run signoff/magelang_scr_eco1.toml --record`` on the E1 layout, 16 minutes::

  PASS  frozen       7 of 7 items passed, 130 s
          note: placement: frozen.except allows 14 changes
          note: clock_tree: frozen.except allows 6 changes
  PASS  equiv        6 of 6 items passed, 79 s
  PASS  rtl          7 of 7 items passed, 401 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 558 s
  PASS  drc          3 of 3 items passed, 568 s
  SIGNOFF PASS magelang_scr_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen figures: cells_added 70, cells_removed 14, cells_resized 0, cells_moved 0, nets_rerouted 169. The bench
ran its eleven runs (stop_irq is new) on the patched copy, and gatesim ran them on the patched synthesized
netlist and on the E1 netlist (22 of 22 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (S5, R2)
     - 1.1 (E1)
   * - setup slack, worst (func, slow)
     - +1.119 ns
     - +1.119 ns
   * - hold slack, worst (func, fast)
     - +0.054 ns
     - +0.054 ns
   * - hold slack, shift, fast
     - +0.085 ns
     - +0.085 ns
   * - placed cells / registers
     - 32,681 / 7,383
     - 32,737 / 7,389
   * - cell area without macros
     - 0.757 mm2
     - 0.758 mm2
   * - clk_ahb sinks, insertion slow / fast, skew slow / fast (make clock-check)
     - 146, 0.427 / 0.197 ns, 0.009 / 0.006 ns
     - 152, 0.434 / 0.200 ns, 0.011 / 0.008 ns
   * - clk_hist insertion slow / skew fast
     - 2.189 / 0.219 ns
     - 2.189 / 0.219 ns
   * - power on the workload (typical corner)
     - 90.76 mW
     - 90.78 mW
   * - static drop, worst rail
     - 0.054 % (VDD)
     - 0.054 % (VDD)
   * - coverage / mutants
     - 100 % / 29 of 30, 20 of 20
     - 100 % / 29 of 30, 20 of 20
   * - DRC markers, LVS
     - 0 (590 rules), clean
     - 0 (590 rules), clean

The worst paths of both layouts are the same 1.0 paths, so the slack figures do not move. The mutant draw
touches none of the new interrupt logic; broken copies of the register unit stand in for it (Magelang-SCR
specification, Release 1.1).

Own checks and views
--------------------

In the same build: ``make eco-own-checks`` passed (four-state reset on the patched RTL and on the E1 netlist,
floorplan check on the E1 placement at 56.05 % utilization, clock check, scan shift through all eight chains
with chain 7 at 152 flops). The same shift run on the E1 netlist with 1.0's chain list, which gives chain 7
146 flops, fails (``chain 7, cycle 146: scan_out x, expected 1``), so the check depends on the ECO's own list.
``make eco-views eco-sdc-check eco-model-check`` wrote the 1.1 views and passed:
the SDC in a plain timer session is within 1 ps of the router in both modes and corners, and the timing model
is within 4.9 ps of flat timing (AHB inputs' hold at the slow corner, against the 5 ps limit; 4.8 ps in 1.0).

Power by group, from sign-off's power report of E1 (``scripts/power_groups.py``, typical corner, workload
activity, an estimate because the SRAM views give single-valued internal power)::

  group             cells  internal mW  switching mW  leakage mW  total mW  share
  macros                8        39.11          0.05       0.003     39.16  43.1%
  clock network      2304         6.54          5.73       0.001     12.27  13.5%
  registers          7389        33.44          1.94       0.006     35.39  39.0%
  combinational     23036         1.43          2.52       0.003      3.95   4.4%
  total             32737                                            90.78

The kit's extra DRC rules ran on the E1 layout as run X4 (runs/drc_extra.rst), with no marker. Not run on E1:
the stricter antenna deck.
