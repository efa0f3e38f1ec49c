Release 1.0
===========

Release 1.0 of Magelang-SCR is commit 8aac207. One clean checkout of that commit, with an empty build folder,
ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make sdc-check model-check``. The sign-off run applied
the release bars and ended::

  SIGNOFF PASS magelang_scr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed in the same build (runs/release_1_0.rst, run R2). Every view below comes from that build
and that layout, which is the layout of sign-off run S5 and of the extra-rule DRC run X3. The GDS holds the
date of its writing, so its checksum changes with each build while its content does not.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 54,495,386
     - 008b467be5468424d3494ea85c2313968d264afbd6f202477bd3b6c64c1d4d90
   * - LEF
     - views/magelang_scr.lef
     - 357,999
     - 8e52b4dfbd0dd4eb960408b74b80b754771297a68782f2516e6fb47626053465
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,199,257
     - cb1cac1e94f7f1aa637da56de9720bd4b70bd4f31754d61858504cbe5abc72d1
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,213,131
     - 61391173e9de618acac240b99f6ade2efd0f7f0b46ec792f36bb688e14517b4b
   * - netlist
     - views/magelang_scr.v
     - 8,489,017
     - 9aa7747a984468d4a97d9e90f040cbeb76846a8d938bdfdb3e33be526fee9358
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 59,104,706
     - f402c8146f0125117485b035303ce5723f2350f6a13fb239e602741f6f55d199
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 59,104,706
     - f402c8146f0125117485b035303ce5723f2350f6a13fb239e602741f6f55d199
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 436,431
     - 5fa4a3adedb8b5163f0528d3719a191af2e19c88fcd43ff60705c6a5a2b6ead9
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 439,947
     - 61b35ed0dfea2e9da2bc54b8f91fbf3c2a4fa49ab366faaadd736ee3a417881e

The two SPEF files are the same extraction, since the kit's extraction rules hold one nominal model; the
corners differ in their Liberty views. How each view is built and used is in Magelang-SCR integration notes.

A first release build, R1 at commit f9813ac, passed the same way on the S4 layout. It was withdrawn before
hand-off, because the SRAM model, once made faithful to the macros' lack of conflict handling, showed the
histogram RMW taking a count from a colliding read (runs/signoff_s5.rst). Its views are not part of the
release.

Known limits of this release:

- One mutant survives, a window-file entry without reset, held equivalent at the ports by argument.
- The block carries no metal fill, and density was not checked. The SRAM macros are black boxes in DRC and LVS.
- The timing model cannot hold the max-delay bounds on the stop requests and resets, which the chip must bound.
- Sign-off's drop figure holds every TopMetal2 strap at the rail. Fed only at the strap ends, as the chip
  grid joins them, the block's own drop is 0.21 % per rail, an estimate (runs/ir_reconcile.rst).
