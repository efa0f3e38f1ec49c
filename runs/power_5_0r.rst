Power of the repaired design
============================

runs/power_5_0.rst split release 5.0's power (S50b) by group and by unit. The repairs after 5.0 rebuilt the
block from synthesis, so the split was run again on the repaired layout. The figures come from S50s, ``make
signoff`` of 1d087dd on a replaced machine, whose final DEF has S50r's SHA-256 (b814cabd4e03792c...) and whose
power check gives S50r's 75.981 mW (workload at 125/90/50 MHz, typical corner, activity without cell delays, so
every figure is an estimate). The scripts ran unchanged on its sign-off folder::

  SO=build/signoff/magelang_scr
  CELLS=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  python3 scripts/power_groups.py $SO/power/instances.tsv
  python3 scripts/power_units.py $SO/power/instances.tsv --netlist $SO/layout/final.v \
    --liberty $CELLS --liberty $SO/power/macro0.lib --liberty $SO/power/macro1.lib

Both ended with status 0, and their totals equal the report's 75.981 mW.

By group, mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 5.0 (S50b)
     - Repaired (S50s)
     - Change
   * - macros
     - 28.69
     - 28.69
     - 0.00
   * - clock network
     - 10.71
     - 10.37
     - -0.34
   * - registers
     - 32.38
     - 32.34
     - -0.04
   * - combinational
     - 4.65
     - 4.58
     - -0.07
   * - total
     - 76.43
     - 75.98
     - -0.45

By unit, mW (a clock cell's power is split over the units of the clock pins below it):

.. list-table::
   :header-rows: 1

   * - Unit
     - 5.0 (S50b)
     - Repaired (S50s)
     - Change
   * - u_tracker.g_lane[0..3]
     - 29.87
     - 29.77
     - -0.10
   * - u_hist_path.g_rmw[0..3]
     - 11.71
     - 11.63
     - -0.08
   * - u_hist_path.u_shift
     - 10.38
     - 10.36
     - -0.02
   * - u_hist_path.u_ingress
     - 6.14
     - 5.98
     - -0.16
   * - u_tracker
     - 6.02
     - 6.06
     - +0.04
   * - u_tracker.u_divider
     - 2.66
     - 2.63
     - -0.03
   * - u_tracker.u_tree
     - 2.14
     - 2.07
     - -0.07
   * - u_hist_path.u_readout
     - 1.75
     - 1.77
     - +0.02
   * - u_tracker.u_window
     - 1.70
     - 1.74
     - +0.04
   * - u_ro_fifo
     - 1.19
     - 1.15
     - -0.04
   * - u_hist_path.u_header
     - 0.69
     - 0.65
     - -0.04
   * - other units, scan and reset trees
     - 2.16
     - 2.18
     - +0.02
   * - total
     - 76.43
     - 75.98
     - -0.45

The repairs' own logic draws little: the three event crossings 0.114 mW together (u_shot_overrun_sync 0.046,
u_frame_extended_sync 0.041, u_frame_sent_sync 0.027), the two new reset copies 0.049 mW
(u_ro_reset_hist_sync 0.029, u_hist_reset_ro_sync 0.020), and the whole register port 0.412 mW. The clock network
is 0.34 mW lower (clk_hist 9.814 mW on 1,744 cells, clk_ro 0.395, clk_ahb 0.161); the new tree was not compared
with 5.0's cell by cell.

Not run: the macro access table of power_access.py, which needs an observer run of the workload, and the
spares' power in shift mode. make spare-power on this run gives 0.063 mW, as on S50r.
