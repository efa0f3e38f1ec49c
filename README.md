# Magelang-SCR

Magelang-SCR is the line-scan SPAD column router and TDC histogrammer of a dToF sensor, in IHP SG13G2. Each
clk_hist cycle (125 MHz since release 4.0) it takes one column of 64 rows, a hit bit and a 6-bit TDC bin per row.
A line tracker follows the laser line's row in every column to 1/16 row and steers a window of 6 rows to a
first-photon histogram (64 columns x 64 bins x 16 bits, double-buffered in four logical memories of two SRAM
macros each). Finished frames stream out on a 64-bit AXI4-Stream at 90 MHz, and an AHB-Lite port at 50 MHz holds
the tracker, reset and clock-stop controls. Four placements of the block serve the sensor's 256 columns. It is
one flat level, `magelang_scr`, of about 33,600 placed cells (912 of them spare cells) and twelve SRAM macros.

![Routed layout](runs/layout_5_0r.png)

The picture shows the routed block of release 5.0 with its repairs (die 2,451.84 x 1,761.48 um, run S50r): the eight HIST
512x32 macros in the northeast as two back-to-back pairs of rows, each pair facing a 163.2 um channel, and the
four PROF macros in the southeast around their own channel, with the standard cells west of the stacks and in
the channels. runs/spares_5_0r.png maps the spare clusters and the spare branch gates.

## Targets and results

This is release 5.0 with four repairs, built and signed off again; it is not a new release. Release 5.0 is
release 4.0 in the outline that the specification's 53 % starting utilization gives for 4.0's instances, for a
chip whose floorplan takes the larger footprint: clk_hist at 125 MHz, clk_ro at 90 MHz and clk_ahb at 50 MHz, ID
version 0x07, with 4.0's function, register map, ports and pin order. The repairs change the event crossing into
clk_ahb, the register port's first cycles after ahb_hresetn, the resets of the FIFO link flags and the shift
mode's clk_hist period (see below); the ID version stays 0x07. The figures come from sign-off run S50r,
**SIGNOFF PASS** with 30 checks and `--record`, at commit 637c952 (flow of 41f5d9f), and from the own checks on
its layout (final DEF b814cabd..., runs/repairs_5_0.rst). Setup is at the slow corner (1.08 V, 125 C) and hold at
every corner, in both modes, with extracted parasitics and 5 % OCV.

| Target | Limit | Result (S50r) | Source |
|---|---|---|---|
| clk_hist, clk_ro, clk_ahb periods, both modes | 8.0, 11.111, 20.0 ns | met, worst setup slack +0.460 ns (func, slow; floor +0.25 ns) | sign-off slack, goals |
| hold, slow and fast corners | >= 0 | +0.052 ns (func, fast) | sign-off slack |
| recovery and removal on every asynchronously reset flop, both modes and corners, no exception on a synchronized reset net | >= 0 | recovery +2.520 ns, removal +0.097 ns (func; u_ro_fifo.read_alive at the fast corner) | sign-off slack |
| throughput | 1,947,000 shots/s (the grade's goal) | 1,953,000 shots/s | bench workload, goals |
| power on the workload, typical corner | 99.0 mW | 75.98 mW (303.9 mW for four copies) | sign-off power, goals |
| spares' share of power | 0.4 mW | 0.063 mW | make spare-power |
| die area | 4,330,000 um2 | 4,318,867 um2 (die 2,451.84 x 1,761.48 um, fixed) | sign-off goals; make floorplan-check |
| utilization at the floorplan | 53.0 +- 0.5 % | 52.98 % (54.74 % after placement) | make floorplan-check |
| ports and pin order | 4.0's | equal; 634 signal pins on their edges and in their order, moved 0 to 62 um | sign-off frozen; make lef-compare |
| HIST macro clock lead over its capture registers, slow | 0.00 to 0.20 ns (bank 0), 0.00 to 0.17 ns (bank 1) | 0.151 to 0.161 ns, 0.105 to 0.149 ns | make clock-check |
| clock skew per domain, macro clock pins counted | 0.6 ns (aim 0.55 ns) | 0.488 ns worst (clk_hist, slow, 24 macro clock pins) | make clock-check |
| insertion delay per domain, clk_hist from its corner pin | 2.7 ns | 2.251 ns worst (clk_hist, slow) | make clock-check |
| interrupt events' reset margin, slow and fast | > 0 | +0.147 ns and +0.061 ns worst | make clock-check |
| restart, request to first accepted column | 6 cycles | stop_restart passes on the RTL, the synthesized and the final netlist | bench stop_restart |
| GCells at 100 % in each channel, tree stage | 47, 67, 69 (half of 4.0's) | 34, 58, 55 | make congestion-check |
| static IR drop per rail | 3 % | 0.269 % (VDD, typical corner), all 36 macro supply pins solved; sign-off ir passes | make ir-estimate; sign-off ir |
| spare of each function within reach of every cell | 150 um | 138.7 um worst | make spare-inventory |
| clk_ahb spare flops within 150 um of the register unit | 8 | 11 | make spare-inventory |
| DRC, LVS | clean | 0 markers, LVS clean, SRAMs as black boxes; the kit's extra rules and the strict antenna deck 0 markers | sign-off drc, lvs; make drc-extra, antenna-strict |

## What is closed and what is open

The repaired design is signed off: `make signoff SIGNOFF_ARGS=--record` (run S50r) ends SIGNOFF PASS with 30
checks, lock included, and its own checks, spare power, IR estimate and views checks (sdc-check, model-check,
lef-compare against 4.0) pass. signoff/pending is empty. A clean clone of 9440dde beside the repository, with an empty build folder, ran
`make signoff SIGNOFF_ARGS=--release` (run R50r, 23 minutes): SIGNOFF PASS with 31 checks under the release
bars, lock and record included, and S50r's final DEF. On a replaced machine, `make signoff` of 1d087dd in an
empty build folder (run S50s) passed again with 31 checks and S50r's final DEF. Release 5.0 itself stays bbf8b58, signed off with the
release bars as it was (run R50b, doc/release.rst), and has the four faults below. The extra DRC rules and the
strict antenna deck give no marker on S50r's GDS.

Closed by the repairs (runs/repairs_5_0.rst):

- FRAME_EXTENDED was lost when two refused frame boundaries fell within one clk_ahb period. The event crossing
  now waits for each flip to come back before the next, holding events in the meantime, for all three events.
  The review bench's event_merge run fails on release 5.0 and passes now.
- An AHB access at the first or second clk_ahb edge after ahb_hresetn rose was answered OKAY and dropped. The
  port's transfer flops now follow the pin's own reset, and such an access gets the two-cycle ERROR; from the
  third edge accesses are accepted (Magelang-SCR interface, Registers). The review bench's ahb_release run fails
  on release 5.0 and passes now.
- The six link flags of the readout FIFO were cleared by the other domain's synchronized reset under a maximum
  delay and a hold false path. Each side now takes the other's reset request through a synchronizer on its own
  clock, so recovery and removal are met and timed on them with no exception on a synchronized reset net, and
  the crossing entry that sign-off did not verify is gone. The formal check of the link protocol was rerun on
  the new structure (runs/formal_5_0r.rst).
- shift.sdc took clk_hist at release 3.0's 8.333 ns, so the hand-off shift SDC bounded every clk_hist crossing
  at that period. Both modes now read constraints/periods.sdc, and the shift view has func.sdc's bounds.
- The congestion bound, open on 5.0 after four attempts, is met on S50r (34, 58 and 55 full GCells against 47,
  67 and 69) with the floorplan and settings unchanged. Builds with equal settings were seen to move these
  counts by about 10, so a later build may miss again.

Closed in 5.0:

- The outline: 53 % of 4.0's 2,238,852 um2 of instances at 1.4:1, core 2,431.68 x 1,738.80 um and die 2,451.84 x
  1,761.48 um, fixed in the floorplan script and held exactly by make floorplan-check, which fails on a grown die
  and on a utilization off 53.0 +- 0.5 % (R50-4). Each copy takes 4.319 mm2, 7.6 % more than 4.0, 1.227 mm2 more
  for four (runs/outline_pins_5_0.rst).
- Pins: scripts/pin_positions.py writes flow/pins_5_0.txt from the pins of 1.1 to 4.0, every pin on its edge and
  layer and in its order, clk_hist kept at the southwest corner; make pin-file holds the committed file to the
  generator, and make lef-compare finds 4.0's names, layers, directions, edges and order with the moves listed.
- Floorplan: seven trials at placement against 4.0; the channels grow by six GCells each to 163.2 um, which
  halves bank 0's full GCells at placement and keeps 4.0's classes (runs/floorplan_5_0.rst).
- Skew and lead (R50-2): each bank's lead window comes from the skew budget, and the ECO aims each lead at
  0.15 ns or lower where the budget asks, now only with a buffer size whose estimate stays inside the window.
  make clock-lead-broken fails on gates moved onto a capture leaf and on a gate moved onto its spine ahead of the
  lead buffers (runs/layout_5_0.rst).
- ID version 0x07 (R50-3) in the RTL and the model; the four-state reset run passes on the RTL and the final
  netlist with 0x07.
- 4.0's open point on the read selection: a check bound into every HIST memory wrapper from the review bench
  holds a_select to change only on a port-A read and fails the copy that loads it at every edge, in make
  review-broken (runs/function_5_0.rst).
- Function at 125/90/50 MHz: the locked bench's twelve runs on the RTL, the synthesized and the final netlist,
  coverage 100 % of lines and branches, mutants 28 of 30 and 20 of 20 with the review bench on S50r; formal,
  formal-skips, formal-window-reset, lane-equiv, hist-org-compare and review-broken pass and their broken copies
  fail; make bench-trial at 103/75/50 and 120/90/50 MHz passes on the repaired RTL (runs/function_5_0.rst,
  runs/mutants_5_0.rst, runs/bench_trial_5_0.rst, runs/repairs_5_0.rst).
- Release 4.0 rebuilt with its own limits file in a clone with no later lock beside it (R50-1): SIGNOFF PASS with
  30 checks and S40b's final DEF (runs/release_4_0_rebuild.rst).
- Own checks on S50r: scan shift through the eight chains, four-state reset, clock check, floorplan, spare
  inventory and spare power, placement and IR checks, each with broken inputs that fail (make checks-broken, run
  on 5.0).
- Power by group and unit against 4.0 on 5.0's layout (runs/power_5_0.rst), and on the repaired layout
  against 5.0 (runs/power_5_0r.rst: 75.98 mW, the clock network 0.34 mW lower); headroom at 133 MHz in
  runs/speed_scoping_5_0.rst; the hand-off checks and the reference registers against 4.0 in
  runs/handoff_5_0.rst; the extra DRC rules and the strict antenna deck on 5.0's GDS in runs/drc_extra_5_0.rst.

Open:

- 133 MHz is not met, and neither release 5.0 nor its repairs aim at it. On the repaired layout with clk_ro at
  100 MHz the HIST read misses by 0.055 ns on 37 endpoints of six macros (5.0: 0.080 ns on 51); leads inside both
  bank windows would close all but g_rmw[0] lo, which would need 0.217 ns against bank 0's 0.20 ns (run SC50r on
  S50r's layout, runs/speed_scoping_5_0r.rst; 5.0's in runs/speed_scoping_5_0.rst).
- A new mutant of the default draw survives: the shot-overrun crossing without its wait for the toggle to come
  back. make formal-overrun-sync proves it equivalent: with the ingress as it is, scan mode off, under any inputs,
  stops, resets and synchronizer resolution, and with clk_hist rising at most four times in a clk_ahb period, no
  overrun event meets a busy crossing, so the changed condition always equals the original. The proof fails on
  an ingress copy with an overrun every eight columns. It stays counted as a survivor (runs/repairs_5_0.rst).

Still open or unchecked from earlier releases:

- The stricter antenna deck is no stricter than the kit's for a long branch on a driven net.
- A real interrupt event whose reset asserts right at the clk_ahb edge that would set its bit can still leave
  that bit metastable.
- The window-file proof covers the drawn mutant (entry 17) and rests on four lemmas that name internal signals.
  The skip proofs rest on hand-written lemmas, take the tracker's rules as assumptions and leave out scan mode.
- The spares' power in shift mode and the power of a branch once a fix opens it were not measured.
- No power-recovery sizing pass was run.
- No metal fill and no density check, both left to the chip. The SRAMs are black boxes in DRC and LVS, and the
  kit's 512x32 layout has the same empty bit-cell cells as its 1024x32, so the memories' layout must be supplied
  from a complete release before tape-out (doc/integration.rst, Release 4.0).
- Power and drop rest on the kit's SRAM views, at the typical corner with zero-delay activity, so every power
  figure is an estimate. The static drop is the block's own.
- The timing model cannot hold the set_max_delay bounds on the stop requests and resets, which the chip must
  bound. Both SPEF views come from the kit's one nominal extraction model.
- Nine compare points of the tracker's weighted sum rest on the rtl check's random runs instead of its proof in
  sign-off (S50r); make equiv, which make signoff runs, proves them.
- Scan capture has no constraint set of its own and was not timed.
- The default draw leaves two survivors on the repaired RTL, window-file entry 17 never reset and the
  shot-overrun crossing's wait (above), each proved equivalent and both listed as misses. The locked testbench
  alone catches 28 of 30 and 20 of 20 of the control draw, as both benches do (run S50s); on 5.0 it
  caught 28 of 30 with the FRAME_EXTENDED pulse mutant escaping it. The mutant check's flattened netlist has no HIST memory wrapper, so the
  read-selection check is not bound there (runs/mutants_5_0.rst).
- The events' reset margin is thin at the fast corner (+0.061 ns on S50r), and the flops' measured
  reset-to-output lies below the review's reading of the Liberty.
- The lead is measured only by make clock-check on its own extraction, since sign-off does not report it; at
  the fast corner the leads are reported and not bounded (+0.053 to +0.095 ns on S50r).
- The organization comparison runs in the four-state simulator only, with scan_mode low.
- Sign-off's power analysis weights each macro's clock energy by its enabled time and so shows the HIST macros
  low.

## Building

The flow runs from a clean checkout; `build/` holds every result and is never committed. `make signoff` builds,
checks and signs off the current sources with signoff/magelang_scr.toml; with `SIGNOFF_ARGS=--release` it
applies the release bars. Earlier releases are rebuilt from their release commits, each in a clone of its own
with an empty build folder, by `make signoff` there. Each release commit holds the limits file it was signed off
against, and the sign-off's lock check compares the project with a lock folder beside it, so an earlier release
is rebuilt in a folder that has no later lock beside it; there the lock check has nothing to compare and the
release is judged by its own limits. 1.0 is 8aac207, 1.1 is 84193de (its make signoff builds 1.0 and then its
ECO layout), 2.0 is 832fcb2, 2.1 is 1bdf80a (its make signoff builds 2.0 and then its metal-only ECO), 2.2 is
c5e5559 (its make signoff builds 2.1's layout first), 3.0 is ecfc907 (its make signoff builds 2.2's layout for
its frozen check first) and 4.0 is d51c219 (`git clone ... magelang_scr; cd magelang_scr; git checkout d51c219;
make signoff SIGNOFF_ARGS=--release`, which builds 3.0's layout for its frozen check first; run R40r,
runs/release_4_0_rebuild.rst). `make release-layout` builds 4.0's final layout and views from d51c219 under
build/release_4_0 for the frozen check and checks its DEF checksum.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, build/magelang_scr/synth.v |
| `make place`, `make cts`, `make route`, `make finish` | layout stages, each saving its database and DEF |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, under build/magelang_scr/views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make own-checks` | four-state reset run (ID version 0x07), floorplan, clock check (skew, insertion, the eight HIST macro leads against their bank's window, events' reset margins), spare inventory, scan shift through every chain |
| `make floorplan-check`, `make floorplan-check-broken` | the fixed die and core exactly, utilization at the floorplan 53.0 +- 0.5 %, the twelve macros in their rows, orientations and 163.2 um channels; and the check failing on a die grown east and on a floorplan with every scan flop at drive 2 |
| `make place-check`, `make place-check-broken` | constraints and legal macros in both modes, every macro supply pin on its rail with a via of its own grid; and a HIST macro moved off its grid failing on its three supply pins |
| `make ir-estimate`, `make ir-estimate-broken` | static IR drop per rail on the final layout against 3 %, with every supply pin of the twelve macros in the solution; and a copy with VDDARRAY! left off VDD failing on all twelve |
| `make congestion-map` | a global route of the tree stage's layout (`CONGESTION_STAGE=place` for the placed one) with the routing stage's settings, GCell usage by region (channels, gaps, the rows between the stacks) and a picture |
| `make congestion-check`, `make congestion-check-broken` | GCells at 100 % in each channel at the tree stage against 47, 67 and 69 (open on 5.0, see above); and 4.0's tree-stage layout, which must fail all three |
| `make pin-file`, `make pin-file-broken` | flow/pins_5_0.txt against its generator, scripts/pin_positions.py; and an edited copy, which must differ |
| `make spare-power SPARE_POWER_RUN=DIR` | the spares' share of a sign-off run's power instance report, against 0.4 mW |
| `make checks-broken` | the reset margin, clock lead, spare inventory, spare power, floorplan, placement, congestion, pin file and abstract checks, each failing on its bad inputs |
| `make clock-lead-broken` | a copy of the final layout whose gates of g_rmw[0] hi, g_rmw[2] lo and g_rmw[3] hi lose their lead (tests/cases/hist_gate_on_leaf.tcl), which must fail on exactly those three leads, and a copy whose g_rmw[2] lo gate sits on its spine ahead of its lead buffers, which must lead over its window |
| `make sdc-check`, `make model-check` | hand-off SDC in a plain timer session; timing model in four placements against the flat block, at the grade's periods |
| `make lef-compare`, `make lef-compare-broken` | the abstract's pins against release 4.0's: names, directions, layers, edges and order, with the moves listed (`LEF_REFERENCE=` names another); and a copy with two ro_ pins swapped, which must fail |
| `make drc-extra`, `make antenna-strict` | DRC with the kit's extra rules, and a stricter antenna deck, on the final GDS (outside CI) |
| `make formal`, `make formal-broken` | formal check of the FIFO link protocol (about 11 minutes, or 6 with make -j4, outside CI), and the same rules failing on three broken copies |
| `make formal-skips`, `make formal-skips-broken` | proofs that every skipped HIST clear (on both macros of each memory) and PROF write-back would have written the value its word holds, and the same proofs failing on four broken copies |
| `make hist-org-compare`, `make hist-org-compare-broken` | the HIST path against release 3.0's organization, taken from ecfc907 at run time, cycle for cycle under random stimulus (seeds 1 to 4 of a million cycles); and a copy whose read selection follows the present address, which must mismatch |
| `make review-broken`, `make formal-window-reset`, `make formal-window-reset-broken` | the review bench's sixteen broken copies, each caught (the read-selection check and the two port faults repaired after 5.0 among them); the window-file mutant proved equivalent, and the proof failing on two broken copies |
| `make formal-overrun-sync`, `make formal-overrun-sync-broken` | the shot-overrun crossing's mutant proved equivalent (no overrun event meets a busy crossing), its witness reached, and the proof failing on an ingress copy with an overrun every eight columns |
| `make lane-equiv`, `make lane-equiv-broken` | the tracker lane proved equal to release 2.2's, and a broken copy left unproven |
| `make lane-equiv-netlist`, `make lane-equiv-netlist-broken` | the lane synthesized alone, proved equal to release 2.2's lane by equivalence, and the broken copy found unequal |
| `make bench-trial` | every bench run at 103/75/50 and 120/90/50 MHz (`TRIAL_GRADES=125` for the grade's own), the workload over 40 frames (outside sign-off) |
| `make review-pairing`, `make review-pairing-broken` | 28-shot frames without dead time and 27-shot frames extended at 125/75/50 MHz on seeds 1 to 4, and both failing at 27 and 28 shots |
| `make place-trial`, `make place-classes` | the placed layout after setup repair, and its worst paths by class, before the tree is built |
| `make macro-hold-cells` | delay cells and hold buffers in front of each SRAM input, for each of the eight HIST macros, and the fast corner's hold at the HIST inputs |
| `make speed-scoping` | the timer on the routed layout at 125, 133 (clk_ro at 100 MHz) and 120 MHz, worst paths by class and the HIST macro leads (outside sign-off) |
| `make release-layout` | release 4.0's final layout, built from d51c219 under build/release_4_0 and checked against its DEF checksum |
| `make pictures` | the layout picture and spare map from the final layout (runs/layout_5_0r.png, runs/spares_5_0r.png) |
| `make signoff` | the flow, views, equivalence, release 4.0's layout, own checks, sign-off and spare power (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `.ci/run` (`make ci`) | the test command: lock, design, bench, coverage and mutants, the pin file against its generator, the flow through placement with its checks and the spare inventory, scan shift, equivalence of the placed netlist, early sign-off |

The project needs the sign-off command `signoff` on the path, the tools listed in tools/README.rst, OpenROAD,
OpenSTA, KLayout, Verilator, Yosys with SymbiYosys for the formal targets, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, rtl/files.f in order |
| model/, tb/ | reference model, self-checking testbench (twelve runs, every clock period a plusarg) and its SRAM models (tb/models, the 512x32 at 9 address bits) |
| constraints/ | SDC for the func and shift modes, and the grade's periods that both read |
| flow/ | floorplan, scan, grid, placement, clock tree with the HIST macro lead, routing, ECO, finishing and view scripts |
| scripts/ | own checks (placement, floorplan targets and spare distance, clock skew, insertion, macro lead and reset margin, spare inventory and power, abstract pins), congestion map and bound, static IR estimate, pin files (from a layout, and moved onto a new die), power by group, unit and access, speed-grade scoping, hold cells at the SRAMs, release RTL renaming for the organization comparison, spare map, picture |
| formal/ | formal checks of the FIFO link protocol, of the HIST clear and PROF write-back skips, and the lane against 2.2's |
| tests/ | review bench (tests/bench), HIST organization comparison (tests/hist_org), scan shift and four-state reset tests, cases for the own checks and broken copies (tests/cases) |
| tools/ | synthesis script, make include and notes for the team's tools |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run table, run records and sign-off excerpts |
