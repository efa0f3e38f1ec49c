Reset margin of the interrupt event gates (release 2.2)
=======================================================

Each of the five interrupt events is the difference of two clk_ahb flops that a domain reset's clk_ahb copy
clears. In 2.2 the event is also ANDed with that reset copy at the IRQ_STATUS input (scr_event_gate, one
sg13g2_and2_1), and the flow gives each event's AND and its two flops a reset leaf of their own
(``reset_leaf_<event>``). When the reset asserts, the AND must close before either flop's output can move,
or a clk_ahb edge can catch the event term high.

.. list-table::
   :header-rows: 1

   * - Event
     - Flops
     - Reset copy
   * - FRAME_SENT
     - u_frame_sent_sync.u_toggle_sync.q, dst_toggle_last
     - ro_rst_ahb_n
   * - FRAME_EXTENDED
     - u_frame_extended_sync.u_toggle_sync.q, dst_toggle_last
     - hist_rst_ahb_n
   * - HIST_STOPPED
     - u_ahb_regs.u_hist_ack_sync.q, hist_ack_delay
     - hist_rst_ahb_n
   * - RO_STOPPED
     - u_ahb_regs.u_ro_ack_sync.q, ro_ack_delay
     - ro_rst_ahb_n
   * - SHOT_OVERRUN
     - u_shot_overrun_sync.u_toggle_sync.q, dst_toggle_last
     - hist_rst_ahb_n

The check
---------

``make clock-check`` (scripts/clock_check.tcl) times, in func mode at the slow and fast corners with the
extracted parasitics, the falling (asserting) edge on the leaf:

- the flop side is the earlier of the two flops' reset-to-output, from the leaf's driver through RESET_B to Q
  or Q_N, at the early derate;
- the gate side is from the same driver through the AND's B to X, at the late derate;
- the margin is the flop side less the gate side, and it must be positive.

Both sides start at the leaf's driver, so the reset tree above it cancels and takes no derate twice. The check
fails when the AND or either flop is missing, when the AND's B is not on the net of both flops' RESET_B, or
when a margin is zero or less. The timer leaves the clear arcs out by default, so the script enables them. The
logic between the flops and the AND's other input is not counted, which only adds to the margin.

Results on the released layout
------------------------------

S22b's layout (b5d55e6's flow, DEF 13d30b7a), ``make clock-check`` in 3 min 9 s for the four mode and corner
sessions, which also passed skew and insertion::

  RESET func slow FRAME_EXTENDED: margin 0.179 ns, flop 0.337 ns to u_frame_extended_sync.dst_toggle_last$_DFF_PP0_/Q_N,
    gate 0.158 ns to u_ahb_regs.u_frame_extended_gate._1_/X, leaf reset_leaf_frame_extended11299 from reset_leaf_frame_extended11298/X ok
  RESET func fast FRAME_EXTENDED: margin 0.074 ns, flop 0.139 ns to u_frame_extended_sync.dst_toggle_last$_DFF_PP0_/Q_N,
    gate 0.065 ns to u_ahb_regs.u_frame_extended_gate._1_/X, leaf reset_leaf_frame_extended11299 from reset_leaf_frame_extended11298/X ok
  CLOCK CHECK PASSED

.. list-table:: Margins in ns (flop side less gate side)
   :header-rows: 1

   * - Event
     - Slow
     - Fast
   * - FRAME_SENT
     - 0.215 (0.342 - 0.128)
     - 0.088 (0.142 - 0.053)
   * - FRAME_EXTENDED
     - 0.179 (0.337 - 0.158)
     - 0.074 (0.139 - 0.065)
   * - HIST_STOPPED
     - 0.211 (0.341 - 0.130)
     - 0.087 (0.141 - 0.054)
   * - RO_STOPPED
     - 0.210 (0.348 - 0.138)
     - 0.087 (0.144 - 0.057)
   * - SHOT_OVERRUN
     - 0.193 (0.339 - 0.146)
     - 0.080 (0.140 - 0.060)

The fast corner leaves 0.074 ns at the least, since both sides shrink together there.

Before the flow placed the leaves
---------------------------------

A layout of 26a4065, whose flow left the reset trees to repair, put two gates on leaves of their own::

  RESET func slow FRAME_EXTENDED: u_frame_extended_sync.u_toggle_sync.q$_DFF_PP0_/RESET_B is on net2712, u_ahb_regs.u_frame_extended_gate._1_/B on net2716 FAIL
  RESET func slow SHOT_OVERRUN: u_shot_overrun_sync.u_toggle_sync.q$_DFF_PP0_/RESET_B is on net2724, u_ahb_regs.u_shot_overrun_gate._1_/B on net2717 FAIL

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates on their flops' leaf
     - Slow margins
     - Fast margins
   * - 26a4065's flow
     - 3 of 5 (FRAME_EXTENDED and SHOT_OVERRUN apart)
     - 0.215 to 0.228 ns on the three
     - not run
   * - b5d55e6's flow (S22b)
     - 5 of 5
     - 0.179 to 0.215 ns
     - 0.074 to 0.088 ns

On that layout the gates' flat names still held a slash (``u_ahb_regs.u_frame_sent_gate/_1_``). The parasitics
reader took it for a hierarchy divider and left 14 drivers partly unannotated, among them the gates' reset
leaves, which made the gate side look faster than it is. The script now renames such cells before extraction,
and the flow names them without the slash as well.

Seen to fail
------------

``make reset-margin-broken`` copies the final layout twice with tests/cases/event_gate_moved.tcl and runs the
check at the slow corner on each. Both copies failed as they must (2 min 6 s)::

  moved u_ahb_regs.u_shot_overrun_gate._1_/B from reset_leaf_shot_overrun11302 to _01275_, both below _15391_
  RESET func slow SHOT_OVERRUN: u_shot_overrun_sync.u_toggle_sync.q$_DFF_PP0_/RESET_B is on reset_leaf_shot_overrun11302,
    u_ahb_regs.u_shot_overrun_gate._1_/B on _01275_ FAIL
  moved u_ahb_regs.u_shot_overrun_gate._1_ from 125.3 691.7 to 2333.9 1665.9 um, routing of 33395 nets removed
  RESET func slow SHOT_OVERRUN: margin -3.052 ns, flop 0.693 ns to u_shot_overrun_sync.u_toggle_sync.q$_DFF_PP0_/Q_N,
    gate 3.745 ns to u_ahb_regs.u_shot_overrun_gate._1_/X, leaf reset_leaf_shot_overrun11302 from reset_leaf_shot_overrun11301/X FAIL

The first copy moves the AND's reset input to another leaf of the same tree, the second places the AND in the
far corner of the core without routing, so the estimated wire makes the gate side slower than the flops.

Not checked
-----------

- Only the asserting edge is timed. On release, the reset synchronizer lets go on a clk_ahb edge, and the
  flops and the AND see a reset that no longer changes their outputs, since both flops already hold 0.
- The margin is an ordering of edges. The setup and hold window of the IRQ_STATUS flop is not part of it.
- Shift mode is not checked, since scan_mode holds every domain reset released.
- At this commit ``make clock-check`` prints only the CLOCK lines on success. The RESET lines are in its log
  (build/NAME/logs/clock_check.log).
