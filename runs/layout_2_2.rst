Release 2.2 layout runs
=======================

Release 2.2 is a new implementation of 2.1's function from RTL, on 2.0's floorplan, pins and outline. Placement,
clock tree and routing are free. Against 2.0's flow it adds the spare branches (``spares_2_2.rst``) and a reset
leaf of its own for each interrupt event's AND and its two flops (``reset_margin_2_2.rst``). Four runs decided
something; each is a whole flow with ``make finish views THREADS=8``, about 75 s from synthesis to the views.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Result
     - Decision
   * - L22-1
     - spare gate enable on a tie-low
     - place check FAILED: check_setup lists 153 unconstrained endpoints, every one the SCD input of a spare
       flop
     - the enable comes from a flop
   * - L22-2
     - e742982, enable from a flop whose D sits on the tie-low
     - place check passes in both modes; the clock check's parasitics warn on ``spare_gate_*_enable:N`` nodes
     - branch nets named apart from their cells (93d703a)
   * - L22-3
     - 93d703a
     - sign-off S22a: 30 checks pass, record fails (848 excepted endpoints against 2.1's 844); spare inventory
       FAILED: spare_gate_clk_ahb_sw clocked below spare_gate_clk_ahb_nw
     - a spare gate is never a clock's root gate (b5d55e6)
   * - L22-4
     - b5d55e6
     - sign-off S22b with ``--record``: SIGNOFF PASS, 30 checks; every own check passes
     - the release layout

L22-1 shows the hazard that the plan asked us to look for. The timer propagates the tie-low cell's constant
through the clock gate's enable, so GCLK is a constant and the 154 spare flops have no clock in func mode. Their
SCD inputs then have no capturing clock, and check_setup fails. An enable from a flop cannot be folded. The
flop's D sits on the tie-low and its reset on a tie-high, so it loads 0 at the first clock edge and holds it. It
is stitched into its domain's chain like any other flop, and the gate's test enable on scan_mode passes the
clock in shift. A fix opens a branch by moving that one D from the tie-low to the tie-high beside it.

In L22-3 the flow's root-gate search took the first spare gate on the clk_ahb port net for that clock's root
gate, since clk_ahb has none of its own, and hung the second gate and its enable flop below the first branch.
Nothing in the timing showed it. The spare inventory traced the branch and failed it. The search now passes over
spare gates, and every spare gate sits on its own clock's root net. The 848 excepted endpoints of L22-3 are
2.1's 844 plus the four pins of the shot-overrun crossing, which is now in constraints/. S22b recorded them.

L22-4 figures
-------------

Sign-off slack is the worst over both modes and the three corners, from S22b (``build/so22_b``). The clock
figures are the project's clock check in func mode on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R5)
     - Release 2.2 (S22b)
   * - setup slack
     - +1.159 ns
     - +1.089 ns
   * - hold slack
     - +0.053 ns
     - +0.049 ns
   * - power, workload run
     - 70.50 mW
     - 70.03 mW
   * - cell area without SRAMs
     - 0.750 mm2
     - 0.760 mm2
   * - signal wire
     - 2.40 m
     - 2.37 m
   * - clk_hist insertion and skew, slow
     - 2.103 ns, 0.221 ns
     - 2.146 ns, 0.228 ns
   * - clk_ro insertion and skew, slow
     -
     - 1.304 ns, 0.028 ns
   * - clk_ahb insertion and skew, slow
     -
     - 0.789 ns, 0.024 ns
   * - utilization after placement
     -
     - 54.75 %

The ECO stage of the flow added 131 cells and resized 8. The final layout holds 31,611 instances without fill.
The spare cells' own power falls from 1.09 to 1.22 mW to 0.06 mW (``spares_2_2.rst``), but the block's total
falls by only 0.47 mW. The new placement and tree cost the rest, which we did not break down further.

``layout_2_2.png`` shows the final layout (``make pictures``), and ``spares_2_2.png`` the spare clusters in red
and the seven branch gates in green.
