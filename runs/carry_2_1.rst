Carried-over checks of release 2.0
==================================

Two items that release 2.0 left open are closed here on the main line's RTL, which is unchanged since
832fcb2: the review bench's broken copies, which had only been run by hand, and the window-file mutant that
survives the mutant check. Neither touches the design, the locked testbench or the model.

Broken copies of the review bench
---------------------------------

``make review-broken`` (tests/bench/review.mk) copies rtl/ and tests/bench/ into build/review_broken/NAME for
every patch in tests/cases/bench, applies the patch, and runs the review bench in the simulator on the run
that is meant to catch that copy. A copy counts as caught only when the simulator exits non-zero and the log
holds a BENCH FAIL line. The same runs must pass on the unbroken sources, with exit 0 and BENCH PASS as the
last verdict. Each patch needs a run in the table of review.mk, and a patch without one fails the target.

We chose each copy's run by running all seven copies on the three review runs and on the ten locked runs.
Every copy fails at least one review run. The run in the table is the one the copy was written for: counts
in flight at the bank swap (swap_in_flight) or the first frames after a reset (reset_frames).

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Run
     - First failure
   * - bench_expects_a_later_frame_after_ro_reset (bench)
     - reset_frames, seed 1
     - frame 3 from shot 120 is the first after the ro reset, frame 4 from shot 144 expected
   * - count_frozen_in_readout_bank
     - swap_in_flight, seed 1
     - frame 0 (shots 0+24, generation 0) has 7 wrong words
   * - readout_beat_buffer_of_two
     - swap_in_flight, seed 1
     - frame 1 has 48 shots (extended 1), so its swap did not land on the planned shot
   * - reset_clear_without_bank1
     - reset_frames, seed 1
     - stream outputs are unknown
   * - stream_drops_unready_beat
     - reset_frames, seed 1
     - stream beat changed or dropped before ro_tready took it
   * - stream_skips_first_frame_after_flush
     - reset_frames, seed 1
     - frame 1 starts at shot 24, expected frame 0 at shot 0 (epoch 0)
   * - stream_without_abort_beat
     - reset_frames, seed 4
     - a beat with tuser 01 moved ahead of the abort beat

The whole target took 23 s and ended::

  REVIEW PASS: 7 broken copies each fail their run, and the sources pass every run

The target was seen to fail on bad input in scratch folders that were not committed:

- ``REVIEW_CASES`` pointed at a folder holding an empty count_frozen_in_readout_bank.patch. The copy is then
  the unbroken RTL, and the target stopped with
  ``REVIEW count_frozen_in_readout_bank NOT CAUGHT by review +test=swap_in_flight +seed=1 (exit 0, BENCH PASS)``.
- A patch named new_case, which has no run in the table, stopped it with ``no run named for this copy``.
- An empty folder stopped it with ``REVIEW no patch in ...``.

The locked bench can also be named as a copy's run (``locked:+test=workload:+seed=1``). That path was run
once by overriding the table on the command line, and count_frozen_in_readout_bank failed the workload run
as it should. No entry of the table uses it now.

Window-file mutant
------------------

``signoff run signoff/magelang_scr.toml --only mutants -j 4 --out build/h4_mut`` (235 s) passes with 29 of
30 mutants caught over all modules and 20 of 20 in control logic. The one survivor is the mutant that 1.0,
1.1 and 2.0 also left::

  note: survivor 6 (all): rtl/scr_trk_window_file.sv:49: u_tracker.u_window.g_entry[17].code_q is never reset

The check's own proof starts from zeros and stopped at its frame limit (8 frames). No test can kill this
mutant, because the stale start row never reaches a port. The entry differs from the original only from a
hist reset to the first entry clock after it. The clear enables that clock and loads the entry with its
reset value, and until the clear ends no column is accepted, so the column counter stays at 0 and the read
port never addresses column 17. We therefore proved it instead.

``make formal-window-reset`` runs formal/scr_window_reset.sby. The harness holds scr_ingress and scr_tracker
connected as the column path connects them, and beside the tracker's window file a copy with entry 17's
start row unreset (tests/cases/formal/window_entry_17_without_reset.patch, applied to a copy under
build/formal/window_reset). The copy takes every input of the real file, and the proof asserts that all four
outputs (read port, span port, old start and old miss) agree at every step. Since they agree in every
reachable state, a design holding the copy instead follows the same values in every other register, so its
ports are the same.

The harness widens the design's behaviour where that costs nothing:

- clk_hist can stop in either phase, and the hist reset can assert at any step. It never releases at a rising
  edge, since its synchronizer releases it after one.
- Columns, fe_first, the accept enable, the memory clear flag, the tracker configuration and the header flag
  are free inputs.
- The fit's start row and miss count and the clear's address are cut, so the clear may end at any edge after
  the first.
- Scan mode is held at 0, as the mutant check holds it.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result
   * - prove (k-induction, depth 4, smtbmc z3)
     - pass
     - pass in 27 s
   * - witness (bmc, abc bmc3)
     - counterexample
     - entry 17 stale after a reset, then column 17 read after the clear, at step 38
   * - column_count, ingress column counter without reset (bmc, smtbmc z3)
     - counterexample
     - ``same_rd_start`` fails
   * - entry_clock, entry clock gate without the clear term (bmc, abc bmc3)
     - counterexample
     - ``same_rd_start`` fails at step 38

``make formal-window-reset-broken`` runs the last two, each on a broken copy from tests/cases/formal. Both
targets together took 66 s. A first attempt with abc pdr and no lemmas had not converged after 30 minutes,
so the proof carries four lemmas: every other entry agrees in both files, a stale entry implies that the
clear has not ended, and until it ends the ingress and the tracker hold no column and no write select.

What remains
------------

- The proof covers the drawn mutant, entry 17's start row. Another draw (``--seed``) that lands on another
  entry, or on a miss count, needs the patch changed. The argument is the same for every entry, but only
  entry 17 was proved.
- The lemmas name internal signals of scr_ingress and scr_tracker, so a rename there breaks the proof.
- The mutant check still lists survivor 6, since its own proof does not reach that depth. The bars hold at
  29 of 30.
- The broken copies run in the simulator only. Sign-off runs the review bench in Verilator, and no broken
  copy was run there. Each copy runs only its own table entry, not every review run.
- The README and the specification still say that the survivor is argued and not proved, and that no make
  target repeats the broken copies. Those documents were not changed here.
