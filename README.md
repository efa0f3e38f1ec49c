# Magelang-SCR

Magelang-SCR is the line-scan SPAD column router and TDC histogrammer of a dToF sensor, in IHP SG13G2. Each
clk_hist cycle (103 MHz) it takes one column of 64 rows, a hit bit and a 6-bit TDC bin per row. A line tracker
follows the laser line's row in every column to 1/16 row and steers a window of 6 rows to a first-photon
histogram (64 columns x 64 bins x 16 bits, double-buffered in four SRAM macros). Finished frames stream out on
a 64-bit AXI4-Stream at 75 MHz, and an AHB-Lite port at 50 MHz holds the tracker, reset and clock-stop
controls. Four placements of the block serve the sensor's 256 columns. It is one flat level, `magelang_scr`,
of about 31,600 placed cells (1,064 of them spare cells and their branch gates) and eight SRAM macros.

![Routed layout](runs/layout_2_2.png)

The picture shows the routed block of release 2.2 (die 2,364.00 x 1,697.22 um, `make pictures`): HIST macros in
the northeast and PROF macros in the southeast, each pair facing a 120 um channel, with the column path under the
north pins and the clock and stop control at the southwest corner. runs/spares_2_2.png maps the spare clusters
(red) and the seven spare branch gates (green).

## Targets and results

This is **release 2.2**, commit c5e5559 (doc/release.rst): release 2.1's function (the SHOT_OVERRUN interrupt)
in the base layers, as a new implementation from RTL with ID version 0x04, the same ports, pins, pin order and
outline, every interrupt event closed by its own reset as that reset asserts, and spare flops on gated spare
branches. Figures come from the clean build R7 of that commit, which signed off 2.2 with the release bars,
**SIGNOFF PASS**
(runs/release_2_2.rst), and from the own checks in that build. Setup is at the slow corner (1.08 V, 125 C) and
hold at every corner, in both modes, with extracted parasitics and 5% OCV.

| Target | Limit | Result (2.2) | Source |
|---|---|---|---|
| power on the workload, typical corner (goal of 2.0) | 81.7 mW | 70.03 mW | sign-off power and goals |
| spares' share of power | 0.4 mW | 0.062 mW (2.1: 1.09 to 1.22 mW) | make spare-power on sign-off's instance report |
| clk_hist, clk_ro, clk_ahb periods, both modes | 9.708, 13.333, 20.0 ns | met, worst setup slack +1.089 ns (clk_hist) | sign-off slack |
| hold, slow and fast corners | >= 0 | +0.049 ns (func, fast) | sign-off slack |
| throughput | 1.6 M shots/s | 1,609,418 shots/s | bench workload |
| clock skew per domain | 0.6 ns | 0.228 ns worst (clk_hist, slow) | make clock-check |
| insertion delay per domain, clk_hist from its pin | 2.7 ns | 2.146 ns worst (clk_hist, slow) | make clock-check |
| interrupt events' reset margin, slow and fast | > 0 | +0.179 ns and +0.074 ns worst (FRAME_EXTENDED) | make clock-check |
| restart, request to first accepted column | 6 cycles | a fe_first column at the 6th edge is counted in every restart | bench stop_restart |
| static IR drop per rail | 3 % | 0.059 % with every TopMetal2 strap held at the rail | sign-off ir |
| outline and pins | 2.1's | equal (636 pins) | sign-off frozen; make lef-compare |
| spare of each function within reach of every cell | 150 um | 136.1 um worst | make floorplan-check |
| clk_ahb spare flops within 150 um of the register unit | 8 | 12 | make spare-inventory |
| DRC, LVS | clean | 0 markers, LVS clean, SRAMs as black boxes; strict antenna deck 0 markers | sign-off drc, lvs; make antenna-strict; make drc-extra |

## What is closed and what is open

Release 2.2 is **signed off**: R7 ran `make signoff SIGNOFF_ARGS=--release` from a clean clone with an
empty build folder, with the frozen check of ports, pins, pin order and outline against release 2.1's final
layout, which the same build rebuilt from 2.1's commit. Releases 1.0 to 2.1 stay signed off and are rebuilt from
their commits (see Building). signoff/pending is empty.

Closed in 2.2:

- Specification first: the 2.2 column (doc/interface.rst) and the Release 2.2 section (doc/spec.rst) with the
  fold-in, the events' reset term and its margin, the spare branches and their power, the crossing row and the
  SDC's period variables.
- Fold-in: 2.1's patches are in rtl/, model/, tb/ and design.json, the overrun crossing is in constraints/ under
  the netlist's names beside FRAME_EXTENDED's, and sign-off's synchronizer entry names
  u_shot_overrun_sync.src_toggle. eco/ and the ECO configuration have left the tree.
- Events safe on reset: each of the five events is ANDed at the IRQ_STATUS input with the reset copy that clears
  its two flops, from a reset leaf of their own. The clock check reports the margin for each at both corners and
  fails on a gate moved to another leaf or far away (make checks-broken; runs/reset_margin_2_2.rst).
- Spares: the fabric is placed afresh with 2.0's rules, 12 clk_ahb spare flops lie within 150 um of the register
  unit, and every spare flop hangs below one of seven gated branches, so the spares cost 0.062 mW
  (runs/spares_2_2.rst). The timer folded a tied enable into a constant clock, so each gate's enable comes from a
  flop whose D sits on a tie-low (runs/layout_2_2.rst).
- The testbench takes every clock period as a plusarg and every bound as cycles of its clocks, with the same
  figures at today's periods (runs/bench_bounds_2_2.rst). All runs pass on the RTL, the synthesized and the final
  netlist; coverage 100 % lines and branches; mutants 29 of 30 and 20 of 20 on sign-off's own draw, as in 2.1;
  seed 15 draws the removal of an event's reset term, which the check proves changes no output, and new checks
  in stop_irq and resets catch two survivors of further draws (runs/mutants_2_2.rst).
- Formal checks on the folded RTL: make formal, formal-skips and formal-window-reset pass, and every broken copy
  fails (runs/formal_2_2.rst); make review-broken catches all seven broken copies.
- Own checks: scan shift through every chain, four-state reset (ID version 0x04) on the RTL and the final
  netlist, clock skew, insertion and reset margin, floorplan, spare inventory and spare power.
- Hand-off views with their checksums (doc/release.rst); make sdc-check, model-check and lef-compare against
  2.1's abstract pass; integration notes for 2.2 (doc/integration.rst).
- Speed grade scoping at 120 and 125 MHz, recorded and not signed off (runs/speed_scoping_2_2.rst), and the
  bench at both grades (make bench-trial, 30 of 30 runs pass).

Of 2.1's listed weaknesses, 2.2 closes these:

- The branches that the ECO cut and rejoined are gone: 2.2 is routed from scratch.
- The spares near the register unit are back within reach (12 clk_ahb flops within 150 um, every function within
  136.1 um of every cell).
- FRAME_EXTENDED's second stage and last-value flop now share one reset leaf with their AND, as every event does.
- The spare cells' 1.09 to 1.22 mW has fallen to 0.062 mW.

Still open or unchecked:

- The stricter antenna deck is no stricter than the kit's for a long branch on a driven net: it extracts nets
  with every layer's connections and counts every drain as a diode.
- The AND stops a false event as a reset asserts. A real event whose reset asserts right at the clk_ahb edge that
  would set its bit can still leave that bit metastable, as in 2.1.
- The window-file proof covers the drawn mutant (entry 17) and rests on four lemmas that name internal signals;
  sign-off still counts it a survivor. The skip proofs rest on hand-written lemmas, take the tracker's rules as
  assumptions and leave out scan mode.
- The spares' power in shift mode and the power of a branch once a fix opens it were not measured. Shift-mode
  hold into the spare flops rests on sign-off's shift mode alone.
- No power-recovery sizing pass was run.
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
- The next speed grade is scoped, not met (runs/speed_scoping_2_2.rst, run SC1 on this layout). At 120 MHz
  clk_hist misses by 0.275 ns (the HIST read into the RMW capture; the tracker's lane compare by 0.141 ns); at
  125 MHz by 0.608 ns, and the macro clock lead that would mend the read takes clk_hist skew to 0.646 ns against
  0.6 ns. The bench passes every run at both grades on the RTL (make bench-trial).
- Further mutant draws (seeds 2 to 15) leave survivors, listed as misses in runs/mutants_2_2.rst. For most the
  record reasons that nothing changes at the ports (clock power, idle macro pins, resets already covered); two
  (seed 9 mutant 21, seeds 7 and 10 mutants 100 and 104) change a timing that the specification does not bound,
  and several were not worked on.
- The events' reset margin is thin at the fast corner (+0.074 ns), and the flops' measured reset-to-output
  (0.139 ns fast, 0.337 ns slow) lies below the review's reading of the Liberty (0.163 and 0.38 ns).

## Building

The flow runs from a clean checkout; `build/` holds every result and is never committed. `make signoff` builds,
checks and signs off the current sources with signoff/magelang_scr.toml; with `SIGNOFF_ARGS=--release` it
applies the release bars. Earlier releases are rebuilt from their release commits, each in a clone of its own
with an empty build folder, by `make signoff` there: 1.0 is 8aac207, 1.1 is 84193de (its make signoff builds 1.0
and then its ECO layout), 2.0 is 832fcb2, and 2.1 is 1bdf80a (its make signoff builds 2.0 and then its metal-only
ECO). `make release-layout` builds 2.1's final layout from its commit under build/release_2_1 for the frozen
check.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, build/magelang_scr/synth.v |
| `make place`, `make cts`, `make route`, `make finish` | layout stages, each saving its database and DEF |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, under build/magelang_scr/views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make own-checks` | four-state reset run, floorplan, clock skew, insertion and the events' reset margin, spare inventory, scan shift through every chain |
| `make spare-power SPARE_POWER_RUN=DIR` | the spares' share of a sign-off run's power instance report, against 0.4 mW |
| `make checks-broken` | the reset margin, spare inventory and spare power checks, each failing on its bad inputs |
| `make sdc-check`, `make model-check` | hand-off SDC in a plain timer session; timing model in four placements against the flat block |
| `make lef-compare` | the abstract's outline and pins against release 2.1's (`LEF_REFERENCE=` names another) |
| `make drc-extra`, `make antenna-strict` | DRC with the kit's extra rules, and a stricter antenna deck, on the final GDS (outside CI) |
| `make formal`, `make formal-broken` | formal check of the FIFO link protocol (about 7 minutes, outside CI), and the same rules failing on three broken copies |
| `make formal-skips`, `make formal-skips-broken` | proofs that every skipped HIST clear and PROF write-back would have written the value its word holds, and the same proofs failing on four broken copies |
| `make review-broken`, `make formal-window-reset`, `make formal-window-reset-broken` | the review bench's broken copies, each caught; the window-file mutant proved equivalent, and the proof failing on two broken copies |
| `make bench-trial` | every bench run at 120/90/50 and 125/90/50 MHz, the workload over 40 frames (outside sign-off) |
| `make speed-scoping` | the timer on the routed layout at the trial periods, worst paths by class (outside sign-off) |
| `make release-layout` | release 2.1's final layout, built from its release commit under build/release_2_1 and checked against its DEF checksum |
| `make pictures` | runs/layout_2_2.png and runs/spares_2_2.png from the final layout |
| `make signoff` | the flow, views, equivalence, release 2.1's layout, own checks and sign-off (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `.ci/run` (`make ci`) | the test command: lock, design, bench, coverage and mutants, the flow through placement with its checks and the spare inventory, scan shift, equivalence of the placed netlist, early sign-off |

The project needs the sign-off command `signoff` on the path, the tools listed in tools/README.rst, OpenROAD,
KLayout, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, rtl/files.f in order |
| model/, tb/ | reference model, self-checking testbench (twelve runs, every clock period a plusarg) and its SRAM model |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, scan, grid, placement, clock tree, routing, finishing and view scripts |
| scripts/ | own checks (placement, floorplan targets and spare distance, clock skew, insertion and reset margin, spare inventory and power, abstract pins), pin file, power by unit and access, speed-grade scoping, spare map, picture |
| formal/ | formal checks of the FIFO link protocol and of the HIST clear and PROF write-back skips |
| tests/ | review bench (tests/bench), scan shift and four-state reset tests, cases for the own checks |
| tools/ | synthesis script, make include and notes for the team's tools |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and sign-off excerpts |
