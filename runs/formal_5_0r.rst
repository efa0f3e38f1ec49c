Formal check of the FIFO link on the reset copies
=================================================

The repairs after release 5.0 clear the six link flags of scr_ro_fifo with copies of the other domain's reset
request, released by reset synchronizers on each side's own clock (runs/repairs_5_0.rst). The harness in
formal/ modelled the old structure, in which each flag took the other side's synchronized reset and could take
or miss the edge at its release. We changed the harness to the new structure and ran make formal and make
formal-broken on the RTL of 839ac30.

Harness changes
---------------

- Two free reset requests drive the FIFO's four reset inputs. A request asserts its own domain reset and the
  other side's copy in the same step, and both requests are asserted at the first step. The old rules on reset
  length and on the other clock's edges now apply to the request.
- A copy is released at an edge of its own clock, from the second edge after the request's release and by the
  third, or at any step while its root gate is closed. The own reset may be released at any step after the
  request. The order of the releases is free.
- The late-release nets and the six rewired foreign clears are gone, since no flag is released asynchronously
  now. The free nets drop from 11 to 10.
- Each side's flush and confirm records and the tags on its pointer copies restart when that side's flags are
  cleared (own reset or copy), and the flag and pointer lemmas are checked at every step but the one in which a
  request asserts.
- The three broken copies in tests/cases/formal were made again at the new line numbers, with the same faults.

Results
-------

``make -j4 formal``: 379 s wall. ``make formal-broken``: 79 s.

.. list-table::
   :header-rows: 1

   * - Task
     - 839ac30
     - Time (s)
     - b89f927 with the old harness (s)
   * - link
     - proved
     - 1
     - 1
   * - flush
     - proved
     - 5
     - 4
   * - words_flags
     - proved
     - 4
     - 3
   * - words_entries
     - proved by k-induction
     - 7
     - 4
   * - words_pointers
     - proved by k-induction
     - 34
     - 29
   * - steady
     - proved by k-induction
     - 111
     - 116
   * - cover
     - reached at steps 23 and 47
     - 117
     - 35
   * - cover_reset
     - reached at steps 23, 37 and 47
     - 364
     - 152

Every broken copy fails with a counterexample: broken_prove (pop_after_flush, step 25), broken_flags
(flag_pop_linked, 30), broken_steady (push_not_full, 50), broken_pointers (pointer_held, 53), broken_reset
(pointer_read_count, 35). stopped_read and stopped_write were proved, and strict fails as the specification's
table records. formal-words, the undecided single-problem run, was not run.

Findings
--------

The link rule as written before, nine rounds from the release of both domain resets, fails at step 24. A copy
can release up to three edges of its clock after the request, later than the domain's own reset. Counted from
the release of the last of the four reset inputs, nine rounds hold and eight fail, as before. Counted from both
domain resets, twelve hold and eleven fail. The rule now states both bounds. A longer link-up after a reset
only extends the frame in accumulation, as a full FIFO does.

The flush rule with the old records failed at steps 20 to 22. The read side's copy of the hist reset released
early, the read side confirmed while write_rst_n was still low, and a write_up sample from before a clock stop
withdrew the confirm for one edge as the hist reset released; the write side's synchronizer took the tail of
that pulse and accepted a push. The confirm did follow a real read-side flush after the hist reset asserted,
and with the records restarted at each clear of the side's flags the flush rule and every word rule (each word
popped once and in order, depth, start of frame) are proved with resets free, so no word is lost or doubled.
The one-edge withdrawal of read_confirm stays a property of the RTL and is not otherwise tested.
