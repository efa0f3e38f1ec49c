Static drop: L4 estimate against the S4 sign-off figure
=======================================================

The block's supply pins are 22 horizontal TopMetal2 straps per net, fed by the chip grid at the east and west
edges only, because TopMetal2 is the top layer and is obstructed over the block. Two figures for the block's own
drop were on record and disagreed by about 15 times on the worst rail:

- L4 (runs/layout_l4_grid.rst): 0.69 % on VDD and 0.87 % on VSS, at the slow corner (1.08 V) with the timer's
  default activity (57 mW).
- S4 (runs/signoff_s4.rst): 0.049 % on VDD and 0.067 % on VSS (0.585 mV and 0.803 mV), at the typical corner
  (1.20 V) on the workload (89.3 mW).

We repeated both sets of conditions on the S4 layout (``make finish`` in a build folder of its own gave a final
DEF identical to the one of S4) and changed one condition at a time.

Cause
-----

The two figures differ in four ways, and neither of them models the chip's feed.

- Sources. Every supply pin carries three TopMetal2 shapes per strap: a 2 um piece at each end and the whole
  strap. The sign-off check holds all 66 shapes at the rail voltage, so each strap is ideal over its whole
  2,364 um and TopMetal2 adds no drop. With the sources on the 44 end pieces alone, where the chip grid joins
  them, the drop rises 3 to 4 times (D1 to D7).
- Layer resistances. The layout stages leave the estimate figures of the platform's setRC.tcl on the layers
  of their database: Metal1 1.367 ohm/sq against the technology LEF's 0.135, Metal2 0.507 against 0.103, and
  the cuts at a tenth of the LEF's values. The sign-off check loads the LEF's values. On the same sources and
  power the estimate figures raise the drop 5 to 6 times (D1 to D2). They are fitted for signal-wire timing and
  do not describe the wide rails.
- Activity. The timer's default activity of 0.2 on the inputs toggles the tracker's adder tree far more than
  the workload does, and puts the worst node in that tree near (840, 290) um. At the slow corner it draws
  81.2 mW against the workload's 71.8 mW, but triples the VDD drop and doubles the VSS drop (D3 to D4, where
  D4 also reads no parasitics).
- Solver. L4 was taken on the final database, which only the router reads, so its drop came from the router's
  own analyze_power_grid (tools/README.rst). On the S4 layout, at L4's conditions, that solver gives 0.69 % on
  VDD, which is L4's VDD figure, and 0.31 % on VSS (D10). OpenROAD gives 0.27 % and 0.19 % at a higher power
  (D5). The rest of L4's VSS figure (0.87 %) was not traced, because the L4 netlist and placement predate
  scan insertion and were not rebuilt.

The corner and the rail voltage move the percentage little: the workload draws 71.8 mW at the slow corner and
89.4 mW at the typical one, and the drop in percent moves by 0.003 points at most (D1 against D3, D7 against
D8).

Runs
----

Runs D1 to D9 are OpenROAD's analyze_power_grid on the final DEF of S4 with the kit's LEFs. The power comes
from the ECO stage's extraction of the same layout, except in D4 and D5, which read no parasitics, as the
router's run did. The workload activity is the annotation that the S4 sign-off run wrote from the bench's
sustained run. Each drop is that of the worst instance terminal in the solver's voltage file. D10 is the
router's solver on the router's final database, with its own wire estimates for the power.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Layer resistances
     - Sources
     - Activity (power)
     - VDD drop
     - VSS drop
   * - L4 (record)
     - slow, 1.08 V
     - estimate
     - 66 pin shapes
     - default (57 mW)
     - 0.69 %
     - 0.87 %
   * - S4 (sign-off)
     - typical, 1.20 V
     - LEF
     - 66 pin shapes
     - workload (89.3 mW)
     - 0.585 mV, 0.049 %
     - 0.803 mV, 0.067 %
   * - D1
     - typical, 1.20 V
     - LEF
     - 66 pin shapes
     - workload (89.4 mW)
     - 0.591 mV, 0.049 %
     - 0.809 mV, 0.067 %
   * - D2
     - typical, 1.20 V
     - estimate
     - 66 pin shapes
     - workload (89.4 mW)
     - 3.455 mV, 0.288 %
     - 4.086 mV, 0.341 %
   * - D3
     - slow, 1.08 V
     - LEF
     - 66 pin shapes
     - workload (71.8 mW)
     - 0.517 mV, 0.048 %
     - 0.712 mV, 0.066 %
   * - D4
     - slow, 1.08 V
     - LEF
     - 66 pin shapes
     - default, no parasitics (81.2 mW)
     - 1.597 mV, 0.148 %
     - 1.419 mV, 0.131 %
   * - D5
     - slow, 1.08 V
     - estimate
     - 66 pin shapes
     - default, no parasitics (81.2 mW)
     - 2.956 mV, 0.274 %
     - 2.003 mV, 0.185 %
   * - D6
     - slow, 1.08 V
     - estimate
     - 66 pin shapes
     - default (94.1 mW)
     - 3.014 mV, 0.279 %
     - 3.474 mV, 0.322 %
   * - D7
     - typical, 1.20 V
     - LEF
     - 44 edge pieces
     - workload (89.4 mW)
     - 2.386 mV, 0.199 %
     - 2.498 mV, 0.208 %
   * - D8
     - slow, 1.08 V
     - LEF
     - 44 edge pieces
     - workload (71.8 mW)
     - 2.132 mV, 0.197 %
     - 2.215 mV, 0.205 %
   * - D9
     - slow, 1.08 V
     - LEF
     - 44 edge pieces
     - default (94.1 mW)
     - 4.482 mV, 0.415 %
     - 4.385 mV, 0.406 %
   * - D10 (router's solver)
     - slow, 1.08 V
     - estimate
     - 66 pin shapes
     - default, own wire estimates (66.9 mW)
     - 7.43 mV, 0.69 %
     - 3.39 mV, 0.31 %

D1 repeats the sign-off figure to within 1 %. The small difference comes from the parasitics, because D1 reads
the ECO stage's extraction and the sign-off run its own. Its worst VDD node is a clk_hist buffer at the
southwest corner, below the lowest VDD strap, as in S4::

  IR VDD typ lef pins: 0.591 mV, 0.049 % of 1.20 V, at clkbuf_2_0_0_clk_hist (15.8200, 23.1710)
  IR VSS typ lef pins: 0.809 mV, 0.067 % of 1.20 V, at FILLER_57_3774 (1821.8400, 230.5800)

With the edge feed the worst nodes move in from the edges, toward the middle of the block's width, where the
current runs farthest along TopMetal2::

  IR VDD typ lef edges: 2.386 mV, 0.199 % of 1.20 V, at FILLER_20_1817 (882.7200, 90.7200)
  IR VSS typ lef edges: 2.498 mV, 0.208 % of 1.20 V, at input7222 (751.0010, 1659.6270)

The router's solver is not a fit reference for the drop. With the LEF's resistances on the 66 shapes it gave
2.21 mV and 1.65 mV at 66.9 mW, against OpenROAD's 1.60 mV and 1.42 mV at 81.2 mW (D4), and 10.1 mV and 6.0
mV on the 44 edge pieces with the estimate figures. Where the platform's set_layer_rc has run, it takes those
figures and ignores resistances set later on the layers.

Figure for the integration notes
--------------------------------

We recommend 0.21 % per rail as the block's own share: 2.50 mV on VSS and 2.39 mV on VDD at 1.20 V on the
workload (D7), with 0.205 % at the slow corner (D8). It is the only run that combines the kit's resistances,
the power of the workload, which is the power figure of the integration notes, and sources where the chip grid
actually joins the straps. The chip grid then has 2.79 % of the 3 % limit per rail. The S4 figure of 0.05 %
understates the block's share three to four times, since it makes TopMetal2 ideal, and the L4 figure rests on
estimate resistances and the router's solver.

If the chip budget must also hold for activity above the workload, the timer's default activity gives 0.42 %
(D9), which would leave 2.58 %.

Method
------

``scripts/ir_estimate.tcl`` reads the layout into OpenROAD, sets the corner's libraries and rail voltage, the
resistances (LEF or estimate), the activity and the sources, and reports each rail's worst instance. D7 ran
from the repository's root as::

  IR_DEF=build/ir_work/magelang_scr/final.def IR_OUT=build/ir_work/magelang_scr/ir_d7 \
  IR_CORNER=typ IR_RES=lef IR_SOURCES=edges IR_SPEF=build/ir_work/magelang_scr/eco.spef \
  IR_ACTIVITY=<S4 sign-off folder>/activity/activity.tcl \
  openroad -no_splash -no_init -threads 2 -exit scripts/ir_estimate.tcl

The other runs change IR_CORNER (typ, slow), IR_RES (lef, estimate), IR_SOURCES (pins, edges) and IR_ACTIVITY
(default, or the annotation), and D4 and D5 leave out IR_SPEF. Each run takes about a minute. D10 was a
one-off script in the router, not kept.

Not run
-------

- The L4 layout was not rebuilt, so the part of L4's VSS figure that the S4 layout does not show is not traced.
- L4's power (57 mW) was not matched. The default activity gives 81 to 94 mW on the S4 netlist, which has scan
  flops and more buffers than L4's. The drop is linear in the power for a given distribution, so D6 scaled to
  57 mW would read 0.17 % and 0.20 %.
- The fast corner, scan shift and any activity beyond the workload and the timer's default.
- The chip grid's own resistance to the edge pieces, the SRAMs' internal grids (the solver loads each macro at
  its pins), electromigration and dynamic drop.
- The sign-off configuration and its check were left as they are. The sign-off check still reports the
  ideal-strap figure.

Repeat on the S5 layout
-----------------------

After the histogram RMW's whole-word writes (sign-off run S5), D7 and D1 were repeated on S5's final DEF with
S5's own workload annotation (90.9 mW at the typical corner), with the same command and IR_DEF, IR_SPEF and
IR_ACTIVITY pointing at that build::

  IR VDD typ lef edges: 2.359 mV, 0.197 % of 1.20 V, at clkbuf_leaf_97__00656_ (894.2200, 1671.2510)   (D11)
  IR VSS typ lef edges: 2.549 mV, 0.212 % of 1.20 V, at clkbuf_leaf_94__00656_ (859.0840, 1643.9230)  (D11)
  IR VDD typ lef pins: 0.673 mV, 0.056 % of 1.20 V, at clkbuf_3_0_0_clk_hist (15.8200, 23.1710)       (D12)
  IR VSS typ lef pins: 0.515 mV, 0.043 % of 1.20 V, at _29158_ (1759.6260, 230.9100)                  (D12)

D12 again matches the sign-off figure of S5 (0.054 % and 0.043 %), and the edge-fed share stays at 0.21 %.
