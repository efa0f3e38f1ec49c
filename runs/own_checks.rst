Own checks seen to fail
=======================

Each check that the project writes was run once on an input that must fail, and failed. The passing runs
are those of the sign-off record S5 and the release build R2.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - make reset-x (four-state reset run)
     - a copy of the final netlist in which the ctl_irq flop has RESET_B tied high and holds its own Q
     - ``RESET X FAIL: 254 of 254 samples with an unknown control output`` (exit 1)
   * - make place-check (placement sanity)
     - the placed layout of 4c706bb's parent, where the scan output gates were added after the grid was joined
     - ``FAIL 16 supply pins on no net`` (a real fault; place.tcl now joins new cells to the grid)
   * - make scan-shift
     - the placed netlist of RTL 66ec364's parent, whose soft-reset pulse flops cleared the reset
       synchronizers while shifting
     - 3,107 bits wrong over the eight chains (a real fault; the soft reset is now held off in scan_mode)
   * - make clock-check
     - the placed layout of L3 before the tree is built
     - fails clk_hist (runs/layout_l3_clock.rst)
   * - make floorplan-check
     - a copy of the placed layout with one HIST macro turned to MX
     - fails the macro orientation (runs/layout_l3_clock.rst)
   * - testbench scoreboard and checks
     - a scratch wrapper around the top that corrupts one port at a time (count bit, position bit, flags,
       tlast, abort, acknowledge timing, hresp, ctl_irq, beat stability, generation, frame number)
     - every corruption failed its run; the wrapper is not kept
   * - make sdc-check
     - tests/cases/sdc_missing_port.sdc, an SDC that names a port the block does not have
     - ``Warning 366 ... port 'fe_strobe' not found``, and the check fails
   * - make model-check
     - a copy of the slow timing model with 20 ps added to ro_tready's hold arc (tests/cases/model_arc_edit.tcl)
     - ro_tready hold -16.7 ps from flat timing, ``OVER``, and the check fails
   * - make formal-broken (formal check of the FIFO link)
     - three copies of the FIFO from tests/cases/formal: read link without its confirm term, push without the
       full check, read pointer not flushed when write_up falls
     - each fails with a counterexample (a pop before the flush, a push into a full FIFO at step 47, the
       depth rule at step 39), and the target passes only then
   * - SRAM model's colliding reads
     - the RTL before commit 7e29aac, whose histogram RMW took the other half of a word from a read that
       collided with a write of that word
     - stop_restart, saturation and shortshots failed on wrong counts (runs/signoff_s5.rst), a real fault
   * - SRAM model's gating check
     - an error planted in a scratch copy of the model, and in a four-state fixture a clock edge with no
       access, unknown MEN, address and written data, DLY low and BIST_EN high
     - every run failed on both netlists and on the RTL; each fixture case raised its error

The equivalence run was seen to fail on a copy of the synthesized netlist with one NAND2 turned into a NOR2
(runs/equivalence.rst).
