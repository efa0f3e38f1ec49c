S20: spare cells in the base
============================

Release 2.0 carries spare cells, so that a later fix can be made in metal alone.
flow/spares.tcl places them after the first global placement and before the
scan chains are stitched. A cluster holds two scan flops with reset
(sg13g2_sdfrbp_1), NAND2, NOR2, MUX2, two inverters, an AND-OR gate (a21o) and a
buffer, in three rows of about 20 x 11 um. The 17 tied inputs need three
sg13g2_tiehi, since the libraries allow a fanout of 8, so a cluster has 12 cells.
Gate inputs are tied high, outputs stay open, and gates and ties are set
dont_touch. Every spare cell is fixed, so the timing-driven placement keeps the
grid.

Each flop is clocked from the root net of a domain (below the root gate of
clk_hist or clk_ro, or the clk_ahb port net), so the tree builder hangs it on a
leaf of that domain. The first flop of a cluster takes the clock of most of the
nearest sixteen registers. The second takes another clock whose nearest register
is within 150 um, where there is one, because clk_ro and clk_ahb registers mix
with clk_hist and would otherwise get no spare. D is tied high, RESET_B high,
SCE on scan_en, and the stitching puts the flops into their domain's chain like
any other register, so scan_chains.txt lists them.

Grid
----

The grid is sized from the distance. A spare centre lies at most 9.2 um from the
centre of its cluster, and the row samples stand for cells within 5.3 um, so a
cluster covers the samples within 135.5 um of its centre. We place:

- a row of clusters along every channel under 271 um between two macros or
  blockages (both macro channels and the band between the blockage above PROF and
  the lower HIST row), spaced for the rows that the channel really holds;
- a hexagonal grid of that radius over the rest, at the one of sixteen offsets
  that needs the fewest clusters, and a cluster wherever a sample is still open;
- a square grid at a pitch of the radius over the middle 80 % of the cells of
  u_ahb_regs and of the two clock controls (u_hist_clock, u_ro_clock).

The band above the upper PROF row is a partial placement blockage. The legalizer
keeps every cell out of it (0 cells there in S20-1), and refused fixed spares
inside it (DPL-0004), so its rows take no spare and need none.

From the place log of S20-6::

  SPARE u_ahb_regs: 1 clusters over 124 x 110 um
  SPARE u_hist_clock: 1 clusters over 67 x 261 um
  SPARE u_ro_clock: 3 clusters over 307 x 255 um
  SPARE 73 clusters of 12 cells (channel 19, fill 4, grid 45, u_ahb_regs 1, u_hist_clock 1, u_ro_clock 3), 876 cells, ...
  SPARE flops by clock: clk_ahb 9, clk_hist 119, clk_ro 18

Runs
----

Every build is a full flow (``make finish THREADS=4``) of a clean export of the
commit, with or without the flow changes, so that work in progress elsewhere in
the tree stays out. S20-1 to S20-4 are at commit 3db2363, S20-5 and S20-6 at
5f26c51, which adds the RMW stage and frame-control gates of the RTL (185 clock
gates instead of 151). The clock-gate change is described in
runs/layout_s20_clock.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Flow
     - Clusters
     - Cells
     - Spare cells
   * - S20-1
     - build/h3_ref
     - 3db2363
     - 0
     - 32,628
     - 0
   * - S20-2
     - build/h3_sp
     - spares
     - 72
     - 33,678
     - 864
   * - S20-4
     - build/h3_e
     - spares and clock gates
     - 72
     - 32,881
     - 864
   * - S20-5
     - build/h3_ref2
     - 5f26c51
     - 0
     - 30,822
     - 0
   * - S20-6
     - build/h3_f
     - spares and clock gates
     - 73
     - 30,379
     - 876

Spare cells are 2.6 % (S20-4) and 2.9 % (S20-6) of the instances, against about
2 % in the plan: the plan counted ten cells a cluster and 60 clusters, and the
fanout limit adds two ties, the cluster's own spread and the sample step take
the cover radius from 150 um to 135.5 um.

Checks
------

On S20-6 (own checks with ``BUILD=build/h3_f THREADS=4``; place-check, floorplan-check
and clock-check also pass on S20-4):

- ``make place-check``: PLACE CHECK PASSED in both modes. check_setup reports no
  unclocked register and no unconstrained endpoint, so the spare flops time as
  ordinary registers.
- ``make floorplan-check``: FLOORPLAN CHECK PASSED, with every chain whole
  (1,210 flops on each clk_hist chain, 139 on clk_ro, 161 on clk_ahb, spares
  included) and these distances::

    spare sg13g2_sdfrbp   146 placed, farthest cell 132.3 um away (_22518_)
    spare sg13g2_nand2     73 placed, farthest cell 135.2 um away (_17774_)
    spare sg13g2_nor2      73 placed, farthest cell 136.1 um away (_22321_)
    spare sg13g2_mux2      73 placed, farthest cell 134.9 um away (rebuffer4452)
    spare sg13g2_inv      146 placed, farthest cell 134.8 um away (rebuffer2664)
    spare sg13g2_a21o      73 placed, farthest cell 135.1 um away (_22519_)
    spare sg13g2_buf       73 placed, farthest cell 134.9 um away (_22519_)

- ``make scan-shift`` on place.v and on final.v: SCAN SHIFT PASS on all eight
  chains at the new lengths (146 spare flops among them).
- The final databases of S20-4 and S20-6 still hold all 864 and 876 spare cells, fixed, with the
  gates and ties dont_touch and no gate output connected, and every tie drives at
  most 8 pins.

The floorplan check was run once on a bad input: a copy of S20-6's placed layout
without cluster spare_41 (``DEF=build/h3_f/place.def OUT=... CLUSTER=spare_41
openroad -no_init -exit tests/cases/spare_cluster_removed.tcl``). It exits 1
with::

  FAIL chain 3 is broken at net spare_41_flop1_q
  FAIL 639 of 27732 cells have no spare sg13g2_sdfrbp within 150.0 um
  FAIL 696 of 27732 cells have no spare sg13g2_buf within 150.0 um
  FLOORPLAN CHECK FAILED: 45 targets missed

Removing spare_30 instead broke only its chains. Its area is covered twice, so
a removed cluster does not always leave a cell out of reach.

Sign-off checks on spares
-------------------------

``signoff run signoff/magelang_scr.toml -D build=build/h3_e --only
equiv,rtl,structure,constrained --out build/h3_so`` on S20-4::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 9 of 24837 compare points rest on 20000 random cycles (u_tracker.u_tree.moment[10], ...)
  PASS  constrained  19 of 19 items passed

equiv and rtl compare with scan_en and scan_mode at 0. The spare flops feed only
the next flop's scan input, so they reach no compared point, and neither
points.txt names a spare. The nine points on random cycles are the tracker's
moment registers, as in the sign-off of build/magelang_scr. structure says
nothing about the open outputs or the tied inputs, and constrained nothing about
the spare flops. No configuration entry is needed.

A first attempt failed all three netlist checks before any comparison, because
each tie's net had the tie's own name and the netlist reader refused a cell and
a wire of one name::

  ERROR: Cannot add cell `\spare_0_tie0' because a signal with the same name was already created

The tie nets are now named spare_N_tieK_high.

Power
-----

Sign-off's power check (``--only power``, workload activity, typical corner):

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - Clock network
     - Registers
     - Combinational
     - Macros
   * - S20-1, no spares
     - 83.564
     - 12.164
     - 35.269
     - 3.767
     - 32.364
   * - S20-2, spares
     - 85.468
     - 13.448
     - 35.769
     - 3.890
     - 32.360
   * - S20-3, clock gates
     - 81.650
     - 10.170
     - 35.274
     - 3.841
     - 32.364
   * - S20-4, both
     - 82.874
     - 10.830
     - 35.759
     - 3.922
     - 32.363

The spares cost 1.90 mW with the old tree (S20-2 against S20-1) and 1.22 mW
with the new one (S20-4 against S20-3), against about 0.25 mW in the plan. The
gates and ties draw nothing. Each spare flop draws 4.2 uW at its clock pin
(0.62 mW for 146 in S20-6), and the rest is the clock tree that reaches them.
scripts/power_units.py on S20-6 gives the spares (unit "top") 1.09 mW, 0.47 mW of
it in clock cells.

Not checked
-----------

- A metal-only fix on a spare was not tried.
- The dense grid by u_hist_clock and u_ro_clock covers the middle of their cells'
  spread, which on S20-6 reached 261 and 307 um, so it adds one to three clusters.
- Whether the spare flop clock cost should be cut is open. One flop a cluster, or
  spare flops on a rarely enabled gated leaf of their domain, would save most of
  the 1.2 mW. Both keep them ordinary registers, but the second would need the
  clock pin moved in a later fix.
