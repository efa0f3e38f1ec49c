Spare survey for release 2.1
============================

Before any mapping we listed every spare cell of 2.0's final layout (final DEF 79fc98ed, as the main line
builds it) with its cluster, function, clock domain and distance to the two places that the new logic must
reach: the column counter of scr_ingress (centre of last_col, in_first, in_valid and seen_first, at 500.2,
862.9 um) and the register unit (centre of the interrupt registers, ctl_irq and data_word, at 75.6, 642.3 um).
The same run lists the leaves of the three reset trees that the new flops join. The command is
``make eco-survey`` (scripts/eco_survey.py); its tables are build/magelang_scr_eco2/survey_spares.tsv and
survey_leaves.tsv.

Inventory
---------

The 73 clusters hold 657 spare cells: 146 flops and 73 each of NAND2, NOR2, MUX2, A21O and BUF, and 146
inverters. The flops are 118 on clk_hist (all below the root gate, as the FRAME_EXTENDED toggle), 18 on clk_ro
and 10 on clk_ahb.

clk_ahb spare flops
-------------------

The register unit lies on the west edge, where the grid of clusters is thin. Three clk_ahb flops lie within
100 um of it, and cluster 39 is the nearest that holds two clk_ahb flops, so the two synchronizer stages come
from there.

.. list-table::
   :header-rows: 1

   * - Flop
     - Place (um)
     - To register unit (um)
     - To column counter (um)
     - Used for
   * - spare_68_flop0
     - 100, 682
     - 47
     - 439
     - IRQ_STATUS[4]
   * - spare_34_flop0
     - 19, 622
     - 60
     - 538
     - IRQ_ENABLE[4]
   * - spare_35_flop0
     - 155, 622
     - 82
     - 421
     - last-value flop
   * - spare_69_flop1
     - 205, 561
     - 153
     - 422
     - unused
   * - spare_39_flop0, flop1
     - 19, 826 and 834
     - 192, 199
     - 482
     - first and second stage
   * - spare_29_flop0
     - 19, 414
     - 235
     - 658
     - unused
   * - spare_40_flop1
     - 244, 833
     - 255
     - 258
     - unused
   * - spare_44_flop0, flop1
     - 19, 1022 and 1030
     - 384, 392
     - 507
     - unused

The nearest clk_hist flops to the counter are in cluster 41 (45 um). The toggle went to cluster 40 (268 um from
the counter, 242 um from the register unit) because cluster 41's MUX2 could not be wired (see
runs/eco2_run.rst).

Reset leaves
------------

Every reset tree is built to the fanout limit of eight. We took for each new flop a leaf with room, close by:

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaf
     - Loads in 2.0
     - New loads
   * - hist reset (clk_hist)
     - net6466
     - 4
     - toggle
   * - hist reset, clk_ahb copy
     - net2737
     - 5
     - both stages and the last-value flop (8 in all)
   * - AHB reset
     - net2806
     - 5
     - IRQ_STATUS[4]
   * - AHB reset
     - net2807
     - 7
     - IRQ_ENABLE[4]

The second stage and the last-value flop share one leaf, as the specification asks, so that a hist reset
clears both at once. In 2.0, FRAME_EXTENDED's second stage and last-value flop hang on two leaves (net2742 and
net2753), which is the exposure that the specification describes; it was left as it is.
