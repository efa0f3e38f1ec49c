HIST macro clock lead of release 3.0
====================================

At 120 MHz the HIST read needs its macro clock to lead the 32 read capture registers (``rd_data``) of its
RMW unit. The lead is measured as the read path sees it: the capture registers' clock arrival at the early
derate less the macro clock pin's arrival at the late derate, at the slow corner. The specification asks
0.10 to 0.20 ns from the macro's own branch, with no latency, ideal clock or exception in the SDC and the
capture registers left where the tree puts them.

Build
-----

The tree stage (flow/cts.tcl, HIST MACRO CLOCK LEAD) builds the tree as before and then moves each HIST
macro gate's CLK pin up the clk_hist tree. Every level up to the first two that lead too much is timed on
estimated wires, and those two are also tried with one to three buffers in front of the gate. The choice
nearest 0.15 ns within 0.12 to 0.18 ns wins. The ECO stage (flow/eco.tcl) measures the leads again on the
extracted layout and trims any lead outside 0.12 to 0.18 ns by sizing that macro's lead buffers, or by making
one of them a delay cell.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead as built
     - Tap and buffers
     - Tree stage
     - Extracted
     - ECO stage
   * - g_rmw[0]
     - -0.165
     - trunk net, 2 x buf_2
     - 0.166
     - 0.152
     - kept
   * - g_rmw[1]
     - -0.169
     - trunk net, 2 x buf_2
     - 0.163
     - 0.157
     - kept
   * - g_rmw[2]
     - -0.093
     - trunk net, 3 x buf_4
     - 0.142
     - 0.199
     - delay cell, buf_4, buf_1: 0.151
   * - g_rmw[3]
     - -0.084
     - first leaf level, 2 x buf_8
     - 0.148
     - 0.155
     - kept

Leads are in ns at the slow corner. One tree level moves a lead by 0.11 to 0.27 ns, so buffers are needed to
land inside the window. The estimate at the tree stage was off by up to 0.057 ns on g_rmw[2], whose three
buffers sit at the end of the long trunk wire. The ECO stage weighs each sizing on estimates shifted by the
extracted gap (0.039 ns), because resized cells have no extracted wire until they are routed again. Sizes
alone could only raise this lead, so the first buffer became a delay cell (sg13g2_dlygate4sd1_1).

Clock check
-----------

``make clock-check`` on the release layout (final DEF c37b3c70...), each corner in its own session with the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - lead g_rmw[0] / [1] / [2] / [3] (ns)
     - 0.149 / 0.150 / 0.150 / 0.151
     - 0.089 / 0.074 / 0.095 / 0.055
   * - clk_hist skew with the 16 macro clock pins (ns)
     - 0.477
     - 0.237
   * - clk_hist insertion (ns)
     - 2.201
     - 1.086
   * - clk_hist skew of the registers alone (ns, SC30)
     - 0.222
     - 0.212

The earliest clk_hist sink is g_rmw[0]'s macro (1.724 ns late) and the latest a capture register of
g_rmw[2] (2.201 ns late, 1.944 ns early). The skew of 0.477 ns is therefore g_rmw[2]'s lead (0.150 ns), the
gap between the late and early arrival at its capture registers (0.257 ns) and the spread between the two
macros' clocks (0.070 ns), as the specification's arithmetic has it. The latest sinks did not have to come
earlier. The check fails on a lead under 0.10 ns or over 0.20 ns at the slow corner, and on clk_hist
skew over 0.6 ns. ``make clock-lead-broken`` runs it on 2.2's final layout, whose macros lag their capture
registers (-0.277, -0.262, -0.096 and -0.091 ns), and requires all four lead lines to fail, which they do.

The HIST read at 120 MHz now meets with 0.105 ns at the slow corner (SC30). Each macro has 0.007 to
0.047 ns more lead than its zero-slack lead.

Hold at the macro inputs
------------------------

The lead moves the macro clock earlier, so the hold checks at the macro's inputs gain it and the tree stage's
hold repair puts fewer cells there. ``make macro-hold-cells`` counts the delay cells and hold buffers that each
driven SRAM input reaches back through:

.. list-table::
   :header-rows: 1

   * - Layout
     - HIST pins with hold cells
     - HIST delay cells
     - HIST hold buffers
     - PROF pins with hold cells
     - PROF cells
   * - 2.2 (13d30b7a)
     - 167 of 216
     - 187
     - 87
     - 162 of 200
     - 301
   * - 3.0 without the lead (nolead30)
     - 148 of 216
     - 159
     - 65
     - 169 of 200
     - 308
   * - 3.0 with the lead (release)
     - 139 of 216
     - 119
     - 59
     - 168 of 200
     - 297

The lead takes 46 hold cells off the HIST inputs. No hold cell was removed by hand: the repair simply needs
fewer. Hold at the HIST inputs at the fast corner is then +0.092 ns (address), +0.085 ns (data), +0.142 ns
(enables) and +0.390 ns (clock gate enable), and the read hold keeps +2.324 ns (SC30). The block's worst
hold is +0.073 ns at the fast corner in the flow's timing.

Not checked
-----------

- The lead at sign-off's own extraction, which sign-off does not report. Its setup slack on the HIST read
  is the measure that counts there.
- A lead built by the tree builder itself. It balances the gate's input against the register leaves and has
  no option for a planned offset.
