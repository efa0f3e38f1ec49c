DRC extra rules and strict antenna deck, release 2.2
===================================================

Two checks beyond sign-off ran on the final GDS of the S22b layout (final DEF 13d30b7a..., GDS b2a86e6b...):

- the kit's DRC with its extra rules, which the sign-off configuration leaves out (``extra_rules = false``), by
  the drc check of a copy of the configuration that differs in that key alone (``make drc-extra``);
- the strict copy of the kit's antenna deck (``make antenna-strict``), which never sets the deck's diode flag
  and clears a layer's ratio only where a diode joins the net.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
     - Time
     - Folder
   * - X6
     - extra rules, 862 KLayout rules
     - 0 markers; 0 shapes of the database missing from the GDS, 0 cells differing
     - 25.2 min at -j 4
     - build/drc_extra/run
   * - A3
     - strict antenna deck
     - 0 markers
     - 8.6 min on one thread
     - build/antenna_strict

From the drc check of X6::

  PASS  drc          3 of 3 items passed, 1511 s
  deck: ran 862 KLayout rules; markers in build/drc_extra/run/drc
  note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
  note: density was not checked

and from A3::

  ANTENNA STRICT PASSED: 0 markers on build/magelang_scr/final.gds

Nothing needed fixing. The strict deck still cannot show a long branch on a driven net, since KLayout extracts
the nets with all layers' connections (``drc_extra_2_1.rst``), so it adds little to sign-off's antenna check on
a layout whose every net was routed with the router's own antenna repair. The SRAMs stay black boxes, and
density was not checked.
