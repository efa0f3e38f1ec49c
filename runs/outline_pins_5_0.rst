Outline and pins of release 5.0
===============================

Release 5.0 places release 4.0's design in the outline that the specification's 53 % starting utilization
and 1.4:1 aspect give for 4.0's instances. Ports and pin order (the edge of each pin and its place along it)
are frozen against 4.0's final layout. The outline and the pin positions are new.

Outline
-------

The floorplan script counts every instance, macros included, with each plain flop at the area of its scan
twin. For 4.0's netlist that is 2,238,852 um2 (runs/floorplan_4_0.rst): eight HIST 512x32 macros
(1,205,201 um2), four PROF 256x32 macros (385,067 um2) and 648,584 um2 of standard cells. At 53 % and 1.4:1
on the kit's 0.48 um sites and 3.78 um rows this gives:

- core width: the square root of 2,238,852 / 0.53 x 1.4 is 2,431.86 um, rounded to 5,066 sites, 2,431.68 um;
- core height: 2,238,852 / 0.53 / 2,431.68 is 1,737.17 um, rounded to 460 rows, 1,738.80 um;
- core area 4,228,205 um2, so the starting utilization is 52.95 %;
- with 4.0's core margins (10.08 um east and west, 11.34 um north and south) the die is 2,451.84 x 1,761.48 um,
  4,318,867 um2, 1.392:1 with the long sides north and south.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0
     - 5.0
     - Change
   * - die (um)
     - 2,364.00 x 1,697.22
     - 2,451.84 x 1,761.48
     - +87.84 x +64.26
   * - core (um)
     - 2,343.84 x 1,674.54
     - 2,431.68 x 1,738.80
     - +87.84 x +64.26
   * - die area, one copy (um2)
     - 4,012,228
     - 4,318,867
     - +306,639 (+7.6 %)
   * - die area, the chip's four copies (mm2)
     - 16.049
     - 17.275
     - +1.227
   * - utilization at the floorplan
     - 57.04 %
     - 52.95 % (4.0's netlist), 52.96 % (5.0's)
     - -4.09 points

The locked die-area ceiling is 4,330,000 um2. It leaves 11,133 um2 above the derived die, about 1.2 rows of the
die's width (2,451.84 x 3.78 = 9,268 um2 a row).

The outline is fixed in flow/floorplan.tcl at a core of 2,431.68 x 1,738.80 um and is not derived again from
each netlist (R50-4 in the design review). The script still prints what the derivation would give, and on
5.0's first build (L50a) the netlist is 236 um2 larger than 4.0's, which moves the core by one site::

  OUTLINE at 53 % of 2239088 um2 would be a core of 2432.16 x 1738.80 um
  FLOORPLAN instances 2239088 um2, die 2451.84 x 1761.48 um, core 2431.68 x 1738.80 um, utilization 53.0 %

A derived outline would move the die and every pin with each resynthesis. A netlist 0.5 % larger than 4.0's
would also take a 461st row and give a die of 4,339,150 um2, over the ceiling. With the outline fixed, the
floorplan check holds the die and core exactly and the utilization to 53.0 +- 0.5 %
(runs/floorplan_5_0.rst).

The macros stand against the east core edge as in 4.0, so the extra width goes to the standard-cell area west
of the stacks: the HIST stack's west edge moves from x 962.94 to 1,050.78 um and the PROF stack's from 928.26
to 1,016.10 um. The extra height goes to the macro channels (runs/floorplan_5_0.rst).

Pin positions
-------------

``scripts/pin_positions.py`` reads flow/pins_1_1.txt, the pin file of releases 1.1 to 4.0, and writes
flow/pins_5_0.txt, whose header says that it is generated and from what. Every pin keeps its edge, its layer
and its width. Its centre is scaled along its edge by the ratio of the die sides (x by 2,451.84 / 2,364.00 =
1.03716 on the north and south edges, y by 1,761.48 / 1,697.22 = 1.03786 on the west edge) and snapped to the
track grid, 0.48 um for the vertical layers and 0.42 um for the horizontal ones. clk_hist keeps its place at
y 20.16 um on the west edge, at the southwest corner, where its root gate stands. The generator fails if an
edge changes its order, if two pins of one layer share a track or if a pin leaves the die. ``make pin-file``
runs it and compares its output with the committed file::

  PIN POSITIONS 634 pins onto a die of 2451.84 x 1761.48 um, scale 1.03716 x 1.03786, snapping at most 0.238 um
  PIN FILE flow/pins_5_0.txt equals its generator's output

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Groups
     - Centre span, 4.0 (um)
     - Centre span, 5.0 (um)
     - Moves (um)
   * - north
     - 450
     - 232 Metal2, 218 Metal4
     - fe\_ bus
     - x 182.88 to 859.68
     - x 189.60 to 891.84
     - +6.72 to +32.16
   * - south
     - 70
     - 64 Metal2, 6 Metal4
     - ro\_ stream (69), clk_ro
     - x 426.24 to 849.60 (ro\_)
     - x 442.08 to 881.28 (ro\_)
     - +15.84 to +31.68
   * - west
     - 114
     - Metal3
     - AHB-Lite (87), scan (18), stop and reset (7), clk_hist, clk_ahb
     - y 20.16 to 1,636.74
     - y 20.16 to 1,698.90
     - 0.00 (clk_hist) to +62.16
   * - east
     - 0
     -
     -
     -
     -
     -

The moves are those of the pin centres between the two pin files. Both buses stay west of the moved stacks
(PROF from x 1,016.10 um, HIST from 1,050.78 um), so the fe\_ bus still lies over the ingress and the ro\_
stream over the readout. clk_ro moves from x 575.04 to 596.64 um and clk_ahb from y 666.96 to 692.16 um.

``make pin-file-broken`` edits clk_ro's box in a copy of the pin file and requires ``make pin-file`` to fail on
it::

  build/rec50/pin_file/pins.txt build/rec50/pin_file/edited.txt differ: byte 4011, line 95
  PIN FILE BROKEN: a pin file with clk_ro moved fails, as it must

The floorplan check also holds every group to its edge and span (fe\_ on the north edge from x 60 to 900 um,
ro\_ and clk_ro on the south edge from x 300 to 900 um, clk_hist on the west edge below y 50 um), and passes on
L50a.

Abstract against 4.0
--------------------

``make lef-compare`` compares the abstract of S50b, the release layout, with 4.0's, which ``make
release-layout`` builds from d51c219. A first version of ``scripts/lef_compare.py --moved`` failed on VDD and
VSS alone, because 5.0's taller die carries one more TopMetal2 strap of each (70 rectangles against 67) and the
script counted the layer of every rectangle. A supply pin's straps follow the outline, so the script now
compares only their layers, and every signal pin keeps its name, direction, layer, edge and order::

  LEF COMPARE north edge: 450 pins in the same order, moved +6.72 to +32.16 um along it
  LEF COMPARE south edge: 70 pins in the same order, moved +15.84 to +31.68 um along it
  LEF COMPARE west edge: 114 pins in the same order, moved +0.00 to +62.16 um along it
  LEF COMPARE PASSED: outline 2364.0 x 1697.22 um to 2451.84 x 1761.48 um, 636 pins with the same names, directions, layers, edges and order

The moves equal those of the pin files (table above). ``make lef-compare-broken`` swaps the ports of
ro_tdata[0] and ro_tdata[10] in a copy of the abstract and fails on the south edge's order, as it must::

  LEF COMPARE FAIL south edge: order differs from ro_tdata[0]

The generator's own rules were seen to fail once each, by hand: a source pin moved off the track grid by one
database unit (``pin_positions: clk_ro is off the vertical track grid``), and a die narrower than 4.0's, 2,300
um, where the snapped pins could no longer keep their order (``pin_positions: the north edge changes its
order``).

Not checked
-----------

- Timing of the new positions beyond the placement trials, whose ingress and readout classes keep +1.49 ns
  and +3.42 ns or more at 125 MHz in trials A to G (runs/floorplan_5_0.rst).
- ``make pin-file`` proves only that the committed file is the generator's output; the generator's own rules
  failed on two bad inputs by hand, which no make target repeats.
