# Magelang-SCR

Magelang-SCR is the line-scan SPAD column router and TDC histogrammer of a dToF sensor, in IHP SG13G2. Each
clk_hist cycle (103 MHz) it takes one column of 64 rows, a hit bit and a 6-bit TDC bin per row. A line tracker
follows the laser line's row in every column to 1/16 row and steers a window of 6 rows to a first-photon
histogram (64 columns x 64 bins x 16 bits, double-buffered in four SRAM macros). Finished frames stream out on
a 64-bit AXI4-Stream at 75 MHz, and an AHB-Lite port at 50 MHz holds the tracker, reset and clock-stop
controls. Four placements of the block serve the sensor's 256 columns. It is one flat level, `magelang_scr`,
of about 31,100 placed cells (876 of them spare cells) and eight SRAM macros.

![Routed layout](runs/layout_2_0.png)

The picture shows the routed block of release 2.0 (run R4, die 2,364.00 x 1,697.22 um), which release 2.1 keeps
cell for cell: HIST macros in the northeast and PROF macros in the southeast, each pair facing a 120 um channel,
with the column path under the north pins and the clock and stop control at the southwest corner. Release 2.1's
changed wiring is drawn in runs/eco_2_1.png and its used spare cells in runs/spares_2_1.png.

## Targets and results

This is **release 2.1**, commit 1bdf80a (doc/release.rst): release 2.0 with a SHOT_OVERRUN interrupt (IRQ bit
4, set when a shot runs past column 63 without fe_first) and ID version 0x03, made **in metal alone** on 2.0's
layout from its spare cells. Only Metal1 to Metal4 and Via1 to Via3 change: seven masks. Figures come from the
clean build R5 of that commit, which signed off 2.0 and then 2.1 with the release bars, both **SIGNOFF PASS**
(runs/release_2_1.rst), and from the own checks in that build. Setup is at the slow corner (1.08 V, 125 C) and
hold at every corner, in both modes, with extracted parasitics and 5% OCV.

| Target | Limit | Result (2.1) | Source |
|---|---|---|---|
| cells added, removed, moved, resized (ECO goals) | 0 | 0, 0, 0, 0 | sign-off frozen and goals |
| nets rerouted (ECO goal) | 100 | 54, the mapping's own count | sign-off goals; runs/eco2_mapping.rst |
| layers changed | Metal1-4, Via1-3 | Metal1-4, Via1-3 (7 masks); Metal5 and above kept | sign-off frozen; make eco-gds-diff, eco-wire-check |
| power on the workload, typical corner (goal of 2.0) | 81.7 mW | 70.50 mW, as 2.0 | sign-off power and goals |
| clk_hist, clk_ro, clk_ahb periods, both modes | 9.708, 13.333, 20.0 ns | met, worst setup slack +1.159 ns (clk_hist) | sign-off slack |
| hold, slow and fast corners | >= 0 | +0.053 ns (func, fast) | sign-off slack |
| overrun crossing, toggle to first stage | 9.708 ns | met, +8.77 ns | make eco-layout (router's extraction) |
| throughput | 1.6 M shots/s | 1,609,458 shots/s | bench workload |
| clock skew per domain | 0.6 ns | 0.221 ns worst (clk_hist, slow) | make eco-clock-check |
| insertion delay per domain, clk_hist from its pin | 2.7 ns | 2.103 ns worst (clk_hist, slow) | make eco-clock-check |
| restart, request to first accepted column | 6 cycles | a fe_first column at the 6th edge is counted in every restart | bench stop_restart |
| static IR drop per rail | 3 % | 0.053 % with every TopMetal2 strap held at the rail | sign-off ir |
| outline and pins | 2.0's | equal (636 pins) | sign-off frozen; make eco-lef-compare |
| spare of each function within reach of every cell (2.0 base) | 150 um | 136 um in 2.0; after the fix up to 269 um (A21O) near the register unit | make eco-spare-inventory |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS clean, SRAMs as black boxes | sign-off drc, lvs; make eco-drc-extra |

## What is closed and what is open

Release 2.1 is **signed off**: the clean build R5 ran `make signoff SIGNOFF_ARGS=--release`, which signed off
2.0 (`SIGNOFF PASS magelang_scr`) and then the ECO layout (`SIGNOFF PASS magelang_scr_eco2`), with the frozen
check of ports, pins, pin order, outline, base layers, clock tree and the layers above Metal4 against 2.0's
final layout. Releases 1.0, 1.1 and 2.0 stay signed off and are rebuilt from their commits (doc/release.rst).
signoff/pending is empty.

Closed in 2.1:

- Specification first: the register column, the rule, the latency bound (IRQ_STATUS[4] within 109.7 ns of the
  column's pin edge, ctl_irq within 129.7 ns) and the cases where requests meet (doc/interface.rst), and the
  detect, crossing, mapping and masks (doc/spec.rst, Release 2.1).
- The 2.0 sources are untouched. The RTL, model, testbench and run list of 2.1 are patches in eco/, applied by
  make to a copy; the copy's synthesized netlist is proved equal to the patched RTL (make eco-equiv).
- The bench's new run shot_overrun (shots of 64 to 200 columns, fe_first lost at random, stops, restarts, every
  kind of reset around an event, sets meeting write-1 clears, enable and latency), written from the
  specification; all 12 runs pass on the patched RTL, its synthesized netlist and the ECO netlist, and fail on
  2.0's RTL. Coverage 100 % lines and branches; mutants 29 of 30 and 20 of 20; draws that reach the new logic
  (seeds 2 to 7, and seed 4 in CI) catch every mutant there.
- Spare survey, mapping and a scripted ECO stage (eco/eco2.tcl) on 2.0's final database, whose DEF is checked
  against the release's: 21 spare cells in seven clusters, three 2.0 nets reused by the detect, every other net
  held, branches on Metal2 to Metal4, every 2.0 wire kept on nets that only gain pins (runs/eco2_run.rst).
- The crossing's own constraint (eco/shot_overrun.sdc) in both modes, and the toggle in the crossing table
  under its ECO name (spare_40_flop0).
- Own checks on the ECO layout: scan shift through every chain (chains equal to 2.0's flop by flop), four-state
  reset on the patched RTL and the ECO netlist, clock skew and insertion, floorplan, the GDS layer comparison
  and the spare inventory (each new script seen to fail on a bad input).
- Hand-off views of 2.1 with their checksums (doc/release.rst), make eco-sdc-check, eco-model-check and
  eco-lef-compare, and the integration notes (doc/integration.rst, Release 2.1).
- Carried over from 2.0: the kit's extra DRC rules and the stricter antenna deck run on 2.0 and 2.1, 0 markers
  each (runs/drc_extra_2_1.rst); make review-broken runs the review bench's seven broken copies, each caught;
  the surviving window-file mutant is proved equivalent at the ports by make formal-window-reset, which fails on
  two broken copies (runs/carry_2_1.rst).

Open or unchecked:

- The stricter antenna deck is no stricter than the kit's for the new branches: it extracts nets with every
  layer's connections and counts every drain as a diode, so a long branch on a driven net cannot show. The new
  branches rest on the router's antenna check in the ECO stage and sign-off's antenna check.
- Nets that lose a pin (17, of them 14 tie nets) lose that branch, and the router joined some again with short
  new wire; the longest is a 75 um Metal3 run of the old read data bit 4, laid again on a parallel track.
- After the fix, the spares near the register unit are farther than the 150 um of the base: 269 um to an A21O,
  221 to 228 um to a MUX2, NAND2 or NOR2.
- In 2.0's FRAME_EXTENDED synchronizer the second stage and the last-value flop still hang on two reset leaves,
  the exposure that the specification describes; the new synchronizer shares one leaf.
- The window-file proof covers the drawn mutant (entry 17) and rests on four lemmas that name internal signals;
  sign-off still counts it a survivor, since its own proof stops earlier. The skip proofs rest on hand-written
  lemmas, take the tracker's rules as assumptions and leave out scan mode.
- The spare cells cost about 1.2 mW, against the 0.25 mW of the plan. No power-recovery sizing pass was run.
- No metal fill and no density check; both are left to the chip. The SRAMs are black boxes in DRC and LVS.
- The static drop is the block's own; a chip grid adds to it. Power and drop rest on the kit's SRAM views, and
  the power analysis found that sign-off prices the macros about 16 % under the kit's energies (runs/power_p0.rst),
  so every power figure is an estimate on the typical corner.
- The timing model cannot hold the set_max_delay bounds on the stop requests and resets; the chip must bound
  those paths (runs/model_validation.rst). Both SPEF views come from the kit's one nominal extraction model.
- The FIFO link-flag crossing is entered as scheme "other", which sign-off does not verify; make formal proves
  the protocol within the assumptions that the specification lists.
- Nine bits of the tracker's weighted sum rest on the rtl check's random runs instead of its proof; make equiv
  proves them.
- Scan capture has no constraint set of its own and was not timed; the modes are func and shift.

## Building

The flow runs from a clean checkout; `build/` holds every result and is never committed. The main line's
`make signoff` builds, checks and signs off the current sources with signoff/magelang_scr.toml. Releases 1.0
and 1.1 are rebuilt from their release commits (8aac207 and 84193de), each in a clone of its own with an
empty build folder, with `make signoff` there; 1.1's make signoff builds 1.0 first and then its ECO layout. Release 2.0 is
commit 832fcb2, whose `make signoff SIGNOFF_ARGS=--release` builds everything, release 1.0's layout for
the frozen check among it, in about 21 minutes on 8 threads. The main line is release 2.0's sources with
release 2.1's patches and ECO stage in eco/: its `make signoff` signs off 2.0 with signoff/magelang_scr.toml and
then 2.1 with signoff/magelang_scr_eco2.toml.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, build/magelang_scr/synth.v |
| `make place`, `make cts`, `make route`, `make finish` | layout stages, each saving its database and DEF |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, under build/magelang_scr/views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make own-checks` | four-state reset run, floorplan, clock skew and insertion, scan shift through every chain |
| `make sdc-check`, `make model-check` | hand-off SDC in a plain timer session; timing model in four placements against the flat block |
| `make drc-extra` | DRC with the kit's extra rules on the final GDS (over 20 minutes) |
| `make formal-skips`, `make formal-skips-broken` | proofs that every skipped HIST clear and PROF write-back would have written the value its word holds, and the same proofs failing on four broken copies |
| `make lef-compare` | the abstract's outline and pins against release 1.0's (`LEF_REFERENCE=` names another) |
| `make formal`, `make formal-broken` | formal check of the FIFO link protocol (about 7 minutes, outside CI), and the same rules failing on three broken copies |
| `make release-layout` | release 1.0's final layout, built from its release commit under build/release_1_0 and checked against its DEF checksum |
| `make signoff` | the flow, views, equivalence, release 1.0's layout, own checks and sign-off of 2.0, then the same for 2.1 (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make eco-src`, `make eco-synth`, `make eco-equiv` | release 2.1's patched copy under build/magelang_scr_eco2/src, its synthesis, and its netlist proved equal to the patched RTL |
| `make eco-survey`, `make eco-layout`, `make eco-wire-check` | spare survey of 2.0's layout; the ECO stage on 2.0's final database; the wiring against 2.0's net by net |
| `make eco-own-checks`, `make eco-views`, `make eco-sdc-check eco-model-check eco-lef-compare` | own checks, hand-off views and view checks of 2.1 |
| `make eco-drc-extra`, `make eco-antenna-strict`, `make eco-pictures` | extra DRC rules and the strict antenna deck on 2.1's GDS; the pictures of 2.1 |
| `make review-broken`, `make formal-window-reset`, `make formal-window-reset-broken` | the review bench's broken copies, each caught; the window-file mutant proved equivalent, and the proof failing on two broken copies |
| `.ci/run` (`make ci`) | the test command: lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, early sign-off; lock, design, bench and a mutant draw of release 2.1's copy |

The project needs the sign-off command `signoff` on the path, the tools listed in tools/README.rst, OpenROAD,
KLayout, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, rtl/files.f in order |
| model/, tb/ | reference model, self-checking testbench (eleven runs) and its SRAM model, as of release 1.1 |
| eco/ | release 2.1: RTL, model, testbench and run-list patches, the spare mapping, the ECO stage, the crossing constraint and their make targets |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, scan, grid, placement, clock tree, routing, finishing and view scripts |
| scripts/ | own checks (placement, floorplan targets and spare distance, clock skew and insertion, abstract pins), pin file, power by unit and access, spare map, picture |
| formal/ | formal checks of the FIFO link protocol and of the HIST clear and PROF write-back skips |
| tests/ | review bench (tests/bench), scan shift and four-state reset tests, cases for the own checks |
| tools/ | synthesis script, make include and notes for the team's tools |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and sign-off excerpts |
