DRC extra rules and strict antenna deck, releases 2.0 and 2.1
=============================================================

Release 2.1 changes Metal1 to Metal4 and Via1 to Via3 of the 2.0 layout and adds no
cell, so no antenna diode either. Two checks beyond sign-off were run on both GDS
files, 2.0's first as the baseline:

- the kit's DRC with its extra rules, which the sign-off configurations leave out
  (``extra_rules = false``), by the drc check of a copy of the configuration that
  differs in that key alone;
- a strict copy of the kit's antenna deck (``make eco-antenna-strict``), which never
  sets the deck's diode flag and clears a layer's ratio only where a diode joins the
  net, so every net is held to the ratio of 200 instead of the diode limit of 20,000.
  It was meant to judge each layer before the next one is made, which is the case
  that the new branches must pass, since no diode can be added to them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Check
     - Result
     - Time
     - Folder
   * - X5
     - release 2.0, R4 (final DEF 79fc98ed..., GDS cba470eb...)
     - extra rules, 862 KLayout rules
     - 0 markers
     - 31.7 min at -j 3, 3.3 GB
     - build/h3_drc20/extra/run
   * - A1
     - release 2.0, as X5
     - strict antenna deck
     - 0 markers
     - 10.3 min on one thread, 2.2 GB
     - build/h3_drc20/antenna
   * - A1m
     - release 2.0, as X5
     - strict antenna deck by ``make eco-antenna-strict``
     - 0 markers
     - 10.8 min on one thread
     - build/h3_drc20/antenna_make
   * - X6
     - release 2.1, ECO (final DEF 6d6fb2fc..., GDS 9b7b6eb5...)
     - extra rules by ``make eco-drc-extra``
     - 0 markers
     - 26.0 min at -j 4
     - build/drc_extra_eco2/run
   * - A2
     - release 2.1, as X6
     - strict antenna deck by ``make eco-antenna-strict``
     - 0 markers
     - 9.8 min on one thread
     - build/antenna_strict_eco2

X5 ran the drc check as ``make drc-extra`` does, with ``-D build=build/magelang_scr``,
``--out build/h3_drc20/extra/run`` and ``-j 3`` beside A1, without the make target,
whose ``finish`` prerequisite would have touched the main build folder. Each drc
run first held the GDS to the database (0 shapes missing, 0 cells differing), and
every rule of the main, back-end, well and six extra decks reported 0 errors.

A first try of A1 lost its report. The deck resolves a relative report path
against the GDS's folder, found no such folder there and still exited 0::

  ERROR: RuntimeError: Unable to open file: .../build/magelang_scr//build/h3_drc20/antenna/antenna.lyrdb

The make target therefore passes absolute paths, and fails unless the deck's log
reaches its last rule (Ant.i) and the report exists.

The strict deck on a bad input
------------------------------

``tests/cases/eco2_antenna_long_wire.py`` writes a GDS of one sg13g2_inv_1 whose input
pin carries a 300 um Metal1 wire and no diode. ``make eco-antenna-strict
ANTENNA_STRICT_GDS=build/h3_checks/antenna_case/final.gds ANTENNA_STRICT_TOP=antenna_case
ANTENNA_STRICT_DIR=build/h3_checks/antenna_case/run`` fails with both gates of the
inverter on every cumulative metal rule (Metal1 ratio 410)::

      2 <category>'Ant.b_Metal1'</category>
      ...
      2 <category>'Ant.b_TopMetal2'</category>
  ANTENNA STRICT FAILED: 14 markers on build/h3_checks/antenna_case/final.gds

The deck that make writes is byte for byte the one that A1 ran.

What the antenna decks can see
------------------------------

The strict deck turned out to be no stricter than the kit's where it matters. Two
facts of the deck, read off its derivations and seen on the cases, decide it:

- KLayout extracts the nets once, with the connections of every layer, so a diode
  that joins only through a higher metal still clears the layers below.
  ``tests/cases/eco2_antenna_long_wire.py ... diode_on_metal2`` (the long wire with an
  antenna diode reached through a Metal2 strap) passes both the kit's deck and the
  strict copy; a debug output of the copy shows a Metal1 ratio of 0 for both gates.
- The deck counts every source or drain as a diode. Every driven net (with over
  0.16 um2 of drain) therefore counts as protected, and both decks can flag only a
  gate net without a driver, such as the long-wire case.

So the 0 markers of A1 and A2 say that no gate is left undriven with a long wire,
and nothing about a long new branch on a driven net. That is covered by the
router's antenna check in the ECO stage (0 violations) and by sign-off's antenna
check on the database.

Not checked
-----------

- A layer-by-layer KLayout antenna check: it would take one net extraction per
  layer, which the kit's deck does not do and no copy of it was written to do.
- The SRAM macros are black boxes in the drc check: spacing and shorts to their
  metal only.
- Density rules were not run; the block has no metal fill.
- The kit's antenna deck was run only on the diode case, not on either GDS.
