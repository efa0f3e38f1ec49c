Mutant draw on the release 3.0 RTL
==================================

The mutant check draws its mutants from the synthesized RTL and runs both benches on each, with every run at
the grade's periods (+ro_period_ns=11.111 +ahb_period_ns=20.0 from design.json, clk_hist at 8.333 ns). Release
3.0 changes the tracker lane's stage 4 and the ID version, so the default draw moves only where the lane's
logic moved. The bars are 26 of 30 and 14 of 20, and 3.0 must do no worse than 2.2's default draw (29 of 30
and 20 of 20).

How it was run
--------------

The draw ran in a clone of 7cf80f9 with four jobs::

  signoff run signoff/magelang_scr.toml --only mutants -j 4 --out build/h4_mut

The 33 inputs that the report lists (RTL, testbench, model, review bench and design.json) all equal 7cf80f9's.
A first run of the same command in the working checkout gave the same mutants and the same verdicts, but its
review bench was not a committed version, so the clone's run is the one recorded. The two differ only in the
run that caught a mutant first (stop_irq in one, shortshots in the other), which follows the order in which
the jobs finished.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Set aside, proved equivalent
     - Survivors
     - Check time
   * - 2.2, S22b, default seed
     - 29 of 30
     - 20 of 20
     - 3, 1
     - 6
     - (in the full run)
   * - 3.0, default seed
     - 29 of 30
     - 20 of 20
     - 3, 1
     - 6
     - 198 s

The design's own bench alone caught 96.7% and 100.0%, the same as both benches together. The set-aside
mutants are 4 and 24 (all) and 99 (control), and mutant 102 (the done gate's enable of g_rmw[3] stuck at 1)
was proved equivalent and redrawn.

51 of the 54 mutants are 2.2's, with the same change and verdict. The other three moved with the lane's
logic:

.. list-table::
   :header-rows: 1

   * - Mutant
     - 2.2
     - 3.0
     - Verdict
   * - 12 (all)
     - ro soft reset's ``active <= 1'b0`` constant inverted (now mutant 13)
     - ``g_lane[1].g_row[3].leaked_by[42]`` stuck at 1, bit 2 of the share for a leak of 5
     - caught (commit)
   * - 13 (all)
     - ``g_lane[0].g_row[1].kept[3]`` stuck at 0
     - ro soft reset's constant, 2.2's mutant 12
     - caught
   * - 108 (control)
     - ``held_en & counts_changed`` inverted, line 124
     - the same change, now line 131
     - caught

Two more control mutants reach the lane's macro pins through scr_sram_prof (90, scan_mode stuck at 1 in
g_lane[2]'s write enable, and 111, ``wr_en`` inverted in g_lane[3]), and both were caught.

Survivor
--------

The one survivor is 2.2's::

  note: survivor 6 (all): rtl/scr_trk_window_file.sv:49: u_tracker.u_window.g_entry[17].code_q is never reset

The check's own proof was undecided at 8 frames (``No output failed in 7 frames``). No test can catch it:
make formal-window-reset proves that the window file with entry 17's start row unreset gives the same outputs
as the file as it is in every state that the ingress and the tracker reach, and that proof passed again on
this RTL (runs/formal_3_0.rst). It stays listed as a miss, since no test in tb/ or tests/bench/ can see it.

Not run
-------

- Only the default seed was drawn. Seeds 2 to 15 of 2.2's record were not drawn again on 3.0's RTL, and their
  survivors stay as listed in runs/mutants_2_2.rst.
- No mutant was drawn in the per-row decision itself (``row_changed``). make lane-equiv and the PROF skip
  proof cover it, and each of their broken copies of that line fails.
- The review bench gained the pairing runs in 9d7b42e, after this draw, and the draw was not repeated with
  it. The binding figures come from the testbench in tb/, which did not change.
