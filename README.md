# Magelang-SCR

Magelang-SCR is the line-scan SPAD column router and TDC histogrammer of a dToF sensor, in IHP SG13G2. Each
clk_hist cycle (125 MHz in release 4.0) it takes one column of 64 rows, a hit bit and a 6-bit TDC bin per row.
A line tracker follows the laser line's row in every column to 1/16 row and steers a window of 6 rows to a
first-photon histogram (64 columns x 64 bins x 16 bits, double-buffered in four logical memories of two SRAM
macros each). Finished frames stream out on a 64-bit AXI4-Stream at 90 MHz, and an AHB-Lite port at 50 MHz holds
the tracker, reset and clock-stop controls. Four placements of the block serve the sensor's 256 columns. It is
one flat level, `magelang_scr`, of about 33,500 placed cells (852 of them spare cells) and twelve SRAM macros.

![Routed layout](runs/layout_4_0.png)

The picture shows the routed block of release 4.0 (die 2,364.00 x 1,697.22 um, run S40b): the eight HIST
512x32 macros in the northeast as two back-to-back pairs of rows, each pair facing a 120 um channel, and the four
PROF macros in the southeast around their own channel, with the standard cells west of the stacks and in the
channels. runs/spares_4_0.png maps the spare clusters and the spare branch gates.

## Targets and results

This is **release 4.0**, the 125 MHz derivative of release 3.0: clk_hist at 125 MHz, clk_ro at 90 MHz and
clk_ahb at 50 MHz, ID version 0x06, with 3.0's function, register map, ports, pins, pin order and outline. Each
of 3.0's four HIST 1024x32 macros is replaced by two of the kit's 512x32 macros, split on an address bit behind
a registered read selection, so the block holds twelve macros: eight HIST 512x32 and four PROF 256x32. The
figures come from sign-off run S40b, **SIGNOFF PASS** with 30 checks and `--record`, and from the own checks on
its layout (final DEF 87b0c65f..., runs/layout_4_0.rst). S40b's layout was built by the flow of 262d0c9, which is
unchanged at d51c219, the commit that recorded it and the release commit. Its clean release build R40 gave
SIGNOFF PASS with the release bars (31 checks) and S40b's final DEF (doc/release.rst, runs/release_4_0.rst).
Setup is at the slow corner (1.08 V, 125 C) and hold at every corner, in both modes, with extracted parasitics
and 5% OCV.

| Target | Limit | Result (4.0, S40b) | Source |
|---|---|---|---|
| clk_hist, clk_ro, clk_ahb periods, both modes | 8.0, 11.111, 20.0 ns | met, worst setup slack +0.473 ns (HIST read, g_rmw[3] hi) | sign-off slack, goals |
| hold, slow and fast corners | >= 0 | +0.040 ns (func, fast) | sign-off slack |
| throughput | 1,947,000 shots/s (the grade's goal) | 1,953,000 shots/s | bench workload, goals |
| power on the workload, typical corner | 99.0 mW | 75.68 mW (302.7 mW for four copies) | sign-off power, goals |
| spares' share of power | 0.4 mW | 0.062 mW | make spare-power |
| HIST macro clock lead over its capture registers, slow | 0.10 to 0.20 ns | 0.136 to 0.173 ns (eight macros) | make clock-check |
| clock skew per domain, macro clock pins counted | 0.6 ns | 0.582 ns worst (clk_hist, slow, 24 macro clock pins) | make clock-check |
| insertion delay per domain, clk_hist from its pin | 2.7 ns | 2.420 ns worst (clk_hist, slow) | make clock-check |
| interrupt events' reset margin, slow and fast | > 0 | +0.176 ns and +0.074 ns worst | make clock-check |
| restart, request to first accepted column | 6 cycles | stop_restart passes on the RTL, the synthesized and the final netlist | bench stop_restart |
| static IR drop per rail | 3 % | 0.221 % (VSS, typical corner), every supply pin of the twelve macros solved; sign-off ir passes | make ir-estimate; sign-off ir |
| utilization at the floorplan | 57.0 +- 0.5 % (derived; the freeze's 53 %) | 57.04 % (58.88 % after placement) | make floorplan-check |
| outline and pins | 3.0's | equal (636 pins, 766 shapes) | sign-off frozen; make lef-compare |
| spare of each function within reach of every cell | 150 um | 135.1 um worst | make spare-inventory |
| clk_ahb spare flops within 150 um of the register unit | 8 | 9 | make spare-inventory |
| DRC, LVS | clean | 0 markers, LVS clean, SRAMs as black boxes; extra rules (862) and strict antenna deck 0 markers | sign-off drc, lvs; make drc-extra, antenna-strict |

## What is closed and what is open

Release 4.0 is signed off. `make signoff SIGNOFF_ARGS=--release` from a clean clone of the release commit d51c219
with an empty build folder (run R40) ends SIGNOFF PASS with 31 checks and makes S40b's final DEF, and its own
checks, spare power and views checks pass; signoff/pending is empty. That build also rebuilds 3.0's final layout
from ecfc907 for the frozen check. Releases 1.0 to 3.0 stay signed off and are rebuilt from their commits (see
Building).

Release 4.0 is a derivative of 3.0: the same function, ports, pins, pin order and outline, with each 1024x32
HIST macro replaced by two of the kit's 512x32 macros. The block holds twelve macros, eight HIST 512x32 and four
PROF 256x32. They take 148,532 um2 more than 3.0's eight, so the frozen core is filled to 57.0 % at the floorplan,
beside the 53 % at which the outline was sized at 1.0's freeze. The outline stays, because the chip's four
placements rest on it, and the floorplan check holds the derived 57.0 +- 0.5 % (doc/spec.rst, Release 4.0,
Floorplan; doc/design_review.rst, R40-1).

Closed in 4.0:

- The 125 MHz grade. Every sign-off goal passes (6 of 6): period_ns 8.0, period_clk_ro_ns 11.111, 1,953,000
  shots/s against 1,947,000 and the locked 1.6 M, 75.68 mW against 99.0 mW, and the die area of 3.0.
- Specification: the Release 4.0 section of doc/spec.rst (the 512x32 against the 1024x32, the organization, the
  macro model, the goals, the lead, the pairing, the floorplan and its utilization), the 4.0 column of
  doc/interface.rst (ID 0x534306WW) and R40-1 to R40-3 of doc/design_review.rst.
- Organization. Two macros per logical memory with a registered read selection (a) against eight RMW lanes (b),
  both placed at 8.0 ns: (a) keeps +0.197 ns on the read with 1,964 fewer cells and half the crowded GCells in
  the HIST channels, and was chosen (runs/org_trial_4_0.rst).
- HIST read and lead. The read meets with +0.473 ns at sign-off. Each HIST channel has a clock spine for its
  four macro gates, and the leads are 0.136 to 0.173 ns with clk_hist skew at 0.582 ns, where 3.0's lead taps
  had taken skew to 0.756 ns on S40a. make clock-lead-broken fails on exactly the three leads it removes
  (runs/clock_lead_4_0.rst, runs/layout_4_0.rst).
- Function at 125/90/50 MHz: the twelve runs on the RTL, the synthesized and the final netlist, coverage 100 % of
  808 lines and 333 branches, mutants 29 of 30 and 20 of 20 with the review bench. make hist-org-compare finds the
  HIST path equal to 3.0's organization over four seeds of a million cycles, and its broken copy fails at cycle
  1475. make formal, formal-skips (the HIST clear proofs now on both macros of each memory), formal-window-reset,
  lane-equiv and review-broken pass, and every broken copy fails (runs/hist_org_4_0.rst, runs/mutants_4_0.rst).
  make bench-trial passes 30 of 30 runs at 103/75/50 and 120/90/50 MHz, and make review-pairing shows 28-shot
  frames without dead time (0.092 us in hand) and 27-shot frames extended at 125/75/50 MHz
  (runs/bench_trial_4_0.rst).
- Floorplan: the floorplan check at the derived utilization, the placement check with a via on every macro
  supply shape, a global route without overflow whose rows between the stacks reach 80 % at most, and a static
  drop of 0.221 % per rail with all 36 macro supply pins solved, each with a broken input that fails
  (runs/floorplan_4_0.rst).
- Own checks on S40b's layout: scan shift through all eight chains, four-state reset (ID version 0x06) on the RTL
  and the final netlist, clock check, floorplan, spare inventory and spare power. DRC with the kit's extra rules
  (862 rules) and the strict antenna deck find no marker on its GDS (runs/drc_extra_4_0.rst).
- Power per copy and for four copies, by group and by unit against 3.0, on S40a. Energy per shot is 38.73 nJ
  against 43.69 nJ, and the eight 512x32 macros need 26 % less energy per access than the four 1024x32
  (runs/power_4_0.rst).
- Hand-off: make sdc-check, model-check and lef-compare against 3.0's abstract pass, and doc/integration.rst
  gives the grade, the pairing, power and the timing model's differences from 3.0.
- Headroom for the next grade, scoped on S40b's layout and not signed off (run SC40b).
- 3.0's open points on 125 MHz and on the PROF lanes' toggling are closed: 125 MHz is this release, and the
  toggling follows the scene that the workload draws at each release's periods, not the lane (runs/power_4_0.rst).

Still open or unchecked, from 2.2 and 3.0:

- The stricter antenna deck is no stricter than the kit's for a long branch on a driven net.
- A real interrupt event whose reset asserts right at the clk_ahb edge that would set its bit can still leave
  that bit metastable.
- The window-file proof covers the drawn mutant (entry 17) and rests on four lemmas that name internal signals.
  The skip proofs rest on hand-written lemmas, take the tracker's rules as assumptions and leave out scan mode.
- The spares' power in shift mode and the power of a branch once a fix opens it were not measured.
- No power-recovery sizing pass was run.
- No metal fill and no density check, both left to the chip. The SRAMs are black boxes in DRC and LVS.
- Power and drop rest on the kit's SRAM views, at the typical corner with zero-delay activity, so every power
  figure is an estimate. The static drop is the block's own.
- The timing model cannot hold the set_max_delay bounds on the stop requests and resets, which the chip must
  bound. Both SPEF views come from the kit's one nominal extraction model.
- The FIFO link-flag crossing is entered as scheme "other", which sign-off does not verify. make formal proves
  the protocol within the assumptions that the specification lists.
- Ten compare points of the tracker's weighted sum rest on the rtl check's random runs instead of its proof in
  S40b (nine in 3.0). make equiv, which make signoff runs, proves them.
- Scan capture has no constraint set of its own and was not timed.
- The survivors of 2.2's and 3.0's further mutant draws keep the verdicts and reasons of runs/mutants_2_2.rst
  and runs/mutants_3_0.rst, and the one survivor of the default draw (window-file entry 17 never reset) stays
  listed as a miss.
- The events' reset margin is thin at the fast corner (+0.074 ns on 4.0), and the flops' measured
  reset-to-output lies below the review's reading of the Liberty.
- The lead is measured only by make clock-check on its own extraction, since sign-off does not report it.
  Sign-off's HIST read slack is the measure there.
- The pairing runs use seed 1 in make review-pairing (seeds 2 to 8 ran by hand in the two-state build), and
  power was analysed only at 125/90/50 MHz.

Open or unchecked in 4.0:

- The read selection's hold rule is not checked. A copy whose a_select is loaded at every edge passes make
  hist-org-compare, the locked testbench and the review bench, because rd_data is used only at the edge after
  its read, so no port can show it. It stays a listed miss, and a check inside scr_sram_hist would be needed
  (runs/hist_org_4_0.rst).
- By the locked testbench alone the default mutant draw catches 28 of 30, one short of 3.0: the FRAME_EXTENDED
  pulse mutant escapes at 125 MHz, and only the review bench's swap_in_flight catches it. Seed 5 is likewise one
  short by the locked testbench (an upper macro reading on its writes, caught by the review bench's HIST
  write-back check). Both are listed as misses, and the check's own proof was not rerun on them
  (runs/mutants_4_0.rst).
- clk_hist skew keeps only 0.018 ns of the 0.6 ns limit. A lead above about 0.17 ns on bank 0's macros, or a tree
  that brings the southern channel's gated branches no earlier, would break it (runs/layout_4_0.rst).
- 133 MHz is not met. SC40b misses the HIST read by 0.075 ns with clk_ro at 100 MHz, and the lead window and
  the skew limit leave no room, so the read selection or the southern channel's tree must get faster
  (runs/speed_scoping_4_0.rst).
- The organization comparison runs in the four-state simulator only, with scan_mode low, resets at falling
  edges and random rather than the tracker's sequences at its other inputs. The upper half's readout is reached
  by the HIST clear proofs alone, not by a witness.
- Power by group and unit was compared with 3.0's on S40a and repeated on the release layout S40b (75.68 mW
  against 75.65 mW, no group more than 0.1 mW apart).
  Sign-off's analysis weights each macro's clock energy by its enabled time and so shows the HIST macros low;
  priced at each clock rise the block draws about 88.0 mW, still under the goal. scripts/power_access.py still
  names one HIST macro per lane and was not run on 4.0.
- The channels' GCells reach 100 % in places (93, 116 and 158 in the three channels) on the first build's global
  route, and no check bounds channel usage. On S40b's layout the counts are 94, 134 and 138, with no overflow
  (runs/floorplan_4_0.rst).
- The model check's per-port figures and 4.0's reference registers and latencies in the hand-off SDC were not
  recorded against 3.0's.
- The kit's 512x32 layout has the same empty bit-cell cells as its 1024x32, so the memories' layout must be
  supplied from a complete release before tape-out (doc/integration.rst, Release 4.0).

## Building

The flow runs from a clean checkout; `build/` holds every result and is never committed. `make signoff` builds,
checks and signs off the current sources with signoff/magelang_scr.toml; with `SIGNOFF_ARGS=--release` it
applies the release bars. Earlier releases are rebuilt from their release commits, each in a clone of its own
with an empty build folder, by `make signoff` there: 1.0 is 8aac207, 1.1 is 84193de (its make signoff builds 1.0
and then its ECO layout), 2.0 is 832fcb2, 2.1 is 1bdf80a (its make signoff builds 2.0 and then its metal-only
ECO), 2.2 is c5e5559 (its make signoff builds 2.1's layout first, and `make finish views` there builds 2.2's
layout and views alone), and 3.0 is ecfc907 (`git checkout ecfc907; make signoff SIGNOFF_ARGS=--release`, which
builds 2.2's layout for its frozen check first). `make release-layout` builds 3.0's final layout and views from
ecfc907 under build/release_3_0 for the frozen check and checks its DEF checksum.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, build/magelang_scr/synth.v |
| `make place`, `make cts`, `make route`, `make finish` | layout stages, each saving its database and DEF |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, under build/magelang_scr/views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make own-checks` | four-state reset run (ID version 0x06), floorplan, clock check (skew, insertion, the eight HIST macro leads, events' reset margins), spare inventory, scan shift through every chain |
| `make floorplan-check`, `make floorplan-check-broken` | the frozen die and core exactly, utilization at the floorplan 57.0 +- 0.5 %, the twelve macros in their rows, orientations and channels; and the check failing on a die grown east and on a floorplan with every scan flop at drive 2 |
| `make place-check`, `make place-check-broken` | constraints and legal macros in both modes, every macro supply pin on its rail with a via of its own grid; and a HIST macro moved off its grid failing on its three supply pins |
| `make ir-estimate`, `make ir-estimate-broken` | static IR drop per rail on the final layout against 3 %, with every supply pin of the twelve macros in the solution; and a copy with VDDARRAY! left off VDD failing on all twelve |
| `make congestion-map` | a global route of the tree stage's layout with the routing stage's settings, GCell usage by region (channels, gaps, the rows between the stacks) and a picture |
| `make spare-power SPARE_POWER_RUN=DIR` | the spares' share of a sign-off run's power instance report, against 0.4 mW |
| `make checks-broken` | the reset margin, clock lead, spare inventory, spare power, floorplan and placement checks, each failing on its bad inputs |
| `make clock-lead-broken` | a copy of the final layout whose gates of g_rmw[0] hi, g_rmw[2] lo and g_rmw[3] hi lose their lead (tests/cases/hist_gate_on_leaf.tcl), which must fail on exactly those three leads |
| `make sdc-check`, `make model-check` | hand-off SDC in a plain timer session; timing model in four placements against the flat block, at the grade's periods |
| `make lef-compare` | the abstract's outline and pins against release 3.0's (`LEF_REFERENCE=` names another) |
| `make drc-extra`, `make antenna-strict` | DRC with the kit's extra rules, and a stricter antenna deck, on the final GDS (outside CI) |
| `make formal`, `make formal-broken` | formal check of the FIFO link protocol (about 7 minutes, outside CI), and the same rules failing on three broken copies |
| `make formal-skips`, `make formal-skips-broken` | proofs that every skipped HIST clear (on both macros of each memory) and PROF write-back would have written the value its word holds, and the same proofs failing on four broken copies |
| `make hist-org-compare`, `make hist-org-compare-broken` | the HIST path against release 3.0's organization, taken from ecfc907 at run time, cycle for cycle under random stimulus (seeds 1 to 4 of a million cycles); and a copy whose read selection follows the present address, which must mismatch |
| `make review-broken`, `make formal-window-reset`, `make formal-window-reset-broken` | the review bench's thirteen broken copies, each caught; the window-file mutant proved equivalent, and the proof failing on two broken copies |
| `make lane-equiv`, `make lane-equiv-broken` | the tracker lane proved equal to release 2.2's, and a broken copy left unproven |
| `make lane-equiv-netlist`, `make lane-equiv-netlist-broken` | the lane synthesized alone, proved equal to release 2.2's lane by equivalence, and the broken copy found unequal |
| `make bench-trial` | every bench run at 103/75/50 and 120/90/50 MHz (`TRIAL_GRADES=125` for the grade's own), the workload over 40 frames (outside sign-off) |
| `make review-pairing`, `make review-pairing-broken` | 28-shot frames without dead time and 27-shot frames extended at 125/75/50 MHz, and both failing at 27 and 28 shots |
| `make place-trial`, `make place-classes` | the placed layout after setup repair, and its worst paths by class, before the tree is built |
| `make macro-hold-cells` | delay cells and hold buffers in front of each SRAM input, for each of the eight HIST macros, and the fast corner's hold at the HIST inputs |
| `make speed-scoping` | the timer on the routed layout at 125, 133 (clk_ro at 100 MHz) and 120 MHz, worst paths by class and the HIST macro leads (outside sign-off) |
| `make release-layout` | release 3.0's final layout, built from ecfc907 under build/release_3_0 and checked against its DEF checksum |
| `make pictures PICTURE=runs/layout_4_0.png SPARE_PICTURE=runs/spares_4_0.png` | the layout picture and spare map from the final layout |
| `make signoff` | the flow, views, equivalence, release 3.0's layout, own checks, sign-off and spare power (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `.ci/run` (`make ci`) | the test command: lock, design, bench, coverage and mutants, the flow through placement with its checks and the spare inventory, scan shift, equivalence of the placed netlist, early sign-off |

The project needs the sign-off command `signoff` on the path, the tools listed in tools/README.rst, OpenROAD,
OpenSTA, KLayout, Verilator, Yosys with SymbiYosys for the formal targets, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, rtl/files.f in order |
| model/, tb/ | reference model, self-checking testbench (twelve runs, every clock period a plusarg) and its SRAM models (tb/models, the 512x32 at 9 address bits) |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, scan, grid, placement, clock tree with the HIST macro lead, routing, ECO, finishing and view scripts |
| scripts/ | own checks (placement, floorplan targets and spare distance, clock skew, insertion, macro lead and reset margin, spare inventory and power, abstract pins), congestion map, static IR estimate, pin file, power by group, unit and access, speed-grade scoping, hold cells at the SRAMs, release RTL renaming for the organization comparison, spare map, picture |
| formal/ | formal checks of the FIFO link protocol, of the HIST clear and PROF write-back skips, and the lane against 2.2's |
| tests/ | review bench (tests/bench), HIST organization comparison (tests/hist_org), scan shift and four-state reset tests, cases for the own checks and broken copies (tests/cases) |
| tools/ | synthesis script, make include and notes for the team's tools |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run table, run records and sign-off excerpts |
