Floorplan of release 5.0
========================

Release 5.0 keeps 4.0's macro arrangement in the larger outline (runs/outline_pins_5_0.rst). The eight HIST
512x32 macros stand in the northeast as two pairs of rows and the four PROF 256x32 macros in the southeast as
one pair, all against the east core edge in two columns 20 um apart. In each pair the upper row keeps R0 and
the lower row is mirrored (MX), so both rows' pins face the channel between them. The core is 87.84 um wider
and 64.26 um taller than 4.0's. The width goes to the standard-cell area west of the stacks, and the trials
below decide where the height goes.

Chosen floorplan
----------------

.. list-table::
   :header-rows: 1

   * - Row (north to south)
     - Macros
     - Orientation
     - y (um)
     - Space below
   * - HIST 0
     - u_lo of memories 0 and 1 (bank 0)
     - R0
     - 1,530.37
     - 163.2 um channel
   * - HIST 1
     - u_hi of memories 0 and 1 (bank 0)
     - MX
     - 1,147.40
     - 40 um, back to back
   * - HIST 2
     - u_lo of memories 2 and 3 (bank 1)
     - R0
     - 887.63
     - 163.2 um channel
   * - HIST 3
     - u_hi of memories 2 and 3 (bank 1)
     - MX
     - 504.66
     - 56.18 um to the PROF stack
   * - PROF 0
     - lanes 0 and 1
     - R0
     - 311.51
     - 163.2 um channel
   * - PROF 1
     - lanes 2 and 3
     - MX
     - 11.34
     - core edge

Each channel is 4.0's 120 um plus six GCells of 7.2 um. The HIST stack takes 4 x 219.77 + 2 x 163.2 + 40 =
1,245.48 um from the core's north edge (y 1,750.14 um) and the PROF stack 2 x 136.97 + 163.2 = 437.14 um from
its south edge, which leaves 1,738.80 - 1,245.48 - 437.14 = 56.18 um between them. Inside the 20 um halos that
is 16.18 um of rows. A partial blockage of 10 % covers the whole gap, from the PROF stack's west edge
(x 1,016.10 um) to the east core edge (x 2,441.76 um). The HIST columns start at x 1,050.78 um.

Trials
------

Each trial ran synthesis, the floorplan and placement at 8.0 ns with scan flops, clock gates, OCV, the locked
uncertainties and ideal clocks, then ``make place-classes`` (the scoping script's classes at 125 MHz, slow
corner) and ``make congestion-map`` at the placement stage, which routes globally with the routing stage's
layers and adjustments. A to E change the floorplan, F adds placement padding to C and G widens C's column
gap. 4.0's figures come from S40b's own placed and tree-stage databases with the same script.

.. list-table::
   :header-rows: 1

   * - Trial
     - HIST channels (um)
     - PROF channel (um)
     - Column gap (um)
     - Between the stacks (um)
     - HIST rows 1 to 3, PROF 0 (y, um)
   * - 4.0
     - 120
     - 120
     - 20
     - 121.52
     - 1,126.34, 866.57, 526.80, 268.31
   * - A
     - 144
     - 136
     - 20
     - 121.78
     - 1,166.60, 906.83, 543.06, 284.31
   * - B
     - 120
     - 120
     - 60
     - 185.78
     - 1,190.60, 930.83, 591.06, 268.31
   * - C
     - 163.2
     - 163.2
     - 20
     - 56.18
     - 1,147.40, 887.63, 504.66, 311.51
   * - D
     - as A, placement density 0.55 in place of 0.70
     -
     -
     -
     -
   * - E
     - 148.8
     - 177.6
     - 20
     - 70.58
     - 1,161.80, 902.03, 533.46, 325.91
   * - F
     - as C, one site of placement padding a side on every cell
     -
     -
     -
     -
   * - G
     - 163.2
     - 163.2
     - 40
     - 56.18
     - as C

A gives the height to the channels without regard to the GCell grid. B keeps 4.0's channels and leaves the
whole 185.78 um between the stacks, with 40 um of the width in the vertical corridor between the macro
columns. C and E grow the channels by whole GCells.

GCells at 100 % on some layer, by region, at the placement stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - HIST channel, bank 0
     - HIST back-to-back gap
     - HIST channel, bank 1
     - Whole gap between the stacks
     - PROF channel
   * - 4.0 (S40b)
     - 71
     - 18
     - 92
     - 15
     - 111
   * - A
     - 55
     - 193
     - 78
     - 16
     - 275
   * - B
     - 66
     - 16
     - 113
     - 16
     - 114
   * - C
     - 38
     - 23
     - 58
     - 16
     - 101
   * - D
     - 49
     - 196
     - 78
     - 16
     - 242
   * - E
     - 41
     - 23
     - 70
     - 16
     - 118
   * - F
     - 35
     - 19
     - 65
     - 16
     - 88
   * - G
     - 41
     - 17
     - 71
     - 16
     - 93

Every trial routed globally without overflow. A region counts the GCells wholly inside it that touch no macro.
C's channels hold 4,246 (HIST) and 4,334 (PROF) such GCells against 3,072 and 3,152 in 4.0. On every trial
the rows inside the halos between the stacks reach 80 % at most. From C's map::

  HIST channel, bank 0                         1050.78-2441.76 1367.17-1530.37   4246  Metal2 100, Metal3 88, Metal4 100, Metal5 89; worst 100 at (1915.2, 1396.8), mean 61, 38 full
  HIST channel, bank 1                         1050.78-2441.76  724.43- 887.63   4246  Metal2 100, Metal3 88, Metal4 100, Metal5 94; worst 100 at (1137.6, 734.4), mean 63, 58 full
  PROF channel                                 1016.10-2441.76  148.31- 311.51   4334  Metal2 100, Metal3 100, Metal4 100, Metal5 100; worst 100 at (1461.6, 172.8), mean 67, 101 full

Worst setup slack by class at 125 MHz, slow corner, ideal clocks (ns). The HIST read is clk_hist's worst path
in every trial. 4.0's row is its own placed trial (runs/speed_scoping_4_0.rst).

.. list-table::
   :header-rows: 1

   * - Trial
     - HIST read
     - PROF read
     - Ingress
     - Readout outputs
     - Column logic
     - Tracker logic
   * - 4.0
     - +0.197
     - +0.962
     - +1.729
     - +3.640
     - +1.208
     - +0.953
   * - A
     - +0.191
     - +0.749
     - +1.492
     - +3.426
     - +0.948
     - +0.535
   * - B
     - +0.214
     - +0.802
     - +1.823
     - +3.443
     - +1.070
     - +0.280
   * - C
     - +0.191
     - +1.137
     - +1.698
     - +3.479
     - +1.320
     - +1.241
   * - D
     - +0.183
     - +1.100
     - +1.965
     - +3.453
     - +1.111
     - +0.794
   * - E
     - +0.202
     - +1.418
     - +1.711
     - +3.509
     - +1.059
     - +0.287
   * - F
     - +0.198
     - +0.894
     - +1.591
     - +3.440
     - +1.104
     - +0.407
   * - G
     - +0.177
     - +1.239
     - +1.614
     - +3.438
     - +1.043
     - +1.017

No class misses in any trial. The HIST read stays within 0.02 ns of 4.0's, since its path lies inside the
channel. The tracker logic ranges from +0.280 to +1.241 ns, and C and F, one floorplan, differ there by
0.83 ns, so we read differences of a few tenths of a nanosecond in the logic classes as placement noise.

GCell alignment
---------------

A and D fill the HIST back-to-back gap (193 and 196 full GCells against 16 to 23 elsewhere) and the PROF
channel (275 and 242). On A's map the GCell row directly below HIST row 1 (bottom edge at y 1,166.60 um, 0.20 um
above the GCell boundary at 1,166.40 um) is full along 193 of its 198 GCells on Metal2 and 190 on Metal4, and
the row directly below the upper PROF row (bottom edge at 284.31 um) is full along 193 on Metal4. On C the same
two rows have 19 and 16 full GCells, on B 15 and 12. A channel that grows by whole GCells keeps every macro
edge at the same place within its GCell as with 4.0's channel widths on this die (B), so C and E do not show
the effect. We found it on the maps and did not trace it into the router's capacity model.

What remains in those rows on C, B, E, F and G is four or five full GCells at each end of each macro, on Metal2
and Metal4, 16 to 19 in a row, which none of the floorplans removed.

Why C
-----

- C has the fewest full GCells in both HIST channels of the floorplans tried, 38 and 58 against 4.0's 71 and 92
  at the same stage, and 101 in the PROF channel against 111.
- Its channels grow by whole GCells, so it is free of the artefact above.
- Its classes match 4.0's within the noise: HIST read +0.191 against +0.197 ns, with PROF read, column and
  tracker logic ahead of 4.0's.
- B kept the PROF channel near 4.0's (114) and left bank 1 at 113, because its channels are 4.0's and the
  height went to the band, which the blockage keeps free of cells.
- E's wider PROF channel drew more tracker logic into it (118 full) and its tracker logic fell to +0.287 ns.
- G's wider column gap gave the HIST channels nothing (41 and 71) and the lowest HIST read (+0.177 ns).

F is C with a placement setting, not another floorplan, and it became one of the attempts on the congestion
bound below.

Floorplan check
---------------

``scripts/floorplan_check.tcl`` holds the die and core to the fixed outline to the database unit, the
utilization at the floorplan to 53.0 +- 0.5 %, and the twelve macros with their rows, orientations, channel
widths of 163.2 um and pin sides, the pin groups to their edges, the band's density, the scan chains and the
spare reach. ``make floorplan-check`` on the main build's first 5.0 layout (L50a)::

  floorplan die 2451.84 x 1761.48 um at 0.00 0.00, the fixed outline
  floorplan core 2431.68 x 1738.80 um at 10.08 11.34, the fixed outline
  utilization at the floorplan 52.96 % (2239088 um2 of instances over 4228205 um2)
  placement die 2451.84 x 1761.48 um at 0.00 0.00, the fixed outline
  placement core 2431.68 x 1738.80 um at 10.08 11.34, the fixed outline
  utilization after placement 54.70 %
  RM_IHPSG13_2P_512x32_c2_bm_bist: 8 macros in 4 rows, stack 1245.48 um, 3008 signal pin shapes on the channel edges
  RM_IHPSG13_2P_256x32_c2_bm_bist: 4 macros in 2 rows, stack 437.14 um, 1488 signal pin shapes on the channel edges
  band 56.18 um between the stacks (16.18 um of rows inside the halos), at most 10 % dense
  FLOORPLAN CHECK PASSED

The eight scan chains (1,212 or 1,213 flops on each clk_hist chain, 137 on clk_ro, 175 on clk_ahb) and the spare
reach (132.3 to 138.7 um against 150 um) pass on the same run. On the release layout S50b the check passes
with 54.72 % after placement. ``make floorplan-check-broken`` on S50b's build fails on each bad input alone::

  FAIL floorplan die 2461.92 x 1761.48 um at 0.00 0.00, the fixed outline has 2451.84 x 1761.48 um at 0.00 0.00
  FAIL placement die 2461.92 x 1761.48 um at 0.00 0.00, the fixed outline has 2451.84 x 1761.48 um at 0.00 0.00
  FAIL starting utilization 53.59 %, target 53.0 +- 0.5 %
  FLOORPLAN CHECK BROKEN: both copies fail as they must

Congestion bound
----------------

``make congestion-check`` takes the congestion map of the tree stage and fails if a channel has more GCells
at 100 % than half of S40b's: 47 in bank 0's HIST channel, 67 in bank 1's and 69 in the PROF
channel. It also fails if a bounded region is missing from the map. The bound applied to the map of 4.0's
tree-stage database, which is byte for byte the one that ``make release-layout`` builds from d51c219, fails
on all three channels::

  CONGESTION CHECK HIST channel, bank 0: 94 GCells at 100 %, over the bound of 47
  CONGESTION CHECK HIST channel, bank 1: 134 GCells at 100 %, over the bound of 67
  CONGESTION CHECK PROF channel: 138 GCells at 100 %, over the bound of 69
  CONGESTION CHECK FAILED: 3 of 3 regions over their bound

``make congestion-check-broken``, which makes that map again in the release-layout folder with 4.0's own
script, gives the same three lines and fails as it must (run on S50b's build with ``make checks-broken``).

The placement figures above are not the bound's stage. On C's trial the tree stage adds 304, 318 and 409 cells
to the channels of bank 0, bank 1 and PROF (cells counted by their origin): 142, 145 and 242 delay cells at
the macro inputs, and 162, 200 and 200 clock and hold buffers. C at the tree stage is over the bound in two
channels. We made three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Run
     - Bank 0
     - Bank 1
     - PROF
     - Check
   * - bound
     -
     -
     - 47
     - 67
     - 69
     -
   * - 4.0
     - S40b
     - tree stage
     - 94
     - 134
     - 138
     - fails 3 of 3
   * - 1
     - floorplan C, no padding
     - trial C
     - 35
     - 97
     - 140
     - fails 2 of 3
   * - 1
     - floorplan C, no padding
     - main build L50b
     - 41
     - 103
     - 154
     - fails 2 of 3
   * - 2
     - padding on every cell, 1 site a side
     - trial P1
     - 43
     - 88
     - 107
     - fails 2 of 3
   * - 2
     - padding on every cell, 1 site a side
     - trial F
     - 43
     - 92
     - 117
     - fails 2 of 3
   * - 2
     - padding on every cell, 2 sites a side
     - trial P2
     - 52
     - 81
     - 82
     - fails 3 of 3
   * - 3
     - padding on the channel cells, 2 sites a side
     - trial Q2
     - 55
     - 74
     - 103
     - fails 3 of 3
   * - 3
     - padding on the channel cells, 3 sites a side
     - trial Q3
     - 33
     - 75
     - 97
     - fails 2 of 3
   * - 3
     - padding on the channel cells, 3 sites a side
     - main build L50c
     - 48
     - 67
     - 74
     - fails 2 of 3
   * - 3
     - as L50c, channel spans between adjacent rows only (8,665 cells), 4.0's lead window at the tree stage
     - main build L50d
     - 48
     - 70
     - 72
     - fails 3 of 3
   * - 4
     - as L50d, with the four PROF macro gates on a spine of their own leading the lane registers by 0.25 ns
     - trial R
     - 48
     - 63
     - 77
     - fails 2 of 3
   * - release
     - as L50d, Metal1 kept 1 um clear of the macros (placement and tree unchanged)
     - S50b
     - 48
     - 70
     - 72
     - fails 3 of 3

The cause is the packing of the channel logic rather than the width of the channels. We summed the cell area
in each GCell of bank 1's channel on C's tree stage. 26 of its 97 full GCells lie in the two GCell rows along
the macro pin edges, 18 under HIST row 2 at the ends of the macros and 8 above HIST row 3. The other 71 lie in
a band along the middle of the channel (y 741 to 864 um), between the pins of both rows, where the logic
settles and the legalizer packs it solid. 506 of the channel's GCells are more than 90 % covered by cells, and
31 of the full ones are among them.

Padding every cell spreads the whole design. Two sites a side brought the PROF channel to 82 but left bank 0 at
52, and at placement 84 clk_hist endpoints failed setup (-0.113 ns, -20.908 ns in sum), none of them in a
scoping class. The third attempt pads only the cells that the first placement put in a macro channel
(``CHANNEL_PADDING`` in flow/place.tcl, three sites a side by default; on L50c 8,705 cells, on L50d and the
release layout 8,665 cells in the six channel spans).
On L50c it met bank 1's bound exactly and missed bank 0's by 1 and the PROF channel's by 5::

  CONGESTION CHECK HIST channel, bank 0: 48 GCells at 100 %, over the bound of 47
  CONGESTION CHECK HIST channel, bank 1: 67 GCells at 100 %, within the bound of 67
  CONGESTION CHECK PROF channel: 74 GCells at 100 %, over the bound of 69
  CONGESTION CHECK FAILED: 2 of 3 regions over their bound

The same setting varies from build to build. F and P1 have equal settings and differ by up to 10 GCells a
channel, and Q3 and L50c, with the main build's own synthesis and tree stage, differ by up to 23. L50d, whose
channel spans were taken between adjacent macro rows only and whose tree stage went back to 4.0's single lead
window, gave 48, 70 and 72 and failed all three bounds, by 1 to 3 GCells. Every run above ended its global
route without overflow.

The tree stage adds the hold cells at the macro inputs, so the fourth attempt took them on in the PROF channel,
where they were most. The four PROF macro gates took their clock from a spine of their own at the channel's
west entrance, fed from the trunk's last net, each through a chain chosen for a lead of 0.25 ns over the lane's
read capture registers (0.245 to 0.260 ns at the tree stage). The PROF macros then stayed after the HIST
macros, clk_hist skew was 0.508 ns and the read and hold met (setup +0.419, fast hold +0.074 ns). The delay
cells in the PROF channel fell from 208 to 101, but its full GCells went from 72 to 77, within the builds'
spread, while bank 1 came to 63. The hold cells are therefore not what fills the channels, and the attempt was
not taken into the flow.

Final layout
------------

The release layout S50b (final DEF 27bc4aa8...) has L50d's placement and tree, with Metal1 kept clear of the
macros (runs/layout_5_0.rst). ``make congestion-check`` on it::

  CONGESTION CHECK HIST channel, bank 0: 48 GCells at 100 %, over the bound of 47
  CONGESTION CHECK HIST channel, bank 1: 70 GCells at 100 %, over the bound of 67
  CONGESTION CHECK PROF channel: 72 GCells at 100 %, over the bound of 69
  CONGESTION CHECK FAILED: 3 of 3 regions over their bound

Against 4.0's 94, 134 and 138 that is 51, 52 and 52 % of the full GCells, each channel 1 to 3 GCells over
half. The bound is missed after four attempts and stays on the pending list with these figures
(signoff/pending). The global route has no overflow and detailed routing ends without violations, so the
count bounds the router's crowding, not a failure. ``congestion_5_0.png`` is the release layout's map.

.. image:: congestion_5_0.png

Congestion picture
------------------

``congestion_5_0_trial.png`` shows trial C at the placement stage, one pixel a GCell, with the usage of Metal2
to Metal5 together in each GCell, north up, the macros in grey and a scale from 0 (blue) to 100 % (red) on the
right.

.. image:: congestion_5_0_trial.png

Not checked
-----------

- The trials stop at the tree stage. None was routed in detail or timed with propagated clocks, and their hold
  figures with ideal clocks mean nothing.
- The 84 failing endpoints of trial P2 were not traced.
- The cell-area count was made on bank 1's channel of C's tree stage only.
- The GCell artefact is described from the maps, not from the router's capacity model.
