Trial of release 3.0 at placement
=================================

Before the clock tree was built for the 120 MHz grade, we synthesized and placed the design for 8.333 ns
(clk_hist), 11.111 ns (clk_ro) and 20 ns (clk_ahb) on 2.2's floorplan, with scan flops, clock gates, the
5% derates and the locked uncertainties, and read the worst paths by class. Two runs decided the work.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Synthesis estimate at 8.333 ns
     - Latest path
   * - T1
     - 2.2's RTL with ID 0x05 (cf4930d)
     - 20,289
     - missed by 0.59 ns
     - ``g_lane[2]`` held_leak[4] to port_write_en, 40 cells
   * - T2
     - tracker lane reordered (7cf80f9)
     - 20,858
     - missed by 0.46 ns
     - ``g_lane[1]`` held_counts[17] to port_write_en

T1 repeated the scoping record's finding on a netlist built for the new period: the lane's leak, add and
32-bit compare is the longest logic path, 40 cells from the held leak through the variable shift, the
subtract, the add, the saturation and the compare. The lane was therefore reordered before placement
(runs/lane_3_0.rst). The synthesis estimate counts wires and repair pessimistically, so T2's figure was
judged at placement.

Placement
---------

``make place-classes`` times the placed layout of T2 by the scoping script's classes, with wires estimated
from placement and ideal clocks, after the setup repair that the tree stage makes (``make place-trial``,
flow/place_trial.tcl). ``PLACE_CLASSES_DEF=build/magelang_scr/place.def`` times the placement before that
repair. Slack at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - After setup repair
   * - HIST read into the RMW capture
     - -0.093
     - -0.093
   * - tracker logic
     - -0.969
     - +1.198
   * - column path logic
     - +0.259
     - +1.014
   * - PROF read
     - +1.035
     - +1.213
   * - ingress from the fe\_ pins
     - +0.888
     - +1.873
   * - readout stream outputs
     - +3.623
     - +3.621
   * - readout stream tready
     - +1.957
     - +1.933
   * - SRAM inputs and clock gate enables, worst
     - +4.184
     - +4.317

Before repair, tracker logic missed by 0.969 ns, more than 5% of the period, on ``u_tracker.u_tree``
(first_lane_q[0] to moment[14]). The cause is electrical, not depth: the placement stage runs only the
design repair, and single-drive cells there drive 0.11 to 0.12 pF across the core with slews of 1.0 to
1.6 ns (_25263_, an a21oi_1, and _25264_, an a22oi_1). Setup repair sizes them, and the class then meets
with 1.198 ns. The reordered lane meets with 1.48 ns on its write enable (``g_lane[1]`` held_counts[8] to
port_write_en). Hold misses at this point are those of the SRAM inputs with ideal clocks, which the tree
stage repairs.

Every class but the HIST read meets at placement, so no register stage was added to the lane and no
floorplan change was made. The HIST read misses by 0.093 ns with ideal clocks, which the macro clock lead
recovers (runs/clock_lead_3_0.rst). A comparison build without the lead (``HIST_CLOCK_LEAD=0``, build
``nolead30``) routed with -0.138 ns of setup slack at the slow corner (tns -5.670 ns), all on HIST reads.

Not checked
-----------

- Shift mode at placement. It keeps 25 MHz, and met with 1.886 ns after routing.
- Hold by class before the tree. At the fast corner every class met setup by 2.9 ns or more.
