HIST organization trial at placement, release 4.0
=================================================

We compared the two ways of building the four logical 1024x32 HIST memories from
eight 512x32 macros, at placement with ideal clocks and clk_hist at 8.0 ns.

- Organization (a) keeps four read-modify-write lanes. Each logical memory is two
  macros split on address bit 9, and a register that takes that bit on every port A
  read picks the read data in front of the lane's capture registers.
- Organization (b) has eight lanes, one macro each. Lane ``i`` owns bank ``i / 4``,
  memory (bin bit 1) ``(i / 2) mod 2`` and column segment ``i mod 2`` (bin index bit
  11, address bit 9). The macro's A_DOUT goes straight to the lane's ``rd_data``
  flops. The readout reads the two macros of its bank in the segment named by
  address bit 9 and picks the segment after the read data registers (a 4:1 count
  selection ahead of the header selection). The clear keeps its 1,024 cycles and
  writes each macro in the half that its segment names.

The split bit of (b) is the one (a) uses. A word therefore lives in one macro, the
forwarding compares 9-bit addresses inside one lane, the readout's beat order is
unchanged, and each macro holds the same words in both trials, so the two layouts
put the same memory contents in the same macro slots.

Function
--------

The locked testbench passes all 12 runs on (b) at 125/90/50 MHz, with
``FIGURE shots_per_second 1953003``, as (a) does. A copy of (b) whose readout picks
the wrong segment fails the workload run (1,716 wrong words in frame 0), so the runs
do reach the new selection. No proof or randomized comparison against 3.0's
organization was made for (b).

Floorplan
---------

The trial uses the twelve-macro floorplan of de21702. That script looks
HIST macros up by (a)'s names, so in (b) it takes lane ``2 x memory + segment`` for
the slot of that memory's low (segment 0) or high (segment 1) macro. We checked the
placed origins in both DEFs. Every (b) macro sits where (a) has the macro with the
same bank, memory and segment, for example lane 1 at (962.9, 1126.3) um, where (a)
places ``g_rmw[0].u_rmw.u_sram.u_hi.u_macro``. Each lane's ``rd_data`` flops were
placed in the channel at its macro's pin edge.

Results
-------

For (a) we used the placed database of the RTL at b8464ca with the floorplan of
de21702, built with 8 threads. For (b) we applied ``runs/org_trial_4_0_b.patch``
(written by ``git diff`` from the trial's own commits; it applies to b8464ca and
holds (b)'s RTL and its floorplan lookup) and built with 4 threads. Slacks are for the slow
corner, with wires estimated from placement and ideal clocks.

==========================================  ================  ================
Figure                                      (a)               (b)
==========================================  ================  ================
synthesized cells                           21,232            23,196
synthesized registers                       7,424             8,188
synthesized area (um2, macros included)     2,117,492         2,170,329
floorplan utilization in the frozen core    57.0 %            58.7 %
placed instances (12 macros included)       29,973            32,670
placed registers (spare flops included)     7,572             8,338
clock gates                                 197               209
worst setup, place-trial session            +0.20 ns          +0.47 ns
HIST read, macro A_DOUT to ``rd_data``      +0.197 ns         +0.464 ns
read selection in that path                 0.274 ns          none
worst readout path (see below)              +1.831 ns         +2.024 ns
global route, first pass, overflow          4,347             4,469
global route, final overflow                0                 0
global route wirelength                     2.868 m           3.419 m
==========================================  ================  ================

The HIST read splits the same way in both. The macro's clock-to-output is 6.904 and
6.908 ns, the capture flop's setup 0.333 and 0.336 ns, and the uncertainty 0.292 ns.
Organization (a) adds the selection (``sg13g2_nor2b_2`` then ``sg13g2_a21o_1``,
0.274 ns), which falls within the 0.2 to 0.3 ns of R40-2. In (b) no wire and no cell
lie between A_DOUT and the flop.

Readout paths:

=================================================  =============  =============
Path                                               (a)            (b)
=================================================  =============  =============
``rd_data`` to the beat buffer                     +2.396 ns      +2.216 ns
beat selection to the beat buffer                  +3.117 ns      +2.074 ns
``rd_data`` zero test to the lane's ``b_men``      +1.977 ns      +3.281 ns
readout issue to the lane's ``a_men``/``a_addr``   +2.809 ns      +2.024 ns
readout registers to readout registers             +1.831 ns      above +2.0 ns
``a_select`` to ``rd_data`` (a only)               +4.908 ns      n/a
``rd_data`` to ``write_word`` (increment)          +1.800 ns      +1.548 ns
=================================================  =============  =============

Classes. We ran the speed-scoping script at the 125 grade only on each
``place_trial.def``, in a copy outside the repository with two changes: HIST macros
and gates are matched as ``u_hist_path.g_rmw*.u_macro`` and ``...u_icg.u_cell``, and
eight HIST macros are expected instead of four. The script as committed fails on
both organizations at its macro count check.

======================  =========  =========
Class, setup (slow)     (a)        (b)
======================  =========  =========
hist_read               +0.197     +0.464
prof_read               +0.962     +0.718
ingress                 +1.729     +1.086
readout_out             +3.640     +3.451
readout_ready           +1.908     +1.748
column_logic            +1.208     +0.178
tracker_logic           +0.953     +0.361
hist_address            +6.675     +6.805
hist_data               +7.205     +7.036
hist_enable             +5.754     +5.863
hist_gate               +6.822     +6.349
clk_hist, all paths     +0.197     +0.178
clk_ro, all paths       +1.908     +1.748
clk_ahb, all paths      +6.712     +6.522
======================  =========  =========

Before hold repair, the macro input classes show negative hold in both (HIST data
-0.640 ns in (a) and -0.631 ns in (b)). No setup endpoint fails in either.

In (b), the worst column_logic and tracker_logic paths are the frame control's
header tag (``u_ctrl.shots_left`` through ``tag_shot`` and ``acc_hdr`` to
``hdr_quiet`` and ``u_tracker.in_hdr``). Its RTL is the same in both. In (b)'s
netlist and placement, several small cells drive long wires on it (an
``sg13g2_nor4_1`` into 25 fF takes 0.72 ns), and the setup repair left it alone
because its slack is positive. With the flow's own placement estimate (the layout
tool with the extraction rules, as ``load_stage`` sets them) this path is at
+0.777 ns in (b) against +1.538 ns for the worst column_logic path in (a). The HIST
read reads the same there, and the other classes up to 0.6 ns better.

Congestion. We ran a global route on each ``place.def`` with the routing stage's
layers (signals Metal2 to Metal5, clocks Metal4 to Metal5) and adjustments (0.4,
0.3, 0.15). Both reach zero overflow after five extra iterations. At usage over
capacity (the router's heat map), GCells outside the macros compare as follows:

==========================================  ============  ============
GCells outside the macros                   (a)           (b)
==========================================  ============  ============
worst usage                                 100 %         100 %
at 90 % or more                             1,686         2,149
northern HIST channel, mean usage           53.1 %        64.3 %
northern HIST channel, at 80 % or more      282           690
southern HIST channel, mean usage           57.0 %        64.9 %
southern HIST channel, at 80 % or more      419           677
rows between the stacks, worst              73.3 %        73.3 %
==========================================  ============  ============

Maps: ``runs/org_trial_4_0_congestion_a.png`` and ``runs/org_trial_4_0_congestion_b.png``,
drawn from the router's heat map. Macros are drawn as full, and the scale
runs from blue (0 %) through white (50 %) to red (100 %).

Reading
-------

Organization (b) buys 0.27 ns on the HIST read, the block's worst path in (a), and
every readout path stays above +2.0 ns. It costs 1,964 more synthesized cells
(9.2 %), 764 more registers, 1.7 points of utilization in a core that is already 4
points over the freeze's 53 %, 19 % more wire and about twice as many GCells at 80 %
or more in the HIST channels. Organization (a) also meets at placement, with
+0.20 ns on the read, and its HIST macros can still take 3.0's clock lead of 0.10 to
0.20 ns. The other classes moved by up to 1 ns between the two placements, although
their logic is the same, so differences of that size outside the HIST path are
placement noise, not the organization.

Choice
------

We build 4.0 with organization (a). It meets the HIST read at placement by
+0.20 ns without a lead, and the lead of 0.10 to 0.20 ns adds to that on the
routed layout (+0.460 ns in S40a's first build, see ``runs/layout_4_0.rst``). The
0.27 ns that (b) gains on the read is not needed to close, and (b) would spend 764
registers, 9 % more cells and most of the HIST channels' spare tracks for it. The
proof that the block keeps 3.0's behaviour is also simpler for (a), whose change is
confined to the memory wrapper (``runs/hist_org_4_0.rst``).

Not done: clock tree, routing and sign-off of (b), power, hold repair, the fast
corner beyond the scoping script's figures, and a proof or randomized comparison
of (b) against 3.0's organization.

Commands
--------

::

  git worktree add -b trial-org-b ../orgb b8464ca
  make -f tools/sim.mk bench-verilator THREADS=4 BUILD=build
  make synth THREADS=4
  git checkout main -- flow/floorplan.tcl flow/pdn.tcl    # then lane names, a39b7ee
  make place THREADS=4
  make place-trial THREADS=4
  SCOPING_DIR=... DEF=.../place_trial.def SCOPING_GRADES=125 REPO_DIR=../orgb \
    openroad -no_init -exit scoping8.tcl          # copy of scripts/speed_scoping.tcl
  DEF=.../place_trial.def REPO_DIR=../orgb openroad -no_init -exit hist_paths.tcl
  DEF=.../place_trial.def <router session> classes_lp.tcl
  QT_QPA_PLATFORM=offscreen OUT=... DEF=.../place.def openroad -gui -no_init groute.tcl
  ITERATIONS=0 OUT=... DEF=.../place.def openroad -no_init -exit groute.tcl
  python3 heat.py ...

The synthesis of (a) was repeated from ``git archive b8464ca`` and gave the same
21,232 cells and 7,424 registers. The trial's own scripts (a copy of the scoping
script with the two changes above, the path and class reports, the global route and
the heat-map drawing) were session scripts and are not kept; the scoping script
itself now handles eight HIST macros.
