# Magelang-SCR

Magelang-SCR is the line-scan SPAD column router and TDC histogrammer of a dToF sensor, in IHP SG13G2. Each
clk_hist cycle (103 MHz) it takes one column of 64 rows, a hit bit and a 6-bit TDC bin per row. A line tracker
follows the laser line's row in every column to 1/16 row and steers a window of 6 rows to a first-photon
histogram (64 columns x 64 bins x 16 bits, double-buffered in four SRAM macros). Finished frames stream out on
a 64-bit AXI4-Stream at 75 MHz, and an AHB-Lite port at 50 MHz holds the tracker, reset and clock-stop
controls. Four placements of the block serve the sensor's 256 columns. It is one flat level, `magelang_scr`,
of about 31,100 placed cells (876 of them spare cells) and eight SRAM macros.

![Routed layout](runs/layout_2_0.png)

The picture shows the routed block of release 2.0 (run R4, die 2,364.00 x 1,697.22 um): HIST macros in the northeast and PROF macros
in the southeast, each pair facing a 120 um channel, with the column path under the north pins and the clock
and stop control at the southwest corner.

## Targets and results

This is **release 2.0**, commit 832fcb2 (doc/release.rst): release 1.1's function, registers, ports, pins and
outline in a new implementation that draws **70.50 mW** on the sign-off workload, 22.3 % less than 1.1's
90.78 mW, against the release's goal of 81.7 mW, with spare cells in the base for metal-only fixes. Figures
come from the clean build R4 of that commit, which ended **SIGNOFF PASS** with the release bars
(runs/release_2_0.rst), and from the own checks in that build. Setup is at the slow corner (1.08 V, 125 C) and
hold at every corner, in both modes, with extracted parasitics and 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| power on the workload, typical corner (release goal) | 81.7 mW | 70.50 mW (1.1: 90.78 mW) | sign-off power and goals |
| clk_hist, clk_ro, clk_ahb periods, both modes | 9.708, 13.333, 20.0 ns | met, worst setup slack +1.159 ns (clk_hist) | sign-off slack |
| hold, slow and fast corners | >= 0 | +0.053 ns (func, fast) | sign-off slack |
| recovery, removal and clock gating checks | >= 0 | met | sign-off slack |
| throughput | 1.6 M shots/s | 1,609,458 shots/s | bench workload |
| clock skew per domain | 0.6 ns | 0.221 ns worst (clk_hist, slow) | make clock-check |
| insertion delay per domain, clk_hist from its pin | 2.7 ns | 2.103 ns worst (clk_hist, slow) | make clock-check |
| restart, request to first accepted column | 6 cycles | a fe_first column at the 6th edge is counted in every restart | bench stop_restart |
| static IR drop per rail | 3 % | 0.053 % with every TopMetal2 strap held at the rail | sign-off ir |
| outline | about 1.4:1 at 53 % | 1.1's die and pins, frozen; 53.02 % at the floorplan | sign-off frozen; make floorplan-check |
| placed instances | about 30,000 | 31,097, of them 876 spare cells in 73 clusters | sign-off placement; runs/release_2_0.rst |
| spare of each function within reach of every cell | 150 um | 136 um farthest | make floorplan-check |
| DRC, LVS | clean | 0 markers (main rules), LVS clean, SRAMs as black boxes | sign-off drc, lvs |

## What is closed and what is open

Release 2.0 is **signed off**: the clean build R4 ended `SIGNOFF PASS magelang_scr` with the release bars, the
power goal and the frozen check of ports, pins, pin order and outline against release 1.0's rebuilt final
layout among its checks. Releases 1.0 (8aac207) and 1.1 (84193de) stay signed off and are rebuilt from their
commits, each in a clone of its own, with `make signoff`. signoff/pending is empty.

Closed in 2.0:

- The main line carries 1.1's function in its own sources; the testbench and model are those of 1.1, unchanged.
- Power analysis of the baseline (runs/power_p0.rst) and six RTL measures, each measured by sign-off power
  (runs/power_p1.rst to power_p6.rst): HIST clear only for words that read nonzero, a clock gate per readout FIFO
  word, gates on the RMW count-only stages and the frame-control registers, the tracker configuration copies
  behind one gate, the PROF write-back skipped where the counts are unchanged, and the header write register
  loaded only on a header write. Each gate is an scr_icg on its own domain, open in scan shift and during the
  hist reset, with its gating check timed at sign-off.
- Formal proofs that every skipped HIST clear and PROF write-back would have written the value that its word
  holds (make formal-skips), each seen to fail on two broken copies (make formal-skips-broken); the FIFO link
  proofs rerun on the gated FIFO (make formal, make formal-broken).
- A review bench (tests/bench) with counts in flight at every bank swap and the first frames after every kind
  of reset, in coverage and mutants; its broken copies in tests/cases/bench each fail it.
- Line and branch coverage 100 % by the locked bench; mutants 29 of 30 and 20 of 20 in control logic, as in 1.1.
- Pins from flow/pins_1_1.txt (scripts/pin_file.py on 1.1's final DEF), never placed again; make lef-compare
  against 1.0's abstract, and the same comparison against the released 1.1 abstract, equal.
- Spare cells: 73 clusters of 12 cells, every spare flop clocked from its domain and on its chain, checked by
  the floorplan check (seen to fail with one cluster removed) and by scan shift through every chain.
- Clock gates placed by their registers, leaves filled to eight: 1,599 clock network cells against 1.1's 2,304.
- Hand-off views of 2.0 with their checksums (doc/release.rst), make sdc-check and make model-check on them, and
  the integration notes for the chip (doc/integration.rst, Release 2.0).

Open or unchecked:

- One mutant survives: a window-file entry without reset, argued equivalent at the ports (the profile clear
  loads every entry before any column is accepted), not proved, as in 1.1.
- The skip proofs rest on hand-written lemmas that name internal signals, take the tracker's rules as
  assumptions (PROF), leave out scan mode, and rest on k-induction alone for the first count after a readout.
- The review bench's broken copies were run by hand in scratch folders; no make target repeats them.
- The spare cells cost about 1.2 mW, against the 0.25 mW of the plan; a metal-only fix on them was not tried.
- No power-recovery sizing pass was run on the layout (downsizing where slack allows); the goal was met
  without it, with 11.2 mW to spare.
- The kit's extra DRC rules and the stricter antenna deck were not run on 2.0. No metal fill and no density
  check; both are left to the chip. The SRAMs are black boxes in DRC and LVS.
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
the frozen check among it, in about 21 minutes on 8 threads.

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
| `make signoff` | the flow, views, equivalence, release 1.0's layout, own checks and sign-off (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `.ci/run` (`make ci`) | the test command: lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, early sign-off |

The project needs the sign-off command `signoff` on the path, the tools listed in tools/README.rst, OpenROAD,
KLayout, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, rtl/files.f in order |
| model/, tb/ | reference model, self-checking testbench (eleven runs) and its SRAM model, as of release 1.1 |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, scan, grid, placement, clock tree, routing, finishing and view scripts |
| scripts/ | own checks (placement, floorplan targets and spare distance, clock skew and insertion, abstract pins), pin file, power by unit and access, spare map, picture |
| formal/ | formal checks of the FIFO link protocol and of the HIST clear and PROF write-back skips |
| tests/ | review bench (tests/bench), scan shift and four-state reset tests, cases for the own checks |
| tools/ | synthesis script, make include and notes for the team's tools |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and sign-off excerpts |
