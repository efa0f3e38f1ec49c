Magelang-SCR integration notes
==============================

Four placements of ``magelang_scr`` serve the sensor's 256 columns. Each placement owns one 64-column stripe
of 64 rows, with its own front-end bus, readout stream, register port, clocks, resets and stop handshakes.
The placements share no signal inside the block, so each can be stopped or reset alone, and no timing path
runs from one copy to another. The same views serve all four.

Ports, registers, the frame format and the reset and stop rules are given in Magelang-SCR interface. The
block's internal structure and budgets are in Magelang-SCR specification. Figures below name the run that
made them. Figures that rest on the kit's SRAM models are estimates and say so.

Placement of the four copies
----------------------------

The copies stand in one row along x, all in orientation R0 and at the same y, with copy k serving sensor
columns 64k to 64k + 63. At R0 every copy has clk_hist at its own southwest corner, nearest the clock
generator, as the clock plan assumes, and the supply straps of all four copies line up.

- North edge. The front end delivers the stripe's columns on the ``fe_`` bus, one column of 64 rows in every
  clk_hist cycle. Each copy therefore takes 450 wires, not 64 column lines.
- South edge. The readout stream (``ro_``) and clk_ro leave toward the output packer.
- West edge. The register port, stop handshakes, resets, scan pins, clk_ahb and clk_hist.
- East edge. No pins.

No edge abuts another copy. The block obstructs every layer from Metal1 to TopMetal2 over its whole outline
and has its west pins at x 0. Each copy therefore needs a routing channel on its west side for its 114
west-edge nets. On Metal2 and Metal4 at 0.48 um pitch those nets alone take 114 / 2 x 0.48 = 27.4 um of
vertical tracks. The positions below assume a 50 um channel, which also leaves room for the chip's supply
straps. The chip may widen it.

.. list-table::
   :header-rows: 1

   * - Copy
     - Sensor columns
     - Orientation
     - Lower-left x from copy 0 (um)
   * - 0
     - 0 to 63
     - R0
     - 0
   * - 1
     - 64 to 127
     - R0
     - 2,414
   * - 2
     - 128 to 191
     - R0
     - 4,828
   * - 3
     - 192 to 255
     - R0
     - 7,242

With a channel west of copy 0 as well, the row is 9,656 um wide.

Outline and pins
----------------

The block is a rectangle of 2,364.00 x 1,697.22 um (LEF class BLOCK), with its core inset by 10.08 um east and
west and 11.34 um north and south. The outline was fixed at RTL freeze, at 53% starting utilization of the
frozen netlist, and does not move with later netlists.

The edges and allowed ranges are set in flow/pins.tcl, and the pin placer chooses the positions within them,
so the placed ranges can move slightly with a new layout. Placed ranges below are the pin shapes in the LEF of
the S5 layout. Every signal pin is a 0.20 x 0.72 um shape at the edge, and the LEF gives each
pin's antenna areas for the chip's own antenna check.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Allowed range (um)
     - Placed range (um)
     - Layers
   * - ``fe_`` column bus
     - 450
     - north
     - x 60 to 860
     - x 182.78 to 859.78
     - Metal2 (232), Metal4 (218)
   * - ``ro_`` stream
     - 69
     - south
     - x 300 to 850
     - x 426.14 to 849.70
     - Metal2 (63), Metal4 (6)
   * - clk_ro
     - 1
     - south
     - fixed at x 575
     - x 574.94 to 575.14
     - Metal2
   * - clk_hist
     - 1
     - west
     - fixed at y 20
     - y 20.06 to 20.26
     - Metal3
   * - clk_ahb, ``ahb_``, ``ctl_``, ``rst_``, ``scan_``
     - 113
     - west
     - y 60 to 1,637
     - y 59.96 to 1,636.84
     - Metal3
   * - VDD, VSS
     - 22 straps each
     - full width
     -
     - see Supply and static drop
     - TopMetal2

Clocks
------

The three clocks are asynchronous to each other, and each has its own pin on every copy.

- clk_hist (103 MHz) comes from the sensor clock generator, which sits by the laser driver, so it enters on the
  west edge at (0, 20.16) um, next to the southwest corner. The root gate, the stop controller and the reset
  synchronizers are placed next to the pin, because the 6-cycle restart bound fixes the path from the stop
  controller to the root gate.
- clk_ro (75 MHz) comes from the output packer and enters the south edge at (575.04, 0) um, among the ``ro_``
  pins.
- clk_ahb (50 MHz) is the fabric clock and enters the west edge at (0, 666.96) um. It must always run, since it
  carries the stop and reset control.

Insertion delay is the latest clock arrival at a register or SRAM clock pin, measured from the domain's clock
pin with the 5% late derate on extracted parasitics, and skew is the latest less the earliest arrival. The
figures come from ``make clock-check`` on the S5 layout, in the clean build of that sign-off run. Both modes
give the same figures.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Slow insertion (ns)
     - Slow skew (ns)
     - Fast insertion (ns)
     - Fast skew (ns)
   * - clk_hist
     - 7,132
     - 2.189
     - 0.187
     - 1.092
     - 0.219
   * - clk_ro
     - 121
     - 0.933
     - 0.032
     - 0.430
     - 0.035
   * - clk_ahb
     - 146
     - 0.427
     - 0.009
     - 0.197
     - 0.006
   * - limit
     -
     - 2.7
     - 0.6
     - 2.7
     - 0.6

The slow corner is 1.08 V, 125 C and the fast one 1.32 V, -40 C. The Liberty views carry each tree as min and
max clock-tree-path arcs, which the chip's clock tree builder and timer use.

Balancing across the copies. The block balances its own trees, and all four copies have the same trees.
Nothing inside a copy needs balancing. The chip must deliver each clock to the four pins with matched delay
against the logic on the other side of the ports: the front end for clk_hist, the output packer for clk_ro
and the fabric for clk_ahb. Port budgets count from the clock pin of the register nearest the domain's mean
clock arrival, which each port delay of the hand-off SDC names. Any difference between the chip's launching
clock and a copy's register clock is thus spent from that copy's external budget. clk_hist is the tightest,
with 4.3 ns for the front end's clock to output, its wires and that difference. In a row about 9.7 mm long,
a clk_hist route that simply runs along the row from the generator would give the copies different arrivals.
That route must be balanced.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, max / min (ns)
   * - ``fe_`` inputs
     - clk_hist
     - 4.3 / 0
   * - ro_tready in, ``ro_`` outputs
     - clk_ro
     - 6.0 / 0
   * - ``ahb_``, ``ctl_``, ``rst_`` inputs and outputs
     - clk_ahb
     - 10.0 / 0

The stop controllers and the synchronizers run on the raw clocks. A stop and start of clk_hist or clk_ro at its
source must therefore give no pulse shorter than the Liberty's minimum pulse width for that pin.

Stops and resets
----------------

The stop pins are four-phase handshakes on clk_ahb timing. A typical sweep boundary for clk_hist is:

- end the sweep, with fe_valid low;
- raise ctl_hist_stop_req and wait for ctl_hist_stop_ack, which rises within 40 clk_hist cycles;
- stop clk_hist at its source;
- restart clk_hist, lower the request, and present the next shot's first column (fe_first) at the sixth
  clk_hist edge or later.

The integration must keep these rules:

- The stop requests go straight into the block's synchronizers, so each must be driven glitch-free from a
  clk_ahb flop, with at most 10 ns of external delay and no further register stage.
- clk_hist and clk_ro may be stopped only while their acknowledge is high, and must run again before the
  request falls. The acknowledge falls only once the clock runs.
- Each request should be held until its acknowledge rises. One that falls earlier still completes the stop,
  with an acknowledge of at least 4 cycles of the stopped clock.
- Columns before the first fe_first after a restart are discarded, so a sweep should restart with a whole
  shot.

The CTRL register gives software the same stops and soft resets. A soft stop and a pin stop of one clock are
ORed, and the clock restarts only when both are low. clk_ro can be stopped at any time by the same handshake
on ctl_ro_stop_req, and the stream resumes where it stopped. A frame in accumulation stays open across a
stop.

Restart bound. From the fall of ctl_hist_stop_req at the pin to the first accepted column, at most 6 clk_hist
cycles are allowed, and a column with fe_first at the sixth rising edge is accepted. The block needs 5 edges in
the worst case (Magelang-SCR specification, section Clocks, resets and stops), and the gate opens at the
fourth edge in simulation. The bound is checked in two ways:

- the stop_restart run of the testbench presents a fe_first column at exactly the sixth edge after every
  request falls, over at least 40 stops, and fails if that column is not counted. Sign-off runs it on the RTL
  and on the synthesized and final netlists (run S5).
- the path from the ctl_hist_stop_req pin to the first synchronizer stage is bounded at 19.708 ns (the 10 ns
  of external delay plus one clk_hist period) in both modes, and sign-off timed it at every corner (run S5).

A soft stop counts from the edge of the CTRL flop, whose path to the synchronizer is bounded at one clk_hist
period.

Resets. Each reset asserts asynchronously and releases through its own synchronizer on its own clock, so the
domain's clock must run for the release. The reset pins are timed as clk_ahb inputs with 10 ns of external
delay. A reset of one domain leaves the others running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After the release
   * - rst_hist_n
     - 60 ns
     - memories are cleared, and columns are discarded until the clear ends (its bound is in Magelang-SCR
       interface, Column input). A hist-domain register access sampled at the third clk_ahb edge after the
       release, or later, is accepted.
   * - rst_ro_n
     - 60 ns
     - the frame on the stream, and any frame with words already in the FIFO, are lost; the stream starts
       again with the info beat of the first frame written after the hist side saw the flush
   * - ahb_hresetn
     - 60 ns
     - the bus interface and IRQ registers are cleared, and the stop bits of CTRL keep their value. An access
       whose address phase is sampled at the first or second clk_ahb edge after the release gets the
       two-cycle ERROR, and one at the third edge or later is accepted.
   * - CTRL soft reset (HIST_RESET, RO_RESET)
     - 4 clk_ahb cycles (80 ns)
     - as for the pin of that domain

The resets can be asserted alone or together, in any order, with any clock stopped. At power-up, all three
are held low for at least 60 ns, and each domain's clock must run for its release.

- After a hist reset the stream ends the frame in progress with an abort beat, so the packer must accept a
  short frame flagged in ro_tuser.
- An AHB reset never releases a stop and never cuts a soft reset short.

Register map
------------

Each placement decodes a 12-bit byte address (4 KiB) on its own AHB-Lite port. The base address of each
placement in the chip's map is chosen by the integrator. ID reports the block's version and WINDOW_ROWS
(0x53430106 in release 1.0, 0x53430206 in releases 1.1 and 2.0, 0x53430306 in release 2.1, 0x53430406 in
release 2.2 and 0x53430506 in release 3.0). ctl_irq is a level, active high, on clk_ahb timing.

Supply and static drop
----------------------

The block has one supply pair, VDD and VSS. The SRAMs' VDD! and VDDARRAY! pins are joined to VDD inside the
block. The supply pins are 22 horizontal TopMetal2 straps of each net across the whole width of the block,
6 um wide at a pitch of 75.6 um, with the two nets alternating (the lowest VSS strap at y 28.34 um, the lowest
VDD strap at y 66.14 um). The LEF gives each strap as a pin over its whole length. TopMetal2 is the top layer
and is obstructed over the block, so the chip grid joins the straps at the east and west edges. With all four
copies at the same y, their straps line up across the channels.

Inside the block the grid uses Metal1 followpins, TopMetal1 straps and TopMetal2 straps, with Metal5 over the
SRAMs. Signals use Metal1 to Metal5.

The 3% static drop allowed on each rail is split between the block and the chip, since their drops add. The
block's own drop is measured from its TopMetal2 straps. Sign-off holds every strap at the rail voltage over its
whole length, which the chip does not do, so the share given to the block is taken with sources only on the
strap ends at the east and west edges, where the chip grid joins them (runs/ir_reconcile.rst, run D11).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - block drop, straps fed at their ends, worst rail
     - 0.21% (2.55 mV, VSS), estimate
     - run D11 on the S5 layout, typical corner, workload activity (90.9 mW)
   * - block drop, every strap held at the rail
     - 0.054% (0.65 mV, VDD), estimate
     - sign-off run S5, at the workload power below
   * - limit per rail, block and chip together
     - 3%
     - Magelang-SCR specification
   * - left for the chip grid, per rail
     - 2.79%
     - 3% less the block's drop with the straps fed at their ends

The chip's share runs from the chip's supply to the ends of the block's TopMetal2 straps, with all four copies
drawing current. With the timer's default activity in place of the workload (94 mW at the slow corner) the
block's drop is 0.42% (run D9, on the S4 layout), which leaves 2.58% if the chip budget must cover more
activity than the workload. The drop inside the SRAMs and dynamic drop were not analyzed. An older figure of
0.69% and 0.87% (runs/layout_l4_grid.rst) came from the flow's estimate resistances and is superseded.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power of one copy
     - 90.8 mW, estimate
     - sign-off run S5, typical corner (1.20 V, 25 C), functional mode
   * - supply current of one copy
     - 76 mA at 1.20 V
     - from the power of one copy
   * - four copies running together
     - 363 mW
     - four times the power of one copy

The activity is that of the testbench's workload run (sustained 24-shot frames with ro_tready high, at the
signed-off clock periods, 1.609 M shots/s in S5), simulated on the final netlist with extracted parasitics.
The SRAM share rests on the kit's Liberty views, whose internal power is given as single values per pin, so
the figure is an estimate. Power at the slow and fast corners was not computed.

Scan
----

The chains are stitched in the layout, each within one clock domain, and contain no lockup latch. A chip
that joins chains of different domains or copies must add its own. The stitching writes the order of every
chain, from scan_in to scan_out, to build/magelang_scr/scan_chains.txt. Every flop of the block is on a
chain, spare flops included. The lengths below are those of the current layout (run S50r, from its scan
shift check), and change with each layout.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Shift clock pin
     - Flops
   * - 0, 1, 3, 4, 5
     - scan_in[k], scan_out[k]
     - clk_hist
     - 1,213
   * - 2
     - scan_in[2], scan_out[2]
     - clk_hist
     - 1,214
   * - 6
     - scan_in[6], scan_out[6]
     - clk_ro
     - 141
   * - 7
     - scan_in[7], scan_out[7]
     - clk_ahb
     - 176

Shift runs at 25 MHz on all three clock pins, and loading the longest chain takes 1,214 cycles (48.6 us).

- scan_mode is held high for the whole test. It opens every clock gate, holds the domain resets released,
  keeps the soft resets away from the synchronizers and disables the SRAMs.
- scan_en is high to shift and low to capture.
- In functional operation scan_mode, scan_en and scan_in are held at 0, and every scan_out reads 0, since
  each is gated with scan_mode next to its chain's last flop.

The shift constraints (views/magelang_scr.shift.sdc) set scan_mode and scan_en to 1, give the three clocks a
40 ns period with 1.2 ns setup and 50 ps hold uncertainty, and give every port 10 ns / 0 ns of external delay
against the clock of its domain. Capture has no constraint set of its own and was not timed. The SRAMs' BIST
pins are tied off in their wrappers, and the block offers no memory test at its pins.

Fill, DRC and LVS
-----------------

The block contains no metal fill. Its GDS holds filler cells in the standard-cell rows only. Metal fill over
the block and the kit's density rules are left to the chip. The handed-over SPEF and Liberty do not include
the capacitance of fill. Timing with fill is the chip's to check.

In sign-off run S5 the kit's DRC deck found no marker with its main rules (590), and LVS was clean. The SRAM macros
are black boxes in both checks, and their insides were not checked. Eight bit-cell kit cells inside the SRAM
layouts (RM_IHPSG13_2P_BITKIT_16x2 CORNER, EDGE_TB, TAP, TAP_LR, POWER_ramtap, LE_con_corner, LE_con_edge_lr
and LE_con_tap_lr) are empty in the kit's GDS and so in the block's. Their layout must be supplied from a
complete release of the memories before tape-out.

The kit's extra rules were left out of sign-off and run separately, by ``make drc-extra``, on the final GDS.
Run X3 (runs/drc_extra.rst) checked the S5 layout with all 862 rules, the extra ones included, and found no
marker. Density was not checked, since the block carries no fill.

Hand-off views
--------------

Every view is built in one clean checkout of the release commit named in the release note, by ``make
signoff``, which runs ``make all`` before the sign-off run. The views and the sign-off figures then come from
the same layout. Files are under build/magelang_scr.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
     - Content
   * - GDS
     - final.gds
     - ``make finish``, finishing stage (flow/finish.tcl)
     - fill cells placed, then the layout merged with the cells' and SRAMs' GDS
   * - LEF
     - views/magelang_scr.lef
     - ``make views`` (flow/views.tcl), from the final database
     - outline, pins with antenna data, supply pins, obstruction on every layer
   * - Liberty, slow
     - views/magelang_scr_slow.lib
     - ``make views``
     - timing model at 1.08 V, 125 C, from the functional constraints
   * - Liberty, fast
     - views/magelang_scr_fast.lib
     - ``make views``
     - timing model at 1.32 V, -40 C (SRAMs at their kit corner of -55 C), from the functional constraints
   * - netlist
     - views/magelang_scr.v
     - ``make views``
     - Verilog of the final layout, with the scan chains and the eight SRAM instances
   * - SPEF
     - views/magelang_scr.slow.spef, views/magelang_scr.fast.spef
     - ``make views``
     - parasitics extracted from the final layout with the technology LEF's resistances, one file per corner
   * - SDC
     - views/magelang_scr.func.sdc, views/magelang_scr.shift.sdc
     - ``make views``, checked by ``make sdc-check``
     - constraints/func.sdc and constraints/shift.sdc read by the timer on the final layout and written out in
       full, with every port delay naming its reference pin and no file sourced

``make views`` is the last stage of the flow. It reads the final database, and runs the flow up to it first
if that is out of date. The kit's extraction rules hold one model, so the two SPEF files are the same
extraction and the corners differ only in their cell and SRAM libraries. ``make sdc-check`` times each mode's
SDC at both corners in a plain timer session on the views alone, and fails where its worst slack differs
from the router's on the same layout by more than 5 ps. SRAM timing in the Liberty views and
in sign-off comes from the kit's SRAM Liberty views, which were taken as given.

Release 1.1
-----------

Release 1.1 is a functional ECO on the 1.0 layout (runs/eco_e1.rst). For the chip it changes the register
map only. The outline, pins, pin order, placement of every 1.0 cell and the clock tree are those of 1.0, and
the frozen check of sign-off holds them.

- IRQ_STATUS gains HIST_STOPPED (bit 2) and RO_STOPPED (bit 3), set when the clk_ahb copy of a stop
  acknowledge rises, and IRQ_ENABLE widens to bits 3:0. ctl_irq covers all four bits, so a driver can wait for
  a stop on the interrupt instead of polling STATUS. After a domain reset that cancels a soft stop no
  interrupt follows, so the driver must bound its wait (Magelang-SCR interface, Stops).
- ID reads version 0x02.
- The pins are unchanged. The LEF differs from 1.0's only in the antenna figures of pins whose nets were
  rerouted.

The 1.1 views are built by ``make eco-views`` under build/magelang_scr_eco1/views, with the same files as
above, and are checked by ``make eco-sdc-check`` and ``make eco-model-check``. Against the 1.0 model
(``scripts/liberty_diff.py``), the arcs that changed by more than 50 ps are all on the AHB port: the
clock-to-output of ahb_hrdata[2], [3], [8] and [9] (up to 0.47 ns later at the slow corner, 0.17 ns at the
fast one), the setup of ahb_hwdata[2] and [3] (up to 0.34 ns), and the output transition of ctl_hist_stop_ack
(0.11 ns at the fast corner), whose net now also drives the new edge detector. Each stays within the port
budgets of Magelang-SCR specification, which sign-off checks. The written SDC may name other flops as the
reference pins of port delays, since the ECO adds sinks to clk_ahb.

Power of release 1.1 by group, from sign-off's power report of run E1 (typical corner, 1.20 V, 25 C, workload
activity, ``scripts/power_groups.py``). The SRAM share rests on the kit's single-valued internal power, so every
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power
     - Share
   * - SRAM macros
     - 8
     - 39.2 mW
     - 43.1 %
   * - clock network (tree buffers and clock gates)
     - 2,304
     - 12.3 mW
     - 13.5 %
   * - registers
     - 7,389
     - 35.4 mW
     - 39.0 %
   * - combinational cells
     - 23,036
     - 4.0 mW
     - 4.4 %
   * - total
     - 32,737
     - 90.8 mW
     -

The clock pins' internal power is counted with the registers and macros, and the clock nets' switching power
with the tree buffers that drive them. Release 1.0 draws 90.76 mW in the same run (S5), so the ECO adds
0.02 mW.

Release 2.0
-----------

Release 2.0 is a new implementation of 1.1's function for lower power (Magelang-SCR specification, Release
2.0 power measures). For the chip it changes nothing at the boundary: the ports, the pins with their layers
and shapes, the pin order and the outline are those of 1.1, the register map and ID (version 0x02) are
unchanged, and the sign-off frozen check holds the pins against release 1.0's rebuilt final layout, which
1.1 kept. ``make lef-compare`` compares the 2.0 abstract with 1.0's; the same comparison against the released
1.1 abstract (SHA-256 b116cbcd...) found the outline and all 636 pins with their 766 shapes equal.

Placement, clock tree and routing are new, so every arc of the timing model moves. Against the 1.1 model
(``scripts/liberty_diff.py``, largest change of any table entry by port group, slow corner), the AHB read data
clock-to-output moves by up to 1.27 ns at the largest load, the clk_ro minimum period by 1.12 ns, the ``fe_``
setup and hold by up to 0.85 ns, the ``ro_`` outputs' transition by 0.75 ns, and the ``ctl_`` and ``rst_`` arcs by up to
0.61 ns; at the fast corner every group moves by 0.63 ns or less. Each port still meets the budgets of the
specification, which sign-off checks at every corner, so a chip that meets them with 1.1 meets them with 2.0.
The SDC written for each mode may name other flops as reference pins, since the clock tree is new.

Power of release 2.0 from sign-off's power report of run R4 (typical corner, 1.20 V, 25 C, workload
activity, ``scripts/power_groups.py``). The SRAM share rests on the kit's single-valued internal power, which
the power analysis found about 16 % under the kit's access energies (runs/power_p0.rst), so every figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - 2.0, one copy
     - 2.0, four copies
     - 1.1, one copy
   * - SRAM macros
     - 8
     - 31.0 mW
     - 124.1 mW
     - 39.2 mW
   * - clock network (tree buffers and clock gates)
     - 1,599
     - 8.6 mW
     - 34.4 mW
     - 12.3 mW
   * - registers (spare flops included)
     - 7,560
     - 27.1 mW
     - 108.2 mW
     - 35.4 mW
   * - combinational cells
     - 21,938
     - 3.8 mW
     - 15.3 mW
     - 4.0 mW
   * - total
     - 31,105
     - 70.5 mW
     - 282.0 mW
     - 90.8 mW

Four copies draw 282 mW on the workload against 363 mW with 1.1. The chip's supply of the four copies
can be sized on these figures; the static drop inside the block falls with them (0.053 % in R4).

Spare cells
~~~~~~~~~~~

The base carries 73 clusters of spare cells for metal-only fixes (map: runs/spares_2_0.png, clusters in red,
macros in grey). Every standard cell has a spare of each function within 136 um (``make floorplan-check``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - sg13g2_sdfrbp_1
     - 146
     - scan flop with reset; clocked from its domain (clk_hist 118, clk_ro 18, clk_ahb 10), on that domain's
       chain, data input tied high, reset inactive
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_mux2_1, sg13g2_a21o_1, sg13g2_buf_1
     - 73 each
     - inputs tied, output open
   * - sg13g2_inv_1
     - 146
     - inputs tied, output open
   * - sg13g2_tiehi
     - 219
     - ties of the spare inputs, three a cluster

A fix rewires a spare flop's data, output and reset and leaves its clock and scan connections in place. The
instances are named spare_N_*, with N the cluster. ``scripts/spare_map.py`` lists and draws them from a DEF.

Release 2.1
-----------

Release 2.1 adds the SHOT_OVERRUN interrupt and reports version 0x03 in ID, made in metal alone on 2.0's
layout (Magelang-SCR specification, Release 2.1). For the chip:

- Registers: IRQ_STATUS bit 4 (SHOT_OVERRUN, write 1 to clear) and IRQ_ENABLE bit 4 are new, ctl_irq includes
  bit 4, and ID reads 0x534303WW. A driver that writes ones above bit 3 of IRQ_ENABLE now enables bit 4.
  The rule and its latency are in Magelang-SCR interface, Registers.
- Boundary: ports, pins, pin order and outline are those of 2.0 (sign-off frozen; ``make eco-lef-compare``
  found the outline and all 636 pins equal to 2.0's abstract).
- Masks: the GDS differs from 2.0's on Metal1 to Metal4 and Via1 to Via3 only (``make eco-gds-diff``). Every
  base layer, Metal5, Via4 and the top metals with the grid are unchanged, so the chip needs seven new masks.
- Power: 70.50 mW on the workload, as 2.0 (sign-off power; the new logic toggles a few times a frame).

The ``eco-`` targets named in this section belong to the release commit 1bdf80a. The main line dropped them
with eco/ in release 2.2, which builds the same function from its sources.

Timing model. Against 2.0's model (``scripts/liberty_diff.py``, largest change of any table entry), the AHB
read data moves: ahb_hrdata[4] clock-to-output by up to 0.96 ns at the largest load (slow corner; 0.39 ns
fast), bits 0 to 3 by up to 0.58 ns, because their address selects and read term now drive the new read
logic too, and the other read data bits' transitions by up to 0.22 ns. ahb_hwdata moves by 0.10 ns or less, and
every other port by under 0.04 ns. Each port still meets the budgets of the specification at every corner.

Spares left. 21 spare cells are used, in clusters 34, 35, 39, 40, 41, 68 and 69 (runs/spares_2_1.png, used
clusters in blue). Around the register unit, the next fix finds spares farther than before
(``make eco-spare-inventory``, farthest standard cell from an unused spare of each function):

.. list-table::
   :header-rows: 1

   * - Function
     - Left
     - Farthest (um)
   * - flop (sg13g2_sdfrbp_1)
     - 140
     - 167.1
   * - NAND2, NOR2
     - 71 each
     - 227.6, 226.1
   * - MUX2
     - 69
     - 220.7
   * - A21O
     - 67
     - 268.8 (beside the ahb_hrdata output buffers)
   * - inverter, buffer, tie
     - 145, 73, 219
     - 132.9, 135.0, 132.3

Of the clk_ahb spare flops, five remain: spare_69_flop1, spare_29_flop0, spare_40_flop1 and spare_44_flop0 and
flop1. Chains 1, 6 and 7 end on spare flops (spare_68_flop1, spare_34_flop1, spare_44_flop1); a later fix must
not use one of them as a synchronizer's first stage.

Release 2.2
-----------

Release 2.2 is a new implementation from RTL of 2.1's function, with SHOT_OVERRUN in the base layers and the
spares placed afresh (Magelang-SCR specification, Release 2.2). The figures below are those of sign-off run
S22b and of the checks on its layout, which is the layout of release 2.2. The clean release build R7 (c5e5559)
came out with the same final DEF (runs/release_2_2.rst). For the chip:

- Registers: ID reads 0x534304WW (0x53430406 at W = 6). IRQ_STATUS and IRQ_ENABLE keep bits 4:0, and every
  other register and rule is that of 2.1 (Magelang-SCR interface, Registers).
- Boundary: ports, pins with their layers and shapes, pin order and outline are those of 2.1, held by
  sign-off's frozen table against 2.1's final layout rebuilt from 1bdf80a, which S22b passed with no change.
  ``make lef-compare`` against 2.1's abstract found the outline (2364.0 x 1697.22 um) and all 636 pins with
  their 766 shapes equal.
- Masks: placement, clock tree and routing are new, so 2.2 needs a full mask set.

Reset term
~~~~~~~~~~

Each interrupt event is ANDed at the IRQ_STATUS input with the reset copy that clears the event's two flops,
on a reset leaf of their own, so a hist or ro reset, by pin or CTRL, sets no IRQ_STATUS bit at any phase of
clk_ahb. In 2.1 a clk_ahb edge within tens of picoseconds of the reset's arrival could set a bit of the reset
domain (FRAME_EXTENDED, HIST_STOPPED or SHOT_OVERRUN for the hist reset, FRAME_SENT or RO_STOPPED for the ro
reset), which stays set until it is cleared. A driver that also serves 2.1 should treat a bit of that domain
that appears across a domain reset as possibly false there. The function and every register rule are
otherwise unchanged, and the reset pins keep their minimum lengths and timing. On S22b's layout the clock
check's margins are 0.179 to 0.215 ns at the slow corner and 0.074 to 0.088 ns at the fast one. Each event's
figure is given in Magelang-SCR specification, Release 2.2 (runs/reset_margin_2_2.rst).

Power
~~~~~

Power of release 2.2 from sign-off's power instance report of run S22b (typical corner, 1.20 V, 25 C,
workload activity, ``scripts/power_groups.py``). The SRAM share rests on the kit's single-valued internal power,
so every figure is an estimate. Four copies are four times one copy. 2.1 drew 70.50 mW, as 2.0, whose groups
are given for comparison.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - 2.2, one copy
     - 2.2, four copies
     - 2.0, one copy
   * - SRAM macros
     - 8
     - 31.0 mW
     - 124.2 mW
     - 31.0 mW
   * - clock network (tree buffers and clock gates)
     - 1,714
     - 8.8 mW
     - 35.0 mW
     - 8.6 mW
   * - registers (spare flops included)
     - 7,581
     - 26.4 mW
     - 105.8 mW
     - 27.1 mW
   * - combinational cells
     - 22,308
     - 3.8 mW
     - 15.2 mW
     - 3.8 mW
   * - total
     - 31,611
     - 70.0 mW
     - 280.1 mW
     - 70.5 mW
   * - spares' share, included above (goal 0.4 mW)
     - 1,057
     - 0.062 mW
     - 0.25 mW
     - 1.09 to 1.22 mW (runs S20-6 and S20-4)

Four copies draw 280 mW on the workload against 282 mW with 2.0 and 2.1, and the chip's supply can be sized on
that figure. The spares' share is ``make spare-power`` on the same report (runs/spares_2_2.rst): the 924 spare
cells, the seven branch gates with their enable flops and ties, and the 105 clock cells whose sinks are spares
alone. The 42 clock cells shared with other registers carry a further 0.033 mW for the spares, which is not
counted. The static drop inside the block is 0.059 % on VDD and 0.047 % on VSS (S22b).

Spare cells
~~~~~~~~~~~

The base carries spare clusters as 2.0 did, placed afresh, with every standard cell within 150 um of a spare of
each function and at least eight clk_ahb spare flops within 150 um of the register unit. It holds 77 clusters
of twelve cells and seven branch gates (map: runs/spares_2_2.png, clusters in red, branch gates in green,
macros in grey). The counts are those of the S22b layout (runs/spares_2_2.rst).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - sg13g2_sdfrbp_1, spare flops
     - 154 (clk_hist 117, clk_ro 20, clk_ahb 17)
     - scan flop with reset on its domain's chain, data input tied high, reset inactive, clocked from its
       branch gate
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_mux2_1, sg13g2_a21o_1, sg13g2_buf_1
     - 77 each
     - inputs tied, output open
   * - sg13g2_inv_1
     - 154
     - inputs tied, output open
   * - sg13g2_tiehi
     - 231
     - ties of the spare inputs, three a cluster
   * - sg13g2_slgcp_1, branch gates
     - 7 (12 at most): spare_gate_clk_hist_sw, _se, _nw and _ne, spare_gate_clk_ro_sw,
       spare_gate_clk_ahb_sw and _nw
     - spare_gate_<clock>_<region>, one for each clock and core quarter (sw, se, nw, ne), SCE on scan_mode
   * - sg13g2_sdfrbp_1, enable flops, with sg13g2_tielo and sg13g2_tiehi
     - 7 of each, one for every gate
     - spare_gate_<clock>_<region>_enable drives the gate's GATE, its D on the _tie_low cell and its RESET_B
       on the _tie_high cell

The spare inventory of S22b's final layout (``make spare-inventory``) gives the farthest standard cell from a
spare of each function, with none used:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Farthest (um)
   * - flop (sg13g2_sdfrbp_1)
     - 154
     - 132.3
   * - NAND2, NOR2
     - 77 each
     - 136.1, 135.7
   * - MUX2
     - 77
     - 133.6
   * - A21O
     - 77
     - 135.5
   * - inverter, buffer, tie
     - 154, 77, 231
     - 133.3, 135.0, 132.2

Of the 17 clk_ahb spare flops, 12 lie within 150 um of a register unit cell (flop centre to the nearest cell
centre): the six of clusters 34, 35 and 68 at 7.7 to 14.6 um, cluster 70's two at 44.2 and 46.7 um, cluster
39's two at 95.9 and 102.0 um, spare_69_flop1 at 113.4 um and spare_40_flop1 at 126.8 um. Every spare flop
hangs below a gate of its own clock and core quarter, and every chain ends on a flop of the design or, for
chain 7, on the enable flop spare_gate_clk_ahb_nw_enable, never on a spare flop.

Opening a spare branch. In function every branch is stopped above its tree, because each enable flop loads the
tie-low at every edge and holds its gate closed. In shift, scan_mode opens every gate, so the spare flops shift
with their chains. A metal-only fix that uses a spare flop:

- finds the flop's branch, the gate spare_gate_<clock>_<region> whose output drives its clock pin;
- rewires the flop's data, output and reset as in 2.1, leaving its clock and scan connections in place;
- moves the enable flop's D from the output of the tie-low cell spare_gate_<clock>_<region>_tie_low to that of
  the tie-high cell spare_gate_<clock>_<region>_tie_high beside it, which already holds the enable flop's
  reset inactive, so the enable is 1 from the next clock edge and the branch runs;
- counts the branch's power with the fix. Every spare flop on the branch then clocks, at about 4.2 uW each at
  its clock pin on the workload by 2.0's measure (runs/layout_s20_spares.rst), plus the cells of the branch.

The branch was built and balanced with the rest of the tree and timed as a clocked branch in both modes, so
opening it moves no clock arrival. The fix changes one pin's net between two cells that stand together.

Timing model
~~~~~~~~~~~~

Placement, clock tree and routing are new, so every arc of the model can move, as from 1.1 to 2.0. The table
compares S22b's views with 2.1's, slow and fast Liberty, by the largest change of any table entry that
``scripts/liberty_diff.py`` reads, grouped by port. A setup or hold figure is the constraint at the port, and
the slow column gives that entry's old and new value where it helps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - Slow (ns)
     - Fast (ns)
   * - clk_ahb
     - minimum period
     - 1.08 (4.13 to 5.21)
     - 0.44
   * - clk_ahb, clk_ro
     - clock tree path
     - 0.33 (0.41 to 0.74, 1.36 to 1.69)
     - 0.14
   * - clk_ro
     - minimum period
     - 0.77 (5.19 to 5.96)
     - 0.27
   * - clk_hist
     - minimum period, clock tree path
     - 0.06, 0.05
     - 0.14, 0.02
   * - rst_ro_n, rst_hist_n
     - setup and hold
     - 1.03 (rst_ro_n setup 1.50 to 0.47)
     - 0.43
   * - ahb_haddr, ahb_hsel, ahb_htrans, ahb_hsize, ahb_hwrite, ahb_hready, ahb_hwdata, ahb_hresetn
     - setup and hold
     - 0.73 (ahb_haddr[3] setup 1.70 to 0.98)
     - 0.30
   * - ahb_hrdata
     - clock to output
     - 0.70 (2.23 to 2.93)
     - 0.32
   * - ahb_hreadyout, ahb_hresp, ctl_irq, ctl_hist_stop_ack, ctl_ro_stop_ack
     - clock to output
     - 0.32
     - 0.14
   * - ro_tdata, ro_tlast, ro_tuser, ro_tvalid
     - clock to output
     - 0.70 (ro_tdata[24] 1.94 to 2.64)
     - 0.27
   * - ro_tready
     - setup and hold
     - 0.25
     - 0.10
   * - ctl_hist_stop_req, ctl_ro_stop_req
     - setup and hold
     - 0.60, 0.26
     - 0.25, 0.12
   * - fe_valid, fe_first, fe_hit, fe_bin
     - setup and hold
     - 0.25
     - 0.17

clk_ahb and clk_ro reach their registers about 0.33 ns later than in 2.1 at the slow corner, so their inputs'
setup falls, their hold rises and their outputs come later. At the fast corner every group moves by 0.44 ns or
less. 2.2's model has one table more than 2.1's, a minimum pulse width on the falling edge of clk_ahb.

Each port still meets the budgets of the specification, which S22b checks in both modes at the slow, typical
and fast corners (worst output setup slack +5.758 ns and output hold +0.127 ns, on ro_tdata[24] and
ahb_hreadyout), so a chip that meets them with 2.1 meets them with 2.2. The SDC written for each mode may name
other flops as reference pins, since the clock tree is new. On S22b's layout ``make sdc-check`` times each
mode's SDC within 1 ps of the router (func +1.100 and +0.198 ns slow, +4.305 and +0.080 ns fast; shift +3.590
and +0.292 ns slow, +7.190 and +0.080 ns fast, setup and hold), and ``make model-check`` finds the model within
5 ps of the flat block in each of the 24 setup and hold figures that it compares.

Clock insertion and skew per domain with the spare branches (``make clock-check`` on S22b's layout, func mode;
shift gives the same figures):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - clk_hist
     - 7,279
     - 2.146
     - 0.228
     - 1.060
     - 0.205
   * - clk_ro
     - 142
     - 1.304
     - 0.028
     - 0.581
     - 0.031
   * - clk_ahb
     - 176
     - 0.789
     - 0.024
     - 0.354
     - 0.017

The limits are 2.7 ns insertion and 0.6 ns skew per domain. The latest clk_ahb sink is a spare flop
(spare_29_flop0), and the earliest an enable flop (spare_gate_clk_ahb_nw_enable).

Release 3.0
-----------

Release 3.0 is the 120 MHz speed grade of release 2.2, for a sensor that fires its laser more often
(Magelang-SCR specification, Release 3.0). It has 2.2's function, and the chip takes it in place of 2.2 with the
faster clocks. The figures below are those of sign-off run S30b and of the checks on its layout, which is the
layout of the 3.0 release candidate (runs/layout_3_0.rst), unless another run is named. For the chip:

- Registers: ID reads 0x534305WW (0x53430506 at W = 6). Every other register and rule is that of 2.2
  (Magelang-SCR interface, Registers).
- Boundary: ports, pins with their layers and shapes, pin order and outline are those of 2.2, held by
  sign-off's frozen table against 2.2's final layout rebuilt from c5e5559, which S30b passed with no change.
  ``make lef-compare`` against 2.2's abstract found the outline (2364.0 x 1697.22 um) and all 636 pins with
  their 766 shapes equal.
- Masks: placement, clock tree and routing are new, so 3.0 needs a full mask set.

Each grade runs the block at one pair of clk_hist and clk_ro, with clk_ahb at 50 MHz. A frame of the least
length or longer runs without dead time with ro_tready high. A shorter frame finds the readout bank still busy
at its boundary, so the block extends it to the next boundary and sets FRAME_EXTENDED.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_hist
     - clk_ro
     - Shots/s
     - Least frame without dead time
   * - release 2.2
     - 103 MHz (9.708 ns)
     - 75 MHz (13.333 ns)
     - 1,609,375
     - 24 shots
   * - release 3.0
     - 120 MHz (8.333 ns)
     - 90 MHz (11.111 ns)
     - 1,875,000
     - 24 shots
   * - release 3.0 with a 75 MHz packer
     - 120 MHz (8.333 ns)
     - 75 MHz (13.333 ns)
     - 1,875,000
     - 27 shots

The least frames come from the readout budget of the specification (Release 3.0, Clock pairing and frame length),
in which a frame's readout is 1,041 beats with the fit wait and the first word. At 120/90 MHz the budget would
also allow 23 shots, but 24 is the figure that the block is specified and run at. A chip whose packer keeps clk_ro
at 75 MHz sets FRAME_SHOTS to 27 or more. ``make review-pairing`` shows that pairing at 120/75/50 MHz: 27-shot
frames run without extension, every 24-shot frame after the first is extended once to 48 shots, and the readout
measures 14.254 us, which leaves 27-shot frames at least 0.142 us in hand (runs/bench_trial_3_0.rst).

The external delays stay 4.3 ns on ``fe_``, 6.0 ns on ``ro_`` and 10 ns on ``ahb_``, ``ctl_`` and ``rst_``, so
the front end, the packer and the fabric keep the time that they had at 2.2. Rules counted in cycles keep their
counts (Magelang-SCR interface), so at 120 MHz the stop acknowledge comes within 40 clk_hist cycles (333 ns)
and a column with fe_first is accepted from the sixth clk_hist edge after a restart (50 ns). The minimum reset
length stays 60 ns.

Power
~~~~~

Power of release 3.0 on the workload at 120/90/50 MHz, from sign-off's power instance report of run S30a
(typical corner, 1.20 V, 25 C, runs/power_3_0.rst). S30a is the first 3.0 layout. S30b comes from the same
flow with the ECO stage's trim of the HIST macro clock leads added, and its sign-off gives 81.92 mW. The clock
network includes the lead buffers in front of the HIST macro gates. The SRAM share rests on the kit's
single-valued internal power and the activity is zero-delay, so every figure is an estimate. Four copies are
four times one copy, with each stripe taken to see the workload's traffic.

.. list-table::
   :header-rows: 1

   * - Group
     - 3.0, one copy
     - 3.0, four copies
     - 2.2, one copy
   * - SRAM macros
     - 36.23 mW
     - 144.9 mW
     - 31.04 mW
   * - clock network (tree buffers, clock gates, lead buffers)
     - 10.03 mW
     - 40.1 mW
     - 8.76 mW
   * - registers (spare flops included)
     - 31.13 mW
     - 124.5 mW
     - 26.44 mW
   * - combinational cells
     - 4.54 mW
     - 18.2 mW
     - 3.79 mW
   * - total
     - 81.93 mW
     - 327.7 mW
     - 70.03 mW
   * - spares' share, included above (limit 0.4 mW)
     - 0.067 mW
     - 0.27 mW
     - 0.062 mW

The goal of 3.0 is 95.0 mW a copy, 380 mW for four. Nearly all of the rise over 2.2 is the clock rate: the
energy per shot is 43.69 nJ against 2.2's 43.51 nJ, so a chip's supply scales with the shot rate. The static
drop inside the block is 0.070 % on the worst rail (S30b).

Timing model
~~~~~~~~~~~~

The views are written as in 2.2, each corner's Liberty in a session of its own, and the SDC written for each
mode carries 3.0's periods (8.333, 11.111 and 20 ns). ``make model-check`` takes the grade's periods from the
func constraints and fails where the hand-off SDC was written at other periods, so 2.2's views do not pass it at
3.0's grade. On S30b's views it finds the model within 5 ps of the flat block in each of the 24 setup and hold
figures that it compares, and ``make sdc-check`` passes.

The model differs from 2.2's in these ways:

- The clock periods are 3.0's.
- Placement and the clock tree are new, so each port delay in the hand-off SDC counts from another reference
  register, at another latency (slow corner, early and late arrival, ns):

  .. list-table::
     :header-rows: 1

     * - Clock
       - 2.2 reference and latency
       - 3.0 reference and latency
     * - clk_hist
       - u_hist_path.g_rmw[3].u_rmw.older_word[28], 1.863 and 2.059
       - u_tracker.lane_leak[11], 1.870 and 2.067
     * - clk_ro
       - u_ro_stream.ro_tdata[45], 1.146 and 1.267
       - u_ro_stream.ro_tdata[4], 1.119 and 1.237
     * - clk_ahb
       - u_ahb_regs.trk_ctrl_stage[20], 0.665 and 0.735
       - u_ahb_regs.ro_ack_delay, 0.553 and 0.611

- Each HIST macro's clock arrives about 0.15 ns ahead of its read capture registers (Magelang-SCR
  specification, Release 3.0, HIST macro clock lead). The lead lies inside the block.
- The slack at the ports is smaller by about the period's loss on clk_hist and clk_ro, since the external
  delays stay 4.3 ns on ``fe_`` and 6.0 ns on ``ro_``. The flat block's slack in the model check, ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup, slow, 2.2
     - Setup, slow, 3.0
     - Hold, fast, 2.2
     - Hold, fast, 3.0
   * - ``fe_`` inputs
     - clk_hist
     - +3.165
     - +1.723
     - +0.103
     - +0.098
   * - ``ro_`` outputs
     - clk_ro
     - +5.825
     - +3.696
     - +0.168
     - +0.183
   * - ro_tready
     - clk_ro
     - +3.354
     - +1.953
     - +0.186
     - +0.158
   * - ``ahb_`` inputs
     - clk_ahb
     - +7.774
     - +7.665
     - +0.105
     - +0.107
   * - ``ahb_`` and ``ctl_`` outputs
     - clk_ahb
     - +7.066
     - +7.300
     - +0.129
     - +0.130
   * - stop requests and resets
     - clk_ahb
     - +8.211
     - +8.525
     - +0.108
     - +0.117

The 2.2 figures are those of the model check on S22b's views. The stop requests and resets into clk_hist and
clk_ro are bounded by set_max_delay in the flat block, which the model cannot hold, so the check does not
compare them (runs/model_validation.rst). S30b checks every port against the specification's budgets in both
modes at the new periods.

Clock insertion and skew (``make clock-check`` on S30b's layout, func mode), with the HIST macro clock pins
counted as clk_hist sinks: clk_hist 2.201 ns insertion and 0.477 ns skew at the slow corner (1.086 and
0.237 ns at the fast one), clk_ro 1.289 and 0.047 ns, and clk_ahb 0.656 and 0.029 ns at the slow corner. The
limits are 2.7 ns insertion and 0.6 ns skew per domain. The macro clock pins and their lead account for the
rise over 2.2's 0.228 ns, and the clk_hist registers alone spread 0.222 ns (SC30).

Release 4.0
-----------

Release 4.0 is the 125 MHz derivative of release 3.0 (Magelang-SCR specification, Release 4.0). It has 3.0's
function, and the chip takes it in place of 3.0 in the same four placements with the faster clk_hist. The
figures below are those of S40b, the release candidate's sign-off run (SIGNOFF PASS, 30 checks, with
``--record``, runs/layout_4_0.rst), and of the checks on its layout, unless another run is named. The clean
release build R40 of d51c219 made the same final DEF (runs/release_4_0.rst). For the chip:

- Registers: ID reads 0x534306WW (0x53430606 at W = 6). Every other register and rule is that of 3.0
  (Magelang-SCR interface, Registers).
- Boundary: ports, pins with their layers and shapes, pin order and outline are those of 3.0, held by sign-off's
  frozen table against 3.0's final layout rebuilt from ecfc907 (4 of 4 in S40b and R40). ``make lef-compare``
  on R40's abstract against 3.0's passes: outline 2364.0 x 1697.22 um, 636 pins and 766 shapes equal.
- Masks: the macros, placement, clock tree and routing are new, so 4.0 needs a full mask set.

Each grade runs the block at one pair of clk_hist and clk_ro, with clk_ahb at 50 MHz. A frame of the least
length or longer runs without dead time with ro_tready high, and a shorter one is extended to the next boundary
with FRAME_EXTENDED set.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_hist
     - clk_ro
     - Shots/s
     - Least frame without dead time
   * - release 2.2
     - 103 MHz (9.708 ns)
     - 75 MHz (13.333 ns)
     - 1,609,375
     - 24 shots
   * - release 3.0
     - 120 MHz (8.333 ns)
     - 90 MHz (11.111 ns)
     - 1,875,000
     - 24 shots
   * - release 3.0 with a 75 MHz packer
     - 120 MHz (8.333 ns)
     - 75 MHz (13.333 ns)
     - 1,875,000
     - 27 shots
   * - release 4.0
     - 125 MHz (8.0 ns)
     - 90 MHz (11.111 ns)
     - 1,953,125
     - 24 shots
   * - release 4.0 with a 75 MHz packer
     - 125 MHz (8.0 ns)
     - 75 MHz (13.333 ns)
     - 1,953,125
     - 28 shots

At 125/90 MHz a 24-shot frame takes 12.288 us against a readout of 11.555 us, which ``make bench-trial`` and the
sign-off bench run measured on 4.0's RTL at 125/90/50 MHz with no frame extended (runs/bench_trial_4_0.rst). At
125/75 MHz the readout budget gives 28 shots with under 0.1 us in hand, so the least frame was measured. ``make
review-pairing`` at 125/75/50 MHz runs 28-shot frames without extension and extends every 27-shot frame after the
first to 54 shots, with FRAME_EXTENDED raised, each run checked against the model. The readout takes 14.244 us,
so a 28-shot frame (14.336 us) keeps 0.092 us, about seven clk_ro cycles, in hand (runs/bench_trial_4_0.rst). A
chip whose packer keeps clk_ro at 75 MHz sets FRAME_SHOTS to 28 or more, and a packer that holds ro_tready low
for more than about seven clk_ro cycles in a frame can still extend 28-shot frames.

The external delays stay 4.3 ns on ``fe_``, 6.0 ns on ``ro_`` and 10 ns on ``ahb_``, ``ctl_`` and ``rst_``.
Rules counted in cycles keep their counts, so at 125 MHz the stop acknowledge comes within 40 clk_hist cycles
(320 ns) and a column with fe_first is accepted from the sixth clk_hist edge after a restart (48 ns). The minimum
reset length stays 60 ns.

Macros and utilization
~~~~~~~~~~~~~~~~~~~~~~

The block contains twelve SRAM macros, all on clk_hist and all inside the outline:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - PROF, leaky row counts, as in 3.0
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - HIST, two macros for each of the four 1024x32 memories of 3.0

The block's GDS carries the macros' layout, merged at the finishing stage as in 3.0. The 512x32's layout in the
kit has the same eight empty bit-cell kit cells as the 1024x32's (Fill, DRC and LVS), which we confirmed by
reading both GDS files, so the same layout must be supplied from a complete release of the memories before
tape-out. The macros' supply pins are joined to VDD and VSS inside the block, and the chip sees only the block's
TopMetal2 straps.

The outline is the one fixed at 1.0's RTL freeze at 53% utilization. 4.0 keeps it, since the chip's four
placements depend on it, and its larger macros fill 57.0% of the core at the floorplan (Magelang-SCR
specification, Release 4.0, Floorplan). S40b's floorplan check gives 57.04% at the floorplan and 58.88% after
placement.

Power
~~~~~

Power of release 4.0 on the workload at 125/90/50 MHz, from sign-off's power instance report of S40a, the first
4.0 layout, split by group with the project's scripts (P40, runs/power_4_0.rst, typical corner, 1.20 V, 25 C).
The release layout S40b gives 75.68 mW in all, 0.03 mW more than S40a, and its spares draw 0.062 mW
(runs/layout_4_0.rst). S40b's split by group was not taken. The SRAM share rests on the kit's single-valued
internal power and the activity is zero-delay, so every figure is an estimate. Four copies are four times one
copy, with each stripe taken to see the workload's traffic.

.. list-table::
   :header-rows: 1

   * - Group
     - 4.0 (S40a), one copy
     - 4.0 (S40a), four copies
     - 3.0, one copy
   * - SRAM macros
     - 28.68 mW
     - 114.7 mW
     - 36.23 mW
   * - clock network (tree buffers, clock gates, lead buffers)
     - 10.01 mW
     - 40.0 mW
     - 10.03 mW
   * - registers (spare flops included)
     - 32.17 mW
     - 128.7 mW
     - 31.13 mW
   * - combinational cells
     - 4.79 mW
     - 19.2 mW
     - 4.54 mW
   * - total
     - 75.65 mW
     - 302.6 mW
     - 81.93 mW
   * - spares' share, included above (limit 0.4 mW)
     - 0.062 mW
     - 0.25 mW
     - 0.067 mW

The goal of 4.0 is 99.0 mW a copy, 396 mW for four. S40a takes 38.73 nJ a shot against 3.0's 43.69 nJ (11.3%
less), and S40b's 75.68 mW at 1,953,000 shots/s gives 38.75 nJ. By sign-off's figures the eight 512x32 macros
draw 5.67 mW, 7.5% of the block, where the four 1024x32 drew 13.99 mW, 17.1%. That drop is partly an artefact:
the analysis weights each macro's clock energy by the time its enable is high, not by its state at the clock
rises. Priced at each rise with the Liberty access energies, the eight 512x32 do the same work as the four
1024x32 for 26% less energy (15.57 against 20.36 mW), and the block would draw about 88.0 mW a copy, 352 mW for
four, still under the goal (runs/power_4_0.rst). The static drop inside the block, by ``make ir-estimate`` on
S40b's layout with the supply fed at the TopMetal2 strap ends, is 0.220% on VDD and 0.221% on VSS at the typical
corner with default activity, with every supply pin of the twelve macros in the solution (runs/layout_4_0.rst).
Over both corners and both activities on the first 4.0 build it stays within 0.171 to 0.221% (runs/floorplan_4_0.rst),
and sign-off's own figure on S40a, which holds the straps ideal, is 0.061%.

Timing model
~~~~~~~~~~~~

The views are written as in 3.0, and the SDC written for each mode carries 4.0's periods (8.0, 11.111 and
20 ns). ``make model-check`` takes the grade's periods from the func constraints, so 3.0's views do not pass it
at 4.0's grade. On R40's views ``make model-check`` passes, and ``make sdc-check`` agrees with the router within
1 ps: setup +0.425 ns and hold +0.172 ns at the slow corner, +2.593 and +0.081 ns at the fast one, in func mode
(runs/release_4_0.rst). The check's figures per port group, the largest difference from the flat block among
them, were not recorded for 4.0. On S40a's views the check held every port group within its bound in four
placements at both corners (runs/speed_scoping_4_0.rst).

The model differs from 3.0's in these ways:

- The clk_hist period is 8.0 ns. clk_ro and clk_ahb keep 3.0's periods.
- The twelve macros and the new placement and clock tree lie inside the block, but each port delay in the
  hand-off SDC can count from another reference register, at another latency. 4.0's reference registers and
  latencies were not recorded against 3.0's (u_tracker.lane_leak[11], u_ro_stream.ro_tdata[4],
  u_ahb_regs.ro_ack_delay), so the chip must take them from 4.0's hand-off SDC and not from 3.0's.
- Each of the eight HIST macros' clocks leads its read capture registers by 0.10 to 0.20 ns inside the block.
- The slack at the ``fe_`` ports is smaller by the period's loss on clk_hist, since the external delay stays
  4.3 ns. The model check's port slacks were not recorded for 4.0. The flat block's ``fe_`` inputs keep
  +1.436 ns of setup at the slow corner on S40b's layout (ingress class, SC40b, runs/speed_scoping_4_0.rst),
  against +1.386 ns on 3.0's layout at 125 MHz (SC30).

Clock insertion and skew (``make clock-check`` on the release candidate's layout, func mode), with the 24 macro
clock pins counted as clk_hist sinks, from S40b's clock check (R40 gives the same):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
   * - clk_hist
     - 2.420 ns
     - 0.582 ns
     - 1.295 ns
     - 0.427 ns
   * - clk_ro
     - 1.287 ns
     - 0.040 ns
     - 0.574 ns
     - 0.032 ns
   * - clk_ahb
     - 0.656 ns
     - 0.010 ns
     - 0.293 ns
     - 0.008 ns

The limits are 2.7 ns insertion and 0.6 ns skew per domain. clk_hist stays 0.018 ns inside the skew limit with
the HIST macro clock pins and their lead counted (runs/layout_4_0.rst).

Release 5.0
-----------

Release 5.0 is release 4.0 in a larger outline, for a chip whose floorplan gives each copy the larger footprint
(Magelang-SCR specification, Release 5.0). It has 4.0's function, grade and ports, so the chip runs it as it runs
4.0, but it does not fit 4.0's placements. For the chip:

- Registers: ID reads 0x534307WW (0x53430706 at W = 6). Every other register and rule is that of 4.0
  (Magelang-SCR interface, Registers).
- Boundary: ports and pin order (each pin's edge and its place along it) are 4.0's, held by sign-off's frozen
  table against 4.0's final layout rebuilt from d51c219. The outline and the pin positions are new.
- Masks: outline, pins, grid, placement, clock tree and routing are new, so 5.0 needs a full mask set.

Which release fits which chip floorplan:

.. list-table::
   :header-rows: 1

   * - Chip floorplan
     - Copy pitch with a 50 um west channel
     - Releases that fit
     - Built from
   * - four placements of 2,364.00 x 1,697.22 um
     - 2,414 um
     - 3.0 (120 MHz), 4.0 (125 MHz)
     - ecfc907 (3.0), d51c219 (4.0)
   * - four placements of 2,451.84 x 1,761.48 um
     - 2,501.84 um
     - 5.0 (125 MHz)
     - the 5.0 release commit

4.0 stays the drop-in for 3.0's placements and stays buildable from d51c219. Its commit keeps the limits file
that it was signed off against, so it is rebuilt in a clone of its own with no later lock beside it, which the
rebuild R40r did with SIGNOFF PASS and S40b's final DEF (runs/release_4_0_rebuild.rst). 5.0's clocks, external
delays, least frames and reset lengths are those of 4.0 (Release 4.0 above).

Outline and pins
~~~~~~~~~~~~~~~~

The block is a rectangle of 2,451.84 x 1,761.48 um (LEF class BLOCK), with its core of 2,431.68 x 1,738.80 um
inset by 10.08 um east and west and 11.34 um north and south as before. The outline was fixed when 5.0 started, at 53% starting
utilization of 4.0's instances, and does not move with later netlists.

.. list-table::
   :header-rows: 1

   * - Die area
     - Release 4.0
     - Release 5.0
   * - one copy
     - 4.012 mm2 (2,364.00 x 1,697.22 um)
     - 4.319 mm2 (2,451.84 x 1,761.48 um)
   * - four copies
     - 16.049 mm2
     - 17.275 mm2

With the four copies in one row at R0 and a 50 um channel west of each, as in Placement of the four copies, the
lower-left corners lie at x 0, 2,501.84, 5,003.68 and 7,505.52 um from copy 0, and the row is 10,007.36 um wide.

The pin positions come from flow/pins_5_0.txt, which scripts/pin_positions.py generates from the pin file of
1.1 to 4.0 by scaling each pin along its edge. The LEF of the release build is the reference for the chip. The
placed ranges below are the pin shapes of flow/pins_5_0.txt. Every signal pin is a 0.20 x 0.72 um shape at the
edge, as in 4.0, and the east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Placed range (um)
     - Layers
   * - ``fe_`` column bus
     - 450
     - north
     - x 189.50 to 891.94
     - Metal2 (232), Metal4 (218)
   * - ``ro_`` stream
     - 69
     - south
     - x 441.98 to 881.38
     - Metal2 (63), Metal4 (6)
   * - clk_ro
     - 1
     - south
     - x 596.54 to 596.74
     - Metal2
   * - clk_hist
     - 1
     - west
     - y 20.06 to 20.26
     - Metal3
   * - clk_ahb, ``ahb_``, ``ctl_``, ``rst_``, ``scan_``
     - 113
     - west
     - y 62.06 to 1,699.00
     - Metal3
   * - VDD, VSS
     - straps
     - full width
     - see the LEF
     - TopMetal2

clk_hist stays at (0, 20.16) um, next to the southwest corner. clk_ro moves to (596.64, 0) um and clk_ahb to
(0, 692.16) um. The ``fe_`` bus and the ``ro_`` stream stay west of the macro stacks, over the ingress and the
readout.

Macros and utilization
~~~~~~~~~~~~~~~~~~~~~~

The block contains the twelve SRAM macros of 4.0, four RM_IHPSG13_2P_256x32_c2_bm_bist (PROF) and eight
RM_IHPSG13_2P_512x32_c2_bm_bist (HIST), all on clk_hist and all inside the outline. The notes of Release 4.0 on
their GDS and supply pins apply unchanged. The floorplan starts at 52.96% (L50a, runs/floorplan_5_0.rst), and the
release layout is at 54.72% after placement.

Power
~~~~~

The goal stays 99.0 mW a copy, 396 mW for four. On the workload at 125/90/50 MHz, typical corner, the release
layout draws 76.43 mW a copy and 305.7 mW for four copies, against
4.0's 75.68 mW and 302.7 mW (S40b), with 0.079 mW in its spares. The SRAM share rests on the
kit's single-valued internal power, so these figures are estimates.

Clocks
~~~~~~

Insertion and skew from ``make clock-check`` on the release layout, func mode, with the 24 macro clock pins
counted on clk_hist, are 2.249 ns and 0.507 ns at the slow corner and 1.100 ns and 0.244 ns at the fast one
(S50b). The limits stay 2.7 ns insertion and 0.6 ns skew per domain. Inside the block the HIST macro clocks lead
their read capture registers by 0.00 to 0.20 ns (bank 0) and 0.00 to 0.17 ns (bank 1) at the slow corner. The
chip takes 5.0's own views and hand-off SDC, since 4.0's abstract and timing model do not fit the 5.0 outline
and clock tree.

Timing model
~~~~~~~~~~~~

Each port delay of 5.0's hand-off SDC counts from a reference register other than 4.0's, at another latency
(slow corner, early and late, runs/handoff_5_0.rst):

.. list-table::
   :header-rows: 1

   * - Clock
     - 4.0 reference register, latency (ns)
     - 5.0 reference register, latency (ns)
   * - clk_hist
     - u_hist_path.u_header.g_word[23].word[2], 2.0090 / 2.2204
     - u_tracker.u_window.g_entry[50].code_q[4], 1.9621 / 2.1686
   * - clk_ro
     - u_ro_stream.ro_tvalid, 1.1126 / 1.2297
     - u_ro_stream.ro_tdata[24], 1.1323 / 1.2515
   * - clk_ahb
     - u_ahb_regs.trk_ctrl_hold[12], 0.5629 / 0.6222
     - u_ahb_regs.frame_shots_hold[12], 0.5844 / 0.6459

``make model-check`` times the model in four placements against the flat block, both from an ideal edge at the
clock pins, and every compared row of 5.0's release views lies within 1.2 ps. ``make sdc-check`` agrees with the
router to 1 ps in both modes and at both corners.
