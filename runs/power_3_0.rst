Release 3.0 power (S30a)
========================

S30a is the whole sign-off run of the first 3.0 layout, built by the flow of ab78254 on the RTL of 7cf80f9 with
ID version 0x05 (final DEF 51fea707bdc35441...). Every check passed except record, which still compares
against 2.2's figures. Its power check ran the workload at clk_hist 120 MHz, clk_ro 90 MHz and clk_ahb 50 MHz
and gave 81.93 mW at the typical corner (1.20 V, 25 C), against the grade's goal of 95.0 mW. Release 2.2
gave 70.03 mW at 103/75/50 MHz (S22b, the layout that R7 released). From S30a's report::

  power   annotated: 100 % (at least 95), of 121538 pins
  power   total: 81.93 mW on the run test=workload,ro_period_ns=11.111,ahb_period_ns=20.0, mode func, corner typ_1p20V_25C
  goals   power_mw: 81.928 (at most 95)
  record  power_mw: 81.928, recorded as 70.033 (within 1.4)      FAIL, 2.2's figure

The activity comes from the workload run on the final netlist in a zero-delay simulation, so glitch power is
left out. The SRAM views give single-valued internal power and only the typical corner is analysed, so every
figure in this record is an estimate.

Method
------

The workload is the same in both runs, and both activity runs print::

  RESULT workload: 14 frames checked (336 shots, 0 extended, 0 aborted), 21568 columns (0 held back), 0 restarts, 76 checks

The run takes 233.822 us at 2.2's periods and 200.442 us at 3.0's. We split the power of both runs by group
and by unit with the project's scripts, on each run's instance report and final netlist::

  SO=build/runs30/S30a      # and build/so22_b for S22b
  CELLS=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  VIEWS="--liberty $CELLS --liberty $SO/power/macro0.lib --liberty $SO/power/macro1.lib"
  python3 scripts/power_groups.py $SO/power/instances.tsv
  python3 scripts/power_units.py $SO/power/instances.tsv --netlist $SO/layout/final.v $VIEWS
  make spare-power SPARE_POWER_RUN=$SO

2.2's records give only its total, so its groups and units were made here from S22b's own run folder
(build/so22_b, final DEF 13d30b7a..., 70.033 mW), which still exists.

power_units.py at this commit fails on S30a::

  power_units.py: lead_buffer_0_011439 is outside the group clock network but on a traced clock path

The clock tree now places up to three buffers in front of each HIST macro gate for the macro clock lead
(``lead_buffer_*``, 9 cells). power_groups.py does not know that name, so it counts them as combinational
(clock network 9.99 mW, combinational 4.59 mW) and power_units.py stops. We ran copies of the two scripts,
kept in build/h5_power/scripts, in which the clock network also takes ``lead_buffer_`` names. With that change
the groups equal sign-off's own split of S30a (macros 36.226, clock 10.034, sequential 31.126, combinational
4.542 mW), and S22b's tables come out the same as with the project's scripts. Until scripts/power_groups.py
gets the same change, power_units.py fails on every 3.0 layout. spare_power.py gives the same result with
either copy, since no lead buffer serves a spare.

Power by group
--------------

"Beyond the run" is the 3.0 figure less the 2.2 figure scaled by the ratio of the run lengths (1.1665), so it
is the change in energy over the same workload, given in mW at 3.0's rate. mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 2.2 (S22b)
     - 3.0 (S30a)
     - Change
     - Beyond the run
   * - macros
     - 31.04
     - 36.23
     - +5.18
     - +0.01
   * - clock network
     - 8.76
     - 10.03
     - +1.28
     - -0.18
   * - registers
     - 26.44
     - 31.13
     - +4.69
     - +0.28
   * - combinational
     - 3.79
     - 4.54
     - +0.75
     - +0.12
   * - total
     - 70.03
     - 81.93
     - +11.90
     - +0.23

Of the 11.90 mW, 11.66 mW is the clock rate. The run does the same work in 14 % less time, and it draws
16,375 nJ at 2.2 and 16,422 nJ at 3.0, 0.3 % more. clk_hist goes from 103 to 120 MHz (x1.165) and carries 98 %
of the power. clk_ro goes from 75 to 90 MHz (x1.200), but its logic draws only 1.07 mW (0.84 mW in 2.2), and clk_ahb stays at
50 MHz (0.49 mW against 0.52 mW). These domain figures come from a side analysis of the same reports that
gives each cell the domain of its clock pin or of most of its loads. It is not a project script.

The macros do exactly the same work. Over the run the four HIST macro clocks rise 65,319 times in 2.2 and
65,152 times in 3.0, and the four PROF macro clocks rise 87,306 and 87,307 times (activity files of both runs).
Their energy differs by 0.04 %.

Energy per shot
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (S22b)
     - 3.0 (S30a)
   * - clk_hist, clk_ro, clk_ahb
     - 103, 75, 50 MHz
     - 120, 90, 50 MHz
   * - power on the workload
     - 70.03 mW
     - 81.93 mW
   * - shots per second (workload)
     - 1,609,418
     - 1,875,200
   * - energy per shot (power / shots per second)
     - 43.51 nJ
     - 43.69 nJ (+0.4 %)
   * - energy of the workload run (reset and clears included)
     - 16,375 nJ in 233.822 us
     - 16,422 nJ in 200.442 us (+0.3 %)

The goal of 95.0 mW is 2.0's goal of 81.7 mW scaled by 120/103, which is 50.7 nJ a shot at 1,875,000 shots/s. S30a
uses 43.69 nJ, 86 % of that.

Where the 0.23 mW goes
----------------------

The cells that the 3.0 flow adds or changes, from the instance reports by name (mW):

.. list-table::
   :header-rows: 1

   * - Cells
     - 2.2 (S22b)
     - 3.0 (S30a)
     - Beyond the run
   * - HIST macro lead buffers
     - none
     - 9, 0.048
     - +0.05
   * - clock tree leaves
     - 1,220, 5.79
     - 1,295, 6.37
     - -0.39
   * - clock tree above the leaves, trunk included
     - 300, 2.54
     - 372, 3.13
     - +0.17
   * - clock gates
     - 194, 0.42
     - 194, 0.49
     - -0.01
   * - hold buffers
     - 1,526, 0.66
     - 1,252, 0.68
     - -0.09
   * - repair buffers
     - 4,670, 0.92
     - 4,862, 1.21
     - +0.14
   * - of which PROF read data buffers and inverters
     - 54 (all sg13g2_buf_1), 0.074
     - 48 (39 sg13g2_buf_8, 8 sg13g2_inv_8, 1 sg13g2_buf_1), 0.088
     - +0.00

- The lead buffers and the sized PROF read data cost 0.05 mW together.
- There are 274 fewer hold buffers, 0.09 mW less. We did not count how many of them sat at the HIST macro
  inputs, where the lead adds hold margin.
- Timing repair places 192 more buffers, 0.14 mW. Synthesis for 8.333 ns gives 20,850 cells against 20,223,
  and the routed wire grows from 2.37 to 2.45 m (wire capacitance 342 to 360 pF at the typical corner).
- The registers draw 0.28 mW over the scaled figure (0.17 mW internal, 0.12 mW switching), 0.17 mW of it in
  the PROF lanes (see below).
- The new tree uses more sg13g2_buf_4 leaves (1,078 against 811) and fewer sg13g2_buf_8 (196 against 393).
  Its leaves draw 0.39 mW less than 2.2's would at 120 MHz, and the levels above them 0.17 mW more. This is a
  difference between two trees (about 0.5 mW between builds, ``power_p5.rst``), not a measure.

Power by unit
-------------

``scripts/power_units.py`` with the final netlist (the copy above for S30a), mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.2 (S22b)
     - 3.0 (S30a)
     - Change
     - Beyond the run
   * - u_tracker.g_lane[0..3] (PROF lanes, macros 22.24)
     - 24.60
     - 28.92
     - +4.32
     - +0.23
   * - u_hist_path.g_rmw[0..3] (HIST RMW, macros 13.99)
     - 16.68
     - 19.60
     - +2.92
     - +0.15
   * - u_hist_path.u_shift
     - 8.61
     - 9.71
     - +1.10
     - -0.33
   * - u_hist_path.u_ingress
     - 5.25
     - 5.76
     - +0.51
     - -0.37
   * - u_tracker
     - 4.88
     - 5.95
     - +1.07
     - +0.26
   * - u_tracker.u_divider
     - 2.14
     - 2.54
     - +0.40
     - +0.04
   * - u_tracker.u_tree
     - 1.85
     - 2.45
     - +0.60
     - +0.29
   * - u_hist_path.u_readout
     - 1.45
     - 1.71
     - +0.25
     - +0.01
   * - u_tracker.u_window
     - 1.23
     - 1.43
     - +0.20
     - -0.00
   * - u_ro_fifo
     - 0.99
     - 1.17
     - +0.18
     - +0.01
   * - other units, scan and reset trees
     - 2.35
     - 2.70
     - +0.35
     - -0.05
   * - total
     - 70.03
     - 81.93
     - +11.90
     - +0.23

Most of the unit differences beyond the run are the clock network's share, which follows where the leaves
fall. u_shift and u_ingress lose 0.33 and 0.35 mW of it, while u_tracker and the HIST units gain 0.24 and
0.20 mW (the HIST macro gates now tap the tree higher, behind the lead buffers). The PROF lanes' registers
draw 0.17 mW over the scaled figure, mostly held_addr, port_write_addr and port_write_data, whose outputs
toggle more often over the same run (held_addr[0] of lane 0 7,172 times in 2.2, 8,062 in 3.0). The lane's
RTL change does not touch these registers, and we did not trace the cause. The lane's combinational logic,
restructured for timing, draws 0.07 mW more. u_tree's logic draws 0.17 mW more, with 57 more cells in the
unit after synthesis at the shorter period.

Spares
------

``make spare-power SPARE_POWER_RUN=build/runs30/S30a``::

  SPARE POWER build/runs30/S30a/power/instances.tsv: 146 spare flops, 7 spare clock gates
    part                cells        macros clock network     registers combinational  total mW
    spare cells           876        0.0000        0.0000        0.0169        0.0001    0.0170
    spare clock gates      28        0.0000        0.0099        0.0293        0.0000    0.0392
    spare clock cells     108        0.0000        0.0105        0.0000        0.0000    0.0105
    spares               1012        0.0000        0.0204        0.0462        0.0001    0.0667
    clock cells shared with other registers: 39, the spares' share of them 0.0330 mW (not counted)
    block 81.928 mW, spares 0.08 %
  SPARE POWER PASSED: 0.067 mW, within the limit of 0.400 mW

2.2 gave 0.062 mW with 154 spare flops in 924 spare cells (77 clusters). 3.0 has 146 flops in 876 cells
(73 clusters), and its spares draw 0.005 mW more, less than the clock rate alone would give (0.072 mW).

Per copy and for four copies
----------------------------

The chip takes four copies of the block, one a 64-column stripe. The four-copy figures assume that each stripe
sees the workload's traffic. mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Per copy
     - Four copies
   * - 2.2 (S22b), 103/75/50 MHz
     - 70.03
     - 280.1
   * - 3.0 (S30a), 120/90/50 MHz
     - 81.93
     - 327.7
   * - goal of 3.0
     - 95.0
     - 380.0
   * - spares of 3.0
     - 0.067
     - 0.27

S30a is 13.07 mW under the goal per copy, 52.3 mW for four.

Not run
-------

- The slow and fast corners, and leakage at 125 C (0.013 mW at 25 C). Shift mode, and the spares in shift.
- Glitch power, since the activity is zero-delay. A timed activity run on the final netlist would give it.
- Any workload but the bench's, and the 120/75 MHz pairing.
- 2.2's units and groups were not in its records. They come from S22b's instance report, not from a run
  recorded at the time.
- The domain split and the macro clock counts come from side analyses of the reports and activity files,
  not from a project script.
- power_units.py fails on S30a at this commit, as given above.
