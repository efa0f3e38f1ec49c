# Magelang-SCR

Magelang-SCR is the line-scan SPAD column router and TDC histogrammer of a dToF sensor, in IHP SG13G2. Each
clk_hist cycle (120 MHz in release 3.0) it takes one column of 64 rows, a hit bit and a 6-bit TDC bin per row.
A line tracker follows the laser line's row in every column to 1/16 row and steers a window of 6 rows to a
first-photon histogram (64 columns x 64 bins x 16 bits, double-buffered in four SRAM macros). Finished frames
stream out on a 64-bit AXI4-Stream at 90 MHz, and an AHB-Lite port at 50 MHz holds the tracker, reset and
clock-stop controls. Four placements of the block serve the sensor's 256 columns. It is one flat level,
`magelang_scr`, of about 32,250 placed cells (876 of them spare cells) and eight SRAM macros.

![Routed layout](runs/layout_3_0.png)

The picture shows the routed block of release 3.0 (die 2,364.00 x 1,697.22 um, run S30b): HIST macros in the
northeast and PROF macros in the southeast, each pair facing a 120 um channel, with the column path under the
north pins and the clock and stop control at the southwest corner. runs/spares_3_0.png maps the spare clusters
(red) and the seven spare branch gates (green).

## Targets and results

This is **release 3.0**, the 120 MHz speed grade of release 2.2: clk_hist at 120 MHz, clk_ro at 90 MHz and
clk_ahb at 50 MHz, ID version 0x05, with 2.2's function, register map, ports, pins, pin order and outline. The
figures come from sign-off run S30b, **SIGNOFF PASS** with 30 checks and `--record`, and from the own checks on
its layout (final DEF c37b3c70..., runs/layout_3_0.rst). S30b's layout was built by the flow of 0384f18, which is
unchanged at 3fba3fc, the commit that recorded it. The release commit is ecfc907: its clean release build R32
gave SIGNOFF PASS with the release bars (31 checks) and S30b's final DEF (doc/release.rst,
runs/release_3_0.rst). Setup is at the slow corner (1.08 V, 125 C) and hold at every corner, in both modes, with
extracted parasitics and 5% OCV.

| Target | Limit | Result (3.0, S30b) | Source |
|---|---|---|---|
| clk_hist, clk_ro, clk_ahb periods, both modes | 8.333, 11.111, 20.0 ns | met, worst setup slack +0.121 ns (HIST read, g_rmw[2]) | sign-off slack, goals |
| hold, slow and fast corners | >= 0 | +0.047 ns (func, fast) | sign-off slack |
| throughput | 1,870,000 shots/s (the grade's goal) | 1,875,200 shots/s | bench workload, goals |
| power on the workload, typical corner | 95.0 mW | 81.92 mW (327.7 mW for four copies) | sign-off power, goals |
| spares' share of power | 0.4 mW | 0.067 mW | make spare-power |
| HIST macro clock lead over its capture registers, slow | 0.10 to 0.20 ns | 0.149 to 0.151 ns | make clock-check |
| clock skew per domain, macro clock pins counted | 0.6 ns | 0.477 ns worst (clk_hist, slow) | make clock-check |
| insertion delay per domain, clk_hist from its pin | 2.7 ns | 2.201 ns worst (clk_hist, slow) | make clock-check |
| interrupt events' reset margin, slow and fast | > 0 | +0.174 ns and +0.072 ns worst | make clock-check |
| restart, request to first accepted column | 6 cycles | stop_restart passes on the RTL, the synthesized and the final netlist | bench stop_restart |
| static IR drop per rail | 3 % | 0.070 % | sign-off ir |
| outline and pins | 2.2's | equal (636 pins, 766 shapes) | sign-off frozen; make lef-compare |
| spare of each function within reach of every cell | 150 um | 136.1 um worst | make spare-inventory |
| clk_ahb spare flops within 150 um of the register unit | 8 | 9 | make spare-inventory |
| DRC, LVS | clean | 0 markers, LVS clean, SRAMs as black boxes; strict antenna deck 0 markers | sign-off drc, lvs; make antenna-strict |

## What is closed and what is open

Release 3.0 is signed off. `make signoff SIGNOFF_ARGS=--release` from a clean clone of the release commit ecfc907
with an empty build folder (run R32) ends SIGNOFF PASS with 31 checks, and its own checks, spare power and
views checks pass; signoff/pending is empty. That build also rebuilds 2.2's final layout from c5e5559 for the
frozen check. Releases 1.0 to 2.2 stay signed
off and are rebuilt from their commits (see Building).

Closed in 3.0:

- The 120 MHz grade. Every sign-off goal passes (6 of 6): period_ns 8.333, period_clk_ro_ns 11.111, 1,875,200
  shots/s against 1,870,000 and the locked 1.6 M, 81.92 mW against 95.0 mW, and the die area of 2.2. The locked
  limits of 103 MHz stay as floors.
- Specification: the Release 3.0 section of doc/spec.rst (the choice of 120 MHz, the lead and its skew
  arithmetic, the lane, the goals, the clock pairing) and the 3.0 column of doc/interface.rst (ID 0x534305WW).
- HIST read. Each HIST macro's clock leads its 32 read capture registers by 0.149 to 0.151 ns at the slow
  corner. The tree stage taps each macro gate higher on the tree, and the ECO stage trims the lead on the
  extracted layout. The read meets with +0.105 ns, where a build without the lead misses by 0.138 ns. The lead
  takes 46 hold cells off the HIST inputs, and make clock-lead-broken fails on 2.2's layout as it must
  (runs/clock_lead_3_0.rst).
- Tracker lane. The leaky update is reordered without a register stage, proved equal to 2.2's lane by make
  lane-equiv and, synthesized alone, by make lane-equiv-netlist. It keeps +1.304 ns at 120 MHz. The PROF read
  data buffers are sized, and the worst PROF read has +1.591 ns (runs/lane_3_0.rst, runs/trial_3_0.rst).
- Function at 120/90/50 MHz: the twelve runs on the RTL, the synthesized and the final netlist, coverage 100 %
  of lines and branches, mutants 29 of 30 and 20 of 20 as in 2.2. make formal, formal-skips,
  formal-window-reset and review-broken pass, and every broken copy fails (runs/formal_3_0.rst,
  runs/mutants_3_0.rst). make bench-trial passes 30 of 30 runs at 103/75/50 and 125/90/50 MHz, and make
  review-pairing shows 27-shot frames without dead time and 24-shot frames extended at 120/75/50 MHz
  (runs/bench_trial_3_0.rst).
- Own checks on S30b's layout: scan shift through all eight chains, four-state reset (ID version 0x05) on the
  RTL and the final netlist, clock check, floorplan, spare inventory and spare power. DRC with the kit's extra
  rules (862 rules) and the strict antenna deck find no marker on its GDS (runs/drc_extra_3_0.rst).
- Power per copy and for four copies, by group and by unit against 2.2. Energy per shot is 43.69 nJ against
  43.51 nJ (runs/power_3_0.rst).
- Hand-off: make sdc-check, model-check and lef-compare against 2.2's abstract pass, and doc/integration.rst
  gives the grade, the pairing, power and the timing model's differences from 2.2.
- Headroom for the next grade, scoped on 3.0's routed layout and not signed off (run SC30).
- 2.2's open point on the next speed grade is closed at 120 MHz.

Still open or unchecked, from 2.2:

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
- Nine bits of the tracker's weighted sum rest on the rtl check's random runs instead of its proof. make equiv,
  which make signoff runs, proves them.
- Scan capture has no constraint set of its own and was not timed.
- The survivors of 2.2's further mutant draws that 3.0 draws again keep the verdicts and reasons of
  runs/mutants_2_2.rst.
- The events' reset margin is thin at the fast corner (+0.072 ns on 3.0), and the flops' measured
  reset-to-output lies below the review's reading of the Liberty.

Open or unchecked in 3.0:

- 125 MHz is not met. SC30 times 3.0's layout at 8.0 ns: the HIST read misses by 0.228 ns on all 128 read data
  bits, each macro would need 0.340 to 0.380 ns of lead, and clk_hist skew would reach 0.679 ns against 0.6 ns.
  Everything else meets, the tracker lane with +0.971 ns. A HIST memory about 3 % faster (0.228 ns less
  clock-to-output) would close it (runs/speed_scoping_3_0.rst).
- The setup margin is +0.121 ns, on the HIST read. The lead is measured only by make clock-check on its own
  extraction, since sign-off does not report it. Sign-off's HIST read slack is the measure there.
- The one mutant survivor of the default draw (window-file entry 17 never reset) stays listed as a miss.
- Seeds 2 to 15 were drawn on 3.0's RTL. With the review bench's new PROF write-back check and runs (ecfc907)
  every seed matches or beats 2.2, but by the locked testbench alone seeds 3, 4, 6, 7 and 9 stay one or two
  below 2.2, and seed 3 is below the first bar (25 of 30 against 26). Three of those mutants write back an
  unchanged PROF word, which no port shows, and three escape only at the faster periods. They are listed as misses
  (runs/mutants_3_0.rst). The default draw, which the release takes, gives 29 of 30 and 20 of 20 by the locked
  testbench.
- The pairing runs use seed 1 in make review-pairing, and frames of 23 shots at 120/90 MHz were not tried.
  Power was analysed only at 120/90/50 MHz.
- The PROF lanes' registers toggle more on 3.0's workload run than on 2.2's (0.17 mW over the clock rate's
  share), and the cause was not traced.

## Building

The flow runs from a clean checkout; `build/` holds every result and is never committed. `make signoff` builds,
checks and signs off the current sources with signoff/magelang_scr.toml; with `SIGNOFF_ARGS=--release` it
applies the release bars. Earlier releases are rebuilt from their release commits, each in a clone of its own
with an empty build folder, by `make signoff` there: 1.0 is 8aac207, 1.1 is 84193de (its make signoff builds 1.0
and then its ECO layout), 2.0 is 832fcb2, 2.1 is 1bdf80a (its make signoff builds 2.0 and then its metal-only
ECO), and 2.2 is c5e5559 (its make signoff builds 2.1's layout first, and `make finish views` there builds 2.2's
layout and views alone). `make release-layout` builds 2.2's final layout from its commit under
build/release_2_2 for the frozen check and checks its DEF checksum.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, build/magelang_scr/synth.v |
| `make place`, `make cts`, `make route`, `make finish` | layout stages, each saving its database and DEF |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, under build/magelang_scr/views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make own-checks` | four-state reset run, floorplan, clock check (skew, insertion, HIST macro leads, events' reset margins), spare inventory, scan shift through every chain |
| `make spare-power SPARE_POWER_RUN=DIR` | the spares' share of a sign-off run's power instance report, against 0.4 mW |
| `make checks-broken` | the reset margin, clock lead (on 2.2's layout), spare inventory and spare power checks, each failing on its bad inputs |
| `make sdc-check`, `make model-check` | hand-off SDC in a plain timer session; timing model in four placements against the flat block, at the grade's periods |
| `make lef-compare` | the abstract's outline and pins against release 2.2's (`LEF_REFERENCE=` names another) |
| `make drc-extra`, `make antenna-strict` | DRC with the kit's extra rules, and a stricter antenna deck, on the final GDS (outside CI) |
| `make formal`, `make formal-broken` | formal check of the FIFO link protocol (about 7 minutes, outside CI), and the same rules failing on three broken copies |
| `make formal-skips`, `make formal-skips-broken` | proofs that every skipped HIST clear and PROF write-back would have written the value its word holds, and the same proofs failing on four broken copies |
| `make review-broken`, `make formal-window-reset`, `make formal-window-reset-broken` | the review bench's broken copies, each caught; the window-file mutant proved equivalent, and the proof failing on two broken copies |
| `make lane-equiv`, `make lane-equiv-broken` | the tracker lane proved equal to release 2.2's, and a broken copy left unproven |
| `make lane-equiv-netlist`, `make lane-equiv-netlist-broken` | the lane synthesized alone, proved equal to release 2.2's lane by equivalence, and the broken copy found unequal |
| `make bench-trial` | every bench run at 103/75/50 and 125/90/50 MHz (`TRIAL_GRADES=120` for the grade's own), the workload over 40 frames (outside sign-off) |
| `make review-pairing`, `make review-pairing-broken` | 27-shot frames without dead time and 24-shot frames extended at 120/75/50 MHz, and both failing at 26 and 28 shots |
| `make place-trial`, `make place-classes` | the placed layout after setup repair, and its worst paths by class, before the tree is built |
| `make macro-hold-cells` | delay cells and hold buffers in front of each SRAM input |
| `make speed-scoping` | the timer on the routed layout at 120, 125 and 103 MHz, worst paths by class and the HIST macro leads (outside sign-off) |
| `make release-layout` | release 2.2's final layout, built from its release commit under build/release_2_2 and checked against its DEF checksum |
| `make pictures PICTURE=runs/layout_3_0.png SPARE_PICTURE=runs/spares_3_0.png` | the layout picture and spare map from the final layout |
| `make signoff` | the flow, views, equivalence, release 2.2's layout, own checks, sign-off and spare power (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `.ci/run` (`make ci`) | the test command: lock, design, bench, coverage and mutants, the flow through placement with its checks and the spare inventory, scan shift, equivalence of the placed netlist, early sign-off |

The project needs the sign-off command `signoff` on the path, the tools listed in tools/README.rst, OpenROAD,
OpenSTA, KLayout, Verilator, Yosys with SymbiYosys for the formal targets, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, rtl/files.f in order |
| model/, tb/ | reference model, self-checking testbench (twelve runs, every clock period a plusarg) and its SRAM model |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, scan, grid, placement, clock tree with the HIST macro lead, routing, ECO, finishing and view scripts |
| scripts/ | own checks (placement, floorplan targets and spare distance, clock skew, insertion, macro lead and reset margin, spare inventory and power, abstract pins), pin file, power by unit and access, speed-grade scoping, hold cells at the SRAMs, spare map, picture |
| formal/ | formal checks of the FIFO link protocol, of the HIST clear and PROF write-back skips, and the lane against 2.2's |
| tests/ | review bench (tests/bench), scan shift and four-state reset tests, cases for the own checks |
| tools/ | synthesis script, make include and notes for the team's tools |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run table, run records and sign-off excerpts |
