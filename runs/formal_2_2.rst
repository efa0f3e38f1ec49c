Formal checks on the release 2.2 RTL
====================================

Release 2.2 folds 2.1's patches into rtl/ and adds the interrupt event gates. Against 2.1's release commit
1bdf80a, the RTL changes in scr_ingress (the overrun detect), scr_hist_path, scr_ahb_regs, the top and the new
scr_event_gate. We ran every formal target of the main line again on the RTL of 26a4065, which is also the
RTL and the formal/ and tests/cases/formal files of 8c0f55a. Nothing failed.

Two harnesses read changed files: formal-window-reset reads scr_ingress, and the HIST clear tasks of
formal-skips read scr_ingress and scr_hist_path. The FIFO link checks (formal, formal-broken) and the PROF
skip tasks read no changed file, so for them the run only confirms that the fold-in left their sources
alone.

How it was run
--------------

The sby files name their broken copies under build/formal of the checkout, so the targets ran in a clean
copy of the commit (``git archive``) with a build folder of its own, one target at a time, each task on one
engine::

  make formal-window-reset; make formal-window-reset-broken; make formal-skips; make formal-skips-broken
  make formal; make formal-broken

Results
-------

Passing tasks must end with PASS and witness tasks with the named cover assertion failing. The times are
the solver's own (sby's elapsed clock time), and the target's wall time is in the last column.

.. list-table::
   :header-rows: 1

   * - Target
     - Task and engine
     - Expected
     - Result
     - Target time
   * - formal-window-reset
     - prove (k-induction, smtbmc z3); witness (abc bmc3)
     - pass; counterexample
     - pass in 19 s; ``witness_column_17_after_stale_entry`` at step 38
     - 25 s
   * - formal-skips
     - hist_clear unit0 to unit3 (k-induction), after_clear (abc bmc3), lane and lane_search (prof_skip)
     - pass
     - pass, 0 to 41 s each
     - 101 s
   * - formal-skips
     - witness_read_out, witness_skip
     - counterexample
     - ``witness_counted_word_read_out`` at step 113, ``witness_skipped_write_back`` at step 13
     -
   * - formal
     - steady, link, flush, cover, words_flags, words_pointers, words_entries, cover_reset
     - pass
     - pass (steady 178 s, cover_reset 196 s, the rest 1 to 51 s)
     - 489 s

Each broken copy must end with a counterexample (sby status 2 and a failed assertion), and each did.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken copy (tests/cases/formal)
     - Failed assertion
   * - formal-window-reset-broken
     - ingress column counter without reset
     - ``same_rd_start`` (smtbmc z3, 6 s)
   * - formal-window-reset-broken
     - entry clock gate without the clear term
     - ``same_rd_start`` at step 38 (abc bmc3, 61 s)
   * - formal-skips-broken
     - HIST clear skip tested on the low half only
     - ``skipped_zero_write_finds_zero`` at step 115
   * - formal-skips-broken
     - HIST clear test one stage early
     - ``zero_three_edges_after_read`` at step 121
   * - formal-skips-broken
     - PROF skip on three rows
     - ``skipped_write_back_holds_value`` at step 13
   * - formal-skips-broken
     - PROF skip against the last write
     - ``skipped_write_back_holds_value`` at step 13
   * - formal-broken
     - read link without its confirm term (broken_prove, broken_flags)
     - ``pop_in_order`` and ``pop_not_empty`` at step 26, ``flag_pop_linked`` at step 38
   * - formal-broken
     - push without the full check (broken_steady, broken_pointers)
     - cover checks at step 47, ``push_not_full`` at step 53
   * - formal-broken
     - read pointer not flushed (broken_reset)
     - ``pointer_read_count`` and ``pointer_read_settled`` at step 34

The broken targets took 68 s (window reset), 34 s (skips) and 43 s (FIFO link).

Not run or not covered
----------------------

- The FIFO copies' patches still apply with an offset (18 and 2 lines), as they did before 2.2, since
  scr_ro_fifo.sv grew after they were written. They apply cleanly and still fail as they must.
- formal-words, the word rules with free resets as one problem, stays outside make formal and was not run.
- make review-broken, the review bench's broken copies, runs in the simulator and is not part of this record.
- No formal harness reads scr_ahb_regs or scr_event_gate. The event gates are covered by the clock check's
  reset margin (runs/reset_margin_2_2.rst) and by the bench's reset runs.
