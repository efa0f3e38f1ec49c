Mapping of release 2.1 onto spare cells
=======================================

eco/mapping.tsv names, for every pin that changes, the net that it joins and the function that the cell takes
in the patched netlist. A net that 2.0 lacks is created with the prefix ``eco_``. The mapping was written from
the 2.0 final netlist (build/magelang_scr/final.v) and the survey (runs/eco2_survey.rst), and is checked
against the start DEF by scripts/eco_mapping.py before the stage runs.

Logic
-----

The detect reuses three 2.0 nets: ``_07424_`` (the column increment's carry, last_col[4:0] all ones),
``_07436_`` (last_col[5] inverted, the flop's Q_N) and ``_01263_`` (acc_valid inverted). With
in_first from its flop, three gates give the inverted event::

   eco_overrun_top_not_first = NOR2(_07436_, in_first)              last_col[5] and no fe_first
   eco_overrun_at_63_n       = NAND2(top_not_first, _07424_)
   eco_overrun_event_n       = A21O(at_63_n, tie, _01263_)          A2 stays on its tie: an OR

The toggle takes ``MUX2(S = event_n, A0 = ~toggle, A1 = toggle)`` with the inverse from a spare inverter. On
clk_ahb, the pulse is ``MUX2(S = last, A0 = stage2, A1 = stage2 Q_N)``, an XOR. The register bits use the
unit's own write selects (``_00779_`` for IRQ_STATUS, ``_09046_`` for IRQ_ENABLE) and hwdata[4] after its
port buffer (``net6507``)::

   IRQ_STATUS[4] next = A21O(status4, NAND2(_00779_, hwdata4), pulse)
   IRQ_ENABLE[4] next = MUX2(S = _09046_, A0 = enable4, A1 = hwdata4)
   ctl_irq next       = A21O(status4, enable4, _15224_)               _15224_ is 2.0's next state

Read data bit 4 adds the two bits under the unit's address selects (``_00729_`` for address 4,
``_00739_`` for address 3), and is forced to 0 outside a read by the unit's read term (``net2759``,
inverted); bit 8 adds the ID select (``net5553``, inverted) in a read::

   read4_enable = A21O(_00729_, enable4, old read4)
   read4_status = A21O(_00739_, status4, read4_enable)
   read4        = MUX2(S = net2759, A0 = read4_status, A1 = old read4)   into output6993
   read_id      = NOR2(net5553, net2759)
   read8        = A21O(read_id, tie, old read8)                           into output6997

Cells
-----

Distances are from the cell's origin to the centres that runs/eco2_survey.rst gives.

.. list-table::
   :header-rows: 1

   * - Cell
     - Takes
     - To counter (um)
     - To register unit (um)
   * - spare_41_nor2, spare_41_nand2, spare_41_ao21
     - detect
     - 42 to 50
     - 431 to 442
   * - spare_40_flop0, spare_40_mux2, spare_40_inv0
     - u_shot_overrun_sync.src_toggle, its next state and inverse
     - 259 to 268
     - 242 to 250
   * - spare_39_flop0, spare_39_flop1
     - the two synchronizer stages
     - 491
     - 193, 200
   * - spare_35_flop0, spare_35_mux2
     - last-value flop, pulse
     - 425, 430
     - 73, 76
   * - spare_68_flop0, spare_68_nand2, spare_68_ao21
     - IRQ_STATUS[4] and its next state
     - 436 to 448
     - 41 to 50
   * - spare_34_flop0, spare_34_mux2
     - IRQ_ENABLE[4] and its next state
     - 542, 547
     - 64, 69
   * - spare_39_ao21
     - ctl_irq next state
     - 480
     - 193
   * - spare_35_ao21, spare_69_ao21, spare_68_mux2
     - read data bit 4
     - 418 to 443
     - 46 to 158
   * - spare_68_nor2, spare_34_ao21
     - read data bit 8
     - 445, 535
     - 45, 57

21 spare cells are used (6 flops, 15 gates), and three 2.0 cells change one input pin each:
u_ahb_regs.ctl_irq (D), output6993 and output6997 (A). No spare buffer was needed: the longest new wire, from
the toggle to the first stage, is 225 um.

Count of changed nets
---------------------

scripts/eco_mapping.py counts the nets that the mapping changes, tie nets included. The first mapping, with
the toggle in cluster 41 and its inverse from the flop's Q_N, counted 53 before the first ECO run. The toggle
then moved to cluster 40 with a spare inverter (runs/eco2_run.rst), and the count became 54:

.. list-table::
   :header-rows: 1

   * - Nets
     - First mapping
     - Final mapping
   * - new
     - 16
     - 16
   * - 2.0 nets that gain pins
     - 25
     - 24
   * - 2.0 nets that lose pins (tie nets among them)
     - 15 (12)
     - 17 (14)
   * - changed in all
     - 53
     - 54

No buffer hop was needed. Sign-off's nets_rerouted came out at 54, the same figure, against the cap of 100.
