Releases
========

Each release is rebuilt from its release commit, in a clone of its own with an empty build folder, by ``make
signoff`` (with ``SIGNOFF_ARGS=--release`` for the release bars). Release 1.0 is commit 8aac207 and release 1.1
is commit 84193de, whose make signoff builds and signs off 1.0 and then the 1.1 ECO layout. Release 2.0 is
commit 832fcb2. Release 2.1 is commit 1bdf80a, whose make signoff builds and signs off 2.0 and then the 2.1 ECO
layout. Release 2.2 is commit c5e5559. Its ``make release-layout`` builds 2.1's final layout from 1bdf80a and
checks that the DEF comes out as released; the frozen check holds 2.2's boundary against it. Release 3.0 is
commit ecfc907, whose ``make release-layout`` builds 2.2's final layout from c5e5559 in the same way. Release
4.0 is commit d51c219, whose ``make release-layout`` builds 3.0's final layout from ecfc907. Release 5.0 is commit
bbf8b58, whose ``make release-layout`` builds 4.0's final layout from d51c219. Each release commit holds the
limits file it was signed off against, so an earlier release is rebuilt in a folder with no later lock beside
it and is judged by its own limits (runs/release_4_0_rebuild.rst).

Repairs after release 5.0
-------------------------

Release 5.0 has four faults that the sources after it repair. They are not a release: the ID version stays
0x07. The repaired design was signed off at 637c952 (run S50r, SIGNOFF PASS with 30 checks), and a clean build
of 9440dde (run R50r) passes with the release bars. A chip that takes 5.0 should take the repaired design.

- FRAME_EXTENDED is lost when two refused frame boundaries fall within one clk_ahb period. The event crossing
  now holds a second event until the first has been seen, for FRAME_EXTENDED, FRAME_SENT and SHOT_OVERRUN.
- An AHB access at the first or second clk_ahb edge after ahb_hresetn rises is answered OKAY and dropped. It now
  gets the two-cycle ERROR (Magelang-SCR interface, Registers).
- The six link flags of the readout FIFO had their release bounded by an exception on the synchronized hist and
  ro resets. They are now released by reset synchronizers on their own clocks, and the hand-off SDC has no
  exception on a synchronized reset net.
- The hand-off shift SDC bounded the clk_hist crossings at 8.333 ns. It now has func.sdc's bounds.

The outline and the pin file (flow/pins_5_0.txt) are those of 5.0. The abstract was compared against 4.0's
(make lef-compare), not against 5.0's. The timing model and the SDC change with the repairs.

Release 5.0
-----------

Release 5.0 of Magelang-SCR is commit bbf8b58: release 4.0's function and grade (clk_hist 125 MHz, clk_ro 90 MHz,
clk_ahb 50 MHz) in the outline that the specification's 53 % starting utilization gives for 4.0's instances,
die 2,451.84 x 1,761.48 um, with 4.0's ports and pin order and ID version 0x07 (Magelang-SCR specification,
Release 5.0). It is for a chip whose floorplan gives each copy the larger footprint; 4.0 stays the drop-in for
3.0's placements.

One clean clone of the commit beside the repository, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release``, which builds 4.0's final layout from its commit for the frozen check, builds 5.0 from
RTL to GDS with its views, equivalence and own checks, signs it off and measures the spares' power, and then
``make sdc-check model-check lef-compare`` (runs/release_5_0.rst, run R50b, 22 minutes and 1.5 minutes). The
sign-off run applied the release bars and ended::

  SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults

4.0's final DEF came out as released (87b0c65f...), and 5.0's final DEF has the SHA-256 of S50b, the working
build that recorded the sign-off figures (27bc4aa8...). One target of the release stays open and is listed in
signoff/pending: the channels keep 48, 70 and 72 GCells at 100 % at the tree stage against the bound of 47, 67
and 69 (runs/floorplan_5_0.rst). Every view below comes from R50b.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 56,019,840
     - 1ae164a476f6de1358f085a07146a190d213b25a174ffe9ad6ff634ad8a3b69d
   * - LEF (pins and order equal to 4.0's, positions moved)
     - views/magelang_scr.lef
     - 344,055
     - e9d9c00438a222d982057b89a201435e77cb894842d000a84c08ef952bb95dfa
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,216,690
     - 26b2bdf575d738260566d75efeffd78afcced1a5cfbdcb84bae8f7768351e8b0
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,216,864
     - 7e87851cbe6063d400bec62c9d111ea1a60a6c3a677049eb759103c80b863097
   * - netlist
     - views/magelang_scr.v
     - 9,265,516
     - 09bce0f3b7a2ee2e078cf7f5e4338f21f4eff5e1457cfe7f61c8908233b5c43d
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 57,203,234
     - e2d8103d8aaf6e077de83f1ec2782d2d4866b6420252d155da678c5c47c1d06a
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 57,203,234
     - e2d8103d8aaf6e077de83f1ec2782d2d4866b6420252d155da678c5c47c1d06a
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 451,393
     - 410c721ae09273253001fb5b3d364e89b1fa82a47b66f7f09c5d9ec6f7077a60
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 455,081
     - 2143d0c61017295aaeaa6a98d5cefb402125beb247e9b039ce9b96e705bc8434
   * - final DEF
     - final.def
     - 55,384,132
     - 27bc4aa896d74b2e2d5cb81f512eee05d17c598f3b6fdcdcac5c4719055a62a4

The views checks on them::

  SDC func  slow setup +0.420 ns  hold +0.207 ns  router +0.420 / +0.207 ns
  SDC func  fast setup +2.653 ns  hold +0.074 ns  router +2.653 / +0.074 ns
  SDC CHECK PASSED
  MODEL CHECK PASSED
  LEF COMPARE PASSED: outline 2364.0 x 1697.22 um to 2451.84 x 1761.48 um, 636 pins with the same names, directions, layers, edges and order

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.0 (R40)
     - 5.0 (R50b)
     - Source
   * - die
     - 2,364.00 x 1,697.22 um, 4,012,229 um2
     - 2,451.84 x 1,761.48 um, 4,318,867 um2
     - sign-off goals
   * - worst setup slack (HIST read, slow)
     - +0.473 ns
     - +0.422 ns
     - sign-off slack
   * - worst hold slack (func, fast)
     - +0.040 ns
     - +0.043 ns
     - sign-off slack
   * - throughput on the workload
     - 1,953,000 shots/s
     - 1,953,000 shots/s
     - sign-off bench
   * - power on the workload (typical corner)
     - 75.68 mW
     - 76.43 mW
     - sign-off power
   * - spares' power
     - 0.062 mW
     - 0.079 mW
     - make spare-power
   * - HIST macro clock lead (slow)
     - 0.136 to 0.173 ns
     - 0.074 to 0.151 ns
     - make clock-check
   * - clk_hist skew and insertion (slow)
     - 0.582, 2.420 ns
     - 0.507, 2.249 ns
     - make clock-check
   * - events' reset margin, worst (slow, fast)
     - +0.176, +0.074 ns
     - +0.172, +0.071 ns
     - make clock-check
   * - synthesized cells
     - 21,220
     - 21,244
     - sign-off size
   * - floorplan utilization
     - 57.04 % (derived target 57.0 +- 0.5 %)
     - 52.96 % (53.0 +- 0.5 %)
     - make floorplan-check
   * - full GCells in the channels, tree stage
     - 94, 134, 138
     - 48, 70, 72 (bound 47, 67, 69, open)
     - make congestion-check
   * - frozen items
     - ports, pins, pin order, outline: 4 of 4 against 3.0's
     - ports, pin order: 2 of 2 against 4.0's
     - sign-off frozen

Changes since 4.0:

- Outline: die 2,451.84 x 1,761.48 um, fixed from 53 % of 4.0's instances; the die-area ceiling of the limits
  is 4,330,000 um2.
- Pins: the same ports on the same edges, layers and order, positions scaled along each edge by a committed
  generator (flow/pins_5_0.txt), clk_hist at the southwest corner.
- Registers: ID 0x534307WW; every other register and rule as 4.0.
- RTL and model: the ID version constant alone.
- Layout: a new implementation, so a full mask set with its own scan chain order. The three channels are
  163.2 um, channel cells are padded at placement, each HIST lead aims at 0.15 ns or lower within a skew budget,
  and Metal1 stays 1 um clear of every macro.
- Timing model: new reference registers and latencies in the hand-off SDC (Magelang-SCR integration notes,
  Release 5.0).


Release 4.0
-----------

Release 4.0 of Magelang-SCR is commit d51c219, the 125 MHz derivative of 3.0: clk_hist at 125 MHz, clk_ro at
90 MHz and clk_ahb at 50 MHz, with 3.0's function, register map, ports, pins, pin order and outline and ID
version 0x06 (Magelang-SCR specification, Release 4.0). Each logical 1024x32 HIST memory is built from two
512x32 macros with a registered read selection, so the block holds twelve macros, and each HIST macro's clock
leads its read capture registers from a spine in its channel.

One clean clone of the commit, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``, which
builds 3.0's final layout from its commit for the frozen check, builds 4.0 from RTL to GDS with its views,
equivalence and own checks, signs it off and measures the spares' power, and then ``make sdc-check model-check
lef-compare`` (runs/release_4_0.rst, run R40, 22 minutes in all). The sign-off run applied the release bars
and ended::

  SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults

3.0's final DEF came out as released (c37b3c70...), and 4.0's final DEF has the SHA-256 of S40b, the working
build that recorded the sign-off figures (87b0c65f...). Every view below comes from R40.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 53,738,928
     - 01ca18fb00ed31f7764968da0fa72d6bc05960454da92258bcc89a9666e4b7d6
   * - LEF (outline and pins equal to 3.0's)
     - views/magelang_scr.lef
     - 343,843
     - f1c96788e7b89af894d756e50795175cc4bd8faf042217dc48fc507a41007572
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,208,295
     - f5fa38a25a22644ec936edad21131ea7768c9edc2f1a7ae88ddba273675c6c43
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,209,612
     - bed53674bba93ce579b9a4f108e1cb4379ecfd4572139b09b74625f9a259217f
   * - netlist
     - views/magelang_scr.v
     - 8,229,378
     - e5fa06e9766fa0ad4a91d97c5ea429df55ed8e31f9954cbd3167b00e821d6553
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 58,202,462
     - 4b1dd8a53ae35c0e38a25fee3416096433871d6b1a12077f6480865131302503
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 58,202,462
     - 4b1dd8a53ae35c0e38a25fee3416096433871d6b1a12077f6480865131302503
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 447,715
     - ccc27b05934290f6fbbe8b49d252f6cbe8054925cd768713f6d4ba00ac0a6f3e
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 451,307
     - 4901983c8cb274536bdd6f4089c2ea668eee0e6ce28fb196408a4ce7fe68219a
   * - final DEF
     - final.def
     - 52,306,049
     - 87b0c65f5ff6ddd96332d39ea1550b5441a45899d14e9db84920b3b846af55e8

The views checks on them::

  SDC func  slow setup +0.425 ns  hold +0.172 ns  router +0.425 / +0.171 ns
  SDC func  fast setup +2.593 ns  hold +0.081 ns  router +2.593 / +0.081 ns
  SDC CHECK PASSED
  MODEL CHECK PASSED
  LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (R32)
     - 4.0 (R40)
     - Source
   * - clk_hist, clk_ro, clk_ahb
     - 8.333, 11.111, 20 ns
     - 8.0, 11.111, 20 ns
     - sign-off goals
   * - worst setup slack (HIST read, slow)
     - +0.121 ns
     - +0.473 ns
     - sign-off slack
   * - worst hold slack (func, fast)
     - +0.047 ns
     - +0.040 ns
     - sign-off slack
   * - throughput on the workload
     - 1,875,200 shots/s
     - 1,953,000 shots/s
     - sign-off bench
   * - power on the workload (typical corner)
     - 81.92 mW
     - 75.68 mW
     - sign-off power
   * - spares' power
     - 0.067 mW
     - 0.062 mW
     - make spare-power
   * - HIST macro clock lead (slow)
     - 0.149 to 0.151 ns (four macros)
     - 0.136 to 0.173 ns (eight macros)
     - make clock-check
   * - clk_hist skew and insertion (slow)
     - 0.477, 2.201 ns
     - 0.582, 2.420 ns
     - make clock-check
   * - events' reset margin, worst (slow, fast)
     - +0.174, +0.072 ns
     - +0.176, +0.074 ns
     - make clock-check
   * - synthesized cells
     - 20,850
     - 21,220
     - sign-off size
   * - floorplan utilization
     - 53.18 %
     - 57.04 % (derived target 57.0 +- 0.5 %)
     - make floorplan-check
   * - frozen items (ports, pins, pin order, outline)
     - 4 of 4 against 2.2's
     - 4 of 4 against 3.0's
     - sign-off frozen

Changes since 3.0:

- Clocks: the 125 MHz grade, with the locked uncertainties and port budgets as floors.
- Registers: ID 0x534306WW; every other register and rule as 3.0.
- RTL: each logical HIST memory is two 512x32 macros split on address bit 9, each behind its own clock gate,
  with the read data chosen by a register that keeps the last read's macro; the block's ports behave as 3.0's
  cycle for cycle (runs/hist_org_4_0.rst).
- Layout: a new implementation with twelve macros in 3.0's outline, so a full mask set. The HIST macros stand
  as two back-to-back pairs of rows, each pair's channel has a clock spine for its four macro gates, and the
  tree's upper nets are wide.
- Timing model: the grade's periods and every arc can move (Magelang-SCR integration notes, Release 4.0).

Release 3.0
-----------

Release 3.0 of Magelang-SCR is commit ecfc907, the 120 MHz speed grade of 2.2: clk_hist at 120 MHz, clk_ro at
90 MHz and clk_ahb at 50 MHz, with 2.2's function, register map, ports, pins, pin order and outline and ID
version 0x05 (Magelang-SCR specification, Release 3.0). Each HIST macro's clock leads its read capture
registers, and the tracker lane's leaky update is reordered for the shorter period.

One clean clone of the commit, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``, which
builds 2.2's final layout from its commit for the frozen check, builds 3.0 from RTL to GDS with its views,
equivalence and own checks, signs it off and measures the spares' power, and then ``make sdc-check model-check
lef-compare`` (runs/release_3_0.rst, run R32, 17 minutes in all). The sign-off run applied the release bars
and ended::

  SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults

2.2's final DEF came out as released (13d30b7a...), and 3.0's final DEF has the SHA-256 of S30b, the working
build that recorded the sign-off figures (c37b3c70...). R30 and R31, the same build of 3fba3fc and of 5df88ba
before the review bench gained its PROF write-back check, gave the same verdict and the same views. Every view
below comes from R32.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 54,496,220
     - 1431f5781366bf677b26e23db6971e02a3b09adac7bf7a0f885da3e3257a0c9f
   * - LEF (outline and pins equal to 2.2's)
     - views/magelang_scr.lef
     - 347,852
     - 0e14d6c849d6353f7efa35891ef3914036ccfa1814bacefc6eba65e89cd9db2d
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,210,628
     - 6e692944504ab91e9862dba1657eb22c1a122b1d496938c1f1a270fe561c7061
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,211,961
     - 9a5a44c7d1f73eb856c5d1b57b4806df0a2c7ee4016cfd2d1740f6e9d10b8bbc
   * - netlist
     - views/magelang_scr.v
     - 8,358,564
     - f8148bf72f839cc4f5752a31308f29bc24f22821dae2f40841912cd646890697
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 58,749,542
     - 2cee0da4cfd974abc19871417447f0989ae8b7cabb13821c46cdaa61f521a07c
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 58,749,542
     - 2cee0da4cfd974abc19871417447f0989ae8b7cabb13821c46cdaa61f521a07c
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 434,077
     - 9c5b654473d2a0fc89ba35b47702124ed9ec360e045052305dfdb0f4b062b06c
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 437,313
     - 437a6f152f8fe7e7c9d5c6f792420c3fd05b245cff64e9d35539f83edd551a26
   * - final DEF
     - final.def
     - 53,067,135
     - c37b3c709e72bbe94f4bb63cf0fa78c6c414aff238f298062be94a6617dcf653

The GDS differs by checksum from build to build of the same layout, since the merge writes the date into its
headers, so the DEF is the layout's fingerprint. The views checks on them::

  SDC func  slow setup +0.105 ns  hold +0.209 ns  router +0.104 / +0.209 ns
  SDC func  fast setup +2.903 ns  hold +0.073 ns  router +2.903 / +0.073 ns
  SDC CHECK PASSED
  MODEL CHECK PASSED
  LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (R7)
     - 3.0 (R32)
     - Source
   * - clk_hist, clk_ro, clk_ahb
     - 9.708, 13.333, 20 ns
     - 8.333, 11.111, 20 ns
     - sign-off goals
   * - worst setup slack (HIST read, slow)
     - +1.089 ns
     - +0.121 ns
     - sign-off slack
   * - worst hold slack (func, fast)
     - +0.049 ns
     - +0.047 ns
     - sign-off slack
   * - throughput on the workload
     - 1,609,418 shots/s
     - 1,875,200 shots/s
     - sign-off bench
   * - power on the workload (typical corner)
     - 70.03 mW
     - 81.92 mW
     - sign-off power
   * - spares' power
     - 0.062 mW
     - 0.067 mW
     - make spare-power
   * - HIST macro clock lead (slow)
     - -0.277 to -0.091 ns
     - 0.149 to 0.151 ns
     - make clock-check
   * - clk_hist skew and insertion (slow)
     - 0.228, 2.146 ns
     - 0.477, 2.201 ns
     - make clock-check
   * - events' reset margin, worst (slow, fast)
     - +0.179, +0.074 ns
     - +0.174, +0.072 ns
     - make clock-check
   * - synthesized cells
     - 20,223
     - 20,850
     - sign-off size
   * - frozen items (ports, pins, pin order, outline)
     - 4 of 4 against 2.1's
     - 4 of 4 against 2.2's
     - sign-off frozen

Changes since 2.2:

- Clocks: the 120 MHz grade, with the locked uncertainties and port budgets of 2.2 as floors.
- Registers: ID 0x534305WW; every other register and rule as 2.2.
- RTL: the tracker lane's leaky update reordered, cycle for cycle the same and proved equal to 2.2's lane.
- Layout: a new implementation on 2.2's floorplan, pins and outline, so a full mask set. Each HIST macro's gate
  taps the clk_hist tree higher for its lead, the PROF read data buffers are sized, and 73 spare clusters are
  placed by 2.2's rules.
- Timing model: the grade's periods and every arc can move (Magelang-SCR integration notes, Release 3.0).

Release 2.2
-----------

Release 2.2 of Magelang-SCR is commit c5e5559. It carries 2.1's function (the SHOT_OVERRUN interrupt) in the
base layers as a new implementation from RTL, with ID version 0x04 and the same ports, pins, pin order and
outline as 2.1 (Magelang-SCR specification, Release 2.2). Every interrupt event is ANDed with the reset copy
that clears its flops, and the spare flops hang on gated spare branches.

One clean clone of the commit, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``, which
builds 2.1's final layout from its commit for the frozen check, builds 2.2 from RTL to GDS with its views,
equivalence and own checks, signs it off and measures the spares' power, and then ``make sdc-check model-check
lef-compare`` (runs/release_2_2.rst, run R7, 20 minutes in all). The sign-off run applied the release
bars and ended::

  SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults

2.1's final DEF came out as released (6d6fb2fc...), and 2.2's final DEF has the SHA-256 of the working build
that recorded the sign-off figures (S22b, 13d30b7a...). Every view below comes from R7.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 53,459,526
     - d7efda3afff308613b2586bf01da80a6a7705f99a3a3a5960378164f41811167
   * - LEF (outline and pins equal to 2.1's)
     - views/magelang_scr.lef
     - 346,917
     - 1d40cbb3461ba52ba8dfb872eeaab8d97cad91a47d0a376eaf3bfcce5c495c91
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,207,702
     - 142c86de943b250259b14e3cbb189ce0b58b4893256b5c1e61ec50759c003d6f
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,212,632
     - d5eaa9d9c658748e0a63d01f2eba19f8f8ecc0115d3f9f2b2d7a383e2a4d30e2
   * - netlist
     - views/magelang_scr.v
     - 8,295,305
     - cca440931303b6744a5c1beb2ab1a7133302bfc5e11e6b159324565cd24cc58a
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 56,301,277
     - 9a232f48e8270a166949de4f2e9dd34d98fba0b8d597d5e0f634ece56b114d51
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 56,301,277
     - 9a232f48e8270a166949de4f2e9dd34d98fba0b8d597d5e0f634ece56b114d51
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 451,919
     - d49c9e5ef4ff3b3308489e0e6ab2fe4c77e746ea3aaad32fd03b600d4ef0180e
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 455,623
     - 77e64e5a20a614ca7fde49bda0aea4f1fe048d54fec6d17798752cafefe29d1a
   * - final DEF
     - final.def
     - 52,214,600
     - 13d30b7ab2ba7a561d494ef31e19bba185883ee6b46f90fbce61fcbe93f35665

The GDS differs by checksum from build to build of the same layout, since the merge writes the date into the
library's and each cell's header. Without those dates, R7's GDS and S22b's build are equal record for record,
so the DEF is the layout's fingerprint. The views checks on them::

  SDC func  slow setup +1.100 ns  hold +0.198 ns  router +1.099 / +0.198 ns
  SDC func  fast setup +4.305 ns  hold +0.080 ns  router +4.305 / +0.080 ns
  SDC CHECK PASSED
  MODEL CHECK PASSED
  LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

Changes since 2.1:

- Registers: ID 0x534304WW; every other register and rule as 2.1.
- Function: each interrupt event closed by its domain reset as that reset asserts (zero-delay function
  unchanged); the overrun crossing constrained under the netlist's names.
- Layout: a new implementation on 2.1's floorplan, pins and outline, so a full mask set; 77 spare clusters placed
  afresh, 12 clk_ahb spare flops within 150 um of the register unit, every spare flop on one of seven gated
  branches (spares 0.062 mW against 2.1's 1.09 to 1.22 mW).
- Figures: power 70.03 mW, setup +1.089 ns, hold +0.049 ns (S22b and R7).
- Timing model: every arc can move, as from 1.1 to 2.0 (Magelang-SCR integration notes, Release 2.2).

Release 2.1
-----------

Release 2.1 of Magelang-SCR is commit 1bdf80a. It adds the SHOT_OVERRUN interrupt (IRQ_STATUS and IRQ_ENABLE
bit 4, in ctl_irq) and reports version 0x03 in ID, made in metal alone on 2.0's final layout from its spare
cells (Magelang-SCR specification, Release 2.1). The sources of 2.0 are unchanged in that commit: the RTL,
model, testbench and run list of 2.1 are the patches of eco/ applied to a copy under build/.

One clean clone of the commit, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``, which
builds and signs off 2.0 and then runs the ECO stage and signs off 2.1, and then ``make sdc-check model-check
lef-compare eco-sdc-check eco-model-check eco-lef-compare`` (runs/release_2_1.rst, run R5, 41 minutes in all).
Both sign-off runs applied the release bars and ended::

  SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS magelang_scr_eco2: 31 passed; not applicable: rebuilt, levels, faults

The own checks of both layouts passed in the same build. 2.0's final DEF in R5 has the SHA-256 of release 2.0
(79fc98ed...), and the 2.1 final DEF that of the build that recorded its sign-off figures (6d6fb2fc...). Every
view below comes from R5's ECO layout.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr_eco2
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 54,272,596
     - e39d21e058ca5674e15fcf8e7340371bd93e18a8e84b7b0df4b076bf3ba9e9c9
   * - LEF (equal to 2.0's)
     - views/magelang_scr.lef
     - 349,232
     - 506f79de66c18ab8b4b2792f938257cfee47fd7f5e314d5399def383e8f7922a
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,210,359
     - 5aa675a3bd5f0991a37c4fdd036ac10c55f00542d09cdf9529fafa6c8f228f96
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,210,322
     - 8cfeeb046754556b74de19a6af89a3835a1975f5e44f2b69724f16cf2c67c3d6
   * - netlist
     - views/magelang_scr.v
     - 8,266,515
     - 91c003501694ef9bbb4ceec9fd378c0004a7e5e4cba5669e63c701b0e6d799f8
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 58,517,321
     - 20463df4beff8cbe2ee52d953967dfa43d0ac5b0ebca4c27a643b96cca83e658
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 58,517,321
     - 20463df4beff8cbe2ee52d953967dfa43d0ac5b0ebca4c27a643b96cca83e658
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 450,237
     - 1ff86be0e66e872a4c052b9c592f8f7f9ef7bdb69a7a2b7a5bcddbf4e57c1243
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 453,897
     - 3b44deffb9eb0c7752ad65aaa5d9c70ef5b680bdcbbca857a494bfd7c47af8b3
   * - final DEF
     - final.def
     - 52,779,870
     - 6d6fb2fc33f32c9dddc95ea3ad35c27db41950d4bdf4663017de6d6a86b5d0ba

The views checks on them::

  SDC func  slow setup +1.161 ns  hold +0.203 ns  router +1.161 / +0.203 ns
  SDC func  fast setup +4.267 ns  hold +0.080 ns  router +4.267 / +0.080 ns
  SDC CHECK PASSED
  MODEL CHECK PASSED      (largest difference 4.7 ps against the 5 ps limit)
  LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

Masks changed against 2.0: Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3 (``make eco-gds-diff``). Every
base layer, Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged.

Changes since 2.0:

- Registers: IRQ_STATUS[4] SHOT_OVERRUN (write 1 to clear), IRQ_ENABLE[4], bit 4 in ctl_irq; ID 0x534303WW.
- Layout: 21 spare cells rewired and 3 cells with one input moved (ctl_irq's D, the output buffers of
  ahb_hrdata[4] and [8]); 54 nets rerouted on Metal1 to Metal4; no cell added, removed, moved or resized.
- Timing model: the AHB read data moves, ahb_hrdata[4] by up to 0.96 ns (Magelang-SCR integration notes,
  Release 2.1); power, slack and the boundary are 2.0's.

Release 2.0
-----------

Release 2.0 of Magelang-SCR is commit 832fcb2. It is a new implementation of 1.1's function for lower power:
70.50 mW on the sign-off workload against 90.78 mW for 1.1, with the same registers, ID (version 0x02), ports,
pins, pin order and outline, and spare cells in the base for metal-only fixes.

One clean clone of the commit, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``, which
builds the flow, the views, release 1.0's final layout for the frozen check, the equivalence run and the own
checks, and signs off, and then ``make sdc-check model-check lef-compare`` (runs/release_2_0.rst, run R4).
The sign-off run applied the release bars, the power goal of 81.7 mW among them, and ended::

  SIGNOFF PASS magelang_scr: 31 passed; not applicable: rebuilt, levels, faults

The own checks and the views checks passed in the same build. Its final DEF has the SHA-256 of run R4a
(79fc98ed...), which wrote the sign-off record. Every view below comes from R4.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 54,254,626
     - 1b2aef1b9d13334da88980d7789201b5de09ce31df9d58b4fe1b883179a9c6e0
   * - LEF
     - views/magelang_scr.lef
     - 349,232
     - 506f79de66c18ab8b4b2792f938257cfee47fd7f5e314d5399def383e8f7922a
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,210,538
     - afed931db0b8d00af0998862fbfe7e0daa5a3287b14a42a0302177b7254bc9c7
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,209,429
     - 82218ceaff22883c01689f8b7afca0b9d9b5afe22ed5376e9e3d2db0c666f940
   * - netlist
     - views/magelang_scr.v
     - 8,265,909
     - 5216542227ff5b1ff975923947a7f52439361b02c89accda4be6be34d387530d
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 58,458,548
     - 0eebafe750d8c3ece3927140326466168457e96831bddcb908cf9c118ee07764
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 58,458,548
     - 0eebafe750d8c3ece3927140326466168457e96831bddcb908cf9c118ee07764
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 450,013
     - f02d88290dd928f8952e76648bcc635c0a170d67ad7d16a3f86567eca72da43d
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 453,673
     - 7220f396b972a8b7cb699f59660ab80f02733a3431dce437f56a57072b7dc8af
   * - final DEF
     - final.def
     - 52,764,728
     - 79fc98ed5978d138c687747dad2c4b5892c7338ed7a91c9e951d60a03f19b8b6

The views checks on them::

  SDC func  slow setup +1.161 ns  hold +0.203 ns  router +1.161 / +0.203 ns
  SDC func  fast setup +4.267 ns  hold +0.080 ns  router +4.267 / +0.080 ns
  SDC CHECK PASSED
  MODEL CHECK PASSED      (largest difference 4.7 ps against the 5 ps limit)
  LEF COMPARE PASSED: outline 2364.0 x 1697.22 um, 636 pins, 766 shapes equal

Changes since 1.1:

- Power: 70.50 mW on the workload (macros 31.03, clock network 8.59, registers 27.06, combinational 3.82 mW),
  against 90.78 mW, from the six RTL measures of Magelang-SCR specification, Release 2.0 power measures, and
  clock gates placed by their registers with leaves filled to eight.
- Registers, ID, ports, pins, pin order and outline: unchanged. The timing model moves on every port, within
  the budgets of the specification (Magelang-SCR integration notes, Release 2.0).
- Spare cells: 73 clusters of 12 cells, every cell within 136 um of a spare of each function; 146 spare flops on
  the scan chains, which now hold 1,209 to 1,210 flops (chains 0 to 5), 139 (chain 6) and 162 (chain 7).
- Layout: a new placement, tree and routing; 31,097 placed cells against 32,737.

Release 1.1
-----------

Release 1.1 of Magelang-SCR is commit 84193de. It adds the stop-acknowledge interrupts (IRQ_STATUS bits 2 and
3, IRQ_ENABLE bits 3:0) and reports version 0x02 in ID, made as a functional ECO on the 1.0 final layout
(runs/eco_e1.rst). The sources of 1.0 are unchanged in that commit: the RTL, model, testbench and design
description of 1.1 are the patches of eco/ applied to a copy under build/.

One clean checkout of the commit, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``, which
builds and signs off 1.0 and then runs the ECO stage and signs off 1.1, and then ``make sdc-check model-check
eco-sdc-check eco-model-check`` (runs/release_1_1.rst, run R3, 33 minutes in all). Both sign-off runs applied
the release bars and ended::

  SIGNOFF PASS magelang_scr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS magelang_scr_eco1: 31 passed; not applicable: rebuilt, levels, faults

The own checks of both layouts passed in the same build. 1.0's final DEF in R3 has the SHA-256 of release 1.0
(e91fe9e2...), and the 1.1 final DEF that of run E1 (dce8c1f1...). Every view below comes from R3's ECO layout.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/magelang_scr_eco1
     - Bytes
     - SHA-256
   * - GDS
     - final.gds
     - 54,577,224
     - bbf844f1b7fe14da2eacc6199a7e9b44b026f5ea5873630e932d01378a187e84
   * - LEF
     - views/magelang_scr.lef
     - 358,193
     - b116cbcd59f912520bd1359201ceb5e9bf89ddd2d385846c45eb9ec549d89191
   * - Liberty, slow (1.08 V, 125 C)
     - views/magelang_scr_slow.lib
     - 2,199,503
     - 1fc957e9a0c3ac485a83745768a4ac542a44151d1770ffbb47fff5ef8271f0ad
   * - Liberty, fast (1.32 V, -40 C)
     - views/magelang_scr_fast.lib
     - 2,212,128
     - d7bd4a0f65077eb80df66dd2c61bc1cab857ee8652044d55f4bb6ce1e91e5f96
   * - netlist
     - views/magelang_scr.v
     - 8,495,630
     - e558334d1d5d71814ac62d0529029258d4c4756d0660d295c2d463a7c3aca1d9
   * - SPEF, slow
     - views/magelang_scr.slow.spef
     - 59,236,276
     - da3237fb6f848e9a7b645746d9f96e7dbfad2899d744dd0571927d4f3a4f9922
   * - SPEF, fast
     - views/magelang_scr.fast.spef
     - 59,236,276
     - da3237fb6f848e9a7b645746d9f96e7dbfad2899d744dd0571927d4f3a4f9922
   * - SDC, func
     - views/magelang_scr.func.sdc
     - 434,927
     - 27e013d861161bdff6b980f390877671a89ab02fee9119c7760314ee9081ceaf
   * - SDC, shift
     - views/magelang_scr.shift.sdc
     - 438,411
     - 4af90a3c16bad69fe28cdafef0d35565c42acd20bf3ed6f19c7957234f7ae836

Changes since 1.0:

- Registers: IRQ_STATUS bits 2 (HIST_STOPPED) and 3 (RO_STOPPED), IRQ_ENABLE bits 3:2, ID version 0x02
  (Magelang-SCR interface, Registers and Where requests meet).
- Layout: 70 cells added (six flops, 58 cells of the new cones, one scan enable buffer, five repair buffers), 14
  cells of the old cones removed, no 1.0 cell moved, 169 nets rerouted. Pins, outline and clock tree are 1.0's,
  with six new clk_ahb sinks, and chain 7 holds 152 flops.
- Views: the timing model changed on the AHB port only (Magelang-SCR integration notes, Release 1.1). Setup and
  hold slack, drop and power are those of 1.0 within 0.02 mW.

Release 1.0 stays buildable from the same commit: ``make finish views`` and ``signoff run
signoff/magelang_scr.toml`` build and sign off it alone, and its views lie under build/magelang_scr. The kit's
extra DRC rules ran on the 1.1 layout too (``make eco-drc-extra``, run X4, 862 rules, no marker). The known
limits of 1.0 below hold for 1.1 as well. In addition, the mutant draw touches none of the new interrupt logic,
for which broken copies of the register unit stand in, and the stricter antenna deck was not run.

Release 1.0
-----------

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
