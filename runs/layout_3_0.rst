Layout of release 3.0
=====================

Release 3.0 is a new implementation for the 120 MHz grade on 2.2's floorplan, pins and outline. Synthesis,
placement, the tree and routing ran for 8.333, 11.111 and 20 ns. The spare fabric, the spare branches and
their gates follow 2.2's rules, and the flow is 2.2's with three changes: the HIST macro clock lead at the
tree stage, the sizing of the PROF read data at the tree stage, and the lead trim at the ECO stage
(runs/clock_lead_3_0.rst, runs/lane_3_0.rst).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Final DEF
     - Result
   * - S30a
     - ab78254 (lead at the tree stage only)
     - 51fea707...
     - every check passes but the record, which still held 2.2's figures; g_rmw[2]'s lead came out 0.196 ns,
       at the edge of its window
   * - S30b
     - 0384f18 (lead trimmed at the ECO stage)
     - c37b3c70...
     - SIGNOFF PASS, 30 checks, with ``--record``

S30b's layout was built at 8 threads and again at 4 (a make call given THREADS=4): both gave the same final
DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (S22b)
     - Release 3.0 (S30b)
   * - clk_hist, clk_ro, clk_ahb
     - 9.708, 13.333, 20 ns
     - 8.333, 11.111, 20 ns
   * - setup slack, worst of both modes and corners
     - +1.089 ns
     - +0.121 ns
   * - hold slack
     - +0.049 ns
     - +0.047 ns
   * - power on the workload, typical
     - 70.03 mW
     - 81.92 mW (goal 95.0 mW)
   * - throughput
     - 1,609,418 shots/s
     - 1,875,200 shots/s (goal 1,870,000)
   * - cells after synthesis
     - 20,223
     - 20,850
   * - placed cells without fill
     - 31,611
     - 32,250
   * - cell area
     - 0.760 mm2
     - 0.765 mm2
   * - wire length
     - 2.369 m
     - 2.451 m

From S30b's report::

  PASS  frozen       4 of 4 items passed, 130 s
  PASS  slack        42 of 42 items passed, 261 s
  PASS  clocks       22 of 22 items passed, 768 s
  PASS  lvs          11 of 11 items passed, 960 s
  PASS  drc          3 of 3 items passed, 963 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS magelang_scr: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is a HIST read (``g_rmw[2]`` A_DOUT[0] to rd_data[0]), which missed by 0.138 ns in the
comparison build without the lead. The worst hold (+0.047 ns) is in func mode at the fast corner, at a PROF macro address input (g_lane[2] B_ADDR[1]).

Own checks
----------

On S30b's layout:

- ``make clock-check``: every lead 0.149 to 0.151 ns at the slow corner, clk_hist skew 0.477 ns and
  insertion 2.201 ns with the macro pins counted, clk_ro 0.047 and 1.289 ns, clk_ahb 0.029 and 0.656 ns.
  The events' reset margins are +0.174 to +0.236 ns at the slow corner and +0.072 to +0.099 ns at the fast one.
- ``make floorplan-check``: utilization 53.18% at the floorplan and 54.85% after placement.
- ``make spare-inventory``: 876 spare cells in 73 clusters, every logic cell within 136.1 um of a spare of each
  function, 9 of 14 clk_ahb spare flops within 150 um of u_ahb_regs (at least 8 needed), 146 spare flops
  below 7 spare clock gates.
- ``make spare-power`` on S30b: 0.067 mW, within 0.4 mW.
- ``make scan-shift SCAN_NETLIST=final.v``: eight chains (1,210, 1,210, 1,210, 1,209, 1,210, 1,210, 141 and
  173 flops) shift a random pattern through unchanged.
- ``make reset-x``: no control output or register read unknown after each reset, on the RTL and on the final
  netlist, with ID version 0x05.
- ``make antenna-strict``: 0 markers on the final GDS.
- ``make sdc-check``, ``make model-check`` and ``make lef-compare`` against 2.2's abstract pass.

The spare fabric has 73 clusters where 2.2 had 77. The clusters are planned to cover every placed row within
the reach, and the clock units' cells span less in this placement (u_hist_clock takes one cluster where it
took two, u_ro_clock three where it took six). Its rules (reach, the clk_ahb flops by the register unit,
gated branches) hold.

DRC with the kit's extra rules ran on S30a's GDS (``make drc-extra``: 3 of 3 items, 1,444 s, no marker) and
runs again on S30b's (runs/drc_extra_3_0.rst).

Picture
-------

runs/layout_3_0.png is the final GDS and runs/spares_3_0.png the spare map, made by ``make pictures`` from
S30b's build.
