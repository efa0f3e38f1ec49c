Floorplan of release 4.0
========================

Release 4.0 places twelve macros in the outline that was frozen at 1.0's RTL freeze and kept through 3.0: eight
HIST 512x32 macros, two for each logical 1024x32 memory, and the four PROF 256x32 macros. Both stacks stand
against the east core edge. In each pair of rows the upper row keeps R0 and the lower row is mirrored (MX), so
that the signal pin edges of both rows face the channel between them.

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
     - 1,466.11
     - 120 um channel
   * - HIST 1
     - u_hi of memories 0 and 1 (bank 0)
     - MX
     - 1,126.34
     - 40 um, back to back
   * - HIST 2
     - u_lo of memories 2 and 3 (bank 1)
     - R0
     - 866.57
     - 120 um channel
   * - HIST 3
     - u_hi of memories 2 and 3 (bank 1)
     - MX
     - 526.80
     - 121.52 um to the PROF stack
   * - PROF 0
     - lanes 0 and 1
     - R0
     - 268.31
     - 120 um channel
   * - PROF 1
     - lanes 2 and 3
     - MX
     - 11.34
     - core edge

The HIST stack takes 4 x 219.77 + 2 x 120 + 40 = 1,159.08 um from the core's north edge and the PROF stack
2 x 136.97 + 120 = 393.94 um from its south edge, which leaves 1,674.54 - 1,159.08 - 393.94 = 121.52 um between
them. The 20 um halos on both sides leave 81.52 um of rows. A partial blockage of 10 % covers that whole gap,
from the PROF stack's west edge (x 928.26 um) to the east core edge.

All figures below were taken on one build of the main flow: the floorplan and placement of de21702's
floorplan script (06:53) and the tree, routing and finish of c335f05's flow (07:00), copied to a folder of our
own before any check ran. Its placed DEF is bfee2b7d... and its final DEF 0a36315b... (sha256).

Utilization
-----------

The outline stays the frozen one, because the chip's four placements are built on it and the die area is
locked, and the freeze's 53% stays the recorded figure of that sizing. The floorplan script counts every
instance, macros included, with each plain flop at the area of its scan twin:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - eight HIST 512x32 (685.49 x 219.77 um)
     - 1,205,201
   * - four PROF 256x32 (702.83 x 136.97 um)
     - 385,067
   * - standard cells, scan flops at their own area
     - 648,584
   * - all instances
     - 2,238,852
   * - core, 2,343.84 x 1,674.54 um
     - 3,924,854

That gives 57.04%, and the floorplan log prints 57.0%. The floorplan check holds it at 57.0 +- 0.5%. The band
is 19,600 um2, about 3% of the standard-cell area: it leaves room for resynthesis, but a macro more or less
(3.8 points for a 512x32) or a netlist that grows by more than 3% fails, and the derivation must then be made
again.

Floorplan check
---------------

``scripts/floorplan_check.tcl`` now holds the die and the core to the frozen outline to the database unit, on
the floorplan and on the placed layout, and the utilization at the floorplan to the derived figure. The old
aspect test is gone, since the exact outline covers it. The macro section checks twelve macros, eight of the
512x32 and four of the 256x32, and for each stack the rows, their orientations, the channel and back-to-back
widths (120 and 40 um), the two columns 20 um apart against the east edge, the stack's core edge, every
signal pin shape on the edge that faces its channel, and for HIST each memory's u_lo above and u_hi below its
pair's channel in one column, with bank 0 in the northern pair. It also checks the 10% band over the whole gap.

``make floorplan-check`` on the build::

  floorplan die 2364.00 x 1697.22 um at 0.00 0.00, the frozen outline
  floorplan core 2343.84 x 1674.54 um at 10.08 11.34, the frozen outline
  utilization at the floorplan 57.04 % (2238852 um2 of instances over 3924854 um2)
  utilization after placement 58.88 %
  RM_IHPSG13_2P_512x32_c2_bm_bist: 8 macros in 4 rows, stack 1159.08 um, 3008 signal pin shapes on the channel edges
  RM_IHPSG13_2P_256x32_c2_bm_bist: 4 macros in 2 rows, stack 393.94 um, 1488 signal pin shapes on the channel edges
  band 121.52 um between the stacks (81.52 um of rows inside the halos), at most 10 % dense
  FLOORPLAN CHECK PASSED

The eight scan chains, the spare reach (132.3 to 136.1 um against 150 um) and the routing layers pass as
before. The same check passes with the final DEF in place of the placed one.

``make floorplan-check-broken`` feeds it two bad inputs made by ``tests/cases/floorplan_off_target.py`` and
requires each to fail on its own target alone:

- the die grown by one margin (10.08 um) to the east, with rows and macros where they were, in copies of the
  floorplan and the placed DEF;
- the floorplan with all 7,424 scan flops at drive 2 (sg13g2_sdfrbp_2), 26,940 um2 more.

::

  FAIL floorplan die 2374.08 x 1697.22 um at 0.00 0.00, the frozen outline has 2364.00 x 1697.22 um at 0.00 0.00
  FAIL placement die 2374.08 x 1697.22 um at 0.00 0.00, the frozen outline has 2364.00 x 1697.22 um at 0.00 0.00
  FAIL starting utilization 57.73 %, target 57.0 +- 0.5 %
  FLOORPLAN CHECK BROKEN: both copies fail as they must

Note that the flop upsizing, 0.69 points, would have passed the freeze's band of 1 point.

Placement check
---------------

``scripts/place_check.tcl`` counts eight 512x32 and four 256x32 macros and now checks every macro supply pin
physically: each Metal4 shape of VDD!, VDDARRAY! and VSS! must be on its rail and be met by a Metal4 to Metal5
via of that rail's grid. ``make place-check`` passes in both modes on the placed DEF, with check_setup clean
and the spare branches tied, and the same script passes in both modes on the final DEF::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  macro supply pins: 1344 Metal4 shapes on 12 macros, 0 without a via
  PLACE CHECK PASSED

``make place-check-broken`` moves u_hist_path.g_rmw[2].u_rmw.u_sram.u_lo.u_macro 8.84 um east after the grid
was built (``tests/cases/macro_supply_faults.py``), so that its shapes meet the other rail's vias. It fails on
all three supply pins of that macro, and the grid check fails VDD too::

  FAIL supply net VDD is not in one piece: PSM-0069
  FAIL macro supply pin u_hist_path.g_rmw\[2\].u_rmw.u_sram.u_lo.u_macro/VSS!: 36 of 40 Metal4 shapes without a via of VSS
  FAIL macro supply pin u_hist_path.g_rmw\[2\].u_rmw.u_sram.u_lo.u_macro/VDD!: 36 of 40 Metal4 shapes without a via of VDD
  FAIL macro supply pin u_hist_path.g_rmw\[2\].u_rmw.u_sram.u_lo.u_macro/VDDARRAY!: 32 of 32 Metal4 shapes without a via of VDD

Congestion at global route
--------------------------

``make congestion-map`` reads the tree stage's database, takes the routing stage's layer range and adjustments
from ``flow/route.tcl`` (Metal2 40%, Metal3 30%, Metal4 and Metal5 15%), routes it globally and writes the
capacity and usage of every GCell (7.2 um) on Metal2 to Metal5. Usage counts the tracks that wires, macro and
grid obstructions and the adjustments take, so 100% is the most the router allows and the least used GCell
clear of the macros already stands at 33, 35, 20 and 18% on Metal2 to Metal5. A region counts only the GCells
that lie wholly inside it and touch no macro.

::

  CONGESTION Metal2 capacity 1157247 usage 876417 overflow 0 tracks
  CONGESTION Metal3 capacity 1325120 usage 890648 overflow 0 tracks
  CONGESTION Metal4 capacity 1157140 usage 773700 overflow 0 tracks
  CONGESTION Metal5 capacity 1325120 usage 541050 overflow 0 tracks

.. list-table::
   :header-rows: 1

   * - Region
     - GCells
     - Worst usage, Metal2 / 3 / 4 / 5
     - Mean (worst layer)
     - GCells at 100%
   * - HIST channel, bank 0 (y 1,346.11 to 1,466.11)
     - 3,072
     - 100 / 94 / 100 / 89%
     - 64%
     - 93
   * - HIST back-to-back gap (y 1,086.34 to 1,126.34)
     - 960
     - 100 / 41 / 100 / 35%
     - 42%
     - 22
   * - HIST channel, bank 1 (y 746.57 to 866.57)
     - 3,072
     - 100 / 100 / 100 / 100%
     - 68%
     - 116
   * - whole gap between the stacks (y 405.28 to 526.80)
     - 3,152
     - 100 / 53 / 100 / 39%
     - 49%
     - 15
   * - rows inside the halos between the stacks (y 425.28 to 506.80)
     - 1,970
     - 80 / 39 / 80 / 39%
     - 53%
     - 0
   * - PROF channel (y 148.31 to 268.31)
     - 3,152
     - 100 / 100 / 100 / 100%
     - 72%
     - 158

The route ends without overflow. The full GCells of the channels are spread along them, with the most toward
the west end, where a channel meets the standard-cell area. Most are full on Metal2 (77 of 93, 84 of 116 and 54
of 158), and the PROF channel is also full on Metal5 in 71 GCells and on Metal3 in 40. In the back-to-back gap
and in the whole gap between the stacks the full GCells are the vertical tracks between the two macro columns
(x 1,640 to 1,660 um) and a few at each end. The 81.52 um of rows inside the halos reach 80% on Metal2 and
Metal4 at most and are never full. They hold no cell at all in the final layout, because the
legalizer keeps every cell out of a partial blockage, so the band's 10% is in effect a full keep-out.

The routing stage's own global route on the same build, which adds the port diodes first, ended with no
overflow and a tightest 28.8 um window of 97% at (921.6, 230.4) um, the PROF channel's west end. 3.0's routing
stage had ended with 32 tracks over on Metal2 and Metal4 and a tightest window of 107% at (676.8, 201.6) um.

``congestion_4_0.png`` shows the usage of Metal2 to Metal5 together in each GCell, north up, with the macros in
grey and a scale from 0 (blue) to 100% (red) on the right.

.. image:: congestion_4_0.png

Static IR drop
--------------

``make ir-estimate`` runs ``scripts/ir_estimate.tcl`` on the final DEF with the ECO stage's parasitics, the
kit's layer resistances and the supply fed only at the TopMetal2 strap ends, where the chip grid joins them
(``ir_reconcile.rst``). The script now fails a rail over the limits' 3% or a rail whose solution lacks any of
the twelve macros' VDD!, VDDARRAY! or VSS! pins. I1 is the target's default, and I2 to I4 change the corner and
the activity. The workload activity is the annotation of sign-off run S40a on this build (``power_4_0.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Activity (power)
     - VDD drop
     - VSS drop
     - Worst macro pin, VDD / VSS
   * - I1
     - typical, 1.20 V
     - default (84.5 mW)
     - 2.646 mV, 0.220%
     - 2.646 mV, 0.221%
     - 1.392 / 1.445 mV
   * - I2
     - slow, 1.08 V
     - default (66.1 mW)
     - 2.315 mV, 0.214%
     - 2.370 mV, 0.219%
     - 1.219 / 1.264 mV
   * - I3
     - typical, 1.20 V
     - workload (75.7 mW)
     - 2.072 mV, 0.173%
     - 2.270 mV, 0.189%
     - 1.787 / 1.791 mV
   * - I4
     - slow, 1.08 V
     - workload (61.6 mW)
     - 1.850 mV, 0.171%
     - 2.024 mV, 0.187%
     - 1.632 / 1.634 mV

Every run solves all 36 macro supply pins and passes. The worst macro pins are those of the PROF macros of
lanes 0 and 2. Under I3's conditions 2.0's layout gave 0.199 and 0.208% (D7), so the block's share stays near
0.2% per rail. Sign-off's own figure in S40a, which holds the whole straps ideal, is 0.061%.

``make ir-estimate-broken`` leaves every VDDARRAY! pin off VDD in a copy of the final DEF, as a grid script
without that global connection would. The solver takes it without a warning and gives 0.239% on VDD, and the
script fails on all twelve pins::

  IR VDD: macro supply pin u_hist_path.g_rmw[0].u_rmw.u_sram.u_hi.u_macro/VDDARRAY! is not in the solution
  ...
  IR VDD macros: worst 1.628 mV at u_tracker.g_lane[2].u_lane.u_sram.u_macro/VDD!, 12 supply pins missing, 121569 terminals solved
  IR ESTIMATE FAILED: 1 rails over 3 % or without every macro supply pin

Spares
------

``make spare-inventory`` on the final DEF passes with 2.2's rules, and ``flow/spares.tcl`` needs no change for
the new floorplan. Its channel rows cover the three 120 um channels (18 clusters), and the 40 um gap and the band
hold no rows for spares, the gap lying inside the halos and the band under its blockage::

  SPARE 71 clusters of 12 cells (channel 18, fill 4, grid 45, u_ahb_regs 1, u_ro_clock 3), 852 cells
  SPARE INVENTORY build/h4_fp/main/final.def: 852 spare cells, 0 used, distances from 32448 logic cells
  clk_ahb spare flops within 150 um of u_ahb_regs (flop centre to the nearest cell centre): 9 of 10, at least 8 needed
  142 spare flops below 6 spare clock gates, 0 faults
  SPARE INVENTORY PASSED

Every logic cell lies within 135.1 um of an unused spare of each function. check_setup is clean in both modes
with the tied branches (placement check above, on the placed and the final DEF).

Congestion on the release layout (S40b)
---------------------------------------

make congestion-map on S40b's tree-stage database (the flow of 262d0c9, whose tree carries the channel spines
and the wide upper nets) ended with no overflow::

  CONGESTION MAP build/congestion40b: 328 x 235 GCells, overflow 0 tracks
  HIST channel, bank 0                        worst 100, mean 64, 94 full
  HIST back-to-back gap                       worst 100, mean 42, 17 full
  HIST channel, bank 1                        worst 100, mean 68, 134 full
  between the stacks, whole gap               worst 100, mean 49, 15 full
  between the stacks, rows inside the halos   Metal2 80, Metal3 39, Metal4 73, Metal5 50; worst 80, 0 full
  PROF channel                                worst 100, mean 71, 138 full

The rows between the stacks stay at 80 % at most, as on S40a. Bank 1's channel has 18 more full GCells than on
S40a, most of them on Metal2. The picture is runs/congestion_4_0b.png (make congestion-map
CONGESTION_PICTURE=runs/congestion_4_0b.png, reduced to 480 pixels).

Not run
-------

- The congestion run starts from the tree stage's database without the port diodes and the repairs that the
  routing stage adds, so its figures differ slightly from the stage's own route, whose GCell usage was not
  dumped.
- The IR runs use default and workload activity only, and no sign-off of 4.0 has yet passed on this build.
- No check bounds the channel usage itself; the figures above are a record, and detailed routing of this
  build had no DRC.
