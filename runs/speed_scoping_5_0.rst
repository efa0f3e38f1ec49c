Speed grade scoping of release 5.0
==================================

Release 5.0 is 4.0's design at clk_hist 125 MHz in the outline of the specification's 53 % starting
utilization, with a new floorplan, clock tree and routing. We timed its release layout, S50b, at the next grade
up, clk_hist 133 MHz (7.5 ns) with clk_ro at 100 MHz (10.0 ns), as SC40b did for S40b, with the 125 MHz grade
first and 3.0's 120 MHz for reference. Nothing in the layout or the netlist was changed, so the figures show
where 5.0 as built stands at 133 MHz. They are recorded here and are not signed off.

At 133 MHz the HIST read misses by 0.080 ns on 51 read data bits of six of the eight macros, where SC40b
missed by 0.075 ns on 15 bits of four. Every other class meets, the readout's tready with +0.447 ns and the
tracker lane with +0.613 ns as the closest. At 125 MHz the read keeps +0.420 ns against SC40b's +0.425 ns.

Run SC50b
---------

SC50b is ``scripts/speed_scoping.tcl`` of 6b0f2fa on S50b's final DEF (27bc4aa896d74b2e...) and the SPEF of
its views, with constraints/func.sdc (8aa92a6a...), the locked uncertainties and 5 % derates. In a copy of
S50b's build folder the target's prerequisite would have started the layout again from synthesis (its dry
run lists it), so we ran the command of ``make speed-scoping`` directly::

    SCOPING_DIR=build/sc50b DEF=$S50B/final.def SPEF_DIR=$S50B/views \
      openroad -no_init -exit scripts/speed_scoping.tcl

The six sessions took about 3 minutes on 4 threads, and each ended with its ``done`` line. Their only warning
is the timer's note that it found no common period between the clocks. The run ended ``SPEED SCOPING DONE``
with exit status 0, and the HIST read split of every session adds up within the script's bound. SC40b's
figures below are from its own summary (layout 87b0c65f..., S40b's). From SC50b::

  SCOPING 125 slow clk_hist setup    0.420  hold    0.207
  SCOPING 133 slow clk_hist setup   -0.080  hold    0.207
  SCOPING 133 slow clk_hist 51 failing setup endpoints, -1.094 ns in sum
  SCOPING 133 slow hist macros need at most 0.080 ns more lead
  SCOPING 133 slow clk_hist skew 0.556 ns (macros earlier by their shortfall)

At 4.0's periods SC50b gives clk_hist setup +0.420 ns at the slow corner, against sign-off's +0.422 ns on
S50b, and fast hold +0.074 ns in func mode.

Worst slack per clock
---------------------

Setup counts output ports, and the crossing column is the worst set_max_delay bound into the clock. Hold does
not depend on the period and is given once. Recovery keeps 1.801 ns or more and removal 0.108 ns or more at
every grade and corner (SC40b: 1.663 and 0.106 ns). Slack in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Grade
     - Setup, slow
     - Setup, fast
     - Crossing, slow
     - Hold, slow / fast
     - Failing endpoints, slow
     - SC40b setup, slow
   * - clk_hist
     - 125
     - +0.420
     - +2.653
     - +2.267
     - +0.207 / +0.074
     - 0
     - +0.425
   * - clk_hist
     - 133
     - -0.080
     - +2.153
     - +1.767
     -
     - 51 (-1.094 ns in sum)
     - -0.075 (15, -0.417 ns)
   * - clk_hist
     - 120
     - +0.753
     - +2.986
     - +2.600
     -
     - 0
     - +0.758
   * - clk_ro
     - 125, 120
     - +1.558
     - +3.412
     - +4.654, +4.987
     - +0.329 / +0.100
     - 0
     - +1.595
   * - clk_ro
     - 133
     - +0.447
     - +2.301
     - +4.154
     -
     - 0
     - +0.484
   * - clk_ahb
     - 125, 133, 120
     - +7.094
     - +8.449
     - +7.136, +6.636, +7.469
     - +0.324 / +0.105
     - 0
     - +7.046

The 51 failing endpoints at 133 MHz are all in ``u_hist_path.g_rmw[*]``, on the read data of six macros
(below). clk_ro at 100 MHz keeps +0.447 ns on the tready input, whose 6.0 ns input delay is the
specification's budget.

Worst paths by class
--------------------

Setup slack at the slow corner for each grade, SC40b's at 125 and 133 MHz, and SC50b's hold, all in ns. Every
class meets setup at the fast corner by 2.1 ns or more at every grade.

.. list-table::
   :header-rows: 1

   * - Class
     - 125
     - 133
     - 120
     - SC40b, 125
     - SC40b, 133
     - Hold slow / fast
     - Worst path at 133 MHz
   * - HIST read into the RMW capture
     - +0.420
     - -0.080
     - +0.753
     - +0.425
     - -0.075
     - +5.933 / +2.105
     - g_rmw[2] hi A_DOUT[19] to rd_data[19]
   * - PROF read
     - +1.446
     - +0.946
     - +1.779
     - +1.379
     - +0.879
     - +4.921 / +1.720
     - g_lane[0] A_DOUT[6] to held_counts[6]
   * - HIST macro address inputs
     - +6.392
     - +5.892
     - +6.725
     - +6.284
     - +5.784
     - +0.296 / +0.076
     - g_rmw[0] b_addr[7] to lo B_ADDR[7]
   * - HIST macro data and mask inputs
     - +5.958
     - +5.458
     - +6.291
     - +5.999
     - +5.499
     - +0.214 / +0.074
     - g_rmw[2] write_word[6] to lo B_DIN[6]
   * - HIST macro enables
     - +5.411
     - +4.911
     - +5.744
     - +5.505
     - +5.005
     - +0.372 / +0.080
     - g_rmw[3] a_men to lo A_MEN
   * - HIST macro clock gate enables
     - +5.603
     - +5.103
     - +5.936
     - +5.594
     - +5.094
     - +0.985 / +0.328
     - g_rmw[3] a_men to hi u_icg GATE
   * - PROF macro address inputs
     - +5.838
     - +5.338
     - +6.171
     - +6.163
     - +5.663
     - +0.278 / +0.092
     - g_lane[1] port_read_addr[1] to A_ADDR[1]
   * - PROF macro data and mask inputs
     - +6.572
     - +6.072
     - +6.905
     - +6.165
     - +5.665
     - +0.207 / +0.093
     - g_lane[0] port_write_data[19] to B_DIN[19]
   * - PROF macro enables
     - +5.864
     - +5.364
     - +6.197
     - +5.461
     - +4.961
     - +0.351 / +0.101
     - g_lane[1] port_write_en to B_MEN
   * - PROF macro clock gate enables
     - +5.828
     - +5.328
     - +6.161
     - +6.359
     - +5.859
     - +0.719 / +0.269
     - g_lane[1] port_read_en to u_icg GATE
   * - ingress from the fe\_ pins
     - +1.544
     - +1.044
     - +1.877
     - +1.436
     - +0.936
     - +0.298 / +0.084
     - fe_valid to u_ingress.u_data_icg GATE
   * - readout stream outputs
     - +3.599
     - +2.488
     - +3.599
     - +3.825
     - +2.714
     - +0.503 / +0.179
     - ro_tlast register to its port
   * - readout stream tready
     - +1.558
     - +0.447
     - +1.558
     - +1.595
     - +0.484
     - +0.570 / +0.199
     - ro_tready to ro_tdata[60] register
   * - column path logic
     - +1.135
     - +0.635
     - +1.468
     - +1.082
     - +0.582
     - +0.308 / +0.082
     - u_shift.fine_rows[20] to u_first.fp_bin[3]
   * - tracker logic
     - +1.113
     - +0.613
     - +1.446
     - +1.047
     - +0.547
     - +0.296 / +0.082
     - g_lane[2] held_counts[1] to port_write_en

Against SC40b the column path, the tracker lane, the ingress and the PROF read gain 0.05 to 0.11 ns, and the
readout outputs lose 0.23 ns. The ro\_ pins moved 16 to 32 um along the longer south edge, and that path was
not traced. After the
HIST read, the tready input (+0.447 ns), the tracker lane (+0.613 ns) and the column path (+0.635 ns) are the
next limits at 133 MHz, so the grade after 133 MHz is near 145 MHz by the logic's slack alone.

HIST read
---------

The worst read at the slow corner, taken apart from the paths report, against SC40b's. Only the period and
the slack change between grades.

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - g_rmw[2] hi, SC50b
     - g_rmw[3] hi, SC40b
   * - clock latency at the macro
     - 1.805
     - 1.977
   * - clock latency at the capture register
     - 1.962
     - 2.144
   * - macro clock-to-output
     - 6.960
     - 6.942
   * - read selection and wire to the capture pin
     - 0.251
     - 0.276
   * - setup of the capture register
     - 0.317
     - 0.318
   * - uncertainty
     - 0.292
     - 0.292
   * - reconvergence credit
     - 0.084
     - 0.086
   * - slack at 125, 133, 120 MHz
     - +0.420, -0.080, +0.753
     - +0.425, -0.075, +0.758
   * - lead on this path, and for zero slack at 133 MHz
     - 0.157, 0.237
     - 0.167, 0.242

The whole read is clocked 0.17 to 0.18 ns earlier than in 4.0 at both ends, with the shorter insertion, so its slack is
4.0's within 5 ps. The read selection costs 0.025 ns less.

Each macro's read at the slow corner, with the lead as the scoping script measures it. The clock check holds
bank 0 (g_rmw[0] and g_rmw[1]) to 0.00-0.20 ns and bank 1 (g_rmw[2] and g_rmw[3]) to 0.00-0.17 ns on its own
measure, which gives 0.074 to 0.151 and 0.120 to 0.133 ns on S50b, so a comparison with the windows is
approximate to about 0.03 ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead today
     - Read at 125 MHz
     - Read at 133 MHz
     - Lead for zero slack at 133 MHz
     - SC40b, read at 133 MHz
   * - g_rmw[0] hi
     - 0.090
     - +0.452
     - -0.048
     - 0.139
     - +0.018
   * - g_rmw[0] lo
     - 0.124
     - +0.468
     - -0.032
     - 0.156
     - +0.021
   * - g_rmw[1] hi
     - 0.173
     - +0.507
     - +0.007
     - 0.166
     - -0.050
   * - g_rmw[1] lo
     - 0.176
     - +0.509
     - +0.009
     - 0.167
     - -0.008
   * - g_rmw[2] hi
     - 0.133
     - +0.420
     - -0.080
     - 0.214
     - -0.020
   * - g_rmw[2] lo
     - 0.149
     - +0.447
     - -0.053
     - 0.202
     - -0.046
   * - g_rmw[3] hi
     - 0.137
     - +0.472
     - -0.028
     - 0.165
     - -0.075
   * - g_rmw[3] lo
     - 0.143
     - +0.464
     - -0.036
     - 0.179
     - +0.014

5.0's reads lie between +0.420 and +0.509 ns at 125 MHz, 4.0's between +0.425 and +0.521 ns, so at 133 MHz
more of 5.0's macros fall just under zero. Bank 0 would close with leads of at most 0.167 ns, inside its
window. Bank 1 needs 0.165 to 0.214 ns, above its 0.17 ns window on three of its four macros. With every macro
clock moved earlier by its shortfall, clk_hist skew at the slow corner goes from 0.534 to 0.556 ns:

.. list-table::
   :header-rows: 1

   * - clk_hist sinks (ns)
     - SC50b slow, skew
     - SC50b slow, latest sink
     - SC50b fast, skew
     - SC40b slow, skew
   * - today
     - 0.534
     - 2.281
     - 0.233
     - 0.562
   * - 133 MHz, macro clocks earlier
     - 0.556
     - 2.281
     - 0.275
     - 0.562
   * - registers alone
     - 0.236
     - 2.281
     - 0.199
     - 0.376

The latest sink is ``g_rmw[1].u_rmw.older_word[0]`` and the earliest today the g_rmw[1] lo macro (the clock
check, on its own measure, gives S50b 0.507 ns). The registers alone now span 0.236 ns against 0.376 ns in
4.0, so on 5.0's tree the macro leads set the skew, and 133 MHz by lead alone would take skew to 0.556 ns,
inside the specification's 0.6 ns but over the aim of 0.55 ns, with bank 1's leads outside the window that
the 125 MHz budget gave it.

Findings
--------

- At 125 MHz SC50b agrees with sign-off within 2 ps at the slow corner. The HIST read meets with +0.420 ns,
  4.0's figure within 5 ps, and every other class meets by 1.11 ns or more.
- At 133 MHz with clk_ro at 100 MHz the HIST read misses by 0.028 to 0.080 ns on six macros, 51 read data
  bits. Everything else meets, the tready input with +0.447 ns, the tracker lane with +0.613 ns and the column
  path with +0.635 ns as the closest, and every crossing bound keeps +1.767 ns or more.
- Leads of 0.139 to 0.214 ns would close the read, with skew at 0.556 ns. That is within the 0.6 ns limit, but
  it breaks the 0.55 ns aim and bank 1's 0.17 ns window, so 133 MHz on this layout wants a new lead budget or
  a faster read selection, and a netlist built for 7.5 ns.

Not checked
-----------

- Parasitics at sign-off's corners. SC50b reads the views' extraction for both corners.
- Pulse width, slew, capacitance and fanout at 133 MHz, and the port budgets, which stay the specification's
  4.3, 6.0 and 10 ns whatever the period.
- Power and the bench at 133/100 MHz, and the readout's frame fit at 100 MHz.
- Shift mode, which keeps its 25 MHz.
- A netlist synthesized, placed and repaired for 7.5 ns. Every figure is S50b's layout, built for 8.0 ns.
- The 51 failing endpoints by macro. The script counts them by unit only.
- The hand-off checks (sdc-check, model-check, lef-compare) on these views, which are not part of this run.
