Release 2.2 spares and their power
==================================

The spare fabric of 2.2 is placed afresh by flow/spares.tcl with 2.0's rules: 77 clusters of twelve cells
(two scan flops, NAND2, NOR2, MUX2, two inverters, A21O, buffer and three tie-highs), every standard cell
within 150 um of a spare of each function. Two things are new.

- The four clusters nearest the register unit clock both flops on clk_ahb, so that a fix in u_ahb_regs finds
  at least eight clk_ahb spare flops within 150 um. 2.1 found three within 100 um and had to reach 200 um for
  its synchronizer.
- The spare flops of each clock in each quarter of the core hang on a branch of their own below one spare
  clock gate (sg13g2_slgcp_1, ``spare_gate_<clock>_<quarter>``). Its test enable is scan_mode. Its enable comes
  from a scan flop whose D sits on a tie-low, since the timer folds a tie on the enable into a constant clock
  (``layout_2_2.rst``, L22-1). In function the branch stops above its tree. In shift the gate is open and the
  spare flops shift with their chain.

Inventory
---------

From the place log and ``make spare-inventory`` on the final layout of S22b:

::

  SPARE 77 clusters of 12 cells (channel 19, fill 4, grid 45, u_ahb_regs 1, u_hist_clock 2, u_ro_clock 6), 924 cells
  SPARE flops by clock: clk_ahb 17, clk_hist 117, clk_ro 20
  clk_ahb spare flops within 150 um of u_ahb_regs (flop centre to the nearest cell centre): 12 of 17, at least 8 needed
  154 spare flops below 7 spare clock gates, 0 faults
  SPARE INVENTORY PASSED

.. list-table::
   :header-rows: 1

   * - Branch gate
     - Clock
     - Spare flops
   * - spare_gate_clk_hist_sw
     - clk_hist
     - 41
   * - spare_gate_clk_hist_se
     - clk_hist
     - 22
   * - spare_gate_clk_hist_nw
     - clk_hist
     - 44
   * - spare_gate_clk_hist_ne
     - clk_hist
     - 10
   * - spare_gate_clk_ro_sw
     - clk_ro
     - 20
   * - spare_gate_clk_ahb_sw
     - clk_ahb
     - 15
   * - spare_gate_clk_ahb_nw
     - clk_ahb
     - 2

The nearest clk_ahb spare flops lie 7.7 to 14.6 um from a register-unit cell (clusters 34, 35 and 68). The
floorplan check gives the farthest cell from a spare of each function as 131.8 to 136.1 um on the placement. Scan shift passes
through all eight chains of the final netlist with the spare and enable flops on them. ``spares_2_2.png`` maps
the clusters in red and the branch gates in green.

Power
-----

``make spare-power`` reads sign-off's power instance report of the workload run and groups it by the
project's power groups. The spares are the spare cells, the branch gates with their enable flops and ties, and
the clock cells whose every clock pin below is a spare's. Clock cells shared with other registers are listed
but not counted.

::

  SPARE POWER build/so22_b/power/instances.tsv: 154 spare flops, 7 spare clock gates
    part                cells        macros clock network     registers combinational  total mW
    spare cells           924        0.0000        0.0000        0.0145        0.0001    0.0146
    spare clock gates      28        0.0000        0.0088        0.0278        0.0000    0.0366
    spare clock cells     105        0.0000        0.0106        0.0000        0.0000    0.0106
    spares               1057        0.0000        0.0193        0.0423        0.0001    0.0618
    clock cells shared with other registers: 42, the spares' share of them 0.0329 mW (not counted)
    block 70.033 mW, spares 0.09 %
  SPARE POWER PASSED: 0.062 mW, within the limit of 0.400 mW

.. list-table::
   :header-rows: 1

   * - Release
     - Spares' power
     - Source
   * - 2.0 and 2.1
     - 1.09 to 1.22 mW (0.816 mW by this grouping on 2.1's report)
     - 2.0's power records, and ``make spare-power`` on 2.1's sign-off report
   * - 2.2
     - 0.062 mW, or 0.095 mW with the share of the 42 shared clock cells
     - S22b

Most of the remaining figure is the seven enable flops and seven gates, which still see every clock edge. The
tree below each gate stays still. The first whole run, S22a, gave 0.048 mW on a placement whose clk_ahb
branches were nested (``layout_2_2.rst``, L22-3).

Not checked: the spares' power in shift mode, where every branch runs, and the power of a branch once a fix has
opened it.
