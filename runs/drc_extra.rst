DRC with the kit's extra rules
==============================

The sign-off configuration runs the kit's main DRC rules only (``[decks] extra_rules = false``), as a release of
this size does. ``make drc-extra`` runs the drc check once more with the extra rules on, from a copy of the
configuration that differs in that one key, outside CI.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Rules run
     - Markers
     - Time (4 cores)
   * - X1
     - RTL 4c2e8ea with bf7ec1c (the S3 layout)
     - 862
     - 0
     - 22 min
   * - X2
     - RTL 8c3881d, restart hold (the S4 layout: same DEF)
     - 862
     - 0
     - 23 min
   * - X3
     - RTL 7e29aac, whole-word RMW writes (the S5 layout: same DEF)
     - 862
     - 0
     - 27 min (beside a sign-off run)
   * - X4
     - release 1.1, the E1 layout (``make eco-drc-extra``, commit 84193de's ECO stage)
     - 862
     - 0
     - 25 min (beside the release build R3)

Every run read the final GDS and first held it to the database (0 shapes missing, 0 cells differing). The
extra rules come in six decks, each on one core, beside the main front-end, back-end and well decks. Every rule
of every deck reported 0 errors, for example::

    Rule LU.a: 0 error(s)
    Number of DRC errors for maximum rule set: 0

Nothing was fixed, since nothing was found.

Not checked
-----------

- The two SRAM macros are black boxes: their inside is not checked, only spacing and shorts to their metal.
- Density rules were not run. The block has no metal fill, which is left to the chip (Magelang-SCR integration
  notes).
