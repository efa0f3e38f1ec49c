Tracker lane and PROF read of release 3.0
=========================================

The scoping record of 2.2 found the tracker lane's leaky update 0.141 ns short at 120 MHz, and the PROF read
data passing one weak repair buffer of 0.678 ns. Both were mended without a change of cycle timing.

Lane
----

Stage 4 of ``scr_trk_prof_lane`` shifted each 8-bit count by the held leak with rounding, subtracted, added
the hits, saturated and then compared the new 32-bit word with the old one to decide the write-back. In
7cf80f9 each of the eight leak shares is formed at once from the count and the held leak picks one, so the
variable shift leaves the long path. The write-back is decided per row: a row keeps its count when the share
that leaks equals what the hits add, or, when the sum saturates, when the count was already 255. The 32-bit
compare after the adders is gone.

The module is combinational between the same registers as before, so every port and every register sees the
same values in the same cycles. ``make lane-equiv`` proves it equal to the lane of 2.2 (c5e5559), taken at
run time: 377 of 377 equivalence cells proven, with the macro wrapper and the clock gate compared at their
pins. ``make lane-equiv-broken`` drops the saturation case from the row decision and ends with
``counts_changed`` unproven, as it must. ``make lane-equiv-netlist`` also proves the lane, synthesized alone
(808 cells), equal to 2.2's lane with the team's equivalence tool, and ``make lane-equiv-netlist-broken`` finds
the same broken copy not equivalent. That tool takes only a mapped netlist as the design under test, so the
proof of RTL against RTL stays with Yosys. The PROF skip proof (``make formal-skips``) passes on the new lane,
and its two broken copies were rewritten for the new text and still fail (runs/formal_3_0.rst).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Before
     - After
   * - synthesis, latest path
     - lane, 40 cells, clock missed by 0.59 ns (T1)
     - lane, clock missed by 0.46 ns by the synthesis estimate (T2)
   * - placement after setup repair, lane write enable
     - not run
     - +1.48 ns
   * - routed tracker logic at 120 MHz
     - -0.141 ns (SC1, 2.2's layout)
     - +1.304 ns (SC30, 3.0's layout)
   * - routed tracker logic at 125 MHz
     - -0.474 ns (SC1)
     - +0.971 ns (SC30)

Since the reordered lane meets with more than a nanosecond, no register stage was added. The write-back
therefore stays in the cycle of the update, and the check that no read or clear falls between an update and
a delayed write does not apply.

PROF read data
--------------

Repair put single-drive buffers and inverter pairs on some PROF read data bits, where they drive the long wire
to the capture register (``held_counts``). The tree stage (flow/cts.tcl, PROF READ DATA) now sizes every
buffer and inverter between a PROF macro's A_DOUT and its capture register to drive 8: 47 cells in the
release layout. The route-stage repair adds one more single-drive buffer on some bits, which now takes
0.18 ns where the old buffer took 0.68 ns.

.. list-table::
   :header-rows: 1

   * - Worst PROF read at 120 MHz, slow
     - Slack
   * - 2.2's layout (SC1)
     - +1.100 ns
   * - 3.0, before sizing (flow timing)
     - +1.14 ns
   * - 3.0, after sizing (flow timing)
     - +1.58 ns
   * - 3.0, release layout (SC30)
     - +1.591 ns
