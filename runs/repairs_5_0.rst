Repairs on release 5.0
======================

Release 5.0 (bbf8b58) had two faults at its ports and two constraints weaker than the specification. The
repairs change RTL and constraints, so the block was built again from synthesis with 5.0's floorplan, pins and
flow, and signed off once (S50r). This record gives each fault, its test, the layout runs and the figures
against S50b, the sign-off run of release 5.0.

Faults and repairs
------------------

FRAME_EXTENDED lost on two close refusals. scr_pulse_sync flipped its toggle at every event. Two refused frame
boundaries one clk_hist cycle apart (FRAME_SHOTS 1, readout bank held busy by a stopped clk_ro) flipped it twice
inside one clk_ahb period, the first stage never saw the change, and IRQ_STATUS[1] stayed 0. The toggle now
flips only after its last flip has come back to the source through a second two-flop synchronizer. Events in
the meantime are held as one pending flip. An isolated event flips at once, so the latency stated for
SHOT_OVERRUN is unchanged. The repair is in the module, so FRAME_SENT and SHOT_OVERRUN cross the same way.

AHB writes dropped after ahb_hresetn. The data-phase flops of scr_ahb_regs were held by the synchronized AHB
reset, which releases at the second clk_ahb edge after the pin rises. An address phase sampled at the first or
second edge was never taken, while ahb_hreadyout answered OKAY. The transfer flops (data_valid, data_write,
data_word, error_first, error_second) are now cleared by ahb_hresetn itself (held released by scan_mode), and
an address phase sampled while the synchronized reset is still asserted gets the two-cycle ERROR. Every
register keeps its synchronized release.

Exceptions on synchronized reset nets. func.sdc set a maximum delay and removed hold from
u_hist_reset_sync.u_release.q and u_ro_reset_sync.u_release.q to the RESET_B pins of the six link flags of the
readout FIFO, which belong to the other clock. Each side now takes the other domain's reset request through a
reset synchronizer on its own clock (u_hist_reset_ro_sync on clk_ro, u_ro_reset_hist_sync on clk_hist), and
those copies clear the flags. The four new bounds start at the reset pins and the soft reset flops, ahead of the
synchronizers, as the bounds of the domains' own synchronizers do. The sign-off crossing entry "other" for the
flags is gone.

Shift-mode period. shift.sdc kept release 3.0's clk_hist period of 8.333 ns as its default, and the view step
and the clock check read it in sessions of their own. Both modes now source constraints/periods.sdc. The
hand-off shift SDC of S50r bounds the clk_hist crossings at 8.0 ns and rst_hist_n at 18.0 ns (before: 8.333 and
18.333 ns).

Tests
-----

Two runs of the review bench cover the port faults, and both join the sign-off configuration. On b89f927 they
fail, on the repaired RTL they pass:

::

   BENCH FAIL at 11680.152 ns in event_merge: two refused boundaries 8.000 ns apart, phase 1: FRAME_EXTENDED
     not set at 11660.152 ns, the end of its latency bound (IRQ_STATUS 00000008, columns at 11546.200 and
     11554.200 ns)
   BENCH FAIL at 8820.152 ns in ahb_release: write of 15 to IRQ_ENABLE at edge 1 after the AHB reset: OKAY,
     ERROR expected

event_merge repeats the case for one refused boundary and for pairs 8 and 16 ns apart, in five phases of
clk_hist against clk_ahb each, and requires the bit at the last edge of SHOT_OVERRUN's latency bound and
ctl_irq one cycle later. ahb_release writes IRQ_ENABLE and reads ID with the address phase at edges 1, 2 and 3
after ahb_hresetn rises, with an IDLE and an unselected write at the early edges. Two broken copies in
tests/cases/bench keep the faults on record for make review-broken: a toggle that never waits
(event_toggle_without_acknowledge) and transfer flops on the synchronized reset
(transfer_flops_on_synchronized_reset). make review-broken passes with 16 copies. The locked bench passes its
twelve runs on the repaired RTL at 125/90/50 MHz, and make bench-trial passes 34 runs at 103/75/50 and
120/90/50 MHz.

The formal check of the FIFO link protocol was rerun on the new reset structure (runs/formal_5_0r.rst).

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - clk_hist skew / insertion, slow (ns)
     - HIST leads (ns)
     - Setup / fast hold (ns), the flow's timer for L50r and sign-off for S50r
   * - L50r
     - repaired RTL (839ac30), 5.0's flow
     - 0.545 / 2.252
     - 0.151 to 0.162, 0.152 to 0.205
     - +0.445 / +0.080
   * - S50r
     - the ECO's lead trim held to each bank's window (41f5d9f)
     - 0.488 / 2.251
     - 0.151 to 0.161, 0.105 to 0.149
     - +0.460 / +0.052

L50r failed make clock-check on HIST macro 2 of bank 1 (leads 0.194 and 0.205 ns against the window's 0.17 ns).
The first ECO pass had kept that macro's leads at 0.136 and 0.149 ns. Its hold cells moved them to 0.095 and
0.104 ns, and the second pass then sized one lead buffer to the choice whose estimate came nearest the 0.15 ns
aim, 0.200 ns against 0.095 ns, without looking at the window:

::

   ECO lead u_hist_path.g_rmw[2].u_rmw lo 0.095 ns, estimate -0.051 ns lower, buffers sized to sg13g2_buf_4 for 0.200 ns
   LEAD func slow u_hist_path.g_rmw[2] hi: capture early 1.912 ns, macro late 1.707 ns, lead 0.205 ns OVER

The ECO now takes a choice only when its estimate stays 0.02 ns inside the bank's window, and keeps a lead that
is already inside when no such choice exists. The ECO stage and the later ones were run again on L50r's routed
database, which gave S50r.

Sign-off and own checks
-----------------------

S50r is ``make signoff SIGNOFF_ARGS=--record`` at f641ded with signoff/pending removed, which is committed
with this record (flow of 41f5d9f): SIGNOFF PASS with 30 checks, lock included (final DEF b814cabd4e03792c..., GDS 7c7ace5f92273a00...).
It took 15.7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - S50b (5.0)
     - S50r
   * - setup slack, func slow (ns)
     - +0.422
     - +0.460
   * - hold slack, func fast (ns)
     - +0.043
     - +0.052
   * - setup / hold, shift (ns)
     - -
     - +1.372 / +0.076
   * - synthesized cells / placed cells
     - 21,244 / 33,472
     - 21,283 / 33,583
   * - utilization at the floorplan / after placement
     - 52.96 % / 54.72 %
     - 52.98 % / 54.74 %
   * - power on the workload, typical (mW)
     - 76.43
     - 75.98
   * - spares' power (mW)
     - 0.079
     - 0.063
   * - throughput (shots/s)
     - 1,953,000
     - 1,953,000
   * - clk_hist skew / insertion, slow (ns)
     - 0.507 / 2.249
     - 0.488 / 2.251
   * - events' reset margin, slow / fast (ns)
     - +0.172 / +0.071
     - +0.147 / +0.061
   * - full GCells at the tree stage (bank 0 / bank 1 / PROF)
     - 48 / 70 / 72
     - 34 / 58 / 55
   * - HIST hold cells (delay cells and buffers), fast hold at the HIST inputs (ns)
     - 254, +0.064
     - 274, +0.077
   * - static IR drop, VDD (typical)
     - 0.308 %
     - 0.269 %
   * - spare cells, farthest reach (um)
     - 924, 138.7
     - 912, 138.7
   * - mutants, default draw (both benches)
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Recovery and removal on the six link flags and on the port's transfer flops, from the timer on S50r's sign-off
database and parasitics with the committed SDC (worst over each group, ns):

.. list-table::
   :header-rows: 1

   * - Flops
     - Recovery, slow
     - Removal, slow
     - Recovery, fast
     - Removal, fast
   * - write_alive, read_flushed, read_confirm (clk_ro)
     - +9.482
     - +0.499
     - +10.226
     - +0.161
   * - read_alive, write_flushed, write_confirm (clk_hist)
     - +6.481
     - +0.509
     - +7.290
     - +0.097
   * - data_valid, data_write, data_word, error_first, error_second (clk_ahb)
     - +8.179
     - +0.648
     - +8.919
     - +0.219

In shift the resets of these flops are held released by scan_mode, so they have no recovery or removal path
there. The sign-off slack check passes recovery and removal on every flop in both modes at both corners.

The own checks on S50r pass: scan shift through the eight chains (1,213, 1,213, 1,214, 1,213, 1,213, 1,213, 141
and 176 flops), the four-state reset run on the RTL and the final netlist, the floorplan, clock and spare
checks, spare power, make ir-estimate, and the views checks (sdc-check, model-check, lef-compare against 4.0).
model-check read the grade's periods from func.sdc and failed with "no default for hist_period" until it was
pointed at constraints/periods.sdc.

On S50r's GDS (7c7ace5f...), make drc-extra (the kit's DRC with its extra rules) passed with no marker in 27
minutes at -j 4 (``PASS  drc  3 of 3 items passed, 1622 s``), with the SRAMs as black boxes and density not
checked, and make antenna-strict gave 0 markers in 10 minutes.

R50r is a clean clone of 9440dde beside the repository with an empty build folder, which ran ``make signoff
SIGNOFF_ARGS=--release`` in 23 minutes. It ended ``SIGNOFF PASS magelang_scr: 31 passed; not applicable:
rebuilt, levels, faults`` (lock and record included), its own checks and spare power passed, and its final DEF
has S50r's SHA-256 (b814cabd4e03792c...).

S50s is ``make signoff`` of 1d087dd (the RTL, constraints and flow of 9440dde) in an empty build folder on a
replaced machine, in 14 minutes. It ended SIGNOFF PASS with 31 checks, the same figures and S50r's final DEF::

  PASS  mutants      2 of 2 items passed, 402 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 6 (all): rtl/scr_trk_window_file.sv:49: u_tracker.u_window.g_entry[17].code_q is never reset
          note: survivor 11 (all): rtl/scr_pulse_sync.sv:40: '~src_busy' stuck at 1, in the logic of u_shot_overrun_sync.src_toggle
          note: control: 100.0% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults
  figures: ... power_mw=75.981 period_ns=8 setup_slack_ns=0.46019 hold_slack_ns=0.051998 ...

The locked testbench alone catches 28 of 30 of the default draw and 20 of 20 of the control draw, the same as
with the review bench; every caught mutant names a locked-bench run, and the two survivors are the proved ones.

The congestion bound is met on S50r: 34, 58 and 55 full GCells against 47, 67 and 69. Neither the floorplan nor
the placement settings changed. The netlist has 39 more cells, and builds of equal settings were seen to move
these counts by about 10 (runs/floorplan_5_0.rst), so the pass rests on this build, and a later build may
miss again.

A new mutant survives in the default draw: '~src_busy' stuck at 1 in u_shot_overrun_sync, which flips the toggle
at every event as before the repair. It differs from the design only when two overrun events come within one
round trip of the crossing (at most about 90 ns). Overrun events are at least 64 accepted columns apart (512 ns at
125 MHz), so no legal input shows it. The module-wide copy of the change (event_toggle_without_acknowledge)
fails event_merge on FRAME_EXTENDED. Window-file entry 17 never reset stays the other survivor.

Overrun crossing survivor proved equivalent
-------------------------------------------

The mutant changes only the toggle's flip condition, from ``src_event & ~src_busy`` to ``src_event``. make
formal-overrun-sync (formal/scr_overrun_sync.sby) proves that the two are equal at every step, since no overrun
event or pending flip ever meets a busy crossing, and so the mutant gives the same outputs as the design. The
harness holds scr_ingress and scr_pulse_sync as the top connects them, scan mode off, with every ingress input
free, clk_hist behind a root gate with a free enable, both clocks free to stop, and the hist reset request free.
The request asserts both resets at once; the hist reset is released at any step after the request, and its
clk_ahb copy at the latest after the third clk_ahb edge. Each synchronizer's first stage may resolve either way
when its input moved since the last edge. The one bound between the clocks is that clk_hist rises at most four
times between two clk_ahb edges (2.5 at 125/50 MHz). The proof rests on no lemma. Results on 1d087dd's RTL:

- prove (abc pdr): PASS in 3 s.
- witness (abc bmc3, depth 320): a second overrun after the first has come back is reached at step 259, so the
  assumptions leave room for two events and the round trip between them.
- formal-overrun-sync-broken: an ingress copy that raises the overrun every eight columns
  (tests/cases/formal/overrun_every_eight_columns.patch) fails same_flip_condition at step 44.
- With the bound raised to six clk_hist edges in a clk_ahb period, on a temporary copy of the harness, the proof
  also passes (3 s). The harness's count stops at 7, so a bound of 7 binds nothing; elaboration refuses it.

The mutant still survives the draw (28 of 30), since no input can show it; it is now a proved-equivalent
survivor, as window-file entry 17 is.
