S20: clock gates by their registers, and full leaves
====================================================

Release 1.1 had 2,304 clock network cells for 7,389 registers at a leaf fanout
of 8. The cts stage now reports, before and after the tree, the sinks, clock
gates, buffers and leaves of each domain and of each gate (``CLOCK before`` and
``CLOCK after`` lines in logs/cts.log). A leaf is a buffer that drives registers
or macro clock pins.

How the leaves formed
---------------------

On S20-1 (commit 3db2363, the flow before this change) clk_hist has 7,152 sinks,
151 clock gates, 2,105 buffers and 1,677 leaves, 4.26 sinks a leaf. The tree
builder gives every gate's output net a tree of its own, and fills a leaf only
with sinks within its largest span, which the flow set to 60 um. The gates
already stood near the centre of their sinks (8 um at the median, 14 um for nine
in ten), since the placer pulls them there, but the SRAM gates stood 96 to 227 um
from their macro's clock pins. The registers of a gate, though, spread widely: a
header word's 16 flops over 45 x 125 um, a readout entry's 66 flops over 429 x
193 um. Their leaves held 2 to 4 sinks.

.. list-table::
   :header-rows: 1

   * - Gate (clk_hist)
     - Sinks
     - S20-1 buffers / leaves
     - S20-3 buffers / leaves
   * - u_hist_clock.u_root_gate (ungated registers)
     - 3,720
     - 795 / 614
     - 688 / 472
   * - u_hist_path.u_ingress.u_data_icg
     - 448
     - 115 / 96
     - 67 / 56
   * - u_hist_path.u_shift.u_coarse_icg
     - 147
     - 43 / 35
     - 23 / 19
   * - u_hist_path.u_readout.g_entry[0].u_icg
     - 66
     - 38 / 32
     - 13 / 9
   * - u_tracker.g_lane[1].u_lane.u_capture_icg
     - 64
     - 24 / 19
     - 11 / 8
   * - u_hist_path.u_header.g_word[13].u_icg
     - 16
     - 6 / 5
     - 2 / 2
   * - u_tracker.u_window.g_entry[13].u_icg
     - 10
     - 5 / 4
     - 2 / 2

Change
------

flow/clock_clusters.tcl runs at the start of the cts stage, before the trunk:

- The registers of each gate (root gates aside, which stay by their pins) are
  split into groups of 8 along the longer side of their box, so that every group
  but one is full. A register more than 20 um from its group's centre moves onto
  that circle, unless it has less than 1 ns of setup slack; the legalizer then
  finds its site.
- Each gate moves to the centre of its sinks' clock pins (and of the gates below
  it), children before parents.
- A leaf may span 200 um instead of 60.

The script finds gates and sinks by tracing from the clock ports, so the gates
that the RTL adds are handled as they land: at 5f26c51 it moved 184 gates and
3,224 registers, and kept 8 for their slack.

Leaf span
---------

We first varied the span on one placed layout (spares in, before the placement
with pins) and read the clock network power of report_power at the slow corner
with its default activity, a relative figure only:

.. list-table::
   :header-rows: 1

   * - Registers grouped
     - Span (um)
     - clk_hist buffers
     - Sinks a leaf
     - Clock power (mW)
   * - no
     - 60
     - 2,163
     - 4.23
     - 7.88
   * - yes
     - 60
     - 1,971
     - 4.69
     - 7.62
   * - no
     - 150
     - 1,395
     - 6.64
     - 6.71
   * - yes
     - 150
     - 1,327
     - 6.71
     - 6.63
   * - yes
     - 200
     - 1,345
     - 6.78
     - 6.45
   * - yes
     - 250
     - 1,322
     - 6.88
     - 6.38

Most of the gain comes from the span. Grouping the registers adds 0.08 to
0.26 mW. The slew at the registers rose from 0.087 to 0.111 ns at
150 um and above, and wider spans gained little more, so the flow takes 200 um.
A group radius of 40 um instead of 20 moved 486 registers instead of 1,754 and
gave 6.49 mW instead of 6.45.

Runs
----

Full flows of clean exports (``make finish THREADS=4``), power from sign-off's
power check (``--only power``, workload activity, typical corner), insertion and
skew of clk_hist from ``make clock-check`` at the slow corner in func mode. S20-2,
S20-4 and S20-6 carry the spare cells of runs/layout_s20_spares.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and flow
     - clk_hist buffers
     - Sinks a leaf
     - Insertion / skew (ns)
     - Clock network (mW)
     - Power (mW)
   * - B0
     - 206ab09, build/magelang_scr
     - not counted
     - not counted
     - 1.96 / 0.14 (sign-off)
     - 12.080
     - 90.087
   * - S20-1
     - 3db2363
     - 2,105
     - 4.26
     - 2.035 / 0.140
     - 12.164
     - 83.564
   * - S20-2
     - 3db2363, spares
     - 2,146
     - 4.30
     - 2.094 / 0.105
     - 13.448
     - 85.468
   * - S20-3
     - 3db2363, clock gates
     - 1,307
     - 7.19
     - 2.145 / 0.186
     - 10.170
     - 81.650
   * - S20-4
     - 3db2363, both
     - 1,273
     - 7.07
     - 2.177 / 0.205
     - 10.830
     - 82.874
   * - S20-5
     - 5f26c51
     - 2,825
     - 3.25
     - 2.250 / 0.143
     - 10.109
     - 73.828
   * - S20-6
     - 5f26c51, both
     - 1,464
     - 6.50
     - 2.233 / 0.202
     - 9.358
     - 73.631

Builds and power folders: S20-1 build/h3_ref and build/h3_pw_ref, S20-2
build/h3_sp and build/h3_pw_sp, S20-3 build/h3_cl and build/h3_pw_cl, S20-4
build/h3_e and build/h3_pw_e, S20-5 build/h3_ref2 and build/h3_pw_ref2, S20-6
build/h3_f and build/h3_pw_f.

The clock change alone saves 1.99 mW in the clock network and 1.91 mW in all
(S20-3 against S20-1), and every domain stays within 0.6 ns of skew and 2.7 ns of
insertion at both corners and in both modes (CLOCK CHECK PASSED on every run). Skew grows from 0.14 to
about 0.2 ns, the earliest sinks being the stop controller and the SRAM clock
pins. At 5f26c51 the RTL's new gates already stop most of the gated branches, and
the same change saves 0.75 mW in the clock network and 0.20 mW in all, with the
spares' 1.1 mW included (S20-6 against S20-5). Setup and hold after the ECO stage
stay positive in every run (S20-6: +1.249 ns setup and +0.081 ns hold at worst).

Not checked
-----------

- Sign-off's slack, clocks and electrical checks were not run on these builds.
- B0 is the 1.1-function build and differs from S20-1 in RTL, so only the pairs
  at one commit measure this change.
- The span trials used placement parasitics and default activity. Only the six
  builds above carry sign-off power.
