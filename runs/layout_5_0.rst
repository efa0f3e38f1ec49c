Layout and clock tree of release 5.0
====================================

The 5.0 layouts were built by the main flow in the new outline with floorplan C (163.2 um channels,
runs/floorplan_5_0.rst), 8 threads, in the order below. Each row is the whole flow from synthesis or from the
stage that changed. The release layout is S50b, the sign-off run of commit 6b0f2fa with ``--record`` (final
DEF 27bc4aa896d74b2e..., GDS 1e390a797ad7778d...).

.. list-table::
   :header-rows: 1

   * - Build
     - Flow change
     - clk_hist skew / insertion, slow (ns)
     - HIST leads (ns)
     - Setup / fast hold (ns)
     - Full GCells, tree stage
   * - L50a
     - floorplan C, 4.0's lead (0.15 ns everywhere)
     - 0.543 / 2.331
     - 0.140 to 0.167
     - +0.394 / +0.067
     - 35 / 97 / 140 (trial)
   * - L50b
     - ECO lead 0.15 ns in bank 0, 0.12 ns in bank 1
     - 0.488 / 2.326
     - 0.138 to 0.176, 0.107 to 0.122
     - +0.423 / +0.080
     - 41 / 103 / 154
   * - L50c
     - channel padding, three sites a side
     - 0.539 / 2.265
     - 0.069 to 0.151, 0.111 to 0.113
     - +0.440 / +0.081
     - 48 / 67 / 74
   * - L50d
     - the ECO's skew budget, 4.0's window at the tree stage
     - 0.505 / 2.250
     - 0.073 to 0.149, 0.119 to 0.132
     - +0.419 / +0.073
     - 48 / 70 / 72
   * - S50b
     - Metal1 kept 1 um clear of the macros
     - 0.507 / 2.249
     - 0.074 to 0.151, 0.120 to 0.133
     - +0.422 / +0.043
     - 48 / 70 / 72

Setup and fast hold of L50a to L50d are the views' figures in func mode; S50b's are sign-off's over both
modes and all corners. Full GCells are those of bank 0's HIST channel, bank 1's and the PROF channel.

Skew and the lead
-----------------

The HIST macro clocks are clk_hist's earliest sinks, since each leads its read capture registers, and the
registers alone spread by about 0.2 ns (2.05 to 2.25 ns on L50d). The skew is therefore the latest sink less
the earliest macro clock, which is a bank's capture clock less its lead. On L50a the first tree gave 0.543 ns
with bank 1's lead of 0.167 ns, and the windows of the clock check come from it: at the aim of 0.55 ns a
lead may reach 0.55 - (2.331 - 2.012) = 0.231 ns in bank 0 and 0.55 - (2.331 - 1.955) = 0.174 ns in bank 1, so
the check holds bank 0 to 0.00-0.20 ns and bank 1 to 0.00-0.17 ns, and lists a skew above 0.55 ns.

L50b trimmed bank 1 to 0.12 ns and the skew fell to 0.488 ns. Channel padding then moved the capture
registers, and on L50c bank 0's capture clock (1.875 ns) came earlier than bank 1's (1.911 ns), so fixed
per-bank targets put the skew back to 0.539 ns. Since L50d the ECO reads the latest sink and each memory's
capture clock from the clock check's own timing and aims each lead at 0.15 ns, or lower where the latest sink
less the capture clock plus the lead would pass 0.50 ns. The ECO can only make a macro clock later, so a lead
that the tree stage left low stays low: g_rmw[0] hi keeps 0.074 ns with both its buffers at their fastest.

``make clock-check`` on S50b::

  CLOCK func slow clk_hist: 7297 sinks (24 macro clock pins: 16 HIST, 8 PROF), insertion 2.249 ns, skew 0.507 ns (earliest 1.742 at u_hist_path.g_rmw[1].u_rmw.u_sram.u_lo.u_macro/A_CLK) ok
  LEAD func slow: bank 0 from 0.00 to 0.20 ns, bank 1 from 0.00 to 0.17 ns
  LEAD func slow u_hist_path.g_rmw[0] lo: capture early 1.872 ns, macro late 1.764 ns, lead 0.108 ns ok
  LEAD func slow u_hist_path.g_rmw[0] hi: capture early 1.872 ns, macro late 1.798 ns, lead 0.074 ns ok
  LEAD func slow u_hist_path.g_rmw[1] lo: capture early 1.893 ns, macro late 1.742 ns, lead 0.151 ns ok
  LEAD func slow u_hist_path.g_rmw[1] hi: capture early 1.893 ns, macro late 1.745 ns, lead 0.148 ns ok
  LEAD func slow u_hist_path.g_rmw[2] lo: capture early 1.900 ns, macro late 1.767 ns, lead 0.133 ns ok
  LEAD func slow u_hist_path.g_rmw[2] hi: capture early 1.900 ns, macro late 1.780 ns, lead 0.120 ns ok
  LEAD func slow u_hist_path.g_rmw[3] lo: capture early 1.940 ns, macro late 1.813 ns, lead 0.127 ns ok
  LEAD func slow u_hist_path.g_rmw[3] hi: capture early 1.940 ns, macro late 1.820 ns, lead 0.120 ns ok
  CLOCK func fast clk_hist: 7297 sinks (24 macro clock pins: 16 HIST, 8 PROF), insertion 1.100 ns, skew 0.244 ns ok
  CLOCK CHECK PASSED

clk_ro's skew is 0.070 ns and clk_ahb's 0.030 ns at the slow corner, with insertions of 1.323 and 0.686 ns.
The events' reset margins are +0.172 ns or more at the slow corner and +0.071 ns or more at the fast one
(4.0: +0.176 and +0.074 ns). The HIST read keeps +0.422 ns at sign-off, the worst setup path of the block
(g_rmw[2] hi A_DOUT[15] to rd_data[15], func, slow), against the floor of +0.25 ns.

``make clock-lead-broken`` on S50b's build fails where it must: the copy with the gates of g_rmw[0] hi,
g_rmw[2] lo and g_rmw[3] hi on their capture leaves fails on exactly those three leads (-0.671, -0.593 and
-0.421 ns), and the new copy with g_rmw[2] lo's gate on its spine, ahead of its
lead buffers, leads by 0.416 ns and fails on that lead alone::

  LEAD func slow u_hist_path.g_rmw[2] lo: capture early 1.900 ns, macro late 1.484 ns, lead 0.416 ns OVER
  CLOCK LEAD BROKEN: the copy on the spine leads over its window at 2:lo alone

Against 4.0
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (S40b)
     - 5.0 (S50b)
   * - clk_hist skew, slow / fast (ns)
     - 0.582 / -
     - 0.507 / 0.244
   * - clk_hist insertion, slow (ns)
     - 2.420
     - 2.249
   * - HIST leads, slow (ns)
     - 0.136 to 0.173
     - 0.074 to 0.151
   * - HIST read at sign-off (ns)
     - +0.473
     - +0.422
   * - worst hold, sign-off (ns)
     - +0.040
     - +0.043
   * - HIST input pins behind hold cells
     - 159 of 416
     - 170 of 416
   * - HIST delay cells / hold buffers
     - 143 / 93
     - 168 / 86
   * - worst fast hold at the HIST inputs, address / data / enable (ns)
     - +0.067 / +0.066 / +0.086
     - +0.072 / +0.064 / +0.068
   * - PROF input pins behind hold cells, cells
     - 184 of 200, 363
     - 167 of 200, 251

The HIST figures are ``make macro-hold-cells`` on both final layouts (4.0's as ``make release-layout``
builds it). The lower leads cost 18 hold cells at the HIST inputs and 0.05 ns of read slack, and keep 0.093 ns
of the skew limit where 4.0 kept 0.018 ns. The insertion is 0.17 ns shorter although the HIST stack lies
farther from the clock pin. It fell with the channel padding (2.326 ns on L50b, 2.265 ns on L50c), and the
cause was not traced.

Layout checks
-------------

- ``make floorplan-check``: the fixed outline, 52.96 % at the floorplan and 54.72 % after placement, the twelve
  macros in their rows and channels, the eight chains (1,212 or 1,213 flops on each clk_hist chain), spare
  reach 138.7 um at most against 150 um. ``make floorplan-check-broken`` fails on the grown die and on the
  utilization of 53.59 % with every scan flop at drive 2.
- ``make place-check`` passes in both modes with check_setup clean and the spare branches tied, and every one
  of the 1,344 Metal4 supply shapes of the twelve macros has its via.
- ``make spare-inventory``: 924 spare cells in 77 clusters, none used, 11 of 16 clk_ahb spare flops within
  150 um of u_ahb_regs (8 needed), 7 spare clock gates. ``make spare-power`` on S50b's run gives 0.079 mW
  (limit 0.4 mW).
- ``make ir-estimate`` (typical corner, default activity, the straps fed at their ends): 0.308 % on VDD and
  0.294 % on VSS, all 36 macro supply pins solved (4.0: 0.220 and 0.221 %). The worst points lie just west of the
  PROF stack (995.0, 362.9 um on VDD); the cause of the rise was not traced. Sign-off's ir check passes.
- ``make scan-shift`` on the final netlist and the four-state reset run (ID version 0x07) on the RTL and the
  final netlist pass (``RESET X PASS: 254 samples and 12 register reads``).
- ``make checks-broken``: every broken copy fails as it must, the congestion bound on 4.0's tree stage
  (94/134/138), the pin file with clk_ro moved and the abstract with two ro_ pins swapped among them.

The first sign-off, S50a on L50d, failed DRC alone: M1.e, two Metal1 wires 0.21 um below the PROF macro of
lane 0 at the channel's west mouth, where the deck asks 0.22 um beside a wide shape::

  fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um and
  the parallel run is more than 1.0 um is 0.22 um' at (1026.52, 311.40) in magelang_scr, (1211.89, 311.40)

The router spaces Metal1 from a macro's obstruction by the table's narrow 0.18 um. The floorplan now keeps
Metal1 1 um clear of every macro, which left placement and the tree as they were, and S50b passes DRC and
LVS with the SRAMs as black boxes.

Not run
-------

- The lead windows are measured by the clock check's own extraction only; sign-off reports the read slack.
- The fast corner's leads are reported, not bounded, and four of them are slightly negative (-0.011 to
  +0.001 ns in bank 1), as in 4.0.
- The build with the flow's lead switched off was not repeated on 5.0; it stays ruled out by 4.0's result.
