DRC extra rules and strict antenna deck, release 3.0
===================================================

Two checks beyond sign-off ran on the final GDS of the S30b layout (final DEF c37b3c70..., GDS 122ff9bb...):

- the kit's DRC with its extra rules, which the sign-off configuration leaves out (``extra_rules = false``), by
  the drc check of a copy of the configuration that differs in that key alone (``make drc-extra``);
- the strict copy of the kit's antenna deck (``make antenna-strict``), which never sets the deck's diode flag
  and clears a layer's ratio only where a diode joins the net.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Check
     - Result
     - Time
   * - X30a
     - S30a
     - extra rules, 862 KLayout rules
     - 0 markers, 0 shapes of the database missing from the GDS, 0 cells differing
     - 24.1 min at -j 4
   * - A30a
     - S30a
     - strict antenna deck
     - 0 markers
     - about 9 min on one thread
   * - X30b
     - S30b
     - extra rules, 862 KLayout rules
     - 0 markers, 0 shapes of the database missing from the GDS, 0 cells differing
     - 24.0 min at -j 4
   * - A30b
     - S30b
     - strict antenna deck
     - 0 markers
     - 9 min on one thread

From the drc check of X30b::

  PASS  drc          3 of 3 items passed, 1441 s
  deck: ran 862 KLayout rules; markers in build/drc_extra/run/drc
  note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
  note: density was not checked

and from A30b::

  ANTENNA STRICT PASSED: 0 markers on build/magelang_scr/final.gds

S30a's and S30b's layouts differ only in the ECO stage's lead trim of g_rmw[2]. The SRAMs are black boxes to
both decks, density is not checked (the block has no fill), and the strict antenna deck still cannot see a
long branch on a net that a cell drives, as with 2.2.
