Release 1.0
===========

Release 1.0 of Magelang-SCR is commit f9813ac. One clean checkout of that commit, with an empty build folder,
ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make sdc-check model-check``. The sign-off run applied
the release bars and ended::

  SIGNOFF PASS magelang_scr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed in the same build (runs/release_1_0.rst). Every view below comes from that build and
that layout, which is the layout of sign-off run S4. The GDS holds the date of its writing, so its checksum
changes with each build while its content does not.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 52,531,682
     - 167d6fa43d03730f2a438e3ba3995cf2a6d146b1d0cd7b469cdb47f04308e786
   * - LEF
     - views/magelang_scr.lef
     - 354,128
     - e740749dd531802eb5213f0f5be9ec2b9df043d627764ab423515c80c4101a11
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,201,470
     - e2ee88e838e91accbcfec25e18d8917c4f2ad7ddfb68786892b6fe82ae7fae6e
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,225,563
     - 01b06c8976f3d80faa04972c8e9027a16d533069190e16bab5e3dfc73e63a4e9
   * - netlist
     - views/magelang_scr.v
     - 8,365,425
     - 896fbb2f37a068753c608ee9070266e07b482c2caf1a583589298c285a8541b5
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 55,366,241
     - d6965977436d6a85e0249434bbe8223fc50d947e4901d7af36686913b3fbfba7
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 55,366,241
     - d6965977436d6a85e0249434bbe8223fc50d947e4901d7af36686913b3fbfba7
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 427,811
     - 15731fa69f84055a6a7aa3cd074a65312f493eb16e5c56b2c8f3d896e6fe5288
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 431,103
     - 0f45aee7a998e5e3aa04e8f7cf95a049ecb0a2dc238002189e4df36775559f6e

The two SPEF files are the same extraction, since the kit's extraction rules hold one nominal model; the
corners differ in their Liberty views. How each view is built and used is in Magelang-SCR integration notes.

Known limits of this release:

- At the release commit the word rules of the FIFO link proof with resets free were undecided, and listed in
  signoff/pending as an own item. Commits after it prove them in three lemma groups (Magelang-SCR
  specification, Formal check of the FIFO link) and empty the list. They change formal/ and the documents
  only, so the release's RTL, flow and views stand.
- One mutant survives, a window-file entry without reset, held equivalent at the ports by argument.
- The block carries no metal fill, and density was not checked. The SRAM macros are black boxes in DRC and LVS.
- The timing model cannot hold the max-delay bounds on the stop requests and resets, which the chip must bound.
