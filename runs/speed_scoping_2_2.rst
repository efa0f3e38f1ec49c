Speed grade scoping of release 2.2
==================================

The next speed grade runs clk_hist at 120 or 125 MHz and clk_ro at 90 MHz, with clk_ahb at 50 MHz as today.
We timed release 2.2's routed layout at those periods to find what stands in the way. Nothing was changed in
the layout or the netlist, so the figures show where 2.2 as built would fail. They are recorded here and are
not signed off.

Run SC1
-------

``make speed-scoping`` runs scripts/speed_scoping.tcl on the final DEF and the flow's SPEF of the build. Each
grade and corner is timed in an openroad session of its own, since the timer mixes corners that are loaded
together. The functional constraints are read after hist_period, ro_period and ahb_period are set, so every
crossing bound follows the trial period. The uncertainties (0.292, 0.400 and 0.600 ns setup, 0.050 ns hold)
and the 5% derates are the locked ones. A third grade at today's periods ties the session to the sign-off
figures of the same layout.

SC1 ran the target's command at f7ab18d on a copy of the layout that sign-off S22b passed (final DEF
13d30b7a..., SPEF 9a232f48... for both corners) into build/h2s/r22/speed_scoping, in about 3 minutes on 4
threads. The session log shows no warning beyond the timer's note that it found no common period between
clocks, which it also gives at today's periods.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_hist
     - clk_ro
     - clk_ahb
   * - 103 (today)
     - 9.708 ns
     - 13.333 ns
     - 20 ns
   * - 120
     - 8.333 ns
     - 11.111 ns
     - 20 ns
   * - 125
     - 8.0 ns
     - 11.111 ns
     - 20 ns

At today's periods SC1 gives clk_hist setup +1.100 ns and hold +0.198 ns at the slow corner, and +4.306 and
+0.080 ns at the fast one. The router's own timing of the views gave +1.099, +0.198, +4.305 and +0.080 ns,
and S22b gave +1.089 ns setup and +0.049 ns hold over both modes on its own extraction.

Worst slack per clock
---------------------

Setup counts output ports, and the crossing column is the worst set_max_delay bound into the clock. Hold
does not depend on the period, so it is given once. Recovery keeps 1.89 ns or more and removal 0.108 ns or
more at every grade and corner.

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
     - 103
     - +1.100
     - +4.306
     - +3.590
     - +0.198 / +0.080
     - 0
   * - clk_hist
     - 120
     - -0.275
     - +2.931
     - +2.215
     -
     - 129 (-16.90 ns in sum)
   * - clk_hist
     - 125
     - -0.608
     - +2.598
     - +1.882
     -
     - 131 (-60.03 ns in sum)
   * - clk_ro
     - 103
     - +3.353
     - +5.472
     - +6.101
     - +0.330 / +0.097
     - 0
   * - clk_ro
     - 120, 125
     - +1.131
     - +3.250
     - +4.726, +4.393
     -
     - 0
   * - clk_ahb
     - 103
     - +7.065
     - +8.436
     - +8.887
     - +0.327 / +0.105
     - 0
   * - clk_ahb
     - 120, 125
     - +7.065
     - +8.436
     - +7.512, +7.179
     -
     - 0

Slack is in ns. Of the failing clk_hist endpoints, 128 are the read data registers of the four histogram
macros (``u_hist_path.g_rmw[*].u_rmw.rd_data``, every bit) at both grades. The others are the write enables
of the profile lanes, one at 120 MHz and three at 125 MHz. No hold check fails at any grade.

Worst paths by class
--------------------

Setup slack at the slow corner for each grade, and hold at 125 MHz, all in ns. Every class meets setup at
the fast corner by 2.5 ns or more.

.. list-table::
   :header-rows: 1

   * - Class
     - 103
     - 120
     - 125
     - Hold slow / fast
     - Worst path at 125 MHz
   * - HIST read into the RMW capture
     - +1.100
     - -0.275
     - -0.608
     - +6.988 / +2.505
     - g_rmw[1] macro A_DOUT[31] to rd_data[31]
   * - PROF read
     - +2.475
     - +1.100
     - +0.767
     - +4.952 / +1.760
     - g_lane[2] macro A_DOUT[24] to held_counts[24]
   * - HIST macro address inputs
     - +8.017
     - +6.642
     - +6.309
     - +0.223 / +0.080
     - g_rmw[1] b_addr[5] to B_ADDR[5]
   * - HIST macro data and mask inputs
     - +8.089
     - +6.714
     - +6.381
     - +0.223 / +0.081
     - g_rmw[1] write_word[27] to B_DIN[27]
   * - HIST macro enables
     - +7.601
     - +6.226
     - +5.893
     - +0.340 / +0.110
     - g_rmw[0] a_men to A_MEN
   * - HIST macro clock gate enables
     - +7.874
     - +6.499
     - +6.166
     - +0.750 / +0.296
     - g_rmw[3] a_men to u_icg GATE
   * - PROF macro address inputs
     - +7.550
     - +6.175
     - +5.842
     - +0.317 / +0.105
     - g_lane[1] port_read_addr[1] to A_ADDR[1]
   * - PROF macro data and mask inputs
     - +8.173
     - +6.798
     - +6.465
     - +0.198 / +0.094
     - g_lane[1] port_write_data[24] to B_DIN[24]
   * - PROF macro enables
     - +7.407
     - +6.032
     - +5.699
     - +0.409 / +0.132
     - g_lane[1] port_write_en to B_MEN
   * - PROF macro clock gate enables
     - +7.953
     - +6.578
     - +6.245
     - +0.555 / +0.199
     - g_lane[0] port_write_en to u_icg GATE
   * - ingress from the fe\_ pins
     - +3.163
     - +1.788
     - +1.455
     - +0.310 / +0.103
     - fe_valid to u_ingress.u_data_icg GATE
   * - readout stream outputs
     - +5.825
     - +3.603
     - +3.603
     - +0.503 / +0.169
     - ro_tdata[24] register to its port
   * - readout stream tready
     - +3.353
     - +1.131
     - +1.131
     - +0.530 / +0.185
     - ro_tready to ro_tdata[61] register
   * - column path logic
     - +2.417
     - +1.042
     - +0.709
     - +0.292 / +0.080
     - u_ctrl.shots_left[2] to u_ctrl.hdr_quiet[1]
   * - tracker logic
     - +1.234
     - -0.141
     - -0.474
     - +0.306 / +0.081
     - g_lane[1] held_leak[10] to port_write_en

The tracker path is the lane's leak and add of its four 8-bit counts (a shift by held_leak per row),
compared with the old word to decide the write-back. It is 37 cells deep, and the same logic also
limits the PROF read's onward paths (-0.397 ns from g_lane[1]'s held_counts at 125 MHz). It was synthesized
and repaired for 9.708 ns, so a netlist built for the trial period may restructure it, and this run does not
show what that would give.

The path files of SC1 (``<grade>.<corner>.paths.rpt``) hold the full report of every class.

Macro read paths
----------------

The worst read of each macro class at the slow corner, taken apart. Only the period and the slack change
between grades. The clock-to-output includes the 5% late derate (7.447 and 5.303 ns before it). The capture
latency is the early one, with the 5% early derate.

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - HIST, g_rmw[1]
     - PROF, g_lane[2]
   * - clock latency at the macro
     - 2.115
     - 2.110
   * - clock latency at the capture register
     - 1.855
     - 1.910
   * - macro clock-to-output
     - 7.819
     - 5.568
   * - wire and cells to the capture pin
     - 0.000
     - 0.721
   * - setup of the capture register
     - 0.320
     - 0.536
   * - uncertainty
     - 0.292
     - 0.292
   * - reconvergence credit
     - 0.083
     - 0.083
   * - slack at 103, 120, 125 MHz
     - +1.100, -0.275, -0.608
     - +2.475, +1.100, +0.767
   * - lead of the macro clock over the capture clock for zero slack at 120, 125 MHz
     - 0.015, 0.348
     - -1.300, -0.967

The HIST macro's clock-to-output, setup and uncertainty less the credit take 8.348 ns, more than the 8.0 ns
period at 125 MHz and just more than 8.333 ns at 120 MHz. The macro clock must therefore lead its capture
registers by 0.348 ns at 125 MHz and by 0.015 ns at 120 MHz, whatever the tree. On this path it lags them by
0.260 ns today. The PROF read meets both grades without a lead. Its wire part is one repair buffer on the
read data (rebuffer3354, sg13g2_buf_1, 0.678 ns), which sizing would shorten.

Lead and what it costs
----------------------

Each HIST macro needs its own shortfall as lead. We weighed two ways to get it: the macro's clock moved
earlier, or its 32 capture registers' clock moved later. The figures below move the late arrivals by the lead
and take the slack changes to first order. The fast corner takes the slow leads in full, which overstates the
hold cost there, because a lead made of tree delay shrinks with the insertion delay (about half at the fast
corner).

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock at the macro, slow
     - Lead at 120 MHz
     - Lead at 125 MHz
   * - u_hist_path.g_rmw[0]
     - 2.083
     - 0.236
     - 0.569
   * - u_hist_path.g_rmw[1]
     - 2.115
     - 0.275
     - 0.608
   * - u_hist_path.g_rmw[2]
     - 1.931
     - 0.067
     - 0.400
   * - u_hist_path.g_rmw[3]
     - 1.932
     - 0.058
     - 0.391

Worst slack over the four HIST macros, today and with the macro clocks moved earlier by their leads (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - 120 MHz, slow
     - 125 MHz, slow
     - 125 MHz, fast
   * - address setup
     - +6.642 to +6.367
     - +6.309 to +5.701
     - +7.093 to +6.485
   * - data setup
     - +6.714 to +6.439
     - +6.381 to +5.773
     - +7.106 to +6.498
   * - enable setup
     - +6.226 to +5.988
     - +5.893 to +5.322
     - +6.885 to +6.316
   * - clock gate enable setup
     - +6.499 to +6.369
     - +6.166 to +5.703
     - +7.060 to +6.572
   * - input hold (worst of address, data, enable)
     - +0.223 to +0.281
     - +0.223 to +0.614
     - +0.080 to +0.473
   * - read hold
     - +6.988 to +6.715
     - +6.988 to +6.382
     - +2.505 to +1.936

The macro's own input setup has more than 5 ns to spare, so the lead costs it nothing that matters, and the
hold at its inputs gains the lead. The inputs hold today with 0.080 ns at the fast corner through hold cells:
of the 616 HIST macro input pins, 214 have a chain of up to four of them (224 delay cells and 93 hold
buffers in all; PROF: 196 of 600 pins, 261 and 71). A lead would let part of them go. We did not try it.

The cost is skew. The HIST macros are already the earliest clk_hist sinks, so every picosecond of lead adds
to the spread. The registers alone span 0.177 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - clk_hist sinks (ns)
     - Slow, skew
     - Slow, insertion
     - Fast, skew
   * - today
     - 0.221
     - 2.152
     - 0.197
   * - 120 MHz, macro clocks earlier
     - 0.313
     - 2.152
     - 0.310
   * - 120 MHz, capture registers later
     - 0.473
     - 2.404
     - 0.446
   * - 125 MHz, macro clocks earlier
     - 0.646
     - 2.152
     - 0.643
   * - 125 MHz, capture registers later
     - 0.806
     - 2.737
     - 0.779

At 120 MHz the macro clocks can lead within the 0.6 ns skew target with 0.287 ns to spare. At 125 MHz the
lead breaks it by 0.046 ns, since g_rmw[1]'s macro comes to 1.507 ns against the latest register at 2.152 ns
(u_ro_fifo.memory[3].word[42]). The latest registers would have to come in by that much, or the lead shrink.
Moving the capture registers later instead is worse on both counts: their late arrival goes to 2.737 ns,
over the 2.7 ns insertion limit, and what they launch onward keeps +0.536 ns at 125 MHz.

Findings
--------

- At 120 MHz, 2.2 as built fails on two paths. The HIST read misses by 0.275 ns, and a lead of 0.058 to
  0.275 ns per macro, which the skew target allows, recovers it. The tracker's leak-and-add compare misses
  by 0.141 ns and needs logic work, not a clock change.
- At 125 MHz the HIST read misses by 0.608 ns. The lead that recovers it takes the clk_hist skew to 0.646 ns
  against 0.6 ns, and the tracker path misses by 0.474 ns in three lanes.
- PROF reads, the macros' inputs and clock gates, the ingress, the readout stream at 90 MHz, the column path
  logic and every crossing bound meet both grades at both corners. No hold check fails, and none depends
  on the period.
- The uncertainty stays at the locked 0.292 ns. The specification's 3% of the period would be 0.250 ns at
  120 MHz and 0.240 ns at 125 MHz, which gives every clk_hist setup path 0.042 or 0.052 ns back. By
  arithmetic on SC1's figures, not a run, the 125 MHz lead would then take the skew to about 0.593 ns.

Not checked
-----------

- Shift mode, which keeps its 25 MHz.
- A netlist synthesized, placed and repaired for the trial periods. Every figure is 2.2's layout, built for
  9.708 ns.
- The lead as built: the figures move arrival times. A tree built for it changes reconvergence credit,
  slews and the fast corner's share of the lead.
- Parasitics at sign-off's corners. SC1 reads the flow's extraction, one model for both corners, where
  sign-off extracts maximum RC at the slow corner and minimum at the fast one.
- Pulse width, slew, capacitance and fanout at the trial periods, power at the trial clock rates, and the
  port budgets, which stay the specification's 4.3, 6.0 and 10 ns whatever the period.
- The bench at the trial periods, which is recorded in bench_bounds_2_2.rst.

``make speed-scoping`` fails when a session ends early, when the constraints do not take a trial period
(tests/cases/speed_scoping_literal_period.sdc: ``period clk_hist 9.708000 ns, not 8.333 ns``) and when a
class has no timed path (tests/cases/speed_scoping_no_hist_read.sdc: ``no setup path in class hist_read``).
Both were seen to fail on this layout. Negative slack does not fail it.
