B0: the main line at 1.1's function through the flow
====================================================

B0 is commit 206ab09, the main line with 1.1's register patch merged into rtl/ and the flow of release 1.0
unchanged, built from synthesis to sign-off with ``make signoff`` in build/magelang_scr. Every release 2.0
measure is judged against it.

Sign-off ended ``SIGNOFF FAIL magelang_scr: 29 passed; failed: record``. The only failure is the record
check, whose wire length (2.24 against 2.42 mm of 1.0's record) moved with the new placement; the record is
renewed at the 2.0 release run. The power check passed at 90.09 mW, 0.7 mW below 1.1's ECO layout, because
this is a fresh placement and tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - 1.1 (E1)
   * - power, typical corner, workload (mW)
     - 90.09
     - 90.78
   * - macros / clock network / registers / combinational (mW)
     - 39.16 / 12.08 / 35.02 / 3.82
     - 39.2 / 12.3 / 35.4 / 4.0
   * - setup slack, func slow (ns)
     - +1.181
     - +1.119
   * - hold slack, func fast (ns)
     - +0.058
     - +0.054
   * - placed cells
     - 32,497
     - 32,737
   * - clk_hist sinks, insertion and skew, slow
     - 7,132, 2.074 ns, 0.158 ns
     - 7,132, 2.189 ns, 0.219 ns (fast)

The largest consumers by unit (``scripts/power_units.py`` on B0's instance report) are the PROF lanes
(u_tracker.g_lane, 23.7 mW, of which 20.4 mW in their macros), the HIST units (u_hist_path.g_rmw, 23.2 mW,
18.8 mW in macros), the clock network (11.8 mW not named by a unit), the window shifter (6.7 mW), the readout
FIFO (4.9 mW) and the tracker's own registers (4.8 mW). runs/power_p0.rst breaks these down.

Pins
----

B0 shows the fault of review finding R20-1. Its flow places the pins a second time after the first global
placement, and 608 of its 634 signal pins differ from those of 1.1's final layout. From commit e928db7 the
floorplan takes every signal pin from flow/pins_1_1.txt, written by scripts/pin_file.py from 1.1's final DEF,
and pin placement no longer runs. A build with those pins and the first placement still blind to them
(``-skip_io``) left 725 tracks of global route overflow against B0's 21, and 15 Metal3 spacing faults at the
packed ``fe_`` pins of the north edge after the detailed route, which a second detailed route did not clear.
The first placement now sees the pins (commit 3db2363): 149 tracks of overflow, no detailed route violation,
and 0.1 % of the wire off the tracks against 20 % before.
