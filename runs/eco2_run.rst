ECO runs of release 2.1
=======================

The ECO stage rewires the spare cells that eco/mapping.tsv names on 2.0's final database and routes only the
changed nets. Each attempt below ran the whole stage from the same start (final DEF 79fc98ed) in about
15 seconds on 8 threads, so we judged each by the route's violations, the net-by-net wire comparison
(scripts/eco_wire_check.py) and the router's timing, and changed one cause at a time.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage as run
     - Result
     - Cause and next step
   * - E1
     - global route session around the edits, held nets dont_touch, routing layers Metal2 to Metal4
     - clean route, but new branches on Metal5 and Via4 (eco_overrun_pulse, _00739_, _07424_ and others)
     - the detailed router does not keep to the global route's layers; the layer range has to be set per net
   * - E2
     - as E1 with the detailed router's top layer at Metal4
     - 5,335 nets rerouted
     - a lower top layer routes again every net with wire above it; rejected
   * - E3
     - as E1 with the changed nets held to Metal2 to Metal4 by the router's per-net layer command
     - no change on Metal5 or above; 7 held nets moved aside (for example
       u_tracker.u_window.g_entry[52].code_q[4])
     - dont_touch does not stop the router from moving a neighbour; held nets get fixed wiring
   * - E4
     - as E3 with held nets fixed
     - 2 violations left at spare_41_mux2's A0 pin (a Metal2 short with the held net over it, a Metal1 spacing
       to A1)
     - that pin cannot be reached without moving a held net; the toggle, its MUX2 and a spare inverter for its
       inverse moved to cluster 40, whose MUX2 is free
   * - E5
     - as E4 with the toggle in cluster 40
     - no violation, no held net changed, 54 nets rerouted; but 13 nets that only gain pins lost some 2.0 wire
       on Metal1 to Metal4 (for example 3.8 um2 of Metal3 on _00739_)
     - the global route session lays its nets anew; fixing their wiring did not help
   * - E6
     - no global route session
     - 2 violations: the wire of spare_39_tie2_high, left with no load, shorts the pin it reached
     - the wire of a net left with its driver alone is removed
   * - E7
     - as E6 with that wire removed (final stage, ``make eco-layout``)
     - no violation, no antenna violation, 54 nets rerouted, wire check passed
     - taken

Final stage
-----------

From build/magelang_scr_eco2/logs/eco.log and logs/wire_check.log:

.. code-block:: text

   ECO mapping: 68 pins, 54 nets changed
   ECO held nets: 33118
   ECO wire removed: spare_39_tie2_high has no load left
   ECO wire removed: spare_68_tie0_high has no load left
   ECO antenna violations: 0
   ECO route violations: 0
   ECO cells unchanged: 128711
   vias of another enclosure on a kept cut: 18
   nets rerouted: 54
   WIRE CHECK PASSED

Every net that only gains pins keeps every 2.0 wire and via cut; on 18 kept cuts the router chose a via of
another enclosure. The 17 nets that lose pins (14 of them tie nets) lose the branch to the pin, and the router
joined some of them again with short new wire: the longest such change is on net6993 (old read data bit 4),
whose Metal3 run of about 75 um was laid again on a parallel track.

The GDS comparison (scripts/gds_layer_diff.py, 2.0 final GDS against 2.1's) finds changes on Metal1, Metal2,
Metal3, Metal4, Via1, Via2 and Via3 only; Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base
layer are unchanged. Release 2.1 therefore needs seven new masks.

New paths
---------

Slack at the router's extraction (both corners and modes in one session; sign-off's figures are in
runs/release_2_1.rst):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup (ns)
     - Hold (ns)
   * - column counter to toggle (clk_hist)
     - +6.518
     - +0.308
   * - toggle to first stage (max delay 9.708 ns, no hold check)
     - +8.768
     - not checked
   * - into IRQ_STATUS[4]
     - +8.296
     - +0.269
   * - into IRQ_ENABLE[4] (ahb_hwdata[4] among the paths)
     - +8.502
     - +0.239
   * - into ctl_irq
     - +17.692
     - +0.381
   * - to ahb_hrdata[4]
     - +6.353
     - +0.438
   * - to ahb_hrdata[8]
     - +7.076
     - +0.324

The worst slacks of the block are those of 2.0 (setup +1.282 ns, hold +0.041 ns at the router's own
extraction, the same figures as the unchanged 2.0 layout gives in the same session), and no slew,
capacitance or fanout limit is broken. The column counter's bits gained one load each (last_col[5], the carry
and acc_valid), which moved no path of 2.0 that the sign-off reports show. Hold needed no detour.

Checks seen to fail
-------------------

- scripts/eco_mapping.py on tests/cases/eco2_mapping_unknown_net.tsv (a row naming a net that the layout
  lacks) exits 1 with ``eco_mapping: line 2: no net no_such_net``.
- scripts/eco_wire_check.py on a copy of the ECO DEF with one held net's Metal5 segment moved a track
  (tests/cases/eco2_wire_moved.py) fails twice on that net: as a held net that changed, and as a change on
  Metal5.
- The wire check failed on runs E3 and E5 above for the reasons given there.
