P0: where the power of B0 goes, and estimates of the 2.0 measures
=================================================================

B0 is the main line with 1.1's function and unchanged RTL, built in build/magelang_scr and signed off on
2026-12-24 (power check passed). Its power report gives 90.09 mW on the workload at the typical corner
(1.20 V, 25 C), 0.69 mW below run E1, with 2,272 clock cells against 2,304 and 22,836 combinational
cells against 23,036. The release target is 81.70 mW, so 8.39 mW must go. Every figure here is taken
from that report, its activity file (the workload run on the final netlist, 24,084 clk_hist cycles,
233.8 us, reset and the memory clears included) and its final netlist, unless marked otherwise. Figures on
the typical corner alone are estimates, and the SRAM views give single-valued internal power, so every
mW below is an estimate. The gains in the last section were written before any RTL change.

The run, with SO=build/signoff/magelang_scr and CELLS the platform's sg13g2_stdcell_typ_1p20V_25C.lib::

  VIEWS="--liberty $CELLS --liberty $SO/power/macro0.lib --liberty $SO/power/macro1.lib"
  python3 scripts/power_units.py $SO/power/instances.tsv --netlist $SO/layout/final.v $VIEWS
  python3 scripts/power_access.py --activity $SO/activity/activity.tcl --netlist $SO/layout/final.v $VIEWS \
    --instances $SO/power/instances.tsv --def $SO/layout/final.def --observed build/h4_p0/observe/workload_rtl.log

Both fail on an unread line, a missing pin activity or an instance missing from one of the files.
power_units.py was seen to fail on tests/cases/power_units_truncated.tsv (``5: 4 fields, expected 6``) and
power_units_header_only.tsv (``no instance``), and power_access.py on
tests/cases/power_access_bad_activity.tcl (``4: line not read``).

Power by unit
-------------

Registers and gates keep their RTL names. A clock cell's power is shared among the units of the clock
pins below it, in proportion to their count, and an unnamed cell takes the unit that most of its loads
serve (scan enable and reset buffers apart). The units below 0.2 mW are summed in the last row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Macros (mW)
     - Clock network
     - Registers
     - Combinational
     - Total
   * - u_tracker.g_lane[0..3] (PROF lanes)
     - 20.37
     - 1.56
     - 3.31
     - 0.90
     - 26.13
   * - u_hist_path.g_rmw[0..3] (HIST RMW)
     - 18.79
     - 1.59
     - 4.37
     - 0.32
     - 25.07
   * - u_hist_path.u_shift
     -
     - 1.66
     - 6.63
     - 0.39
     - 8.68
   * - u_ro_fifo
     -
     - 1.93
     - 4.94
     - 0.18
     - 7.06
   * - u_tracker (fit pipeline, configuration copies)
     -
     - 1.71
     - 4.82
     - 0.15
     - 6.67
   * - u_hist_path.u_ingress
     -
     - 0.84
     - 3.66
     - 0.55
     - 5.06
   * - u_tracker.u_divider
     -
     - 0.37
     - 1.65
     - 0.19
     - 2.20
   * - u_hist_path.u_header
     -
     - 0.43
     - 1.37
     - 0.21
     - 2.01
   * - u_tracker.u_tree
     -
     - 0.23
     - 0.94
     - 0.55
     - 1.72
   * - u_hist_path.u_readout
     -
     - 0.43
     - 0.86
     - 0.11
     - 1.40
   * - u_tracker.u_window
     -
     - 0.40
     - 0.73
     - 0.15
     - 1.27
   * - u_hist_path.u_ctrl
     -
     - 0.38
     - 0.88
     - 0.00
     - 1.26
   * - u_ro_stream, u_ahb_regs, u_hist_path.u_first, clock control, synchronizers, scan and reset trees
     -
     - 0.57
     - 0.86
     - 0.14
     - 1.56
   * - total
     - 39.16
     - 12.08
     - 35.02
     - 3.82
     - 90.09

The clock network is 11.56 mW on clk_hist, 0.34 mW on clk_ro and 0.18 mW on clk_ahb. A clk_hist register
costs about 4.4 uW when its clock runs, almost all of it the clock pin's internal power (43 fJ a cycle),
and 1 to 1.5 uW more as its share of a leaf buffer. Registers are 39 % of the block, so clock gating is
worth as much as the memory measures.

Macro accesses
--------------

Every port runs on clk_hist (103.01 MHz). Port A of each macro only reads and port B only writes. Accesses a
second are MEN's duty times the clk_hist rate, and the energies are the clock-pin figures of the kit's
typical views (HIST read 48.27 pJ and write 58.92 pJ, PROF read 26.01 pJ and write 33.45 pJ).

.. list-table::
   :header-rows: 1

   * - Macro
     - Port A reads/s
     - mW
     - Port B writes/s
     - mW
     - Report (mW)
   * - HIST u_hist_path.g_rmw[0]
     - 53.4 M
     - 2.58
     - 57.8 M
     - 3.40
     - 4.72
   * - HIST g_rmw[1]
     - 52.6 M
     - 2.54
     - 57.0 M
     - 3.36
     - 4.61
   * - HIST g_rmw[2]
     - 53.9 M
     - 2.60
     - 58.3 M
     - 3.44
     - 4.80
   * - HIST g_rmw[3]
     - 52.9 M
     - 2.56
     - 57.3 M
     - 3.38
     - 4.66
   * - PROF u_tracker.g_lane[0..3], each
     - 92.2 M
     - 2.40
     - 93.3 M
     - 3.12
     - 5.09

Note that the report prices an access at the macro clock pin's rises times MEN's duty. The macro clock is
gated by the two enables, so it rises in only 78 % (HIST) and 91 % (PROF) of the cycles, and the report
counts that much fewer accesses. The model of that pricing (power_access.py) matches the report's macro
figures within 0.2 %::

  all macros: accesses at the kit's energies 45.94 mW, as priced 38.60 mW, whole model 39.11 mW, instance report 39.16 mW

The gains below are given as the report would price them, which is what the target is judged on, with the
kit-energy figure beside them.

To price the clear writes, an observer was bound into the RTL of B0 (scr_hist_rmw, scr_trk_prof_lane and
scr_hist_readout, reading the macro models' arrays at the write edge) and the workload test run in the
simulator on B0's RTL, with tb/models/scr_sram_2p.sv for the macros, seed 1, ``+test=workload
+period_ns=9.708`` and the bench's own files unchanged. ``power_access.py --write-observer FILE`` writes
the observer. The run printed the same result as the sign-off activity run::

  FIGURE shots_per_second 1609458
  RESULT workload: 14 frames checked (336 shots, 0 extended, 0 aborted), 21568 columns (0 held back), 0 restarts, 76 checks
  BENCH PASS

and 24,084 clk_hist cycles, so its counts belong to the same activity.

.. list-table::
   :header-rows: 1

   * - Writes in the run (all four macros of a kind)
     - Count
     - Already holding the value written
   * - HIST count writes
     - 21,057
     - 0
   * - HIST readout clears (14 frames x 2,048)
     - 28,672
     - 25,657 (89.5 %)
   * - HIST clears after the hist reset
     - 4,096
     - (unknown content)
   * - PROF write-backs (one a lane a column)
     - 86,272
     - 10,474 (12.1 %)
   * - PROF clears after the hist reset
     - 1,024
     - (unknown content)

Of a 24-shot frame's 2,048 HIST words, 1,833 are still zero when readout clears them. The reset clears are
4,096 HIST and 1,024 PROF writes in this short run (1.03 and 0.15 mW of its average), and they must stay.

Clock gating coverage
---------------------

Of 7,389 registers, 3,398 are behind a gate below the root gates. The rest run on free clocks: 3,700 on
clk_hist behind its root gate, 106 on clk_ro behind its root gate, 152 on clk_ahb, and 33 on the raw
clk_hist and clk_ro (synchronizers).

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - GATE duty
     - Registers (mW)
     - Clock below (mW)
   * - u_hist_path.u_ingress.u_data_icg
     - 448
     - 0.896
     - 3.61
     - 0.81
   * - u_hist_path.u_shift column, coarse, middle, fine
     - 700
     - 0.896
     - 5.78
     - 1.35
   * - u_tracker.g_lane[0..3].u_lane.u_capture_icg
     - 256
     - 0.896
     - 1.61
     - 0.92
   * - u_hist_path.u_header.g_word[0..63]
     - 1,024
     - 0.001
     - 1.21
     - 0.10
   * - u_tracker.u_window.g_entry[0..63]
     - 640
     - 0.025
     - 0.73
     - 0.17
   * - u_hist_path.u_readout.g_entry[0..4]
     - 330
     - 0.121
     - 0.22
     - 0.16
   * - macro gates, HIST (4) and PROF (4)
     - 8 macros
     - 0.78, 0.91
     -
     - 0.16

The gates in front of the column path are open whenever fe_valid is (0.896), so they save little on this
workload. A free-clock register counts as a load-enable register when its D cone (up to 12 leaves and 6
levels) passes its own Q for some values of the other leaves. P(load) takes those leaves as independent at
their duty. The gain is the register's internal power plus its leaf share, times 1 - P(load), for a gate
that opens only on a load. The bound assumes a gate that opens only when Q changes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Free
     - Load enable
     - P(load)
     - Gain (mW)
     - Bound (mW)
   * - u_ro_fifo
     - 1,122
     - 1,078
     - 0.043
     - 5.80
     - 6.23
   * - u_hist_path.g_rmw[0..3]
     - 800
     - 34
     - 1.0
     - 0.00
     - 4.52
   * - u_tracker
     - 798
     - 9
     - 0.002
     - 0.06
     - 4.51
   * - u_tracker.g_lane[0..3]
     - 204
     - 0
     -
     -
     - 1.25
   * - u_tracker.u_divider
     - 210
     - 0
     -
     -
     - 1.16
   * - u_hist_path.u_ctrl
     - 213
     - 208
     - 0.020
     - 1.09
     - 1.14
   * - u_hist_path.u_readout
     - 115
     - 65
     - 0.31
     - 0.29
     - 0.60
   * - u_ahb_regs (clk_ahb)
     - 130
     - 118
     - 0.004
     - 0.35
     - 0.39
   * - other units
     - 399
     - 98
     -
     - 0.20
     - 2.13
   * - all
     - 3,991
     - 1,610
     -
     - 7.79
     - 21.93

The RMW units and the tracker pipelines load every cycle. The 34 RMW registers that the test counts could
hold only for leaf values that the workload never gives (P(load) 1.0). 218
registers of u_tracker never change on the workload although they load every cycle: the configuration
copies stage_search (88), stage_min_sum (72), stage_inc (16), lane_leak (12), in_min_sum (12), in_inc (8),
in_search (4), in_leak (3) and stage_leak (3), 1.27 mW with their leaf share.

Clock network
-------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock pins
     - Cells (gates)
     - Leaves
     - Levels
     - Mean leaf fanout
     - mW
   * - clk_hist
     - 7,132
     - 2,213 (151)
     - 1,655
     - 11 (15 on the raw branch)
     - 4.31
     - 11.56
   * - clk_ro
     - 121
     - 34 (1)
     - 23
     - 6
     - 5.26
     - 0.34
   * - clk_ahb
     - 152
     - 25 (0)
     - 21
     - 3
     - 7.24
     - 0.18

clk_hist enters through one sg13g2_buf_16 that drives the root gate and a raw branch. The root gate drives
the trunk of three sg13g2_buf_16, then the balanced tree. Most of the power sits in the last two levels:
level 10 has 350 cells (119 sg13g2_buf_16) at 2.37 mW and the leaves at level 11 are 1,599 cells, nearly all
sg13g2_buf_4, at 6.69 mW. The inner gates sit at levels 7 to 10. The raw branch serves only 18 synchronizer
and stop-control flops, through a chain of 13 single buffers that matches the trunk's delay (0.1 mW).

The clk_hist leaves drive 1 pin (76 leaves), 2 to 3 (645), 4 to 5 (419), 6 to 7 (381) or 8 (134). Leaves
are short (about 20 um from the leaf to its pins on average) but they are many: the tree was built with
clusters of at most 8 pins and 60 um, and many gates drive small groups. Filling every leaf to 8 pins
would need 952 leaves instead of 1,655. Of the surplus, 162 leaves lie below the root gate (625 leaves for
3,700 pins, 3.8 uW of internal power each) and 134 below the ingress, shifter and capture gates.

Estimates of the measures
-------------------------

Each gain is an estimate from B0's report, priced as the report prices it, and is what we expect the 2.0
report to lose. New cells and their placement will move the figures by a few tenths of a mW either way.

.. list-table::
   :header-rows: 1

   * - Measure
     - Arithmetic
     - Gain (mW)
   * - HIST clear only where the word read is not zero
     - 25,657 of 28,672 clear writes skipped, 6,395 to 6,431 a macro. Report: B_CLK rises 79.6 to 81.0 M/s
       x skipped writes a cycle (0.266) x (58.92 - 0.53) pJ = 4.99 mW; kit energies: 109.7 M/s x 58.39 pJ =
       6.41 mW. Less the zero test and its flags (4 x about 12 cells), about 0.05 mW.
     - 4.9
   * - One gate a readout FIFO word, opened by the write pointer
     - Each word loads on 62.3 M pushes/s / 16 = 0.038 of cycles. 1,056 memory flops, 4.66 mW internal and
       1.28 mW leaf share, x (1 - 0.038) = 5.71 mW. Less 16 gates (0.03 mW) and the D pins, which then see
       push_data at every beat (26 fJ a toggle on an idle flop's D, measured on the header words, about
       0.25 mW unless push_data holds between pushes).
     - 5.4
   * - Gates on the RMW output, increment and done stages (111 of 200 flops a unit)
     - The count valids have duty 0.221 and 22.9 M toggles/s, so a stage loaded by its valid and drained by
       the next is open 0.221 + 0.111 = 0.332 of cycles, the done stage with older_word 0.443. Output and
       increment stages 0.80 mW internal and 0.17 mW leaf share x 0.668 = 0.65 mW, done stage 1.45 and
       0.35 mW x 0.557 = 1.00 mW. Less 12 gates.
     - 1.6
   * - Gates on enable registers: frame control (u_hist_path.u_ctrl)
     - 208 load-enable registers, P(load) 0.020, gain from the table above (ro_info 0.34, track_active 0.16,
       frame counters and shot registers 0.59).
     - 1.1
   * - Gates on enable registers: AHB staging and hold registers (clk_ahb)
     - 118 registers, P(load) 0.004.
     - 0.35
   * - Gates on the tracker's configuration copies
     - 218 registers that never change on the workload, internal power and leaf share, with a gate opened
       only when a configuration is taken.
     - 1.2
   * - PROF write-back skipped where the four counts are unchanged
     - 10,474 of 86,272 write-backs. Report: 93.3 M rises/s x 0.435 skipped writes a cycle x (33.45 - 0.50)
       pJ = 1.34 mW; kit energies 44.8 M/s x 32.95 pJ = 1.48 mW. Less four 32-bit comparators that switch
       every column, about 0.1 mW.
     - 1.2
   * - Clock-tree clustering, full and short leaves by each gate
     - 162 surplus leaves below the root gate x 3.8 uW, 134 below the ingress, shifter and capture gates x
       3.4 to 4.7 uW and 88 rarely clocked readout leaves, 1.16 mW of leaf internal power. About 0.3 mW of it belongs to the FIFO, RMW and
       configuration registers that the gates above take off the root gate. Fewer leaves also lighten
       level 10 (2.37 mW), which is not counted.
     - 0.9 (up to 1.4)
   * - Header buffer write data held between writes (found here)
     - The 1,024 header flops are clocked in 0.1 % of cycles but draw 1.21 mW, because their D pins follow
       u_hist_path.u_header.write_word, which is loaded every cycle (0.44 toggles a cycle a bit). Loaded only
       on a header write (896 writes in the run, 0.037 of cycles), their D toggles fall by about 90 %.
     - 1.1
   * - Spare flops (cost, R20-3)
     - About 120 spare flops on clk_hist free leaves at 4.4 uW and a 1.4 uW leaf share cost 0.70 mW, not 0.25.
       On a leaf below a gate that only scan_mode opens they cost almost nothing.
     - -0.7 (or about 0)

The measures add up to about 17 mW against the 8.39 mW needed from B0. The two largest, the HIST clear
skip and the FIFO word gates, give 10.3 mW together, so the target holds even if the smaller figures
come out at half.

Weaknesses and what was not done
--------------------------------

- The report's pricing of the macros undercounts their accesses by 16 % in all. A measure that only lowers
  the macro clock's rise rate (for example a gate a port) would lower the reported figure without saving
  energy, so memory measures are judged on access counts as well.
- The load-enable test and P(load) take the cone's leaves as independent, and cones larger than 12 leaves
  are cut at an inner net (nets on a path to the register's own Q are expanded first). A register whose
  hold needs a wider cone counts as a free register without enable, and a cut net that follows Q can make
  a register look like a load-enable register (the 34 RMW registers above).
- Gate gains leave out the upper clock levels above each leaf and the gate's own output net, and the
  enable logic of the new gates is not priced beyond a gate cell.
- Only the typical corner was analysed, on this one workload. No build with any measure was run, so none
  of the gains is measured.
- The observer run used the RTL and the bench's SRAM models, not the netlist. Its cycle count and result
  match the sign-off activity run, and its access counts agree with the activity file's MEN duties within
  1 %.
