DRC extra rules and strict antenna deck, release 4.0
===================================================

Two checks beyond sign-off ran on the final GDS of both 4.0 layouts, with the kit's 512x32 and 256x32 views
merged into it by the finish stage (the GDS holds both macro cells with their shapes):

- the kit's DRC with its extra rules, which the sign-off configuration leaves out (``extra_rules = false``), by
  the drc check of a copy of the configuration that differs in that key alone (the recipe of ``make
  drc-extra``, run on a copy of the layout with ``-D build=`` so that the main build could go on);
- the strict copy of the kit's antenna deck (``make antenna-strict ANTENNA_STRICT_GDS=...``), which never sets
  the deck's diode flag and clears a layer's ratio only where a diode joins the net.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Check
     - Result
     - Time
   * - X40a
     - S40a (final DEF 0a36315b..., GDS 17a53ad8...)
     - extra rules, 862 KLayout rules
     - 0 markers, 0 shapes of the database missing from the GDS, 0 cells differing
     - 20.4 min at -j 4
   * - A40a
     - S40a
     - strict antenna deck
     - 0 markers
     - under 20 min on one thread
   * - X40b
     - S40b (final DEF 87b0c65f..., GDS a1164bd4...)
     - extra rules, 862 KLayout rules
     - 0 markers, 0 shapes of the database missing from the GDS, 0 cells differing
     - 24.4 min at -j 4
   * - A40b
     - S40b
     - strict antenna deck
     - 0 markers
     - under 10 min on one thread

From the drc check of X40b::

  PASS  drc          3 of 3 items passed, 1465 s
  deck: ran 862 KLayout rules
  note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
  note: density was not checked

and from A40b::

  ANTENNA STRICT PASSED: 0 markers on build/drc40b/final.gds

The SRAMs are black boxes to both decks, density is not checked (the block has no fill), and the strict
antenna deck still cannot see a long branch on a net that a cell drives, as with 2.2 and 3.0. The release
build R40 makes the same final DEF as S40b (runs/release_4_0.rst); its GDS differs from S40b's only where the
writer stamps dates, so these results carry over.
