DRC extra rules and strict antenna deck, release 5.0
====================================================

Two checks beyond sign-off ran on the final GDS of S50b, the release candidate's layout (commit 6b0f2fa). The
finish stage merges the kit's 512x32 and 256x32 views into that GDS, and it holds eight and four instances of
them with their shapes (8.39 and 4.51 million shapes a cell):

- the kit's DRC with its extra rules, which the sign-off configuration leaves out (``extra_rules = false``), by
  ``make drc-extra``, whose copy of the configuration differs in that key alone, on a copy of S50b's build
  folder in a worktree of 6b0f2fa, with make told to take the GDS as built (``-o build/magelang_scr/final.gds
  -o build/magelang_scr/final.odb``);
- the strict copy of the kit's antenna deck (``make antenna-strict``), which never sets the deck's diode flag
  and clears a layer's ratio only where a diode joins the net.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Check
     - Result
     - Time
   * - X50
     - S50b (final DEF 27bc4aa8..., GDS 1e390a79...)
     - extra rules, 862 KLayout rules
     - 0 markers, 0 shapes of the database missing from the GDS, 0 cells differing
     - 24.5 min at -j 4
   * - A50
     - S50b
     - strict antenna deck
     - 0 markers
     - 8 min on one thread

From the drc check of X50::

  PASS  drc          3 of 3 items passed, 1470 s
  deck: ran 862 KLayout rules
  note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
  note: density was not checked

and from A50::

  ANTENNA STRICT PASSED: 0 markers on build/magelang_scr/final.gds

Every one of the nine marker databases of X50 (front, back, wells and the six extra-rule groups, 862 categories
in all) and the strict deck's database (31 categories) holds no item, so no marker was left to fix or list. The
Metal1 keep-out around the macros that S50b added after S50a's M1.e markers holds under the extra rules as well.

.. list-table::
   :header-rows: 1

   * - Check
     - 4.0 (S40b)
     - 5.0 (S50b)
   * - extra rules
     - 0 markers (X40b)
     - 0 markers (X50)
   * - strict antenna deck
     - 0 markers (A40b)
     - 0 markers (A50)

The SRAMs are black boxes to both decks, density is not checked (the block has no fill), and the strict antenna
deck still cannot see a long branch on a net that a cell drives, as with 2.2 to 4.0. The release build of 5.0
has not run yet. Its GDS will differ from S50b's where the writer stamps dates, so these results carry over
only if its final DEF equals S50b's.
