Release 5.0 power (S50b)
========================

S50b is the sign-off run of the 5.0 release layout, commit 6b0f2fa with ``--record`` (final DEF
27bc4aa896d74b2e..., runs/layout_5_0.rst). It is 4.0's netlist function in the larger outline, with a new
floorplan, tree, spares and routing. Its power check ran the workload at clk_hist 125 MHz, clk_ro 90 MHz and
clk_ahb 50 MHz and gave 76.43 mW at the typical corner (1.20 V, 25 C), against the grade's goal of 99.0 mW.
4.0's figure is R40r's, the rebuild of d51c219 with its own limits, whose final DEF is S40b's: 75.683 mW, as
S40b gave. From S50b's report::

  power   annotated: 100 % (at least 95), of 125106 pins
  power   total: 76.43 mW on the run test=workload,ro_period_ns=11.111,ahb_period_ns=20.0, mode func, corner typ_1p20V_25C
  goals   power_mw: 76.43 (at most 99)

Both runs take the same workload run, 192.942 us and 24,117 clk_hist cycles, so no figure below is scaled. The
activity comes from the workload on the final netlist in a zero-delay simulation, so glitch power is left out.
Only the typical corner is analysed, and the SRAM views give single-valued internal power, so every figure in
this record is an estimate.

Method
------

We ran the project's scripts on copies of both sign-off folders, S50b's (SO50) and R40r's (SO40)::

  CELLS=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  VIEWS="--liberty $CELLS --liberty $SO/power/macro0.lib --liberty $SO/power/macro1.lib"
  python3 scripts/power_groups.py $SO/power/instances.tsv
  python3 scripts/power_units.py $SO/power/instances.tsv --netlist $SO/layout/final.v $VIEWS
  python3 scripts/power_access.py --activity $SO/activity/activity.tcl --netlist $SO/layout/final.v $VIEWS \
    --instances $SO/power/instances.tsv --def $SO/layout/final.def --observed workload_rtl.log
  make spare-power SPARE_POWER_RUN=$SO

power_groups.py and power_units.py run on 5.0 unchanged. The groups equal sign-off's own split of S50b (macros
28.687, clock 10.710, sequential 32.380, combinational 4.653 mW), and R40r's total comes out at 75.683 mW.
power_access.py needed the two halves of each HIST memory (below). Clock wire lengths were summed from the
clock nets of both final DEFs, and the sums over every net give the reports' wire lengths to the micron.

Power by group
--------------

mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 4.0 (R40r)
     - 5.0 (S50b)
     - Change
   * - macros
     - 28.68
     - 28.69
     - +0.01
   * - clock network
     - 10.08
     - 10.71
     - +0.63
   * - registers
     - 32.21
     - 32.38
     - +0.17
   * - combinational
     - 4.71
     - 4.65
     - -0.06
   * - total
     - 75.68
     - 76.43
     - +0.75 (+1.0 %)

The clock network accounts for 0.63 of the 0.75 mW, and clk_hist for 0.60 mW of that (10.018 against
9.417 mW). The larger die adds wire to the tree, but most of the rise is in the buffers themselves:

.. list-table::
   :header-rows: 1

   * - Clock network
     - 4.0 (R40r)
     - 5.0 (S50b)
   * - cells (gates)
     - 1,764 (197)
     - 1,800 (198)
   * - sg13g2_buf_4 / buf_8 / buf_16
     - 1,191 / 218 / 148
     - 1,090 / 355 / 151
   * - internal / switching power (mW)
     - 4.93 / 5.15
     - 5.47 / 5.24
   * - clock wire, all clocks (um)
     - 249,514
     - 263,190 (+5.5 %)
   * - clk_hist, clk_ro, clk_ahb (mW)
     - 9.417, 0.493, 0.176
     - 10.018, 0.529, 0.163
   * - clk_hist insertion, slow (ns, runs/layout_5_0.rst)
     - 2.420
     - 2.249

- The tree builder put in 137 more buf_8 and 101 fewer buf_4 to span a die 3.7 % wider and taller, with the HIST
  stack farther from the corner pin and the channel cells spread by the padding. The buffers' internal power
  rose by 0.54 mW and the switching of the clock nets by 0.09 mW, for 5.5 % more clock wire.
- The stronger tree also fits the 0.17 ns shorter insertion that runs/layout_5_0.rst left untraced. We did not
  trace it either.
- The signal nets are 5.1 % longer (2,201,006 against 2,094,825 um, 2,464,196 against 2,344,339 um with the
  clocks), but sign-off's wire capacitance at the slow corner grew by only 1.8 % (381.6 against 374.8 pF). The
  wider channels leave more space between wires, so coupling falls. Switching power over all cells rose by
  0.17 mW (10.325 against 10.159 mW), 0.09 of it in the clock network and 0.08 in the registers.
- The registers' 0.17 mW is 0.10 mW internal, mostly at their clock pins, and 0.08 mW switching. The
  combinational cells draw 0.06 mW less with 124 fewer cells.
- The macros see the same activity in both runs (below) and differ by 0.01 mW at their other pins.

Power by unit
-------------

``scripts/power_units.py``, mW. A clock cell's power is split over the units of the clock pins below it:

.. list-table::
   :header-rows: 1

   * - Unit
     - 4.0 (R40r)
     - 5.0 (S50b)
     - Change
     - Of which clock network
   * - u_tracker.g_lane[0..3] (PROF lanes, macros 23.00 and 23.01)
     - 29.75
     - 29.87
     - +0.12
     - +0.06
   * - u_hist_path.g_rmw[0..3] (HIST RMW, macros 5.67 and 5.68)
     - 11.72
     - 11.71
     - -0.01
     - +0.02
   * - u_hist_path.u_shift
     - 10.21
     - 10.38
     - +0.17
     - +0.13
   * - u_hist_path.u_ingress
     - 5.99
     - 6.14
     - +0.15
     - +0.15
   * - u_tracker
     - 6.01
     - 6.02
     - +0.01
     - -0.01
   * - u_tracker.u_divider
     - 2.63
     - 2.66
     - +0.03
     - +0.03
   * - u_tracker.u_tree
     - 2.01
     - 2.14
     - +0.13
     - +0.07
   * - u_hist_path.u_readout
     - 1.78
     - 1.75
     - -0.03
     - -0.01
   * - u_tracker.u_window
     - 1.66
     - 1.70
     - +0.04
     - +0.05
   * - u_ro_fifo
     - 1.17
     - 1.19
     - +0.02
     - +0.04
   * - u_hist_path.u_header
     - 0.60
     - 0.69
     - +0.09
     - +0.06
   * - other units, scan and reset trees
     - 2.14
     - 2.16
     - +0.02
     - +0.05
   * - total
     - 75.68
     - 76.43
     - +0.75
     - +0.63

The ingress and the shifter sit under the fe\_ bus on the north edge, the farthest from the clock pin at the
southwest corner, and take 0.28 mW of the tree's rise. The RMW lanes in the padded HIST channels draw what
they drew in 4.0. The PROF lanes draw 0.12 mW more, half of it in their clock.

Macro accesses
--------------

``scripts/power_access.py`` had not been run since 4.0, because its workload observer named one HIST macro
per RMW lane (``u_sram.u_macro``). The observer now binds one instance to each 512x32 half (``u_sram.u_lo``
and ``u_sram.u_hi``) with that half's enables and words, and the script maps each back to its macro. The old
name, one observer a memory, still maps to ``u_sram.u_macro``. An observer that names no macro fails
(``tests/cases/power_access_unknown_observer.log``: ``names no macro``), the bad activity file still fails
(``tests/cases/power_access_bad_activity.tcl``: ``4: line not read``), and a copy of S50b's netlist with one
macro's B_CLK moved to the clock port fails the new macro clock table (``has its two clock pins on 2 clock
nets``).

The observer ran with the workload on the RTL of 6b0f2fa in Verilator, which sign-off's activity run also
uses, with the macro models that sign-off takes (tb/models/scr_sram_2p.sv and scr_sram_2p_512x32.sv), seed 1,
``+test=workload`` and the grade's periods, the bench's own files unchanged. It printed sign-off's figures::

  FIGURE shots_per_second 1953003
  RESULT workload: 14 frames checked (336 shots, 0 extended, 0 aborted), 21568 columns (0 held back), 0 restarts, 76 checks
  BENCH PASS

and ended at 192,941.978 ns as sign-off's run did. Each macro's reads equal its A_MEN duty times the cycles
of the activity (6,041 for g_rmw[0] hi). The project's simulator draws another scene from the same seed
(1,953,199 shots/s, 24,115 cycles), so its counts differ by macro and were not used. S50b's and R40r's
activities are equal at all 4,496 macro pins, so the same observer counts serve both.

The eight HIST macros, counts over the run. Clock MHz is the rate of rises at the macro's clock pin, stopped
the share of clk_hist's rises that its gate holds back. Branch is the gate and the cells above it that drive no
other clock pin, all fed from the two HIST channel spine buffers. Sign-off's mW is the instance report, and
the Liberty column prices every access at the kit's energy (36.01 pJ a read, 42.32 pJ a write):

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
     - Clock MHz (stopped)
     - Branch, 5.0 (uW)
     - Branch, 4.0 (uW)
     - Sign-off mW
     - Liberty mW
   * - g_rmw[0] hi
     - 6,041
     - 3,358
     - 41.99 (66.4 %)
     - 4 cells, 32.3
     - 3 cells, 19.2
     - 0.672
     - 1.863
   * - g_rmw[0] lo
     - 6,048
     - 3,339
     - 41.80 (66.6 %)
     - 3 cells, 18.9
     - 3 cells, 13.8
     - 0.667
     - 1.861
   * - g_rmw[1] hi
     - 6,363
     - 3,628
     - 43.74 (65.0 %)
     - 3 cells, 27.8
     - 3 cells, 19.7
     - 0.742
     - 1.984
   * - g_rmw[1] lo
     - 6,337
     - 3,597
     - 43.69 (65.1 %)
     - 3 cells, 27.8
     - 3 cells, 13.8
     - 0.737
     - 1.972
   * - g_rmw[2] hi
     - 6,114
     - 3,411
     - 42.20 (66.2 %)
     - 3 cells, 26.9
     - 3 cells, 18.2
     - 0.683
     - 1.889
   * - g_rmw[2] lo
     - 6,060
     - 3,327
     - 41.80 (66.6 %)
     - 3 cells, 16.9
     - 3 cells, 10.7
     - 0.668
     - 1.861
   * - g_rmw[3] hi
     - 6,373
     - 3,651
     - 43.78 (65.0 %)
     - 3 cells, 27.1
     - 3 cells, 11.8
     - 0.745
     - 1.990
   * - g_rmw[3] lo
     - 6,443
     - 3,714
     - 44.27 (64.6 %)
     - 3 cells, 17.9
     - 3 cells, 16.1
     - 0.762
     - 2.017
   * - all eight
     - 49,779
     - 28,025
     - 343.27 (66,230 rises)
     - 195.6
     - 123.3
     - 5.676
     - 15.437

- The counts are those that the 4.0 record took on the RTL with a monitor outside the project (49,779 reads,
  28,025 writes, 66,230 rises), now from the project's script. The writes hold 512 reset-clear writes a macro.
- No count or readout write, and no PROF write-back, rewrites the word that it finds. The reset clears rewrite zeros here only because
  Verilator starts the arrays at zero.
- The gates open for 33.4 to 35.4 % of the cycles, so each HIST macro's clock is stopped for about two thirds
  of clk_hist's rises. The four PROF macro clocks are stopped for 9.5 %.
- 5.0's HIST branches carry a buf_16 in six of the eight where 4.0's carry one, and draw 0.196 mW against
  0.123 mW, a tenth of the clock network's rise. The ECO sizes these buffers to trim each lead.
- Sign-off prices the eight at 5.68 mW, about 37 % of the 15.44 mW that their accesses take at the kit's
  energies (38.3 pJ an access), since it weights each clock pin's energy by the enable's duty over the whole
  run and not at the rises (runs/power_4_0.rst). With every macro so priced, 40.35 mW for all twelve, the
  block would draw 88.09 mW in 5.0 and 87.35 mW in 4.0, both under the goal. The 4.0 record's own pricing gave
  88.0 mW for S40a.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Figure (power_access.py)
     - 4.0 (R40r)
     - 5.0 (S50b)
   * - registers behind a gate below the root gates
     - 5,503 of 7,572
     - 5,515 of 7,585 (72.7 %)
   * - free-clock registers, of them load-enable
     - 2,069, 361
     - 2,070, 369
   * - bound on a gate for every free-clock register (mW)
     - 13.04
     - 13.02
   * - clk_hist: clock pins, cells (gates), leaves, levels
     - 7,289, 1,679 (194), 1,140, 14
     - 7,297, 1,696 (194), 1,153, 14
   * - clk_ro: clock pins, cells, leaves, levels
     - 139, 53, 31, 9
     - 137, 66, 33, 9
   * - clk_ahb: clock pins, cells, leaves, levels
     - 168, 32, 25, 4
     - 175, 38, 28, 4

Gating coverage is 4.0's. The 8 more clk_hist pins, 7 more clk_ahb pins and 2 fewer clk_ro pins are spare
flops and spare gate enable flops (154 spare flops and 7 gates against 142 and 6).

Energy per shot
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (R40r)
     - 5.0 (S50b)
   * - power on the workload
     - 75.68 mW
     - 76.43 mW
   * - shots per second (workload)
     - 1,953,003
     - 1,953,003
   * - energy per shot (power / shots per second)
     - 38.75 nJ
     - 39.13 nJ (+1.0 %)
   * - energy of the workload run (reset and clears included)
     - 14,602 nJ in 192.942 us
     - 14,747 nJ in 192.942 us
   * - energy per shot, macro accesses at the kit's energies
     - 44.73 nJ
     - 45.11 nJ

The goal of 99.0 mW at 1,947,000 shots/s is 50.85 nJ a shot. S50b uses 39.13 nJ, 77 % of it, or 45.11 nJ
(89 %) with the macros priced at every access.

Spares
------

``make spare-power SPARE_POWER_RUN=SO50``::

  SPARE POWER .../power/instances.tsv: 154 spare flops, 7 spare clock gates
    part                cells        macros clock network     registers combinational  total mW
    spare cells           924        0.0000        0.0000        0.0201        0.0001    0.0202
    spare clock gates      28        0.0000        0.0104        0.0300        0.0000    0.0404
    spare clock cells     117        0.0000        0.0185        0.0000        0.0000    0.0185
    spares               1069        0.0000        0.0289        0.0501        0.0001    0.0791
    clock cells shared with other registers: 47, the spares' share of them 0.0335 mW (not counted)
    block 76.430 mW, spares 0.10 %
  SPARE POWER PASSED: 0.079 mW, within the limit of 0.400 mW

R40r gives 0.062 mW (142 flops, 6 gates), as S40a did. The rise is in the spare clock cells, 0.0185 against
0.0001 mW: in 5.0 three leaf buffers on running clocks serve only spares, two clk_hist leaves that drive
nothing but the ne and se spare gates (0.0101 and 0.0055 mW) and one clk_ahb leaf for the nw spare gate's
enable flop (0.0028 mW). In 4.0 those gates hung from leaves that also serve other registers, whose part the
script leaves out. With that part the spares would draw 0.113 mW, still within the limit.

Per copy and for four copies
----------------------------

The four-copy figures assume that each 64-column stripe sees the workload's traffic. mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Per copy
     - Four copies
   * - 4.0 (R40r, S40b's layout), 125/90/50 MHz
     - 75.68
     - 302.7
   * - 5.0 (S50b), 125/90/50 MHz
     - 76.43
     - 305.7
   * - 5.0, macro accesses at the kit's energies
     - 88.09
     - 352.4
   * - goal of the grade
     - 99.0
     - 396.0
   * - spares of 5.0
     - 0.079
     - 0.32

S50b is 22.57 mW under the goal per copy and 90.3 mW for four. The larger outline costs 0.75 mW a copy and
3.0 mW for four.

Not run
-------

- The slow and fast corners, leakage at 125 C (0.013 mW at 25 C), shift mode and the spares in shift.
- Glitch power, since the activity is zero-delay.
- Any workload but the bench's, and the 125/75 MHz pairing.
- The observer on 4.0's RTL. The RTL differs from 5.0's only in the ID constant, and the two activities agree
  at every macro pin, so 5.0's counts stand for both.
- Pricing each macro clock rise by the enables at that rise, as the 4.0 record's side analysis did. The
  Liberty column prices the enabled cycles at the domain's rate.
- Why the tree builder chose the larger buffers. The link to the shorter insertion is a reading of the two
  trees, not a traced cause.
