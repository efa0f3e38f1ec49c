Release 4.0 power (S40a)
========================

S40a is the whole sign-off run of the first 4.0 layout, the twelve-macro floorplan with the clock lead over the
eight HIST 512x32 macros (flow of c335f05, final DEF 0a36315bea40162a...). Its power check ran the workload at
clk_hist 125 MHz, clk_ro 90 MHz and clk_ahb 50 MHz and gave 75.65 mW at the typical corner (1.20 V, 25 C),
against the grade's goal of 99.0 mW. Release 3.0 gave 81.92 mW at 120/90/50 MHz (S30b, the layout that R32
released) and 81.93 mW on its first layout (S30a). From S40a's report::

  power   annotated: 100 % (at least 95), of 125762 pins
  power   total: 75.65 mW on the run test=workload,ro_period_ns=11.111,ahb_period_ns=20.0, mode func, corner typ_1p20V_25C
  goals   power_mw: 75.645 (at most 99)
  record  power_mw: 75.645, recorded as 81.924 (within 1.64)      FAIL, 3.0's figure

The verdict of S40a is FAIL on two checks outside power: record, which still holds 3.0's figures, and frozen,
which could not read 3.0's layout (the 1024x32 master is no longer among the macro views). The power, ir and
goals checks pass.

The activity comes from the workload run on the final netlist in a zero-delay simulation, so glitch power is
left out. Only the typical corner is analysed, and the SRAM views give single-valued internal power, so every
figure in this record is an estimate. The macros' figures carry a further error of the analysis itself, given
under "Macro clock energy" below.

Method
------

The workload is the one of 3.0, and both activity runs print::

  RESULT workload: 14 frames checked (336 shots, 0 extended, 0 aborted), 21568 columns (0 held back), 0 restarts, 76 checks

The run takes 192.942 us at 4.0's periods (24,117 clk_hist cycles) and 200.442 us at 3.0's. We split S40a's
power by group and by unit with the project's scripts, on its instance report and final netlist::

  SO=build/so40a
  CELLS=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  VIEWS="--liberty $CELLS --liberty $SO/power/macro0.lib --liberty $SO/power/macro1.lib"
  python3 scripts/power_groups.py $SO/power/instances.tsv
  python3 scripts/power_units.py $SO/power/instances.tsv --netlist $SO/layout/final.v $VIEWS
  make spare-power SPARE_POWER_RUN=$SO

Both scripts run on 4.0 unchanged. The macro group takes the eight 512x32 macros by their master, the clock
network takes the eight HIST macro gates (``u_sram.u_lo.u_icg`` and ``u_sram.u_hi.u_icg``, sg13g2_slgcp_1) and
the seven ``lead_buffer_*`` cells, and power_units.py finds every cell of that group on a traced clock path.
The groups equal sign-off's own split of S40a (macros 28.678, clock 10.010, sequential 32.169, combinational
4.788 mW). 3.0's run folder no longer exists, so its groups and units are taken from ``power_3_0.rst`` (S30a).

Power by group
--------------

"Beyond the run" is the 4.0 figure less the 3.0 figure scaled by the ratio of the run lengths (1.0389), so it
is the change in energy over the same workload, given in mW at 4.0's rate. mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 3.0 (S30a)
     - 4.0 (S40a)
     - Change
     - Beyond the run
   * - macros
     - 36.23
     - 28.68
     - -7.55
     - -8.96
   * - clock network
     - 10.03
     - 10.01
     - -0.02
     - -0.41
   * - registers
     - 31.13
     - 32.17
     - +1.04
     - -0.17
   * - combinational
     - 4.54
     - 4.79
     - +0.25
     - +0.07
   * - total
     - 81.93
     - 75.65
     - -6.28
     - -9.47

The clock rate alone would take 3.0's 81.93 mW to 85.12 mW. The standard cells do the same work for 0.51 mW
less, and the macros account for the rest: the HIST macros by sign-off's figures fall from 13.99 to 5.67 mW.
Most of that fall is an artefact of how the analysis weights the macros' clock energy, and the macros' real
saving is about half as large (below).

The clock network by domain is clk_hist 9.340 mW (1,669 cells), clk_ro 0.493 mW (53) and clk_ahb 0.176 mW (32).
The seven lead buffers draw 0.049 mW (3.0: nine, 0.048 mW) and the eight HIST macro gates 0.034 mW.

Power by unit
-------------

``scripts/power_units.py`` with the final netlist, mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - 3.0 (S30a)
     - 4.0 (S40a)
     - Change
     - Beyond the run
   * - u_tracker.g_lane[0..3] (PROF lanes, macros 22.24 and 23.00)
     - 28.92
     - 29.77
     - +0.85
     - -0.27
   * - u_hist_path.g_rmw[0..3] (HIST RMW, macros 13.99 and 5.67)
     - 19.60
     - 11.66
     - -7.95
     - -8.71
   * - u_hist_path.u_shift
     - 9.71
     - 10.21
     - +0.50
     - +0.12
   * - u_tracker
     - 5.95
     - 6.01
     - +0.06
     - -0.17
   * - u_hist_path.u_ingress
     - 5.76
     - 5.99
     - +0.23
     - +0.01
   * - u_tracker.u_divider
     - 2.54
     - 2.63
     - +0.09
     - -0.01
   * - u_tracker.u_tree
     - 2.45
     - 2.01
     - -0.44
     - -0.53
   * - u_hist_path.u_readout
     - 1.71
     - 1.78
     - +0.07
     - +0.00
   * - u_tracker.u_window
     - 1.43
     - 1.66
     - +0.23
     - +0.18
   * - u_ro_fifo
     - 1.17
     - 1.17
     - +0.00
     - -0.05
   * - other units, scan and reset trees
     - 2.70
     - 2.75
     - +0.05
     - -0.05
   * - total
     - 81.93
     - 75.65
     - -6.28
     - -9.47

- Without their macros the HIST RMW units draw 5.98 mW against 5.61 mW, 0.15 mW beyond the run. The four
  more macro gates, the ``a_select`` registers and the read data multiplexers are the new cells there.
- Without their macros the PROF lanes draw 6.77 mW against 6.68 mW, 0.17 mW less than the scaled figure. The
  lane RTL is 3.0's, and its registers toggle 0.5 % less on 4.0's workload (see "PROF lane toggling").
- u_tree draws 0.53 mW less and u_window 0.18 mW more than the scaled figures. Synthesis for 8.0 ns gives
  21,220 cells against 3.0's 20,850, and these are differences between two netlists, not a trend.

Macro clock energy
------------------

The macros' Liberty views give the energy of a clock rise under a condition on the port's enable (``A_MEN``,
``B_MEN``). The power analysis weights each condition by the fraction of the whole run in which it holds, not
by its state at the clock rises. Every macro has its own clock gate, so its clock rises mostly while it is
enabled: a HIST 512x32 has A_MEN high at 75 % of its clock rises but only 25 % of the time. The split halves
both the rises and the enabled time of each macro, so the analysis counts the HIST macros at about 40 % of
3.0's figure, where the Liberty access energies of the 512x32 are 74 to 75 % of the 1024x32's (read 36.01
against 48.27 pJ, write 42.32 against 58.92 pJ).

We counted the macro accesses on the RTL workload at 125/90/50 and 120/90/50 MHz, with a monitor bound into
the macro model (its clock rises, the rises with each port enabled and the time each enable is high), and
priced each rise with the Liberty energy of its own condition. The RTL counts equal S40a's activity (8,101 and
8,065 rises of bank 0's two macros in both), and weighting the same energies by the enabled time gives back
the analysis' figures within 0.4 mW per group (the rest is the macros' other pins). mW over each run:

.. list-table::
   :header-rows: 1

   * - Macros
     - Accesses (reads, writes)
     - Clock rises
     - Sign-off's figure
     - Priced at each rise
     - Energy an access
   * - 3.0, four HIST 1024x32
     - 49,750, 28,083
     - 65,152
     - 13.99
     - 20.36
     - 52.43 pJ
   * - 4.0, eight HIST 512x32
     - 49,779, 28,025
     - 66,230
     - 5.67
     - 15.57
     - 38.61 pJ
   * - 3.0, four PROF 256x32
     - 86,272, 76,867
     - 87,307
     - 22.24
     - 24.05
     - 29.55 pJ
   * - 4.0, four PROF 256x32
     - 86,272, 76,623
     - 87,308
     - 23.00
     - 24.94
     - 29.54 pJ

The eight 512x32 macros do the work of the four 1024x32 for 26 % less energy: 3,004 nJ against 4,081 nJ over
the run, 15.57 mW against 20.36 mW at each release's rate. By sign-off's figures they draw 7.5 % of the block
(5.67 of 75.65 mW) where the four 1024x32 drew 17.1 % (13.99 of 81.93 mW). Priced at each rise, the block
draws about 88.0 mW in 4.0 and 90.6 mW in 3.0 (the clock-pin differences added to the sign-off totals), both
under the goal of 99.0 mW. Sign-off's figure, 75.65 mW, is the one that the goal is judged on. The pricing at
each rise is a side analysis with the model's access counts and the Liberty values, not a project script.

Energy per shot
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (S30a)
     - 4.0 (S40a)
   * - clk_hist, clk_ro, clk_ahb
     - 120, 90, 50 MHz
     - 125, 90, 50 MHz
   * - power on the workload
     - 81.93 mW
     - 75.65 mW
   * - shots per second (workload)
     - 1,875,200
     - 1,953,003
   * - energy per shot (power / shots per second)
     - 43.69 nJ
     - 38.73 nJ (-11.3 %)
   * - energy of the workload run (reset and clears included)
     - 16,422 nJ in 200.442 us
     - 14,595 nJ in 192.942 us (-11.1 %)
   * - energy per shot, macros priced at each rise
     - 48.30 nJ
     - 45.06 nJ (-6.7 %)

The goal of 99.0 mW at 1,947,000 shots/s is 50.8 nJ a shot. S40a uses 38.73 nJ, 76 % of that, or 45.06 nJ
(89 %) with the macros priced at each rise.

Spares
------

``make spare-power SPARE_POWER_RUN=build/so40a``::

  SPARE POWER build/so40a/power/instances.tsv: 142 spare flops, 6 spare clock gates
    part                cells        macros clock network     registers combinational  total mW
    spare cells           852        0.0000        0.0000        0.0247        0.0001    0.0248
    spare clock gates      24        0.0000        0.0095        0.0278        0.0000    0.0373
    spare clock cells      96        0.0000        0.0001        0.0000        0.0000    0.0001
    spares                972        0.0000        0.0096        0.0525        0.0001    0.0621
    clock cells shared with other registers: 45, the spares' share of them 0.0364 mW (not counted)
    block 75.645 mW, spares 0.08 %
  SPARE POWER PASSED: 0.062 mW, within the limit of 0.400 mW

3.0 gave 0.067 mW with 146 spare flops in 876 cells. 4.0 has 142 flops in 852 cells. All 96 of its spare clock
cells sit below the spare gates, where the clock is stopped, and draw 0.0001 mW (3.0's 108 drew 0.0105 mW).
With their part of the clock cells that also serve other registers, the spares would draw 0.099 mW, still
within the limit.

Per copy and for four copies
----------------------------

The chip takes four copies of the block, one a 64-column stripe. The four-copy figures assume that each stripe
sees the workload's traffic. mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Per copy
     - Four copies
   * - 3.0 (S30b), 120/90/50 MHz
     - 81.92
     - 327.7
   * - 4.0 (S40a), 125/90/50 MHz
     - 75.65
     - 302.6
   * - 4.0, macros priced at each rise
     - 88.0
     - 352.0
   * - goal of 4.0
     - 99.0
     - 396.0
   * - spares of 4.0
     - 0.062
     - 0.25

S40a is 23.4 mW under the goal per copy, 93.4 mW for four.

PROF lane toggling
------------------

3.0's record left one point open: the PROF lanes' registers (held_addr, port_write_addr, port_write_data)
toggled more on 3.0's workload than on 2.2's, held_addr[0] of lane 0 8,062 times against 7,172 (12 %), while
the lane's reordering in 3.0 does not touch these registers. The cause is the workload's stimulus, not the
lane.

We ran the workload on the RTL of 2.2 (c5e5559, the old lane) and of 3.0 (ecfc907, the reordered lane) at both
releases' periods, with a monitor bound into every lane that counts the changes of each register bit after
reset, and another at the block's front-end port that counts columns and hits. Sums over the four lanes:

.. list-table::
   :header-rows: 1

   * - RTL, periods
     - Hits in
     - held_addr[0], lane 0
     - held_addr
     - port_write_addr
     - port_write_data
     - held_counts
     - All lane registers
   * - 2.2, 103/75/50
     - 91,806
     - 7,172
     - 233,154
     - 235,194
     - 731,995
     - 729,280
     - 2,025,816
   * - 3.0, 103/75/50
     - 91,806
     - 7,172
     - 233,154
     - 235,194
     - 731,995
     - 729,280
     - 2,025,816
   * - 2.2, 120/90/50
     - 91,871
     - 8,062
     - 238,972
     - 241,012
     - 754,313
     - 751,541
     - 2,087,393
   * - 3.0, 120/90/50
     - 91,871
     - 8,062
     - 238,972
     - 241,012
     - 754,313
     - 751,541
     - 2,087,393
   * - 3.0, 103/90/50
     - 90,573
     - 7,068
     - 238,424
     - 240,464
     - 733,288
     - 730,517
     - 2,041,126
   * - 4.0, 125/90/50
     - 91,708
     - 5,599
     - 241,124
     - 243,164
     - 747,654
     - 744,807
     - 2,077,478

- At the same periods the two lanes give the same count on every bit of every register of all four lanes.
  The counts of 2.2's and 3.0's runs (7,172 and 8,062) come back exactly on the RTL, and S40a's activity
  gives the RTL's 5,599 for 4.0.
- The front-end traffic itself changes with the periods: 91,806 hits at 103/75/50 and 91,871 at 120/90/50,
  with different column data. The scene's line rows already differ when the scene is made, 0.98 us into the
  run. Changing clk_ro alone (103/90/50) changes the traffic too.
- The bench draws every random number from one stream that all its processes share in this simulator. The
  readout's ready driver draws on every clk_ro edge and the clock processes draw their phases, so the number
  of draws made before the scene's depends on the periods. A small model of one process drawing on a clock
  and another drawing later shows the same: the later draws change with the clock's period.
- held_addr[1:0] is the word of the span's row group, which follows the scene's line rows. Its upper bits
  (the column) toggle the same number of times in every run (21,567, 10,783, ...).

The spread from the scene alone is larger than the difference that 3.0's record saw. With the bench seed at 1
to 5 and the periods fixed, the lanes' register changes span 2,029,287 to 2,108,901 at 120/90/50 (3.9 %) and
2,025,816 to 2,080,195 at 103/75/50, and held_addr[0] of lane 0 spans 6,370 to 8,127 and 5,341 to 9,344.
3.0's lanes changed 3.0 % more often than 2.2's over all lane registers. The 0.17 mW that 3.0's record found
in the lanes' registers therefore comes from the scene that the workload drew at 3.0's periods, not from the
lane. Small per-unit differences between two releases whose periods differ carry the same noise.

The release layout (S40b)
-------------------------

The figures above come from S40a. The release layout is S40b's (runs/layout_4_0.rst), whose tree and ECO stages
changed, and its sign-off run gave 75.683 mW on the same workload. power_units.py first stopped on S40b::

  power_units.py: clk_hist_spine_013408 is outside the group clock network but on a traced clock path

The two HIST channel spine buffers (``clk_hist_spine_*``) are clock cells that power_groups.py did not name,
so it counted them as combinational. With that name added to the clock network, S40b by group (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - S40a
     - S40b
   * - macros
     - 28.68
     - 28.68
   * - clock network
     - 10.01
     - 10.08 (1,764 cells; clk_hist 9.42)
   * - registers
     - 32.17
     - 32.21
   * - combinational
     - 4.79
     - 4.71
   * - total
     - 75.65
     - 75.68

and by unit, the largest (mW): PROF lanes 29.75, HIST RMW lanes 11.72 (macros 5.67), u_shift 10.21, u_tracker
6.01, u_ingress 5.99, u_divider 2.63, u_tree 2.01, u_readout 1.78. Four copies take 302.7 mW, the spares
0.062 mW, and the energy per shot is 38.75 nJ (75.683 mW at 1,953,000 shots/s, the same workload run). S40b
moves no group by more than 0.1 mW.

Not run
-------

- The slow and fast corners, leakage at 125 C (0.013 mW at 25 C), shift mode and the spares in shift.
- Glitch power, since the activity is zero-delay.
- Any workload but the bench's, and the 125/75 MHz pairing.
- No sign-off power run on 3.0's layout. 3.0's figures are the records', and its macro accesses come from the
  RTL workload at 120/90/50 MHz, which reproduces 3.0's recorded clock rises (65,152 HIST, 87,307 PROF).
- The macro pricing at each rise, the lane toggle counts and the random stream model are side analyses with
  monitors outside the project, not project scripts.
- ``scripts/power_access.py`` was not run. It names one HIST macro per RMW lane (``u_sram.u_macro``) and needs
  the two halves' names before it can run on 4.0.
