Speed grade scoping of release 3.0
==================================

Release 3.0 runs clk_hist at 120 MHz with a clock lead at each HIST macro and the reordered tracker lane. We
timed its routed layout at the next grade up, clk_hist 125 MHz with clk_ro 90 MHz, to see what stands in the
way, and again at 3.0's and 2.2's own periods. Nothing in the layout or the netlist was changed for this run,
so the figures show where 3.0 as built would fail at 125 MHz. They are recorded here and are not signed off.

Run SC30
--------

SC30 ran the command of ``make speed-scoping`` on the release layout at commit 2b2e4df, whose script and
constraints are those of d70234b::

    SCOPING_DIR=build/runs30/scoping DEF=build/magelang_scr/final.def SPEF_DIR=build/magelang_scr/views \
      openroad -no_init -exit scripts/speed_scoping.tcl

The final DEF is c37b3c70..., the one that ``make clock-check`` measured in runs/clock_lead_3_0.rst, and the
SPEF is the flow's single extraction, which the slow and fast sessions both read (2cee0da4...). The
constraints are constraints/func.sdc (f21d3e62...) with the locked uncertainties and 5% derates. The six
sessions took about 3 minutes on 4 threads, and each ended with its ``done`` line. The session logs show no
warning beyond the timer's note that it found no common period between the clocks. An earlier run on the
same DEF into the build's own speed_scoping folder wrote the same summary, byte for byte.

The run ends with ``SPEED SCOPING FAILED`` and exit status 1. The cause is the script's check on the HIST
read split at the fast corner, which the rounding of the path report trips (Why SC30 failed, below). Negative
slack does not fail the script, and no session or other check failed.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_hist
     - clk_ro
     - clk_ahb
   * - 120 (release 3.0)
     - 8.333 ns
     - 11.111 ns
     - 20 ns
   * - 125
     - 8.0 ns
     - 11.111 ns
     - 20 ns
   * - 103 (release 2.2)
     - 9.708 ns
     - 13.333 ns
     - 20 ns

At 3.0's periods SC30 gives clk_hist setup +0.105 ns and hold +0.209 ns at the slow corner, and +2.904 and
+0.073 ns at the fast one. The router's own timing after the ECO stage of the same build gave +0.104, +0.209,
+2.811 and +0.073 ns. The router times both corners in one session, which the script avoids, and we did not
trace the 0.093 ns between the fast setup figures.

Worst slack per clock
---------------------

Setup counts output ports, and the crossing column is the worst set_max_delay bound into the clock. Hold
does not depend on the period and is the same at every grade, so it is given once. Recovery keeps 2.104 ns or
more and removal 0.110 ns or more at every grade and corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Grade
     - Setup, slow
     - Setup, fast
     - Crossing, slow
     - Hold, slow / fast
     - Failing endpoints, slow
   * - clk_hist
     - 120
     - +0.105
     - +2.904
     - +1.887
     - +0.209 / +0.073
     - 0
   * - clk_hist
     - 125
     - -0.228
     - +2.571
     - +1.554
     -
     - 128 (-20.288 ns in sum)
   * - clk_hist
     - 103
     - +1.480
     - +4.279
     - +3.262
     -
     - 0
   * - clk_ro
     - 120, 125
     - +1.953
     - +3.576
     - +5.702, +5.369
     - +0.333 / +0.101
     - 0
   * - clk_ro
     - 103
     - +4.175
     - +5.798
     - +7.077
     -
     - 0
   * - clk_ahb
     - 120, 125
     - +7.300
     - +8.535
     - +7.455, +7.122
     - +0.331 / +0.107
     - 0
   * - clk_ahb
     - 103
     - +7.300
     - +8.535
     - +8.830
     -
     - 0

Slack is in ns. The 128 failing endpoints at 125 MHz are the read data registers of the four HIST macros
(``u_hist_path.g_rmw[*].u_rmw.rd_data``, every bit). SC1 had 131 on 2.2's layout, three of them lane write
enables. No tracker endpoint fails now.

Worst paths by class
--------------------

Setup slack at the slow corner for each grade, SC1's figure at 125 MHz for comparison, and hold, all in ns.
Every class meets setup at the fast corner by 2.5 ns or more at every grade.

.. list-table::
   :header-rows: 1

   * - Class
     - 120
     - 125
     - 103
     - SC1 at 125
     - Hold slow / fast
     - Worst path at 125 MHz
   * - HIST read into the RMW capture
     - +0.105
     - -0.228
     - +1.480
     - -0.608
     - +6.576 / +2.324
     - g_rmw[2] macro A_DOUT[0] to rd_data[0]
   * - PROF read
     - +1.591
     - +1.258
     - +2.966
     - +0.767
     - +4.897 / +1.770
     - g_lane[0] macro A_DOUT[12] to held_counts[12]
   * - HIST macro address inputs
     - +6.646
     - +6.313
     - +8.021
     - +6.309
     - +0.278 / +0.092
     - g_rmw[2] b_addr[7] to B_ADDR[7]
   * - HIST macro data and mask inputs
     - +6.725
     - +6.392
     - +8.100
     - +6.381
     - +0.231 / +0.085
     - g_rmw[0] write_word[15] to B_DIN[15]
   * - HIST macro enables
     - +6.079
     - +5.746
     - +7.454
     - +5.893
     - +0.423 / +0.142
     - g_rmw[3] a_men to A_MEN
   * - HIST macro clock gate enables
     - +6.114
     - +5.781
     - +7.489
     - +6.166
     - +0.930 / +0.390
     - g_rmw[0] a_men to u_icg GATE
   * - PROF macro address inputs
     - +5.303
     - +4.970
     - +6.678
     - +5.842
     - +0.282 / +0.083
     - g_lane[1] port_read_addr[0] to A_ADDR[0]
   * - PROF macro data and mask inputs
     - +6.874
     - +6.541
     - +8.249
     - +6.465
     - +0.209 / +0.081
     - g_lane[2] port_write_data[28] to B_DIN[28]
   * - PROF macro enables
     - +6.192
     - +5.859
     - +7.567
     - +5.699
     - +0.455 / +0.141
     - g_lane[0] port_read_en to A_MEN
   * - PROF macro clock gate enables
     - +6.659
     - +6.326
     - +8.034
     - +6.245
     - +0.631 / +0.227
     - g_lane[0] port_write_en to u_icg GATE
   * - ingress from the fe\_ pins
     - +1.719
     - +1.386
     - +3.094
     - +1.455
     - +0.320 / +0.096
     - fe_valid to u_ingress.u_data_icg GATE
   * - readout stream outputs
     - +3.696
     - +3.696
     - +5.918
     - +3.603
     - +0.501 / +0.182
     - ro_tdata[16] register to its port
   * - readout stream tready
     - +1.953
     - +1.953
     - +4.175
     - +1.131
     - +0.458 / +0.158
     - ro_tready to ro_tdata[20] register
   * - column path logic
     - +1.599
     - +1.266
     - +2.974
     - +0.709
     - +0.324 / +0.073
     - u_ctrl.shots_left[1] to u_ctrl.hdr_quiet[4]
   * - tracker logic
     - +1.304
     - +0.971
     - +2.679
     - -0.474
     - +0.320 / +0.073
     - g_lane[1] held_counts[8] to port_write_en

The tracker class is still the lane's leaky update into its write enable, now from the PROF read data
register instead of the held leak. It is 30 cells deep against SC1's 37, and at 125 MHz it keeps +0.971 ns
where SC1 missed by 0.474 ns. That is the reorder of 7cf80f9 (runs/lane_3_0.rst), in which every leak share
is formed at once and the write-back is decided per row. The same path is the worst onward path of the PROF
capture registers, which SC1 had at -0.397 ns. The PROF read itself gained 0.49 ns at 125 MHz, most of it
from the sizing of its read data buffers (below). After the HIST read, the tracker lane is now the next limit, at about 142 MHz by its
slack alone.

The path files of SC30 (``<grade>.<corner>.paths.rpt``) hold the full report of every class.

HIST read at 125 MHz
--------------------

The worst read of each macro class at the slow corner, taken apart from the paths report. Only the period and
the slack change between grades. The clock-to-output includes the 5% late derate (7.474 ns for the HIST
macro and 5.363 ns for the PROF macro before it). The capture latency is the early one, with the 5% early
derate.

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - HIST, g_rmw[2], SC30
     - HIST, g_rmw[1], SC1
     - PROF, g_lane[0], SC30
   * - clock latency at the macro
     - 1.806
     - 2.115
     - 2.078
   * - clock latency at the capture register
     - 1.957
     - 1.855
     - 1.916
   * - macro clock-to-output
     - 7.848
     - 7.819
     - 5.631
   * - wire and cells to the capture pin
     - 0.000
     - 0.000
     - 0.421
   * - setup of the capture register
     - 0.326
     - 0.320
     - 0.322
   * - uncertainty
     - 0.292
     - 0.292
     - 0.292
   * - reconvergence credit
     - 0.087
     - 0.083
     - 0.087
   * - slack at 120, 125, 103 MHz
     - +0.105, -0.228, +1.480
     - -0.275, -0.608, +1.100
     - +1.591, +1.258, +2.966
   * - lead of the macro clock over the capture clock for zero slack at 120, 125 MHz
     - 0.046, 0.379
     - 0.015, 0.348
     - -1.753, -1.420

The HIST macro's clock-to-output, setup and uncertainty less the credit take 8.379 ns, against 8.348 ns in
SC1, so at 8.0 ns the macro clock must lead its capture registers by 0.379 ns whatever the tree. The macro
clock now leads by 0.151 ns on this path, where it lagged by 0.260 ns in SC1, a swing of 0.411 ns.
The path report at 125 MHz, in part::

       0.002    1.806 ^ u_hist_path.g_rmw[2].u_rmw.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
       7.848    9.654 ^ u_hist_path.g_rmw[2].u_rmw.u_sram.u_macro/A_DOUT[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
       0.000    9.654 ^ u_hist_path.g_rmw[2].u_rmw.rd_data[0]$_DFF_P_/D (sg13g2_sdfrbp_1)
    ...
       0.001    9.957 ^ u_hist_path.g_rmw[2].u_rmw.rd_data[0]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
      -0.292    9.665   clock uncertainty
       0.087    9.752   clock reconvergence pessimism
      -0.326    9.426   library setup time
               -0.228   slack (VIOLATED)

The clock-to-output is 0.029 ns longer than SC1's, and it depends on the slew at the macro's clock pin. A
reading of the four macros' worst reads (SC30d, below) gives 7.820 and 7.818 ns for g_rmw[0] and g_rmw[1], whose
clock pins are driven through a buffer after their gate (0.042 and 0.043 ns of slew), and 7.848 and 7.850 ns
for g_rmw[2] and g_rmw[3], driven by the gate itself (0.139 and 0.143 ns).

The PROF read meets both grades without a lead. Its wire and cells to the capture pin take 0.421 ns against
SC1's 0.721 ns, and the capture register's setup 0.322 ns against 0.536 ns, after the read data buffers were
sized for 3.0 (runs/lane_3_0.rst).

Lead and skew at 125 MHz
------------------------

Each HIST macro needs its own shortfall as further lead. The lead is measured as the clock check measures it,
the capture registers' earliest clock at the early derate less the macro's clock at the late derate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock at the macro, slow
     - Lead today, SC30
     - Lead today, clock check
     - Lead for zero slack at 120 MHz
     - Lead for zero slack at 125 MHz
     - Further lead at 125 MHz
   * - u_hist_path.g_rmw[0]
     - 1.732
     - 0.151
     - 0.149
     - 0.012
     - 0.345
     - 0.194
   * - u_hist_path.g_rmw[1]
     - 1.738
     - 0.153
     - 0.150
     - 0.007
     - 0.340
     - 0.186
   * - u_hist_path.g_rmw[2]
     - 1.806
     - 0.151
     - 0.150
     - 0.047
     - 0.380
     - 0.228
   * - u_hist_path.g_rmw[3]
     - 1.802
     - 0.155
     - 0.151
     - 0.010
     - 0.343
     - 0.188

All figures are in ns at the slow corner. The clock check reads its own extraction (runs/clock_lead_3_0.rst),
and SC30 reads the flow's. The per-macro lines take the slack unrounded, so g_rmw[2] shows 0.047 and 0.380 ns
where the split above gives 0.046 and 0.379 ns. At 125 MHz every macro needs 0.340 to 0.380 ns of lead,
outside the 0.10 to 0.20 ns window that the clock check holds for 3.0.

The script moves each macro's late arrival by its further lead and takes the slack changes to first order.
The fast session applies the slow leads in full, which overstates the cost there. Worst slack over the four
HIST macros, today and with the macro clocks moved earlier (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - 125 MHz, slow
     - 125 MHz, fast
   * - read setup
     - -0.228 to 0.000
     - +4.823 to +5.010
   * - address setup
     - +6.313 to +6.085
     - +7.005 to +6.777
   * - data setup
     - +6.392 to +6.199
     - +7.102 to +6.901
   * - enable setup
     - +5.746 to +5.544
     - +6.835 to +6.607
   * - clock gate enable setup
     - +5.781 to +5.587
     - +6.893 to +6.665
   * - input hold (worst of address, data, enable)
     - +0.231 to +0.441
     - +0.085 to +0.273
   * - read hold
     - +6.576 to +6.383
     - +2.324 to +2.112

The macro's input setup has more than 5 ns to spare and its input hold gains the lead. Of the 616 HIST macro
input pins, 209 now pass hold cells (129 delay cells and 72 hold buffers, against 224 and 93 on 214 pins in
SC1), and a larger lead would let more of them go. As in SC1, the cost is skew.

.. list-table::
   :header-rows: 1

   * - clk_hist sinks (ns)
     - SC30 slow, skew
     - SC30 slow, latest sink
     - SC30 fast, skew
     - SC1 slow, skew
   * - today
     - 0.485
     - 2.217
     - 0.239
     - 0.221
   * - 125 MHz, macro clocks earlier
     - 0.679
     - 2.217
     - 0.450
     - 0.646
   * - 125 MHz, capture registers later
     - 0.713
     - 2.446
     - 0.465
     - 0.806
   * - registers alone
     - 0.222
     - 2.217
     - 0.212
     - 0.177

With the macro clocks earlier, g_rmw[0]'s macro comes to 1.539 ns against the latest sink at 2.217 ns, a
capture register of g_rmw[2] (``rd_data[25]``), so clk_hist skew is 0.679 ns, 0.079 ns over the 0.6 ns
target. ``make clock-check`` gives 0.477 ns for today's skew on its own extraction, against SC30's 0.485 ns.
Moving the capture registers later instead takes skew to 0.713 ns and their latest arrival to 2.446 ns,
within the 2.7 ns insertion limit, and their onward paths keep +1.345 ns. The specification rules that
choice out (R30-1), and it is worse on skew here as well.

The latest sinks cannot simply come in by 0.079 ns. We read the arrivals at each macro's 32 capture
registers in a session of our own (SC30d, below). Every macro together with its own capture registers spans
more than its lead, since the late and early arrivals at one register differ by about 0.2 ns under the 5%
derates, and the 32 registers arrive at different times.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead for zero slack
     - Capture early, earliest
     - Spread of the 32 early arrivals
     - Capture late, latest
     - Late less early at one register
     - Span with the lead
   * - g_rmw[0]
     - 0.345
     - 1.883
     - 0.106
     - 2.199
     - 0.198 to 0.209
     - 0.660
   * - g_rmw[1]
     - 0.340
     - 1.892
     - 0.093
     - 2.193
     - 0.199 to 0.209
     - 0.641
   * - g_rmw[2]
     - 0.380
     - 1.957
     - 0.049
     - 2.217
     - 0.206 to 0.211
     - 0.640
   * - g_rmw[3]
     - 0.343
     - 1.957
     - 0.045
     - 2.213
     - 0.206 to 0.211
     - 0.599

The span is the latest capture arrival less the macro's clock at the zero-slack lead (ns, slow corner). Three
of the four macros break 0.6 ns against their own capture registers, before any other sink is counted. Moving
those registers earlier does not help, because the lead falls with them and the macro must move as well. Of
the 7,275 clk_hist sinks, 898 arrive later than 2.138 ns (0.6 ns after g_rmw[0]'s macro at its zero-slack
lead), and 112 of them are HIST capture registers.

Why SC30 failed
---------------

The script takes the HIST and PROF reads apart from the report and requires the parts to add up to the slack
within 2 ps. At the fast corner of every grade the HIST parts miss it by exactly 2 ps::

    SCOPING 120 fast: hist split: parts give 5.154 ns against a slack of 5.156 ns
    SCOPING 125 fast: hist split: parts give 4.821 ns against a slack of 4.823 ns
    SCOPING 103 fast: hist split: parts give 6.529 ns against a slack of 6.531 ns
    SPEED SCOPING FAILED

The report prints three decimals, and each of the eight parts is rounded on its own, so their sum can stray
from the slack by up to 4 ps. The report's own columns show it at 125 MHz (8.665 plus 0.059 printed as
8.725). A difference of 2 ps also exceeds the bound of 2 ps in floating point. The slow sessions add up
within 1 ps, and SC1's sessions passed the same check on 2.2's layout.

To confirm this we reran the slow and fast sessions of 120 and 125 MHz from a scratch copy of the script
whose only change is the report at six decimals (SC30d). Every split then adds up within the bound, the worst
paths are the same, and the slacks round to SC30's (+4.822653 and +5.155652 ns at the fast corner, -0.228380
and +0.104621 ns at the slow one). The figures of SC30 therefore stand, and the fault is in the check's
bound, which must allow for the rounding or read the report at more digits.

The bound was then widened to 4.5 ps (3fba3fc), the most that eight parts rounded to 1 ps can stray. The
target's command, rerun on the same layout into build/runs30/scoping_b (SC30b), ends ``SPEED SCOPING DONE``
with exit status 0, and every other line it prints equals SC30's.

SC30d was run outside the make target on the same DEF, SPEF and constraints, into build/sc30d. Besides the
four sessions above it holds two readings at 125 MHz, slow corner: the clock arrival at each HIST macro and
its capture registers' clock pins, with every clk_hist sink's late arrival, and each macro's worst read with
the slew at its clock pin. Its scripts are not in the repository.

Findings
--------

- At 120 MHz SC30 agrees with the flow. The HIST read meets with +0.105 ns, and every other class meets by
  1.30 ns or more at the slow corner.
- At 125 MHz the HIST read misses by 0.228 ns on every read data bit of the four macros. Everything else
  meets, the tracker lane with +0.971 ns as the closest, and every crossing bound keeps +1.554 ns or more. No
  hold check fails, and none depends on the period.
- Each HIST macro would need 0.340 to 0.380 ns of lead, 0.186 to 0.228 ns more than today's 0.151 to
  0.155 ns. That lead takes clk_hist skew to 0.679 ns against the 0.6 ns target, and it lies outside the
  0.10 to 0.20 ns window of 3.0's clock check.
- Bringing the latest clk_hist sinks earlier by about 0.08 ns does not close it alone. Three macros span 0.640
  to 0.660 ns against their own capture registers at that lead. A tree for 125 MHz on these memories would
  need each macro's 32 capture registers within about 0.01 ns (g_rmw[2]) to 0.06 ns of each other, as well
  as the other sinks later than 2.138 ns brought in, and it would have no margin left.
- Moving the capture registers later costs 0.713 ns of skew and 2.446 ns of insertion, and the specification
  rules it out.
- Faster HIST memories are the remedy that SC30 supports. At today's leads the slow-corner clock-to-output
  must fall by 0.228 ns, to 7.620 ns with the late derate (7.26 ns before it, about 3% faster), and skew then
  stays at 0.485 ns. Driving g_rmw[2] and g_rmw[3]'s clock pins through a buffer, as g_rmw[0] and g_rmw[1]
  are, would give back about 0.03 ns of it.
- The uncertainty stays at the locked 0.292 ns, which is 3.65% of 8.0 ns. The locked limits act as floors, so
  it is no lever.

Not checked
-----------

- Parasitics at sign-off's corners. SC30 reads the flow's extraction, one model for both corners, where
  sign-off extracts maximum RC at the slow corner and minimum at the fast one. Sign-off's own figures for this
  layout were not available to compare.
- Pulse width, slew, capacitance and fanout at 125 MHz, and the port budgets, which stay the specification's
  4.3, 6.0 and 10 ns whatever the period.
- Power at 125 MHz. runs/power_3_0.rst gives the workload at 120/90/50 MHz.
- Shift mode, which keeps its 25 MHz.
- A netlist synthesized, placed and repaired for 8.0 ns. Every figure is 3.0's layout, built for 8.333 ns.
- The lead as built for 125 MHz. The figures move arrival times, and a tree built for the lead changes the
  reconvergence credit, the slews and the fast corner's share of the lead.
- The bench at 125/90/50 MHz, which is recorded in runs/bench_trial_3_0.rst (30 of 30 runs pass at 103/75/50
  and 125/90/50 MHz).
