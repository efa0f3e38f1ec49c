Speed grade scoping of release 4.0
==================================

Release 4.0 runs clk_hist at 125 MHz with eight HIST 512x32 macros, two per logical memory behind a
registered read selection, and the clock lead of 3.0 on each of the eight. We timed its routed layout at
the next grade up, clk_hist 133 MHz (7.5 ns) with clk_ro at 100 MHz (10.0 ns), because 24-shot frames at
133 MHz (11.52 us) no longer fit the readout at 90 MHz. The 125 MHz grade comes first and 3.0's 120 MHz
is given for reference. Nothing in the layout or the netlist was changed, so the figures show where 4.0
as built stands at 133 MHz. They are recorded here and are not signed off.


SC40 below was run on S40a's layout. The release layout is S40b's (runs/layout_4_0.rst), whose tree and ECO
stages changed to bring clk_hist skew under 0.6 ns. SC40b is the same make speed-scoping on S40b's layout
(final DEF 87b0c65f..., the views' SPEF), outside sign-off, and ended SPEED SCOPING DONE. Slow corner, setup
slack by class in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 125 MHz (4.0)
     - 133 MHz, clk_ro 100 MHz
     - 120 MHz
   * - hist_read
     - +0.425
     - -0.075 (15 endpoints, -0.417 ns in sum)
     - +0.758
   * - prof_read
     - +1.379
     - +0.879
     -
   * - ingress
     - +1.436
     - +0.936
     -
   * - readout_ready
     - +1.595
     - +0.484
     - +1.595
   * - column_logic
     - +1.082
     - +0.582
     -
   * - tracker_logic
     - +1.047
     - +0.547
     -
   * - clk_hist skew, slow (registers alone)
     - 0.562 (0.376)
     - 0.562 (0.376)
     -

The HIST read splits at 125 MHz into a macro latency of 1.977 ns, a capture latency of 2.144 ns, clock to
output 6.942 ns, 0.276 ns of read selection and wire, 0.318 ns of setup, 0.292 ns of uncertainty and a
0.086 ns reconvergence credit. At 133 MHz the read needs up to 0.075 ns more lead; with the leads now at 0.12 to
0.19 ns by the scoping script's own measure, the clock check's 0.20 ns window and the 0.6 ns skew target leave
no room for it, so 133 MHz wants a faster read selection or an earlier southern-channel tree, not more lead.

Run SC40
--------

SC40 ran the command of ``make speed-scoping`` on a copy of the first 4.0 layout (flow of c335f05, final
DEF 0a36315b..., the layout of S40a) and of its views, with the script of a229519::

    make speed-scoping BUILD=build/h5_main40 SCOPING_DIR=build/h5_runs/scoping \
      -o build/h5_main40/views/magelang_scr.lef

The SPEF is the flow's single extraction (bd25a92c...), which the slow and fast sessions both read, and
the constraints are constraints/func.sdc (8aa92a6a...) with the locked uncertainties and 5% derates. The
six sessions took about 3 minutes on 4 threads, and each ended with its ``done`` line. The sessions' only
warning is the timer's note that it found no common period between the clocks. The run ends
``SPEED SCOPING DONE`` with exit status 0. The HIST read split of every session adds up within the
script's bound.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_hist
     - clk_ro
     - clk_ahb
   * - 125 (release 4.0)
     - 8.0 ns
     - 11.111 ns
     - 20 ns
   * - 133
     - 7.5 ns
     - 10.0 ns
     - 20 ns
   * - 120 (release 3.0)
     - 8.333 ns
     - 11.111 ns
     - 20 ns

At 4.0's periods SC40 gives clk_hist setup +0.465 ns and hold +0.200 ns at the slow corner, and +2.589 and
+0.078 ns at the fast one. The router's own timing after the ECO stage of the same build gave +0.460,
+0.200, +2.606 and +0.078 ns. The router times both corners in one session, which the script avoids.

Worst slack per clock
---------------------

Setup counts output ports, and the crossing column is the worst set_max_delay bound into the clock. Hold
does not depend on the period and is given once. Recovery keeps 1.258 ns or more and removal 0.103 ns or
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
     - 125
     - +0.465
     - +2.589
     - +2.019
     - +0.200 / +0.078
     - 0
   * - clk_hist
     - 133
     - -0.035
     - +2.089
     - +1.519
     -
     - 18 (-0.367 ns in sum)
   * - clk_hist
     - 120
     - +0.798
     - +2.922
     - +2.352
     -
     - 0
   * - clk_ro
     - 125, 120
     - +1.957
     - +3.575
     - +3.905, +4.238
     - +0.341 / +0.101
     - 0
   * - clk_ro
     - 133
     - +0.846
     - +2.464
     - +3.405
     -
     - 0
   * - clk_ahb
     - 125, 133, 120
     - +7.030
     - +8.410
     - +7.144, +6.644, +7.477
     - +0.340 / +0.111
     - 0

Slack is in ns. The 18 failing endpoints at 133 MHz are all in ``u_hist_path.g_rmw[*]`` and come from the
reads of three macros (below). clk_ro at 100 MHz keeps +0.846 ns on the tready input, whose 6.0 ns input
delay is the specification's budget.

Worst paths by class
--------------------

Setup slack at the slow corner for each grade, SC30's figure at 125 MHz on 3.0's layout, the placed trial
of 4.0 at 125 MHz with ideal clocks (``make place-classes``), and hold, all in ns. Every class meets setup at
the fast corner by 2.0 ns or more at every grade.

.. list-table::
   :header-rows: 1

   * - Class
     - 125
     - 133
     - 120
     - SC30 at 125
     - Placed, 125
     - Hold slow / fast
     - Worst path at 133 MHz
   * - HIST read into the RMW capture
     - +0.465
     - -0.035
     - +0.798
     - -0.228
     - +0.197
     - +5.717 / +1.902
     - g_rmw[0] lo A_DOUT[6] to rd_data[6]
   * - PROF read
     - +1.370
     - +0.870
     - +1.703
     - +1.258
     - +0.962
     - +4.637 / +1.579
     - g_lane[2] A_DOUT[29] to held_counts[29]
   * - HIST macro address inputs
     - +5.710
     - +5.210
     - +6.043
     - +6.313
     - +6.675
     - +0.296 / +0.111
     - g_rmw[0] b_addr[8] to lo B_ADDR[8]
   * - HIST macro data and mask inputs
     - +5.989
     - +5.489
     - +6.322
     - +6.392
     - +7.205
     - +0.200 / +0.090
     - g_rmw[0] write_word[3] to hi B_DIN[3]
   * - HIST macro enables
     - +5.381
     - +4.881
     - +5.714
     - +5.746
     - +5.754
     - +0.364 / +0.123
     - g_rmw[0] a_men to lo A_MEN
   * - HIST macro clock gate enables
     - +5.640
     - +5.140
     - +5.973
     - +5.781
     - +6.822
     - +0.958 / +0.220
     - g_rmw[3] b_addr[9] to lo u_icg GATE
   * - PROF macro address inputs
     - +6.079
     - +5.579
     - +6.412
     - +4.970
     - +5.085
     - +0.265 / +0.083
     - g_lane[1] port_read_addr[0] to A_ADDR[0]
   * - PROF macro data and mask inputs
     - +6.251
     - +5.751
     - +6.584
     - +6.541
     - +6.972
     - +0.220 / +0.090
     - g_lane[0] port_write_data[31] to B_DIN[31]
   * - PROF macro enables
     - +5.711
     - +5.211
     - +6.044
     - +5.859
     - +6.254
     - +0.501 / +0.137
     - g_lane[0] port_write_en to B_MEN
   * - PROF macro clock gate enables
     - +6.338
     - +5.838
     - +6.671
     - +6.326
     - +6.704
     - +0.702 / +0.204
     - g_lane[0] port_write_en to u_icg GATE
   * - ingress from the fe\_ pins
     - +1.427
     - +0.927
     - +1.760
     - +1.386
     - +1.729
     - +0.326 / +0.099
     - fe_valid to u_ingress.u_data_icg GATE
   * - readout stream outputs
     - +3.760
     - +2.649
     - +3.760
     - +3.696
     - +3.640
     - +0.499 / +0.175
     - ro_tlast register to its port
   * - readout stream tready
     - +1.957
     - +0.846
     - +1.957
     - +1.953
     - +1.908
     - +0.470 / +0.158
     - ro_tready to ro_tdata[5] register
   * - column path logic
     - +0.995
     - +0.495
     - +1.328
     - +1.266
     - +1.208
     - +0.307 / +0.079
     - u_ctrl.shots_left[0] to u_ctrl.hdr_quiet[1]
   * - tracker logic
     - +1.014
     - +0.514
     - +1.347
     - +0.971
     - +0.953
     - +0.312 / +0.080
     - g_lane[1] held_counts[1] to port_write_en

After the HIST read, the column path logic (+0.495 ns) and the tracker lane (+0.514 ns) are the next limits
at 133 MHz, both about 0.5 ns from a miss, so the grade after 133 MHz is near 142 MHz by their slack alone.
The column path's worst path is 0.27 ns worse than in SC30 at the same period. We did not trace it. The
path files of SC40 (``<grade>.<corner>.paths.rpt``) hold the full report of every class.

HIST read
---------

The worst read of each macro class at the slow corner, taken apart from the paths report. Only the period
and the slack change between grades.

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - HIST, g_rmw[0] lo, SC40
     - HIST, g_rmw[2], SC30
     - PROF, g_lane[2], SC40
   * - clock latency at the macro
     - 1.886
     - 1.806
     - 2.317
   * - clock latency at the capture register
     - 2.010
     - 1.957
     - 1.985
   * - macro clock-to-output
     - 6.948
     - 7.848
     - 5.581
   * - wire and cells to the capture pin
     - 0.183
     - 0.000
     - 0.177
   * - setup of the capture register
     - 0.320
     - 0.326
     - 0.332
   * - uncertainty
     - 0.292
     - 0.292
     - 0.292
   * - reconvergence credit
     - 0.084
     - 0.087
     - 0.084
   * - slack at 125, 133, 120 MHz
     - +0.465, -0.035, +0.798
     - -0.228 at 125
     - +1.370, +0.870, +1.703
   * - lead for zero slack at 125, 133 MHz
     - -0.341, +0.159
     - 0.379 at 125
     - -1.702, -1.202

The 512x32 macro's clock-to-output is 0.900 ns shorter than the 1024x32's, and the read selection costs
0.183 ns from A_DOUT to the capture pin, a little under the 0.2 to 0.3 ns that the plan allowed. The read
takes 7.659 ns with the capture register's setup and the uncertainty less the credit, so at 7.5 ns this
macro's clock must lead its capture registers by 0.159 ns.

Each macro's read at 133 MHz, with the lead as the clock check measures it:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead today
     - Read setup at 125 MHz
     - Read setup at 133 MHz
     - Lead for zero slack at 133 MHz
   * - g_rmw[0] lo
     - 0.124
     - +0.465
     - -0.035
     - 0.159
   * - g_rmw[0] hi
     - 0.133
     - +0.471
     - -0.029
     - 0.162
   * - g_rmw[1] lo
     - 0.172
     - +0.573
     - +0.073
     - 0.099
   * - g_rmw[1] hi
     - 0.174
     - +0.535
     - +0.035
     - 0.139
   * - g_rmw[2] lo
     - 0.120
     - +0.467
     - -0.033
     - 0.153
   * - g_rmw[2] hi
     - 0.129
     - +0.534
     - +0.034
     - 0.096
   * - g_rmw[3] lo
     - 0.111
     - +0.522
     - +0.022
     - 0.090
   * - g_rmw[3] hi
     - 0.166
     - +0.543
     - +0.043
     - 0.123

All in ns at the slow corner, on the flow's extraction. Three macros miss at 133 MHz, by 0.029 to
0.035 ns, and each would close with a lead of 0.153 to 0.162 ns, inside the 0.10 to 0.20 ns window of the
clock check. The lead does not limit 133 MHz. Skew does: with the three macro clocks moved earlier by their
shortfall, clk_hist skew goes from 0.753 to 0.783 ns at the slow corner, and it is already over 0.6 ns
today (runs/clock_lead_4_0.rst).

.. list-table::
   :header-rows: 1

   * - clk_hist sinks (ns)
     - SC40 slow, skew
     - SC40 slow, latest sink
     - SC40 fast, skew
     - SC30 slow, skew
   * - today
     - 0.753
     - 2.631
     - 0.566
     - 0.485
   * - 133 MHz, macro clocks earlier
     - 0.783
     - 2.631
     - 0.566
     - 0.679 (at 125)
   * - registers alone
     - 0.571
     - 2.631
     - 0.566
     - 0.222

The latest sink at the slow corner is ``g_rmw[3].u_rmw.inc_addr[7]`` and the earliest the g_rmw[0] hi
macro. The registers alone already span 0.571 ns against SC30's 0.222 ns. The clock lead record traces it
to the load that the lead taps put on two trunk nets of the tree.

Hand-off checks on the same views
---------------------------------

``make sdc-check``, ``make model-check`` and ``make lef-compare`` ran on the same copy of the views.
model-check passes (periods 8.0, 11.111 and 20.0 ns from the SDC, every port group within its bound in
four placements at both corners), and lef-compare against 3.0's abstract passes (outline 2364.0 x
1697.22 um, 636 pins, 766 shapes equal). sdc-check fails on one line::

  SDC func  slow setup +0.465 ns  hold +0.200 ns  router +0.460 / +0.200 ns  FAIL, 0.005 ns apart

The plain timer gives +0.4651 ns, and the router's views log prints +0.460 ns to 1 ps only, so the two are
4.6 to 5.6 ps apart against the check's 5 ps. The other three lines agree within 1 ps. The worst path is
the HIST read through the new read selection. We did not find which of the two timers is nearer sign-off,
and the check's bound was left as it is.

Findings
--------

- At 125 MHz SC40 agrees with the flow within 5 ps at the slow corner. The HIST read meets with +0.465 ns,
  and every other class meets by 0.99 ns or more.
- At 133 MHz with clk_ro at 100 MHz the HIST read misses by 0.035 ns on 18 read data bits of g_rmw[0] and
  g_rmw[2]. Everything else meets, the column path logic with +0.495 ns and the tracker lane with
  +0.514 ns as the closest, clk_ro with +0.846 ns, and every crossing bound keeps +1.519 ns or more.
- A lead of at most 0.162 ns on each macro would close the read at 133 MHz, inside the clock check's
  window. The limit is clk_hist skew, which is over 0.6 ns on 4.0 as built.
- The memory split did what the plan expected at the read: 0.900 ns of clock-to-output gained and
  0.183 ns spent on the selection.

Not checked
-----------

- Parasitics at sign-off's corners. SC40 reads the flow's extraction for both corners.
- Pulse width, slew, capacitance and fanout at 133 MHz, and the port budgets, which stay the
  specification's 4.3, 6.0 and 10 ns whatever the period.
- Power and the bench at 133/100 MHz, and the readout's frame fit at 100 MHz.
- Shift mode, which keeps its 25 MHz.
- A netlist synthesized, placed and repaired for 7.5 ns. Every figure is 4.0's layout, built for 8.0 ns.
- The column path's 0.27 ns loss against SC30.
