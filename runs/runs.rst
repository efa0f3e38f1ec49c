Layout runs
===========

Every layout trial on a synthesized netlist, newest last. Setup slack is that of
clk_hist at the slow corner; the other clocks are listed in each run's record.
Hold is the worst endpoint over both corners. Overflow counts tracks over the
adjusted global-route capacity. Area is cell area without the SRAMs (1.442 mm2),
and cells count every instance but fill. Placement figures come from placement
estimates with ideal clocks, later ones from propagated clocks, and routed ones
from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Cells
   * - L1
     - place
     - +1.18
     - 0
     - -0.65
     - 1,068
     -
     - 0.674
     - 27,701
   * - L1, density 0.70
     - place
     - +1.29
     - 0
     - -0.62
     - 1,060
     -
     - 0.672
     - 27,519
   * - L1, band at 0.55
     - place
     - +0.55
     - 0
     - -0.61
     - 751
     -
     - 0.673
     - 27,578
   * - L2
     - place
     - +1.29
     - 0
     - -0.60
     - 1
     -
     - 0.671
     - 27,411
   * - L2
     - route
     - +1.22
     - 0
     - +0.02
     - 0
     - 0
     - 0.726
     - 30,781
   * - L3
     - place
     - +1.29
     - 0
     - -0.65
     - 0
     -
     - 0.669
     - 27,195
   * - L3
     - cts
     - +1.11
     - 0
     - +0.08
     -
     -
     - 0.723
     - 30,161
   * - L3
     - route
     - +1.09
     - 0
     - +0.06
     - 0
     - 0
     - 0.723
     - 30,214

   * - L4
     - place
     - +1.29
     - 0
     - -0.60
     - 1
     -
     - 0.668
     - 27,056
   * - L4
     - route
     - +1.21
     - 0
     - +0.04
     - 0
     - 0
     - 0.726
     - 30,513
   * - L5
     - place
     - +1.29
     - 0
     - -0.60
     - 1
     -
     - 0.668
     - 27,056
   * - L5
     - cts
     - +1.21
     - 0
     - +0.10
     -
     -
     - 0.726
     - 30,504
   * - L5
     - route
     - +1.20
     - 0
     - +0.05
     - 0
     - 0
     - 0.726
     - 30,559

   * - L6
     - route
     - +1.21
     - 0
     - +0.05
     - 0
     - 0
     - 0.729
     - 31,025

   * - L8
     - place
     - +1.29
     - 0
     - -0.60
     - 0
     -
     - 0.673
     - 27,694
   * - L8
     - cts
     - +1.22
     - 0
     - +0.08
     -
     -
     - 0.723
     - 30,218
   * - L8
     - route
     - +1.21
     - 0
     - +0.05
     - 0
     - 0
     - 0.726
     - 30,739
   * - L9
     - route
     - +1.13
     - 0
     - +0.05
     -
     - 12
     - 0.715
     - 29,213
   * - L10
     - route
     - +1.21
     - 0
     - +0.06
     -
     - 0
     - 0.726
     - 30,763
   * - L11
     - route
     - +1.17
     - 0
     - +0.03
     -
     - 0
     - 0.738
     - 31,786
   * - L11
     - eco
     - +1.17
     - 0
     - +0.08
     -
     - 0
     - 0.738
     - 31,792
   * - S1 (sign-off)
     - final
     - +0.88
     - 0
     - +0.04
     - 0
     - 0
     - 0.735
     - 31,502
   * - S2 (sign-off)
     - final
     - +1.17
     - 0
     - +0.065
     - 0
     - 0
     - 0.738
     - 31,784
   * - S3 (sign-off)
     - final
     - +0.88
     - 0
     - +0.057
     - 0
     - 0
     - 0.739
     - 31,809
   * - S4 (sign-off)
     - final
     - +1.17
     - 0
     - +0.053
     - 0
     - 0
     - 0.737
     - 31,596
   * - R1 (release)
     - final
     - +1.17
     - 0
     - +0.053
     - 0
     - 0
     - 0.737
     - 31,596
   * - S5 (sign-off)
     - final
     - +1.12
     - 0
     - +0.054
     - 0
     - 0
     - 0.757
     - 32,681
   * - R2 (release)
     - final
     - +1.12
     - 0
     - +0.054
     - 0
     - 0
     - 0.757
     - 32,681
   * - E1 (release 1.1 ECO)
     - final
     - +1.12
     - 0
     - +0.054
     - 0
     - 0
     - 0.758
     - 32,737
   * - R3 (release 1.1)
     - final
     - +1.12
     - 0
     - +0.054
     - 0
     - 0
     - 0.758
     - 32,737
   * - B0 (2.0 baseline)
     - final
     - +1.18
     - 0
     - +0.058
     - 21
     - 0
     - 0.756
     - 32,497
   * - C1 (2.0, P1 with the pin file)
     - final
     - +1.10
     - 0
     - +0.047
     - 149
     - 0
     - 0.759
     - 32,620
   * - R4a, R4 (release 2.0)
     - final
     - +1.16
     - 0
     - +0.053
     - 2
     - 0
     - 0.750
     - 31,097
   * - E2.1 (release 2.1 ECO stage, E1 to E7)
     - final
     - +1.16
     - 0
     - +0.053
     - -
     - 0
     - 0.750
     - 31,097
   * - L22-4, S22b (release 2.2)
     - final
     - +1.09
     - 0
     - +0.049
     - -
     - 0
     - 0.760
     - 31,611
   * - R6, R7 (release 2.2)
     - final
     - +1.09
     - 0
     - +0.049
     - -
     - 0
     - 0.760
     - 31,611
   * - T1 (3.0, 2.2's RTL)
     - synth
     - -0.59
     - -
     - -
     - -
     - -
     - -
     - 20,289
   * - T2 (3.0, lane reordered)
     - synth
     - -0.46
     - -
     - -
     - -
     - -
     - -
     - 20,858
   * - T2, classes at placement
     - place
     - -0.969
     - -
     - -
     - -
     - -
     - -
     - -
   * - T2, classes after setup repair
     - place
     - -0.093
     - -
     - -
     - -
     - -
     - -
     - -
   * - nolead30 (3.0 without the lead)
     - route
     - -0.138
     - -5.670
     - -
     - -
     - -
     - -
     - -
   * - S30a (release 3.0, lead at the tree)
     - final
     - +0.150
     - 0
     - +0.047
     - -
     - 0
     - 0.765
     - 32,251
   * - P30 (power of S30a)
     - final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S30b (release 3.0, lead trimmed)
     - final
     - +0.121
     - 0
     - +0.047
     - -
     - 0
     - 0.765
     - 32,250
   * - clock check and hold count (S30b)
     - final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - SC30 (S30b at 125 MHz)
     - final
     - -0.228
     - -20.288
     - +0.073
     - -
     - -
     - 0.765
     - 32,250
   * - lane-equiv (7cf80f9)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - formal (7cf80f9)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mutants (7cf80f9)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench trial (7cf80f9)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - review pairing (7cf80f9)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R30 (3fba3fc, clean build)
     - final
     - +0.121
     - 0
     - +0.047
     - -
     - 0
     - 0.765
     - 32,250
   * - R31 (5df88ba, clean build)
     - final
     - +0.121
     - 0
     - +0.047
     - -
     - 0
     - 0.765
     - 32,250
   * - R32 (release 3.0, ecfc907, clean build)
     - final
     - +0.121
     - 0
     - +0.047
     - -
     - 0
     - 0.765
     - 32,250
   * - organization (a), trial at placement
     - place
     - +0.20
     - 0
     - -
     - 0
     - -
     - -
     - 29,973
   * - organization (b), trial at placement
     - place
     - +0.47
     - 0
     - -
     - 0
     - -
     - -
     - 32,670
   * - hist-org-compare (fe09eda)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - formal (fe09eda)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - mutants (fe09eda)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench trial (fe09eda)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - review pairing (fe09eda)
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S40a (release 4.0, lead taps)
     - final
     - +0.461
     - 0
     - +0.059
     - -
     - 0
     - 0.776
     - 33,833
   * - P40 (power of S40a)
     - final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - clock check and hold count (S40a)
     - final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - SC40 (S40a at 133 MHz)
     - final
     - -0.035
     - -0.367
     - +0.078
     - -
     - -
     - 0.776
     - 33,833
   * - S40b (release 4.0, channel spines)
     - final
     - +0.473
     - 0
     - +0.040
     - -
     - 0
     - 0.774
     - 33,547
   * - clock check and hold count (S40b)
     - final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - SC40b (S40b at 133 MHz)
     - final
     - -0.075
     - -0.417
     - -
     - -
     - -
     - 0.774
     - 33,547
   * - R40 (release 4.0, d51c219, clean build)
     - final
     - +0.473
     - 0
     - +0.040
     - -
     - 0
     - 0.774
     - 33,547
   * - outline and pins (5.0, L50a)
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - floorplan trial C (5.0, chosen of A to G), at placement
     - place
     - +0.19
     - 0
     - -
     - 0
     - -
     - -
     - 29,983
   * - R40r (release 4.0, d51c219, own limits, clean build)
     - final
     - +0.473
     - 0
     - +0.040
     - -
     - 0
     - 0.774
     - 33,547
   * - S50a (5.0, L50d's flow, 7548939)
     - final
     - +0.422
     - 0
     - +0.043
     - 0
     - 2
     - 0.776
     - 33,472
   * - S50b (5.0, Metal1 kept clear of the macros, 6b0f2fa)
     - final
     - +0.422
     - 0
     - +0.043
     - 0
     - 0
     - 0.776
     - 33,472
   * - clock check and hold count (S50b)
     - final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R50 (release 5.0 candidate, da8a597, clean build)
     - final
     - +0.422
     - 0
     - +0.043
     - -
     - 0
     - 0.776
     - 33,472
   * - R50b (release 5.0, bbf8b58, clean build)
     - final
     - +0.422
     - 0
     - +0.043
     - -
     - 0
     - 0.776
     - 33,472
   * - P50 (power of S50b)
     - final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - SC50b (S50b at 133 MHz)
     - final
     - -0.080
     - -1.094
     - -
     - -
     - -
     - 0.776
     - 33,472
   * - V50 (views checks of S50b) and V40 (4.0's on R40's views)
     - final
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - X50 and A50 (extra DRC rules and strict antenna deck on S50b)
     - final
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - L50r (repaired RTL, 839ac30, 5.0's flow)
     - final
     - +0.445
     - 0
     - +0.080
     - 0
     - 0
     - 0.776
     - 33,595
   * - S50r (ECO lead trim held to the bank windows, 41f5d9f)
     - final
     - +0.460
     - 0
     - +0.052
     - 0
     - 0
     - 0.776
     - 33,583
   * - R50r (9440dde, clean build, release bars)
     - final
     - +0.460
     - 0
     - +0.052
     - -
     - 0
     - 0.776
     - 33,583
   * - S50s (1d087dd, empty build folder on a replaced machine)
     - final
     - +0.460
     - 0
     - +0.052
     - -
     - 0
     - 0.776
     - 33,583

L5 repeats L4 with every clock net above the leaves routed on Metal4 and Metal5,
the trunk among them: routed clk_hist insertion 2.06 ns and skew 0.14 ns at the
slow corner, clk_ro 0.91 ns and 0.02 ns, clk_ahb 0.41 ns and 0.01 ns. L6 routes
L5's tree again with a diode beside each of the 521 input pins. Its figures are
those of L5 within 10 ps, and the static drop stays at 0.70 % (VDD) and 0.86 %
(VSS).

L8 buffers every switching port and repairs hold in the shift mode too. Before
it, sign-off failed L6 on 124 ports that met logic without a buffer, and on five
shift-mode hold misses from scan_in[2] (-0.038 ns at the fast corner), which the
functional constraints hide. On L8 sign-off passes slack (1.22 ns setup,
0.015 ns hold at worst), electrical, clocks, placement, grid, macros, antenna
and routing (no marker, 2.22 m of signal wire). DRC, LVS and the power and drop
checks were not run. L9 also removed synthesis's 1,044 buffers before placement: 1,500
fewer cells and the same slack at placement, but 12 router violations left and
0.08 ns less setup slack after routing, so the flow keeps them. L10 routes L8's
tree again with a second hold repair, in both modes, on the global routes: 24
more buffers, and sign-off's worst hold slack rises from 0.015 ns to 0.042 ns at
1.22 ns of setup slack, with routing, antenna and clocks still passing.
L11 adds the ECO stage between route and finish. Its hold figures come from an
extraction with the technology LEF's cut resistances, which the earlier rows lack:
the routed database read +0.03 ns there, as at sign-off. Four hold buffers, two
slew buffers and three resized cells raised sign-off's worst hold from 0.027 ns to
0.065 ns at the same setup slack.

S1 to S4 are whole sign-off runs on the final layout: S1 on the first netlist to
reach GDS, S2 on the frozen RTL with the ECO stage, S3 after the tracker's arrays
were packed for the RTL comparison, S4 after the FIFO's restart hold, with
SIGNOFF PASS, and S5 after the histogram RMW's whole-word writes, also with SIGNOFF PASS.
R1 is a first clean build of release 1.0 with the release bars, on the S4 layout; it
was withdrawn before hand-off when the SRAM model showed the RMW's colliding read
(``signoff_s5.rst``). R2 is the clean build of release 1.0 on the S5 layout
(``release_1_0.rst``). E1 is the functional ECO of release 1.1 on R2's final layout, signed off
with its own configuration (``eco_e1.rst``), and R3 the clean build of release 1.1, which signs off both
layouts (``release_1_1.rst``). B0 is the main line with 1.1's function through 1.0's flow, the baseline of
release 2.0 (``baseline_b0.rst``), and C1 the first 2.0 layout: the HIST clear skip (``power_p1.rst``), pins
from the pin file and a first placement that sees them, signed off but for the power goal (83.56 mW) and the
record. The RTL measures P1 to P6 were each judged by a full flow and sign-off's
power check on the flow of 6e8aac4 (``power_p1.rst`` to ``power_p6.rst``, 90.59 to 71.74 mW, after the analysis
of ``power_p0.rst``), and the spare cells and clock leaves by the builds S20-1 to S20-6
(``layout_s20_spares.rst``, ``layout_s20_clock.rst``); those records hold their figures, which this table
leaves out. R4a recorded release 2.0's sign-off figures and R4 is its clean release build, with the same
layout (``release_2_0.rst``); between C1 and R4a the router's global derating was lowered, since a whole
build had overflowed by 681 tracks and left 12 spacing faults at the ``fe_`` pins. E2.1 is the metal-only ECO
of release 2.1 on R4's layout, after the spare survey and mapping (``eco2_survey.rst``, ``eco2_mapping.rst``);
its seven trials E1 to E7 ran the stage alone, without global route, and are recorded in ``eco2_run.rst``.
R5 is the clean release build of 2.0 and 2.1 together (``release_2_1.rst``). Their slack is sign-off's, worst
over both modes and the slow, typical and fast corners, and their DRC column is the
kit's deck (``signoff_s1.rst`` to ``signoff_s5.rst``). The S3, S4 and S5 layouts also
passed the kit's extra DRC rules (``drc_extra.rst``). Global routing in S2 left 216
tracks over the derated capacity on 83 edges, all within the real capacity.

L22-1 to L22-4 are the layouts of release 2.2, a new implementation of 2.1's function from RTL on 2.0's
floorplan, pins and outline (``layout_2_2.rst``). L22-1 stopped at the place check on the tied spare-gate
enable. L22-2 and L22-3 showed branch net names that the parasitics reader took for cells and two nested clk_ahb
branches, each fixed in the flow of the next run, so only L22-4 is in the table. Its layout passed sign-off as
S22b with ``--record`` (SIGNOFF PASS, 30 checks), whose slack, worst over both modes and the three corners, the
row gives. It is the release layout. The other records of 2.2 are ``spares_2_2.rst`` (spare inventory and the
spares' power, 0.062 mW), ``reset_margin_2_2.rst`` (the interrupt events' reset margins),
``bench_bounds_2_2.rst`` (the testbench's fold-in, period plusargs and bounds, and the bench at the trial
periods), ``formal_2_2.rst``, ``mutants_2_2.rst``, ``drc_extra_2_2.rst`` (X6 and A3) and
``speed_scoping_2_2.rst`` (run SC1 at the trial speed grades, not signed off). ``layout_2_2.png`` shows L22-4's
layout and ``spares_2_2.png`` its spare clusters and branch gates.
R6 (d247104) and R7 (c5e5559) are clean release builds of 2.2, each with SIGNOFF PASS and the release bars and
each with S22b's final DEF; R7 followed a testbench change and is the release (``release_2_2.rst``).

The 3.0 rows are the 120 MHz grade at 8.333, 11.111 and 20 ns on 2.2's floorplan, pins and outline.
T1 and T2 are synthesis trials, whose figure is synthesis's own estimate: T1 on 2.2's RTL found the tracker
lane 40 cells deep, and T2 on the reordered lane of 7cf80f9 went on to placement. The two place rows time T2's
placement by the scoping script's classes with ideal clocks, before and after the setup repair that the tree
stage makes. Before it the tracker logic missed by 0.969 ns on undersized cells; after it every class met but
the HIST read (``trial_3_0.rst``). nolead30 is a comparison build with ``HIST_CLOCK_LEAD=0``, whose misses are
all HIST reads (``clock_lead_3_0.rst``). S30a (flow of ab78254) and S30b (flow of 0384f18, which trims each HIST
macro's clock lead at the ECO stage) are whole sign-off runs, and their slack is sign-off's, worst over both
modes and the three corners. S30a passed every check but the record, which still held 2.2's figures. S30b
passed with ``--record`` (SIGNOFF PASS, 30 checks) and is the release candidate's layout (final DEF c37b3c70...,
``layout_3_0.rst``). Both worst holds are in func mode at the fast corner. P30 is the power analysis of S30a's
sign-off run, 81.93 mW per copy and 327.7 mW for four on the workload at 120/90/50 MHz, with the spares at
0.067 mW (``power_3_0.rst``).

The clock check on S30b's layout gives HIST macro leads of 0.149 to 0.151 ns at the slow corner and clk_hist
skew of 0.477 ns with the macro clock pins counted, and ``make clock-lead-broken`` fails on all four leads of
2.2's layout. ``make macro-hold-cells`` counts 178 hold cells at the HIST macro inputs, against 224 in nolead30
and 274 in 2.2 (``clock_lead_3_0.rst``). SC30 times S30b's layout at 125 MHz with clk_ro at 90 MHz and is not
signed off. Its row gives the slow corner at 8.0 ns, where all 128 HIST read data bits miss, and its hold comes
from the flow's extraction at the fast corner (``speed_scoping_3_0.rst``). SC30 ended with SPEED SCOPING FAILED
on the script's read split bound, which the report's rounding trips. With the bound widened in 3fba3fc, the
rerun SC30b ends DONE and prints the same figures.

The RTL rows ran on the RTL of 7cf80f9, which 3.0 still holds. ``make lane-equiv`` proves 377 of 377 cells
equal to 2.2's lane, its broken copy stays unproven, and ``make lane-equiv-netlist`` proves the lane synthesized
alone equal as well (``lane_3_0.rst``). Every formal target passes and every broken copy fails
(``formal_3_0.rst``). The default mutant draw gives 29 of 30 and 20 of 20, with one survivor (window-file entry
17) listed as a miss (``mutants_3_0.rst``). ``make bench-trial`` passes 30 of 30 runs at 103/75/50 and
125/90/50 MHz. ``make review-pairing`` passes at 120/75/50 MHz with 27-shot frames unextended and 24-shot frames
extended, and both runs fail at 26 and 28 shots (``bench_trial_3_0.rst``). R30, R31 and R32 are the clean release builds of
3fba3fc, 5df88ba and the release commit ecfc907 with the release bars: SIGNOFF PASS with 31 checks each, S30b's final
DEF, and every own check and views check passing (``release_3_0.rst``).

The 4.0 rows are the 125 MHz derivative at 8.0, 11.111 and 20 ns on 3.0's pins and outline, with twelve macros
in place of eight, so their SRAMs take 1.590 mm2 instead of 1.442 mm2, which the area column leaves out as
before. The two organization rows place (a), two 512x32 macros a memory with a registered read selection, and
(b), eight RMW lanes of one macro each, in the twelve-macro floorplan with ideal clocks. Their slack is that of
the place-trial session, their overflow that of the global route's last pass (4,347 and 4,469 tracks on its
first), and their cells are placed instances with the macros. (a) was chosen (``org_trial_4_0.rst``). The floorplan,
placement, IR and congestion checks of the twelve-macro floorplan are in ``floorplan_4_0.rst``.

The RTL rows ran on the RTL of fe09eda, which 4.0 still holds. ``make hist-org-compare`` finds the HIST path equal
to 3.0's organization over seeds 1 to 4 of a million cycles, its broken copy fails at cycle 1475, and a copy whose
selection register loads at every edge is not caught. The HIST clear proofs, moved onto the two macros of each
memory, and every other formal target pass, with every broken copy failing (``hist_org_4_0.rst``). The default
mutant draw gives 29 of 30 and 20 of 20 with the review bench and 28 of 30 by the locked testbench alone, a
listed miss (``mutants_4_0.rst``). ``make bench-trial`` passes 30 of 30 runs at 103/75/50 and 120/90/50 MHz, and
``make review-pairing`` at 125/75/50 MHz runs 28-shot frames without extension, 0.092 us in hand, and extends
27-shot frames (``bench_trial_4_0.rst``).

S40a (flow of c335f05) and S40b (flow of 262d0c9) are whole sign-off runs, and their slack is sign-off's, worst
over both modes and the three corners. S40a failed only the record, which still held 3.0's figures, and the
frozen check, which could not read 3.0's layout until the configuration listed 3.0's macro (389a5d6), after which
frozen passed 4 of 4 on S40a's layout. Its own clock check then failed on clk_hist skew, 0.756 ns with the lead
taps loading the trunk (``clock_lead_4_0.rst``). S40b, with a clock spine in each HIST
channel, passed with ``--record`` (SIGNOFF PASS, 30 checks) and is the release candidate's layout (final DEF
87b0c65f..., ``layout_4_0.rst``). Both worst holds are in func mode at the fast corner. Cells for S40a and S40b
are counted from their final DEFs without fill, macros included. P40 is the power analysis of S40a's sign-off run,
75.65 mW per copy and 302.6 mW for four on the workload at 125/90/50 MHz, with the spares at 0.062 mW
(``power_4_0.rst``). S40b gives 75.68 mW.

The clock check gives HIST macro leads of 0.110 to 0.171 ns and clk_hist skew of 0.756 ns on S40a, and 0.136 to
0.173 ns and 0.582 ns on S40b, and ``make clock-lead-broken`` fails on exactly the three leads it removes from a
copy of the 4.0 layout. ``make macro-hold-cells`` counts 216 hold cells at the HIST macro inputs on S40a and 236
on S40b, against 421 in a routed build without the lead (``clock_lead_4_0.rst``, ``layout_4_0.rst``). SC40 and
SC40b time S40a's and S40b's layouts at 133 MHz with clk_ro at 100 MHz and are not signed off. Their rows give the
slow corner at 7.5 ns, where the HIST read misses on 18 and 15 endpoints, and SC40's hold comes from the flow's
extraction at the fast corner (``speed_scoping_4_0.rst``). At 125 MHz they keep +0.465 and +0.425 ns. X40a, A40a,
X40b and A40b ran the kit's extra DRC rules and the strict antenna deck on both layouts' GDS with no marker
(``drc_extra_4_0.rst``). R40 is the clean release build of the release commit d51c219 with the release bars:
SIGNOFF PASS with 31 checks, S40b's final DEF, and every own check and views check passing
(``release_4_0.rst``).

The 5.0 rows place 4.0's design in the outline of the specification's 53 % starting utilization, die 2,451.84 x
1,761.48 um. The outline row is the derivation and the new pin file, with the floorplan check of L50a at 52.96 %
(``outline_pins_5_0.rst``). Trials A to G place the design with ideal clocks at 125 MHz in five floorplans, with D
and F as placement variants of A and C. The row gives C, the chosen one, with the place-trial session's slack, the
global route's overflow at placement and its placed instances with the macros. C's channels of 163.2 um have 38, 58
and 101 full GCells at placement against 4.0's 71, 92 and 111, and its classes match 4.0's (``floorplan_5_0.rst``).
R40r rebuilds the release commit d51c219 in a clean clone with no lock beside it, so that it is signed off against
its own limits file: SIGNOFF PASS with 30 checks and the lock not applicable, and S40b's final DEF
(``release_4_0_rebuild.rst``).

S50a and S50b are whole sign-off runs of the 5.0 layout with channel padding and the ECO's skew budget. S50a
failed DRC alone, on two Metal1 wires 0.21 um below a PROF macro (M1.e); with Metal1 kept 1 um clear of every
macro S50b passed with ``--record`` (SIGNOFF PASS, 30 checks; final DEF 27bc4aa8...) and is the release
candidate's layout. Its worst setup path is the HIST read and its worst hold a HIST data input at the fast corner.
Its global route has no overflow, but the channels keep 48, 70 and 72 full GCells at the tree stage against the
bound of 47, 67 and 69, which stays on the pending list (``floorplan_5_0.rst``). The clock check gives HIST leads
of 0.074 to 0.151 ns, clk_hist skew 0.507 ns and insertion 2.249 ns, and ``make macro-hold-cells`` counts 254 hold
cells at the HIST inputs (236 on S40b) and 251 at the PROF inputs (363) (``layout_5_0.rst``). Cells are counted
from the final DEF without fill, macros included. R50 and R50b are clean release builds of da8a597 and of
bbf8b58, the release commit, beside the repository with the release bars: SIGNOFF PASS with 31 checks and S50b's
final DEF in both; R50b's views checks pass with the model check's fix (``release_5_0.rst``).

P50 is the power analysis of S50b's sign-off run: 76.43 mW per copy and 305.7 mW for four on the workload at
125/90/50 MHz against R40r's 75.68 mW, 39.13 nJ a shot, the spares at 0.079 mW, and the eight HIST macros'
accesses, gating and clock branches from ``scripts/power_access.py`` (``power_5_0.rst``). SC50b times S50b's
layout at 133 MHz with clk_ro at 100 MHz and is not signed off. Its row gives the slow corner at 7.5 ns, where
the HIST read misses on 51 endpoints of six macros, and at 125 MHz it keeps +0.420 ns (``speed_scoping_5_0.rst``).

V50 runs the views checks on S50b's views, and V40 runs 4.0's own scripts on the views of 4.0's release layout.
The SDC check passes on both. The model check passes on 4.0 and fails on 5.0 on one row, the removal of
rst_hist_n at a clk_ahb synchronizer at the slow corner, where the model reads 5.1 ps more slack than the flat
block against a limit of 5 ps (4.6 ps on 4.0). Most of it (4.2 ps) comes from the derated driving cell at the
clock port in the flat block, and the row stays a listed miss. The abstract comparison against 4.0's passes with
every pin on its edge and in its order, and its broken copy fails. The record also gives each group's figures,
the reference registers with their latencies against 3.0's and 4.0's, and the views' checksums
(``handoff_5_0.rst``). X50 and A50 ran the kit's extra DRC rules and the strict antenna deck on S50b's GDS with
the macros merged, with no marker (``drc_extra_5_0.rst``).

L50r is the first layout of the repaired RTL (event crossing, register port release, reset copies for the
FIFO link flags, one periods file for both modes). It failed the clock check on bank 1's macro 2, whose leads the
ECO had sized to 0.194 and 0.205 ns. S50r reran the ECO with each lead held to its bank's window and passed
sign-off with ``--record`` (SIGNOFF PASS, 30 checks; final DEF b814cabd...). Its channels keep 34, 58 and 55 full
GCells at the tree stage, within the bound. R50r, a clean build of 9440dde with the release bars, passed with 31
checks and S50r's final DEF (``repairs_5_0.rst``). S50s, ``make signoff`` of 1d087dd in an empty build folder on
a replaced machine, passed with 31 checks and S50r's final DEF again. Its power split is in ``power_5_0r.rst``,
and SC50r times its layout at 133 MHz: the HIST read misses by 0.055 ns on 37 endpoints
(``speed_scoping_5_0r.rst``).

Records: ``layout_l1_congestion.rst`` (L1 and L2), ``layout_l3_clock.rst`` (L2
and L3, with the clk_hist insertion of the trial placement), ``layout_l4_grid.rst``
(L3 and L4, static IR drop), ``layout_l11_eco.rst`` (the ECO stage).
``layout_l5.png`` shows L5 after the clock tree, drawn by ``scripts/layout_picture.tcl``.
