# Magelang-SCR

Magelang-SCR is the line-scan SPAD column router and TDC histogrammer of a dToF sensor, in IHP SG13G2. Each
clk_hist cycle (103 MHz) it takes one column of 64 rows, a hit bit and a 6-bit TDC bin per row. A line tracker
follows the laser line's row in every column to 1/16 row and steers a window of 6 rows to a first-photon
histogram (64 columns x 64 bins x 16 bits, double-buffered in four SRAM macros). Finished frames stream out on
a 64-bit AXI4-Stream at 75 MHz, and an AHB-Lite port at 50 MHz holds the tracker, reset and clock-stop
controls. Four placements of the block serve the sensor's 256 columns. It is one flat level, `magelang_scr`,
of about 32,700 placed cells and eight SRAM macros.

![Routed layout](runs/layout_e1.png)

The picture shows the routed block (die 2,364.00 x 1,697.22 um): HIST macros in the northeast and PROF macros
in the southeast, each pair facing a 120 um channel, with the column path under the north pins and the clock
and stop control at the southwest corner.

## Targets and results

The main line carries release 1.1's function in rtl/, model/, tb/ and design.json, and release 2.0 (power
recovery to 81.7 mW or less on the sign-off workload, with 1.1's function, pins and outline, and spare cells in
the base) is being built on it. **Nothing of 2.0 is signed off yet.** The table further down gives release
1.1's figures.

Release 2.0 so far (doc/spec.rst, Release 2.0 power measures; runs/runs.rst):

| Item | State | Source |
|---|---|---|
| baseline B0, 1.1's RTL through the flow | 90.09 mW, sign-off passes but for its record | runs/baseline_b0.rst |
| RTL measures P1 to P6 (HIST clear skip, FIFO word gates, RMW stage and frame-control gates, tracker configuration copies, PROF write-back skip, header write register) | 90.59 to 71.74 mW on one flow, each measured by sign-off power | runs/power_p1.rst to power_p6.rst |
| proofs that each skipped HIST clear and PROF write-back would write the value its word holds | pass; broken copies fail | make formal-skips, formal-skips-broken |
| review bench: counts in flight at every bank swap, first frames after every reset | pass on RTL; in coverage and mutants | tests/bench, [[extra_bench]] |
| pins from 1.1's final layout, never placed again | frozen ports, pins, pin order and outline pass against 1.0's rebuilt layout (C1, C2) | flow/pins_1_1.txt, make release-layout |
| spare cells, 73 clusters of 12 cells, every cell within 136 um of each function | floorplan check passes and fails with a cluster removed; scan shift through every chain | runs/layout_s20_spares.rst |
| clock gates by their registers, leaves of up to 8 | 0.75 to 1.9 mW less clock power | runs/layout_s20_clock.rst |
| whole 2.0 build (measures, spares, clock leaves), 8 threads | at ae466fc: 70.45 mW, power goal, frozen, slack, clocks, gatesim, coverage, mutants (29 of 30, 20 of 20) and the rest pass; routing (12 Metal3 spacing faults at the packed ``fe_`` pins after 681 tracks of global route overflow), antenna, DRC and one port buffer (scan_in[4]) failed. The router's derating (16e71ff) takes that build to 1 track of overflow and no violation; the missing input buffer is added since 6d0a007. The release run of these fixes is **open** | runs/runs.rst |

The mutant survivors are the window-file entry without reset (as in 1.1) and none in the new logic, once the
FIFO words became registers of their own blocks (before that, one array written from sixteen clocks read as a
memory, and the survivors could not be proved harmless).

The last release is **release 1.1**, commit 84193de (doc/release.rst). It adds stop-acknowledge interrupts (IRQ_STATUS
bits 2 and 3) and ID version 0x02 as a functional ECO on the signed-off layout of **release 1.0** (commit
8aac207). Figures come from the clean build R3 of commit 84193de, which built and signed off both layouts with
the release bars and ended **SIGNOFF PASS** for each (runs/release_1_1.rst), and from the own checks in that
build. R3's 1.1 layout is that of run E1 (runs/eco_e1.rst), and its 1.0 layout that of R2 and S5. Where the
table gives one value, it holds for both releases. Setup is at the slow corner
(1.08 V, 125 C) and hold at every corner, in both modes, with extracted parasitics and 5% OCV.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_hist, clk_ro, clk_ahb periods, both modes | 9.708, 13.333, 20.0 ns | met, worst setup slack +1.119 ns (clk_hist) | sign-off slack |
| hold, slow and fast corners | >= 0 | +0.054 ns (func, fast) | sign-off slack |
| recovery and removal, every async reset flop | >= 0 | met | sign-off slack |
| throughput | 1.6 M shots/s | 1,609,458 shots/s | bench workload |
| clock skew per domain | 0.6 ns | 0.219 ns worst (clk_hist, fast); clk_ahb 0.011 ns with its 6 new sinks | make clock-check, make eco-clock-check |
| insertion delay per domain, clk_hist from its pin | 2.7 ns | 2.189 ns worst (clk_hist, slow) | make clock-check |
| restart, request to first accepted column | 6 cycles | a fe_first column at the 6th edge is counted in every restart; the gate opens at the 4th | bench stop_restart |
| static IR drop per rail | 3 % | 0.054 % with every TopMetal2 strap held at the rail; 0.21 % with the straps fed only at their ends | sign-off ir; runs/ir_reconcile.rst (estimate) |
| outline | about 1.4:1 at 53 % | core 1.400:1, fixed at RTL freeze at 53.0 %; 53.48 % with the final netlist | make floorplan-check |
| placed instances | about 30,000 | 32,681 in 1.0, 32,737 in 1.1 (70 added, 14 removed, none moved) | flow ECO stage; ECO stage and sign-off frozen |
| DRC, LVS | clean | 0 markers (main rules in sign-off, extra rules in make drc-extra), LVS clean, SRAMs as black boxes | sign-off drc, lvs; runs/drc_extra.rst |

## What is closed and what is open

Both releases are **signed off**. In the clean build R3, with the release bars, 1.0 ended `SIGNOFF PASS
magelang_scr: 30 passed` and 1.1 ended `SIGNOFF PASS magelang_scr_eco1: 31 passed`, with the frozen check
holding ports, pins, pin order, outline, placement and clock tree to 1.0's final layout. The own checks and
views checks of both layouts passed in the same build, and every 1.1 hand-off view of doc/release.rst comes
from it. signoff/pending is empty.

Closed:

- RTL at full size, WINDOW_ROWS = 6, frozen at commit 4c2e8ea with three later changes that have their reasons
  (doc/spec.rst): packed tracker arrays; the FIFO's restart hold after the formal link check found stale link
  flags behind a closed clock gate; whole-word writes in the histogram RMW after the SRAM model, made faithful
  to the macros' lack of conflict handling, showed a count taken from a colliding read.
- Testbench of ten runs on RTL, synthesized and final netlists (stop_restart and resets included), 100% line
  and branch coverage, mutants 29 of 30 and 20 of 20 in control logic. An own model of the SRAM macros checks
  the clock-gating rule at every macro clock edge and returns unusable data for a read that collides with a
  write of the same word.
- Equivalence (make equiv) and the sign-off equiv, rtl, structure and crossings checks.
- Setup, hold, recovery and removal in both modes at the slow, typical and fast corners; electrical limits;
  port budgets; clocks; skew and insertion per domain by make clock-check.
- Placement, routing, antennas, grid, static drop, DRC (main rules in sign-off, extra rules by make drc-extra)
  and LVS.
- Scan shift through all eight chains, the four-state reset run, floorplan and scan targets.
- Hand-off views: each mode's SDC written by the timer with no sourced file (make sdc-check), and the timing
  model checked in four placements against the flat block within 5 ps (make model-check).
- Release 1.1: the register patch, the model and testbench patches (a new stop_irq run, stop_restart counting
  one interrupt per stop), the ECO stage on 1.0's final database (eco/eco1.tcl), its sign-off configuration
  signoff/magelang_scr_eco1.toml with the frozen table and goals, own checks and views checks of the ECO
  layout, and the design review rows E-1 to E-6.

Open or unchecked:

- One mutant survives: a window-file entry without reset. It is argued equivalent at the ports (the profile
  clear loads every entry before any column is accepted), not proved.
- The FIFO link-flag crossing is entered as scheme "other", which the sign-off command does not verify.
  make formal proves the link protocol's flush, link and word rules with resets and clock stops free
  (doc/spec.rst, Formal check of the FIFO link), within the assumptions that section lists. The word rules
  as one abc pdr problem did not converge and run apart, as make formal-words; the proof that counts is the
  one in three lemma groups.
- Nine bits of the tracker's weighted sum rest on the rtl check's random runs instead of its proof, because
  synthesis builds that sum as one carry network; make equiv proves them.
- No metal fill and no density check; both are left to the chip. The SRAMs are black boxes in DRC and LVS, and
  several of their bit-cell kit cells are empty in the kit's GDS.
- The static drop is the block's own; a chip grid adds to it. Power and drop rest on the kit's SRAM views.
- The timing model cannot hold the set_max_delay bounds on the stop requests and resets; the chip must bound
  those paths (runs/model_validation.rst). Both SPEF views come from the kit's one nominal extraction model.
- The SRAM model checks that no macro clock edge comes without an access, but not that a path gate opens only
  when the gating rule allows.
- Scan capture has no constraint set of its own and was not timed; the modes are func and shift.
- Release 1.1: the mutant draw lands in none of the new interrupt logic, so broken copies of the register unit
  stand in for it. The cone comparison judges a register input or output unchanged from 8 x 1,024 random
  states, and the sign-off equiv and rtl checks of the ECO layout are the proof. The stricter antenna deck was
  not run on either layout; the kit's extra DRC rules were (X3, X4).

## Building

The flow runs from a clean checkout; `build/` holds every result and is never committed. The main line's
`make signoff` builds, checks and signs off the current sources with signoff/magelang_scr.toml. Releases 1.0
and 1.1 are rebuilt from their release commits (8aac207 and 84193de), each in a clone of its own with an
empty build folder, with `make signoff` there; 1.1's make signoff builds 1.0 first and then its ECO layout.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist, build/magelang_scr/synth.v |
| `make place`, `make cts`, `make route`, `make finish` | layout stages, each saving its database and DEF |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC per mode, under build/magelang_scr/views |
| `make equiv` | the synthesized netlist proved equal to the RTL |
| `make own-checks` | four-state reset run, floorplan, clock skew and insertion, scan shift through every chain |
| `make sdc-check`, `make model-check` | hand-off SDC in a plain timer session; timing model in four placements against the flat block |
| `make drc-extra` | DRC with the kit's extra rules on the final GDS (over 20 minutes) |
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
| scripts/ | own checks: placement, floorplan targets, clock skew and insertion, picture |
| formal/ | formal check of the FIFO link protocol |
| tests/ | scan shift and four-state reset tests, cases for the own checks |
| tools/ | synthesis script, make include and notes for the team's tools |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and sign-off excerpts |
