Mutant draw on the release 5.0 RTL
==================================

The mutant check draws from the RTL as synthesis reads it and runs the locked testbench and the review bench
on each mutant, every run at the grade's periods (clk_hist 8.0 ns, ``+ro_period_ns=11.111``, and
``+ahb_period_ns=20.0`` on the locked runs). Release 5.0 changes only the ID version constant against 4.0
(d51c219), and the draw comes from each expression's own text, so we expected 4.0's draws unchanged. The bars
are 26 of 30 and 14 of 20, and 5.0 must do no worse than 4.0's default draw (29 of 30 and 20 of 20 with the
review bench).

How it was run
--------------

Every draw ran in a worktree at 4c97baa (the RTL, model and testbench of cd9ebae, and the review bench with
the read selection check of runs/function_5_0.rst), with four jobs::

  signoff run signoff/magelang_scr.toml --only mutants -j 4 --out build/h1_50_mut
  signoff run signoff/magelang_scr.toml --only mutants --seed N -j 4 --out build/h1_50_mutseed/seedN

The seeds 2 to 5 ran one after another.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All, 4.0 and 5.0
     - Control, 4.0 and 5.0
     - Own bench alone, 4.0 and 5.0, all and control
     - Survivors on 5.0
     - Check time
   * - default seed
     - 29, 29 of 30
     - 20, 20 of 20
     - 28 and 20, 28 and 20
     - 6
     - 230 s
   * - seed 2
     - 29, 29 of 30
     - 20, 20 of 20
     - 29 and 20, 29 and 20
     - 3
     - 237 s
   * - seed 3
     - 27, 27 of 30
     - 18, 18 of 20
     - 26 and 18, 26 and 18
     - 5, 7, 10, 98, 109
     - 357 s
   * - seed 4
     - 29, 29 of 30
     - 20, 20 of 20
     - 29 and 20, 29 and 20
     - 6
     - 277 s
   * - seed 5
     - 30, 30 of 30
     - 19, 19 of 20
     - 29 and 19, 29 and 19
     - 96
     - 217 s

4.0's figures are from its draws with its final review bench (runs/mutants_4_0.rst). Every draw passes both
bars and equals 4.0's. Each draw holds the same mutants as 4.0's draw of the same seed (53, 55, 54, 55 and 54),
each with the same change and verdict, including the set-aside and proved-equivalent ones (default draw: 4
and 99 set aside, 102 proved equivalent). In 36 caught mutants of seeds 2 to 4 the run that failed first is
another run of the locked testbench than in 4.0. That changes no verdict.

The review bench catches the same three mutants as in 4.0:

.. code-block:: text

  build/h1_50_mut/mutants/mutants.csv:
  22,all,caught,"scr_review_tb.test=swap_in_flight,ro_period_ns=11.111",rtl/scr_pulse_sync.sv:33:
  u_frame_extended_sync.dst_toggle_last stuck at 0
  build/h1_50_mutseed/seed3: 30 (the lane's count != 8'hFF stuck at 1), by the PROF write-back check
  build/h1_50_mutseed/seed5: 14 (u_sram.u_hi.a_enable of g_rmw[3] stuck at 1), by the HIST write-back check

Read selection check in the draw
--------------------------------

The check simulates a netlist flattened from the RTL, which keeps the macros but not the HIST memory wrappers.
The selection check is bound to scr_sram_hist and is therefore absent there, and each review run of the draw
says so::

  RESULT read selection not checked: no HIST memory wrapper in this build, 8 HIST macros

The default draw's three review runs with no mutant on printed it and passed, and so did their repeats. The
selection check therefore catches no mutant in these draws. One mutant of the five draws lies in a_select's
load: seed 4's mutant 105, ``'~scan_mode' stuck at 0 in 'a_men & ~scan_mode'``, so that a_select never loads.
The locked testbench's registers run catches it, because a_select then keeps its start value and every read
takes one macro's data. A mutant that loads a_select at every edge would be judged by the write-back checks
and the locked testbench only, and 4.0 found that none of them sees it. This is listed as a weakness in
runs/function_5_0.rst.

Survivors
---------

Mutant 6 of the default draw (``u_tracker.u_window.g_entry[17].code_q is never reset``) is 2.2's survivor. The
entry's start row is written before any read of column 17, and make formal-window-reset proves that the
window file gives the same outputs with and without the reset in every state that the ingress and the
tracker reach (prove passes in 23 s, and the witness reaches a stale entry before a read of column 17 at step
38, runs/function_5_0.rst). No test can catch it, so it stays listed.

The survivors of seeds 2 to 5 are 4.0's, in logic that 5.0 does not change:

- seed 2, mutant 3: the lane's leak share, ``g_row[1].count[6]`` stuck at 0 in g_lane[1]'s ``leaked_by``;
- seed 3, mutant 5: ``u_ro_stream.slot_free`` stuck at 1 in the abort load;
- seed 3, mutant 7: ``g_rmw[1].use_older[1]`` stuck at 1, which changes only the high byte of a lower count;
- seed 3, mutant 10: ``u_readout.clear_addr[7]`` inverted;
- seed 3, mutant 98: ``settle_count != 5'(LAST_STAGE)`` inverted in the tracker;
- seed 3, mutant 109: ``boundary`` stuck at 1 in ``new_shot & boundary``;
- seed 4, mutant 6: ``u_ctrl.hdr_quiet[4]`` stuck at 0;
- seed 5, mutant 96: bit 1 of ``u_ro_clock.count`` inverted.

We did not work on them in 5.0.

Misses
------

- By the design's own bench alone the default draw catches 28 of 30 (93.3 %), one short of 3.0 (mutant 22),
  and seed 5 catches 29 of 30, one short of 3.0 (mutant 14), as in 4.0. tb/ is locked, so both stay listed.
  With the review bench every draw equals 4.0's.
- Mutant 6 of the default draw survives, as in 2.2, 3.0 and 4.0.

Not run
-------

- No seed beyond 5.
- The check's own proof was not rerun on mutants 22 and 14 with the macros modelled.
- No mutant was placed by hand in a_select's load to see how the draw's benches judge it.
