HIST macro clock lead of release 4.0
====================================

Release 4.0 builds each logical HIST memory from two 512x32 macros (``u_sram.u_lo`` and ``u_sram.u_hi``),
each behind its own clock gate, and both macros of a memory feed the same 32 read capture registers
(``u_hist_path.g_rmw[m].u_rmw.rd_data``) through the read selection. The lead is measured as in 3.0: the
capture registers' earliest clock at the early derate less the macro clock pin's arrival at the late
derate, at the slow corner, and the specification asks 0.10 to 0.20 ns for each of the eight macros.

The layout is the first 4.0 build of the main flow (flow of c335f05, final DEF 0a36315b..., the layout of
S40a), copied to a folder of our own before any check ran. Every figure below is from that copy unless a
row says otherwise, with the scripts and make targets of a229519, for example::

    make clock-check BUILD=build/h5_main40 -o build/h5_main40/final.odb


The release layout is not this one. S40a missed clk_hist skew (below), and the tree and ECO stages were
changed for S40b (flow of 262d0c9, final DEF 87b0c65f..., runs/layout_4_0.rst). On S40b's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - S40a (this record)
     - S40b (release layout)
   * - leads, slow, eight macros
     - 0.110 to 0.171 ns
     - 0.136 to 0.173 ns
   * - clk_hist skew, 24 macro clock pins counted, slow / fast
     - 0.756 / 0.574 ns
     - 0.582 / 0.427 ns
   * - clk_hist insertion, slow
     - 2.618 ns
     - 2.420 ns
   * - reset margins, slow / fast
     - 0.181 to 0.217 / 0.076 to 0.090 ns
     - 0.176 to 0.217 / 0.074 to 0.090 ns
   * - hold cells at the HIST inputs
     - 216 (137 delay cells, 79 hold buffers)
     - 236 on 159 of 416 pins (143 delay cells, 93 hold buffers)
   * - fast hold at the HIST inputs: data / enable / gate enable / read
     - +0.090 / +0.122 / +0.219 / +1.900 ns
     - +0.066 / +0.086 / +0.297 / +1.965 ns
   * - make clock-check
     - CLOCK CHECK FAILED (skew)
     - CLOCK CHECK PASSED

make clock-lead-broken and reset-margin-broken were run again on S40b's layout (runs/release_4_0.rst).

Build
-----

The tree stage (flow/cts.tcl) taps each of the eight gates higher on the clk_hist tree as 3.0 did, now per
half, and the ECO stage (flow/eco.tcl) measures the leads on the extracted layout and trims any outside
0.12 to 0.18 ns.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead as built
     - Tap and buffers
     - Tree stage
     - Extracted (ECO stage)
     - Clock check, slow
     - Clock check, fast
   * - g_rmw[0] lo
     - -0.087
     - clknet_2_1, 1 x buf_4
     - 0.155
     - 0.124, kept
     - 0.129
     - -0.095
   * - g_rmw[0] hi
     - -0.192
     - clknet_2_1, 1 x buf_4
     - 0.153
     - 0.133, kept
     - 0.138
     - -0.091
   * - g_rmw[1] lo
     - -0.237
     - clknet_leaf_3, 1 x buf_8
     - 0.147
     - 0.170, kept
     - 0.170
     - 0.084
   * - g_rmw[1] hi
     - -0.107
     - clknet_leaf_3, 1 x buf_8
     - 0.145
     - 0.171, kept
     - 0.171
     - 0.086
   * - g_rmw[2] lo
     - -0.105
     - clknet_leaf_11, none
     - 0.144
     - 0.120, kept
     - 0.120
     - 0.004
   * - g_rmw[2] hi
     - -0.236
     - clknet_leaf_11, none
     - 0.129
     - 0.129, kept
     - 0.130
     - 0.009
   * - g_rmw[3] lo
     - -0.366
     - clknet_2_1, 1 x buf_8
     - 0.150
     - 0.111, sized (buf_8 kept)
     - 0.110
     - -0.000
   * - g_rmw[3] hi
     - -0.352
     - clknet_2_1, 2 x buf_2
     - 0.176
     - 0.166, kept
     - 0.167
     - 0.026

Leads are in ns. The tree stage ran its search twice for g_rmw[0] and g_rmw[3] hi, and the table gives its
last choice. Every lead is inside 0.10 to 0.20 ns at the slow corner. g_rmw[3] lo has the least margin
(0.010 ns), and the ECO stage found no size of its buffer that moved it.

Clock check
-----------

``make clock-check`` covers the eight HIST macros and counts the macro clock pins among the clk_hist
sinks, 16 HIST (A_CLK and B_CLK of eight macros) and 8 PROF. A domain whose count differs, a HIST macro
missing or misnamed, a capture register without a timed path from each macro's A_DOUT bit, or a session
that does not print every line it should, fails. Each corner and mode runs in its own session on the
check's own extraction. The run on the copy ends ``CLOCK CHECK FAILED``::

  CLOCK func slow clk_hist: 7289 sinks (24 macro clock pins: 16 HIST, 8 PROF), insertion 2.618 ns
    (u_hist_path.g_rmw[3].u_rmw.inc_addr[7]$_DFF_PP0_/CLK), skew 0.756 ns (earliest 1.862 at
    u_hist_path.g_rmw[0].u_rmw.u_sram.u_hi.u_macro/B_CLK) OVER
  CHECK func slow: 2 CLOCK lines passed, expected 3 FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - 3.0, slow / fast
   * - HIST leads, eight macros (ns)
     - 0.110 to 0.171
     - -0.095 to 0.086
     - 0.149 to 0.151 / 0.055 to 0.095 (four)
   * - clk_hist skew with the 24 macro clock pins (ns)
     - 0.756 (over 0.6)
     - 0.574
     - 0.477 / 0.237 (16 pins)
   * - clk_hist skew of the registers alone (ns, SC40)
     - 0.571
     - 0.566
     - 0.222 / 0.212
   * - clk_hist insertion (ns)
     - 2.618
     - 1.447
     - 2.201 / 1.086
   * - clk_ro skew, insertion (ns)
     - 0.033, 1.285
     - 0.028, 0.574
     -
   * - clk_ahb skew, insertion (ns)
     - 0.010, 0.654
     - 0.008, 0.293
     -
   * - reset margins, five events (ns)
     - 0.181 to 0.217
     - 0.076 to 0.090
     -

Shift mode gives the same skew and insertion as func mode at each corner. The leads and the reset margins
pass, insertion is within 2.7 ns, and clk_hist skew misses the 0.6 ns target at the slow corner by
0.156 ns in both modes.

Why the skew is over
--------------------

The latest sink is a register behind g_rmw[3]'s increment gate, 2.618 ns late. The same build without the
lead (``HIST_CLOCK_LEAD=0``, below) has clk_hist skew of 0.384 ns at the routing stage, with its latest sink
a HIST macro at 2.434 ns. The lead build at the same stage gives 0.753 ns. The clock path to
``g_rmw[3].u_rmw.inc_addr[7]`` in both builds, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree buffer
     - Fanout, load, delay without the lead
     - Fanout, load, delay with the lead
   * - clkbuf_2_1__f__00791_
     - 3, 0.193 pF, 0.311 ns
     - 7, 0.331 pF, 0.311 ns
   * - clkbuf_leaf_3__00791_
     - 3, 0.218 pF, 0.229 ns
     - 5, 0.265 pF, 0.379 ns
   * - clkbuf_leaf_12__00791_
     - 5, 0.198 pF, 0.253 ns
     - 5, 0.211 pF, 0.276 ns
   * - register clock pin
     - 10.183 ns
     - 10.369 ns

The lead taps hang four lead branches (g_rmw[0] lo and hi, g_rmw[3] lo and hi) on clknet_2_1 and two
buf_8 inputs (g_rmw[1]) on clknet_leaf_3. The edge on clknet_2_1 slows from 0.099 to 0.125 ns, and with
the extra load on leaf_3 every register below leaf_3 comes up to 0.19 ns later, while the macros that tap
higher come earlier. The
lead itself is what the specification asks for. What breaks skew is the load that the taps add to the
trunk nets after the tree builder balanced them. The tree stage's lead search times the lead alone and
not the skew it leaves, so it cannot see this. We have not changed the flow. Possible fixes for the
tree stage, untried:

- take each tap through one small buffer (sg13g2_buf_1 or buf_2) on the trunk net, so that a trunk net
  carries one small input per tap and not a buf_8 or two buf_4s;
- time the latest clk_hist sink for each choice, and reject a choice that takes skew over 0.6 ns;
- rebalance the registers below clknet_leaf_3 after the taps are made.

Hold at the macro inputs
------------------------

``make macro-hold-cells`` now counts the eight HIST macros (and fails on a count other than 8 HIST and 4
PROF), gives each HIST macro's own count, and times the hold at the HIST macro inputs at the fast corner on
the layout's own extraction. The build without the lead was taken to routing in build/h5_nolead (4 threads,
same flow and RTL), so the with and without columns are both at routing. The final layout adds the ECO
stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - HIST pins with hold cells
     - HIST delay cells
     - HIST hold buffers
     - PROF pins with hold cells
     - PROF cells
   * - 4.0 without the lead, routed
     - 182 of 416
     - 269
     - 152
     - 181 of 200
     - 342
   * - 4.0 with the lead, routed
     - 127 of 416
     - 137
     - 76
     - 181 of 200
     - 366
   * - 4.0 with the lead, final (S40a)
     - 129 of 416
     - 137
     - 79
     - 181 of 200
     - 367

The lead takes 208 hold cells off the HIST inputs (421 to 213 at routing), about half. The driven input
pins are 52 on each 512x32 macro. Per macro on the final layout the cells range from 7 (g_rmw[1] hi) to
56 (g_rmw[0] hi), and the two macros of g_rmw[0] carry 96 of the 216. Worst hold at the HIST inputs at the fast corner:

.. list-table::
   :header-rows: 1

   * - Group (ns)
     - Without the lead, routed
     - With the lead, routed
     - With the lead, final
   * - address
     - +0.058
     - +0.078
     - +0.111
   * - data and mask
     - +0.037
     - +0.078
     - +0.090
   * - enables
     - +0.029
     - +0.122
     - +0.122
   * - clock gate enable
     - +0.029
     - +0.219
     - +0.219
   * - read into rd_data
     - +2.180
     - +1.904
     - +1.900

From the final layout::

  HOLD CELLS HIST: 129 of 416 driven input pins behind hold cells, 137 delay cells and 79 hold buffers, up to 3 in a chain
  HOLD FAST HIST data: +0.090 ns, u_hist_path.g_rmw[0].u_rmw.write_word[13]$_DFF_PP0_/Q to
    u_hist_path.g_rmw[0].u_rmw.u_sram.u_lo.u_macro/B_DIN[13] (parasitics extracted)

On a copy of the final layout with one HIST macro removed (a one-off), the script fails on both counts::

  HOLD CELLS HIST: 7 macros, 364 driven input pins, expected 8 macros FAIL
  HOLD FAST HIST: 7 macros and 8 clock gates, expected 8 each FAIL

The build without the lead routes with +0.13 ns of setup slack at 8.0 ns in the flow's timing, against
+0.46 ns with the lead, so at 125 MHz the lead buys margin on the HIST read and is not needed for
closure. Its clock check fails all eight leads (-0.373 to -0.108 ns).

Broken input
------------

Release 3.0's layout is no bad input for 4.0: its four 1024x32 macros lead. ``make clock-lead-broken`` now
copies 4.0's own final layout with tests/cases/hist_gate_on_leaf.tcl, which removes the lead buffers of
g_rmw[0] hi, g_rmw[2] lo and g_rmw[3] hi and puts each gate's CLK pin on the leaf net of its memory's
``rd_data[0]``. The target requires the check to fail on the lead of exactly those three and to pass the
other five. On the copy of S40a's layout::

  LEAD func slow u_hist_path.g_rmw[0] hi: capture early 2.000 ns, macro late 2.435 ns, lead -0.435 ns FAIL
  LEAD func slow u_hist_path.g_rmw[2] lo: capture early 2.039 ns, macro late 2.516 ns, lead -0.477 ns FAIL
  LEAD func slow u_hist_path.g_rmw[3] hi: capture early 2.076 ns, macro late 2.503 ns, lead -0.428 ns FAIL
  CLOCK LEAD BROKEN: the copy fails on the lead of 0:hi 2:lo 3:hi and of no other HIST macro

The other five leads read 0.112 to 0.172 ns there. ``make reset-margin-broken`` (tests/cases/event_gate_moved.tcl)
still fails both of its copies as it must: the gate's reset input on another leaf, and the gate in the far
corner with -3.024 ns of margin. A copy with one HIST macro's B_CLK disconnected (a one-off, not in the
repository) failed the pin count::

  CLOCK func slow clk_hist: 7288 sinks (23 macro clock pins: 15 HIST, 8 PROF), ... FAIL (macro clock pins
    HIST 15 PROF 8 other 0, expected ...)

Fault found in the check
------------------------

The first runs of the new check printed a few lines with repeated characters (``SHOT_OVERRU SHOT_OVERRUN``).
The layout tool's shell repeats pieces of a long string written with one ``puts``, which the parent session
did with each session's whole output. The parent now copies the output line by line, and later runs are
clean. A second run of that version stopped in its func slow session with an error while the script file
was being edited, and was discarded.

Not checked
-----------

- The lead and skew at sign-off's own extraction, which sign-off does not report.
- A tree stage that keeps skew under 0.6 ns with the lead. The fixes above are proposals, not runs.
- The build without the lead beyond routing (no ECO stage, finish or sign-off).
