Layout of release 4.0
=====================

Release 4.0 is a new implementation for the 125 MHz grade, with eight 512x32 HIST macros in place of four
1024x32, on 3.0's pins and outline. Synthesis, placement, the tree and routing ran for 8.0, 11.111 and 20 ns.
The floorplan is new (runs/floorplan_4_0.rst, organization (a) of runs/org_trial_4_0.rst), and the spare
fabric, spare branches and their gates follow 2.2's rules. The flow is 3.0's with the changes below, all at the
tree and ECO stages, which were needed to hold the clock lead and the clk_hist skew together.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Final DEF
     - Result
   * - S40a
     - c335f05 (3.0's lead taps, eight macros)
     - 0a36315b...
     - every check passes but the record, which still held 3.0's figures; the own clock check fails on
       clk_hist skew, 0.756 ns (runs/clock_lead_4_0.rst)
   * - S40b
     - 262d0c9 (channel spines, wide upper clock nets, two ECO rounds)
     - 87b0c65f...
     - SIGNOFF PASS, 30 checks, with ``--record``; every own check passes

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (S30b)
     - Release 4.0 (S40b)
   * - clk_hist, clk_ro, clk_ahb
     - 8.333, 11.111, 20 ns
     - 8.0, 11.111, 20 ns
   * - setup slack, worst of both modes and corners
     - +0.121 ns
     - +0.473 ns (HIST read, g_rmw[3] hi A_DOUT[29])
   * - hold slack
     - +0.047 ns
     - +0.040 ns (func, fast, g_rmw[0] lo B_DIN[22])
   * - power on the workload, typical
     - 81.92 mW
     - 75.68 mW (goal 99.0 mW)
   * - throughput
     - 1,875,200 shots/s
     - 1,953,000 shots/s (goal 1,947,000)
   * - cells after synthesis
     - 20,850
     - 21,220
   * - cell area
     - 0.765 mm2
     - 0.774 mm2
   * - wire length
     - 2.451 m
     - 2.344 m

From S40b's report::

  PASS  frozen       4 of 4 items passed, 200 s
  PASS  slack        42 of 42 items passed, 133 s
  PASS  clocks       22 of 22 items passed, 344 s
  PASS  mutants      2 of 2 items passed, 452 s
  PASS  lvs          11 of 11 items passed, 694 s
  PASS  drc          3 of 3 items passed, 712 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS magelang_scr: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check reads 3.0's final layout as its start, so the sign-off configuration lists 3.0's 1024x32 macro
as well; sign-off notes that it is not placed at this level.

Clock skew and the lead
-----------------------

The first layout (S40a) took 3.0's lead unchanged: each macro gate moved up the clk_hist tree to a tap that
led its capture registers by 0.12 to 0.18 ns, with up to three buffers in front of the gate. All eight leads
came out between 0.110 and 0.171 ns, but clk_hist skew with the 24 macro clock pins counted was 0.756 ns,
against 0.384 ns in a comparison build without the lead. The long branches from the taps to the gates loaded
two upper tree nets, so every register below them arrived up to 0.19 ns later.

We then tried, in this order:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - first lead buffer beside the tap's driver, and a tap refused where it delays a register below it by
       more than 0.02 ns (later 0.03 ns, counted over all branches on the tap)
     - skew 0.60 to 0.65 ns; the lead nets now ran from the tap round the macros to the gate, and their routed
       leads came out up to 0.15 ns off the tree stage's estimates (one lead at -0.009 ns after the ECO)
   * - ``-distance_between_buffers 300`` for the tree builder (trial build only)
     - tree latency 2.89 to 3.09 ns at the tree stage, over the 2.7 ns insertion target; dropped
   * - no blockage band between the stacks (trial build only)
     - the tree stage found no lead choice for one macro in two builds; not followed up
   * - the tree's upper nets (31 nets that the builder gives double spacing) at the trunk's double width
     - latest clk_hist sink 2.474 -> 2.412 ns, skew 0.614 ns with the taps of the second row; kept
   * - a spine for each HIST pair's channel: a buffer at the channel's west entrance, fed from the trunk's
       last net, drives the four macro gates of that channel, and each gate takes its lead from one or two
       buffers or delay cells beside it
     - leads within 0.03 ns of their estimates on most macros, skew 0.540 to 0.582 ns; kept

Two differences between the flow's own timing and the clock check's remained. The tree stage's estimates read
the spine leads about 0.04 ns low, so the tree stage now aims at 0.12 ns within 0.08 to 0.17 ns. The clock
check extracts the layout itself and read bank 0's leads up to 0.06 ns lower than the ECO stage's extraction,
which left one lead at 0.099 ns. The ECO stage now times the leads with the clock check itself (on a DEF of its
database), trims any lead outside 0.135 to 0.165 ns toward 0.15 ns by sizing its lead buffers and delay cells,
and runs in two rounds. In S40b the second round found every lead but memory 1's within its window and left
those two at 0.173 and 0.171 ns, the nearest sizes could reach.

make clock-check on S40b's layout (final DEF 87b0c65f...)::

  CLOCK func slow clk_hist: 7289 sinks (24 macro clock pins: 16 HIST, 8 PROF), insertion 2.420 ns
    (u_hist_path.g_rmw[3].u_rmw.inc_valid$_DFF_PP0_/CLK), skew 0.582 ns (earliest 1.838 at ...g_rmw[0] hi macro)
  LEAD func slow u_hist_path.g_rmw[0] lo: capture early 1.989 ns, macro late 1.845 ns, lead 0.144 ns ok
  LEAD func slow u_hist_path.g_rmw[0] hi: capture early 1.989 ns, macro late 1.838 ns, lead 0.151 ns ok
  LEAD func slow u_hist_path.g_rmw[1] lo: capture early 2.112 ns, macro late 1.939 ns, lead 0.173 ns ok
  LEAD func slow u_hist_path.g_rmw[1] hi: capture early 2.112 ns, macro late 1.941 ns, lead 0.171 ns ok
  LEAD func slow u_hist_path.g_rmw[2] lo: capture early 2.046 ns, macro late 1.895 ns, lead 0.152 ns ok
  LEAD func slow u_hist_path.g_rmw[2] hi: capture early 2.046 ns, macro late 1.886 ns, lead 0.160 ns ok
  LEAD func slow u_hist_path.g_rmw[3] lo: capture early 2.085 ns, macro late 1.923 ns, lead 0.162 ns ok
  LEAD func slow u_hist_path.g_rmw[3] hi: capture early 2.085 ns, macro late 1.949 ns, lead 0.136 ns ok
  CLOCK func fast clk_hist: ... insertion 1.295 ns, skew 0.427 ns
  CLOCK CHECK PASSED

The skew holds with 0.018 ns to spare. The latest sinks are the RMW lanes' gated registers in the southern
HIST channel (the inc, done and dout stages of g_rmw[3]); the earliest is a HIST macro with its lead. The registers alone span 0.376 ns
(scoping script). A larger lead than about 0.17 ns on bank 0's macros, or a tree that brings the southern
channel's gated branches no earlier, would break the 0.6 ns target; the README lists the thin margin.

Reset margins of the five interrupt events are +0.176 to +0.217 ns at the slow corner and +0.074 to +0.090 ns
at the fast corner.

Hold cells at the HIST inputs
-----------------------------

make macro-hold-cells on S40b's layout counts 159 of the 416 driven HIST macro input pins behind hold cells
(143 delay cells and 93 hold buffers, up to 3 in a chain; 9 to 29 pins per macro, bank 0's macros the most),
against 213 cells on 127 pins on S40a's routed layout and 421 on 182 pins in the comparison build without the lead at routing
(runs/clock_lead_4_0.rst). Fast hold at the HIST inputs is +0.066 ns (data), +0.086 ns (enable) and +0.297 ns
(gate enable), and +1.965 ns on the read.

Own and view checks on S40b
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make floorplan-check
     - passed, 57.04 % against 57.0 +- 0.5 %, outline exact
   * - make clock-check
     - passed (above)
   * - make spare-inventory
     - passed
   * - make scan-shift (final netlist)
     - SCAN SHIFT PASS, 8 chains
   * - make reset-x (RTL and final netlist, ID 0x06)
     - passed
   * - make spare-power
     - 0.062 mW of 75.683 mW (limit 0.4 mW)
   * - make ir-estimate
     - both rails within 3 % with the 12 macros' supply pins (0.221 % on VSS at the typical corner)
   * - make sdc-check, model-check, lef-compare (against 3.0's LEF)
     - passed; lef-compare: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

The four-state reset run first failed on S40b's build because its bench still expected ID version 0x05 by
default; it now expects 0x06 unless told otherwise.

Pictures
--------

runs/layout_4_0.png is S40b's routed block (make pictures PICTURE=runs/layout_4_0.png
SPARE_PICTURE=runs/spares_4_0.png), and runs/spares_4_0.png its spare map.

Not run
-------

Fill and density, the SRAMs' inside (black boxes to DRC and LVS), a comparison build of the spines without
the wide upper nets, and the tree stage at other thread counts.
