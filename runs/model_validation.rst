Hand-off constraints and timing model
=====================================

The block goes to chip integration as four placements, each owning a 64-column stripe. Each placement is
timed at the top from the block's Liberty model, and the block alone from its netlist, SPEF and one SDC per
mode. These views come from ``make views``. The figures below are from the build of commit c817166
(RTL as of 8c3881d) in a build folder of its own, with ``make views sdc-check model-check clock-check``.

Hand-off SDC
------------

The mode constraints place every port delay at the mean clock arrival of the block's registers through the
sign-off command's at_mean_arrival, which a chip team's timer cannot read. Each mode is therefore read once
more on the final layout, with the tree built, both corners' parasitics and propagated clocks, and the timer
writes it back (``write_sdc -no_timestamp -digits 6``). Every port delay then names its reference pin, and
nothing is sourced::

  set_input_delay 0.000000 -clock [get_clocks {clk_hist}] -min -add_delay -reference_pin [get_pins {u_tracker.write_sel[5]$_DFF_PP0_/CLK}] [get_ports {fe_valid}]
  set_output_delay 0.000000 -clock [get_clocks {clk_ro}] -min -add_delay -reference_pin [get_pins {u_ro_fifo.u_write_confirm_sync.stage1$_DFF_PP0_/CLK}] [get_ports {ro_tvalid}]

Both modes take the same reference pins: u_tracker.write_sel[5] (clk_hist),
u_ro_fifo.u_write_confirm_sync.stage1 (clk_ro) and u_ahb_regs.trk_ctrl_stage[19] (clk_ahb). The writer
names the slow library in each set_driving_cell, which a fast-corner session does not have, so the views
drop the library name. The written files carry no comments, so the reason for each timing exception stays
in the mode constraints.

``make sdc-check`` reads each SDC in a plain OpenSTA session with the views alone (netlist, the block's SPEF,
the kit's cell Liberty and the SRAM Liberty at one corner). Any warning or error fails it, and so does a
worst slack more than 5 ps from the router's session on the same layout. It passed with no warning:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, router (ns)
     - Setup, plain session (ns)
     - Hold, router (ns)
     - Hold, plain session (ns)
   * - func
     - slow
     - +1.170
     - +1.171
     - +0.184
     - +0.184
   * - func
     - fast
     - +4.376
     - +4.376
     - +0.080
     - +0.081
   * - shift
     - slow
     - +3.868
     - +3.868
     - +0.298
     - +0.297
   * - shift
     - fast
     - +7.263
     - +7.264
     - +0.080
     - +0.081

The check failed on tests/cases/sdc_missing_port.sdc (``make sdc-check SDC_CASE=...``)::

  case slow: Warning 366: sdc_missing_port.sdc line 5, port 'fe_strobe' not found.
  SDC case  slow FAIL (1 warnings or errors, exit 0)

The first views also had a wrong SPEF. The final database keeps the estimate resistances of setRC.tcl on
its layers, with cuts at a tenth of their resistance, and the views extracted with them. On the build before
8c3881d, func hold at the slow corner read +0.148 ns on that SPEF against +0.175 ns on the ECO stage's
extraction of the same wires. flow/views.tcl now takes the technology LEF's resistances, as the ECO stage
does, and the two agree.

Timing model
------------

tests/cases/four_stripes.v places four copies of the block, each with its own ports and one clock port per
domain feeding all four. ``make model-check`` reads it with the model of one corner per session and a top
SDC derived from the functional hand-off SDC. At the top the clock reaches each placement's pin at 0 ns, so
each port delay gets its reference pin's latency at that corner, read from an ideal edge at the clock pins
as the model is written: added to an input delay, taken from an output delay. Exceptions on inner objects
are left out. The flat block is timed in OpenSTA from its netlist, SPEF and the hand-off SDC. For each port
group and capturing clock the worst setup and hold slack of the two are compared, and a row fails over 1% of
its period or 5 ps, whichever is less (5 ps at these periods). All four placements give the same figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Corner
     - Check
     - Flat slack (ns)
     - Model slack (ns)
     - Difference (ps)
   * - ``fe_`` inputs
     - clk_hist
     - slow
     - setup
     - +3.2724
     - +3.2745
     - +2.1
   * - ``fe_`` inputs
     - clk_hist
     - slow
     - hold
     - +0.3077
     - +0.3116
     - +3.8
   * - ``fe_`` inputs
     - clk_hist
     - fast
     - setup
     - +4.3756
     - +4.3768
     - +1.2
   * - ``fe_`` inputs
     - clk_hist
     - fast
     - hold
     - +0.0977
     - +0.0989
     - +1.2
   * - ro_tready
     - clk_ro
     - slow
     - setup
     - +3.3562
     - +3.3588
     - +2.6
   * - ro_tready
     - clk_ro
     - slow
     - hold
     - +0.3878
     - +0.3911
     - +3.3
   * - ro_tready
     - clk_ro
     - fast
     - setup
     - +5.4762
     - +5.4772
     - +1.0
   * - ro_tready
     - clk_ro
     - fast
     - hold
     - +0.1300
     - +0.1312
     - +1.2
   * - ``ro_`` outputs
     - clk_ro
     - slow
     - setup
     - +5.7133
     - +5.7129
     - -0.4
   * - ``ro_`` outputs
     - clk_ro
     - slow
     - hold
     - +0.4702
     - +0.4703
     - +0.1
   * - ``ro_`` outputs
     - clk_ro
     - fast
     - setup
     - +6.4335
     - +6.4331
     - -0.4
   * - ``ro_`` outputs
     - clk_ro
     - fast
     - hold
     - +0.1686
     - +0.1687
     - +0.1
   * - ``ahb_``, ``ctl_``, ``rst_`` inputs
     - clk_ahb
     - slow
     - setup
     - +7.5661
     - +7.5617
     - -4.4
   * - ``ahb_``, ``ctl_``, ``rst_`` inputs
     - clk_ahb
     - slow
     - hold
     - +0.3352
     - +0.3396
     - +4.4
   * - ``ahb_``, ``ctl_``, ``rst_`` inputs
     - clk_ahb
     - fast
     - setup
     - +8.6480
     - +8.6437
     - -4.3
   * - ``ahb_``, ``ctl_``, ``rst_`` inputs
     - clk_ahb
     - fast
     - hold
     - +0.1076
     - +0.1091
     - +1.5
   * - ``ahb_``, ``ctl_`` outputs
     - clk_ahb
     - slow
     - setup
     - +7.0616
     - +7.0611
     - -0.5
   * - ``ahb_``, ``ctl_`` outputs
     - clk_ahb
     - slow
     - hold
     - +0.3971
     - +0.3970
     - -0.1
   * - ``ahb_``, ``ctl_`` outputs
     - clk_ahb
     - fast
     - setup
     - +8.4338
     - +8.4330
     - -0.8
   * - ``ahb_``, ``ctl_`` outputs
     - clk_ahb
     - fast
     - hold
     - +0.1369
     - +0.1368
     - -0.1
   * - stop requests, rst_hist_n, rst_ro_n
     - clk_ahb
     - slow
     - setup
     - +7.0604
     - +7.0640
     - +3.6
   * - stop requests, rst_hist_n, rst_ro_n
     - clk_ahb
     - slow
     - hold
     - +0.4046
     - +0.4091
     - +4.5
   * - stop requests, rst_hist_n, rst_ro_n
     - clk_ahb
     - fast
     - setup
     - +8.4226
     - +8.4237
     - +1.2
   * - stop requests, rst_hist_n, rst_ro_n
     - clk_ahb
     - fast
     - hold
     - +0.1260
     - +0.1276
     - +1.6

The inputs differ most, by up to 4.5 ps, always with the model's data later. At the top the port's driver
sees the model's pin capacitance as one lump, where in the flat block it drives the routed net.

The two stop requests and the clk_hist and clk_ro resets enter synchronizers, and the block bounds them by
set_max_delay to the synchronizer's pin. The model cannot hold an exception to an inner pin (the router warns
LPN-0006), so it gives them setup and hold against the synchronizer's clock. Their setup at the top is a
plain path between asynchronous clocks (-11.968 ns against the flat bound's +6.269 ns for clk_hist), which the
chip must bound itself, as Magelang-SCR integration notes, Stops and resets, asks. Their hold rows are not
compared either: the launching and capturing trees differ, so the ideal edges at the model's pins move them
against the flat block's driven clock ports (-5.0 and -6.6 ps at the slow corner, -1.1 and -2.0 ps at the
fast one).

Causes and fixes
~~~~~~~~~~~~~~~~

The first models failed on ro_tready's hold. The router times the inputs of a gate that carry one signal as
switching together, and OpenSTA takes them one by one. On the build before 8c3881d one a221oi on
ro_tready's path took 62 ps in the router and 112 ps in OpenSTA, and the model carried the router's figure. The views' sessions now source
timer settings from tools/ that take the inputs one by one, as sign-off does.

.. list-table::
   :header-rows: 1

   * - ro_tready hold, model against flat (c817166)
     - Slow
     - Fast
   * - inputs switching together (router's default)
     - -45.7 ps
     - -21.8 ps
   * - inputs one by one
     - +3.3 ps
     - +1.2 ps

The model is written from the hand-off SDC without driving cells, since some writers count the port driver
into every arc. The router's model came out byte for byte the same with them, so that causes nothing here.

The outputs agree only with the hand-off's 5% derates applied at the top, while the inputs agree with or
without them, so the clock-to-output arcs carry no OCV derate and the setup and hold arcs carry the block's.
The top must derate the block's cell like any other cell. Without the derates at the top, the outputs
differed by up to 120 ps on the build before 8c3881d, and the inputs by under 1 ps.

``make model-check MODEL_DIR=...`` failed on a model with 20 ps added to ro_tready's hold arc
(``tclsh tests/cases/model_arc_edit.tcl VIEWS_FOLDER SCRATCH``)::

  MODEL ro_tready clk_ro   slow hold  flat   +0.3878  model   +0.3711  difference   -16.7 ps  OVER
  MODEL CHECK FAILED

Clock insertion in the model
----------------------------

Every arc of the model counts from the block's clock pin, so the tree's insertion is inside each setup,
hold and clock-to-output arc. Each clock pin also carries min_clock_tree_path and max_clock_tree_path: the
earliest and the latest register arrival, without derates, as tables over the pin's slew. The Liberty has no
other latency attribute. OpenSTA shows them at the top with ``report_clock_latency
-include_internal_latency`` for clk_ro and clk_ahb. It lists no pin for clk_hist, the one clock that
launches no output in func mode. A chip tree builder that reads these arcs balances clk_hist across the four
placements to them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion in the model, earliest to latest (ns)
     - Reference pin latency, early / late (ns)
   * - clk_hist
     - slow
     - 1.714 to 1.894
     - 1.7105 / 1.8905
   * - clk_ro
     - slow
     - 0.840 to 0.849
     - 0.8023 / 0.8868
   * - clk_ahb
     - slow
     - 0.349 to 0.356
     - 0.3355 / 0.3708
   * - clk_hist
     - fast
     - 0.749 to 0.928
     - 0.7929 / 0.8764
   * - clk_ro
     - fast
     - 0.378 to 0.390
     - 0.3646 / 0.4030
   * - clk_ahb
     - fast
     - 0.165 to 0.170
     - 0.1586 / 0.1753

The insertion is at an ideal edge. The reference pin latencies are derated (0.95 early, 1.05 late), and they
are what the top SDC adds to each port delay. The models' minimum_period (slow: 8.538, 5.871 and 5.295 ns;
fast: 3.604, 2.645 and 2.561 ns) was not compared. For clk_hist at the slow corner it equals the period less
the flat worst setup slack of +1.170 ns.

Insertion delay and skew
------------------------

``make clock-check`` on the same layout, with the ports' driving cells and late arrivals. Both modes read
the same, and all are within the specification's limits (2.7 ns insertion, 0.6 ns skew)::

  CLOCK func slow clk_hist: 6948 sinks, insertion 2.016 ns (...held_addr[2]$_DFF_PP0_/CLK), skew 0.189 ns (earliest 1.827 at ...u_sram.u_macro/B_CLK) ok
  CLOCK func slow clk_ro: 121 sinks, insertion 0.921 ns (...ro_tdata[44]$_DFFE_PP0P_/CLK), skew 0.010 ns ok
  CLOCK func slow clk_ahb: 146 sinks, insertion 0.415 ns (...trk_ctrl_hold[3]$_DFFE_PP0P_/CLK), skew 0.008 ns ok
  CLOCK func fast clk_hist: 6948 sinks, insertion 0.995 ns, skew 0.200 ns (earliest 0.795 at u_hist_reset_sync.u_release.q) ok
  CLOCK func fast clk_ro: 121 sinks, insertion 0.419 ns, skew 0.012 ns ok
  CLOCK func fast clk_ahb: 146 sinks, insertion 0.191 ns, skew 0.005 ns ok

Not checked
-----------

- The shift mode has no timing model. Its hand-off SDC was only read by ``make sdc-check``.
- Both corners' SPEF come from the extraction rules' one model, where sign-off extracts maximum RC at the slow
  corner and minimum RC at the fast one. The views' figures are therefore not sign-off's.
- The input rows come within 0.5 ps of the 5 ps limit, by the lumped pin load at the top.
- The layout flow itself still times gate inputs as switching together, so its repairs may read hold on
  such gates better than sign-off does. The views alone were changed.
