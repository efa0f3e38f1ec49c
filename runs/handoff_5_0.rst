Hand-off views of release 5.0
=============================

The views of 5.0 come from S50b, the sign-off run of commit 6b0f2fa with ``--record`` (SIGNOFF PASS, 30
checks, final DEF 27bc4aa8...). We ran the views checks on a copy of S50b's build folder in a worktree of
6b0f2fa, with make told to take the views as built (``-o build/magelang_scr/views/magelang_scr.lef``), so that
no layout stage ran (run V50). For the comparison we ran release 4.0's own scripts on release 4.0's views: a
copy of d51c219 from ``git archive``, with the build folder of ``make release-layout`` as its build folder (run
V40). That folder's final DEF (87b0c65f...) and every view file have the SHA-256 that the release note gives
for R40. Both runs read their periods from their own func constraints, 8.0, 11.111 and 20 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Checks
     - Result
   * - V50
     - S50b (6b0f2fa)
     - ``make sdc-check model-check lef-compare lef-compare-broken``
     - SDC check passes, model check fails on one row (5.1 ps against 5 ps) before the check's fix and passes
       after it, abstract comparison passes and its broken copy fails
   * - V40
     - R40 (d51c219)
     - ``make sdc-check model-check``
     - both pass

SDC check
---------

Each mode's hand-off SDC was read in a plain OpenSTA session with the views alone, at both corners, and its
worst slack compared with the router's on the same layout. V50 passed with no warning::

  SDC func  slow setup +0.420 ns  hold +0.207 ns  router +0.420 / +0.207 ns
  SDC func  fast setup +2.653 ns  hold +0.074 ns  router +2.653 / +0.074 ns
  SDC shift slow setup +2.599 ns  hold +0.296 ns  router +2.599 / +0.295 ns
  SDC shift fast setup +5.958 ns  hold +0.082 ns  router +5.958 / +0.081 ns
  SDC CHECK PASSED

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 4.0 (V40)
     - Setup, 5.0 (V50)
     - Hold, 4.0 (V40)
     - Hold, 5.0 (V50)
   * - func, slow
     - +0.425 ns
     - +0.420 ns
     - +0.172 ns
     - +0.207 ns
   * - func, fast
     - +2.593 ns
     - +2.653 ns
     - +0.081 ns
     - +0.074 ns
   * - shift, slow
     - +2.307 ns
     - +2.599 ns
     - +0.265 ns
     - +0.296 ns
   * - shift, fast
     - +5.851 ns
     - +5.958 ns
     - +0.081 ns
     - +0.082 ns

These are the views' figures, with one SPEF for both corners (the slow and fast files are the same), and not
sign-off's.

Timing model
------------

``make model-check`` places four copies of the model in tests/cases/four_stripes.v and compares each port
group's worst setup and hold slack with the flat block's, per capturing clock and corner. A row fails over
5 ps. 4.0 did not record these figures, so V40 gives them now from 4.0's own script and views. The table gives
the largest difference of each group over its four compared rows (model less flat, so a positive figure means
the model reads more slack):

.. list-table::
   :header-rows: 1

   * - Group (ports)
     - Clock
     - 4.0 (V40)
     - 5.0 (V50)
   * - ``fe_in`` (``fe_`` inputs)
     - clk_hist
     - +3.4 ps, slow hold
     - +3.2 ps, slow setup
   * - ``ro_tready``
     - clk_ro
     - +4.8 ps, slow hold
     - +3.8 ps, slow hold
   * - ``ro_out`` (``ro_`` outputs)
     - clk_ro
     - -0.8 ps, slow and fast setup
     - -0.4 ps, slow setup
   * - ``ahb_in`` (``ahb_`` inputs)
     - clk_ahb
     - +4.3 ps, slow hold
     - +4.4 ps, slow hold
   * - ``ahb_out`` (``ahb_`` and ``ctl_`` outputs)
     - clk_ahb
     - -0.5 ps, slow setup
     - -0.9 ps, slow setup
   * - ``sync_in`` (ctl_hist_stop_req, ctl_ro_stop_req, rst_hist_n, rst_ro_n)
     - clk_ahb
     - +4.6 ps, slow hold
     - +5.1 ps, slow hold, over the limit

The ``sync_in`` rows into clk_hist and clk_ro are not compared, as before (runs/model_validation.rst). Their hold
differences are -1.6 and -3.7 ps at the slow corner on 4.0 and -3.5 and -4.0 ps on 5.0.

The flat block's slack in the same runs, ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Setup, slow, 4.0
     - Setup, slow, 5.0
     - Hold, fast, 4.0
     - Hold, fast, 5.0
   * - ``fe_in``
     - clk_hist
     - +1.436
     - +1.545
     - +0.103
     - +0.084
   * - ``ro_tready``
     - clk_ro
     - +1.595
     - +1.558
     - +0.162
     - +0.199
   * - ``ro_out``
     - clk_ro
     - +3.825
     - +3.599
     - +0.176
     - +0.179
   * - ``ahb_in``
     - clk_ahb
     - +7.657
     - +7.619
     - +0.111
     - +0.105
   * - ``ahb_out``
     - clk_ahb
     - +7.046
     - +7.094
     - +0.124
     - +0.128
   * - ``sync_in``
     - clk_ahb
     - +8.482
     - +7.748
     - +0.106
     - +0.108

The miss
~~~~~~~~

V50 ended with MODEL CHECK FAILED on one row::

  MODEL sync_in   clk_ahb  slow hold  flat   +0.3511  model   +0.3561  difference    +5.1 ps  OVER

The row is the removal check of rst_hist_n at u_hist_soft_reset.u_clear_sync.u_release.stage1, a clk_ahb
register. Unrounded, the model reads 0.356142 ns and the flat block 0.351083 ns, 5.06 ps apart. On 4.0 the
group's worst row was rst_ro_n's at the same kind of register, 4.6 ps apart.

The difference lies at the clock port and not in the model. The hand-off SDC drives clk_ahb from a buffer, and
in the flat block the port delay counts from the reference register's clock, which shares that buffer with the
capture register. The timer removes no common-path pessimism between a reference pin and a capture clock, so
the buffer's delay is derated early on the launch side (0.95) and late on the capture side (1.05). The model
check gives the model an ideal edge at its clock pins, so the model has no such term. With the clock ports'
driving cells taken out of a copy of the hand-off SDC, the flat block moves to the model (a diagnostic session
outside make):

.. list-table::
   :header-rows: 1

   * - rst_hist_n removal at clk_ahb, slow
     - Launch clock
     - Capture clock
     - Slack
     - Model less flat
   * - flat, clock ports driven as in the hand-off SDC
     - 0.6243 ns
     - 0.6881 ns
     - +0.3511 ns
     - +5.1 ps
   * - flat, clock ports ideal
     - 0.5844 ns
     - 0.6441 ns
     - +0.3553 ns
     - +0.8 ps
   * - model (V50)
     - 0.5844 ns
     - in the arc
     - +0.3561 ns
     - -

The term is a tenth of what the driving cell adds ahead of the tree, 42 ps at the slow corner, so 4.2 ps. Every
input row of both releases leans the same way (the model reads 1.5 to 5.1 ps more at the slow corner and 0.2 to
1.9 ps more at the fast one), which fits it, but only the row above was taken apart. In the chip each copy's clock
pin is driven by the chip's own tree, which the chip's timer derates itself.

The fix
~~~~~~~

The model and the reference latencies were already read from an ideal edge at the clock pins, and only the flat
block kept the driving cells, so the check compared unlike sides. ``scripts/model_check.tcl`` now times the flat
block from the same ideal-edge copy of the hand-off SDC (b944eb0); the bound stays 1 % of the period or 5 ps.
On the views of R50, the clean release build of da8a597 (the same layout as S50b), every compared row then lies
within 1.2 ps, and the copy of the slow model with 20 ps added to ro_tready's hold arc
(``tests/cases/model_arc_edit.tcl``) still fails::

  MODEL ahb_in    clk_ahb  slow setup flat   +7.6236  model   +7.6223  difference    -1.2 ps  ok
  MODEL ro_tready clk_ro   slow setup flat   +1.5616  model   +1.5605  difference    -1.2 ps  ok
  MODEL sync_in   clk_ahb  slow hold  flat   +0.3553  model   +0.3561  difference    +0.8 ps  ok
  MODEL CHECK PASSED

  MODEL ro_tready clk_ro   slow hold  flat   +0.5734  model   +0.5540  difference   -19.4 ps  OVER
  MODEL CHECK FAILED

The per-group figures in the table above are those of the check before the fix, for both releases; the
release build's views checks are in runs/release_5_0.rst.

Reference registers
-------------------

Every port delay of a hand-off SDC names a reference register of its clock, chosen at the mean clock arrival of
that clock's registers, and counts from that register's latency (runs/model_validation.rst). Both modes of each
release name the same three. The latencies are those that the model check reads from an ideal edge at the
clock pins, derated (0.95 early, 1.05 late), in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - 3.0 reference, slow
     - 4.0 reference (V40), slow / fast
     - 5.0 reference (V50), slow / fast
   * - clk_hist
     - u_tracker.lane_leak[11], 1.870 and 2.067
     - u_hist_path.u_header.g_word[23].word[2], 2.0090 and 2.2204 / 0.9271 and 1.0246
     - u_tracker.u_window.g_entry[50].code_q[4], 1.9621 and 2.1686 / 0.8959 and 0.9902
   * - clk_ro
     - u_ro_stream.ro_tdata[4], 1.119 and 1.237
     - u_ro_stream.ro_tvalid, 1.1126 and 1.2297 / 0.4939 and 0.5459
     - u_ro_stream.ro_tdata[24], 1.1323 and 1.2515 / 0.5030 and 0.5560
   * - clk_ahb
     - u_ahb_regs.ro_ack_delay, 0.553 and 0.611
     - u_ahb_regs.trk_ctrl_hold[12], 0.5629 and 0.6222 / 0.2532 and 0.2798
     - u_ahb_regs.frame_shots_hold[12], 0.5844 and 0.6459 / 0.2623 and 0.2899

A diagnostic session outside make timed the flat block at the slow corner with the clock ports driven. In both
releases each reference register lies within 1 ps of its clock's mean register arrival (5.0: clk_hist 1.9940
against a mean of 1.9944 ns early over 7,297 clock pins, clk_ro 1.1634 against 1.1635 ns, clk_ahb 0.6243
against 0.6243 ns). The registers differ from 4.0's, and at the slow corner the early latency of 5.0's clk_hist
reference is 47 ps below 4.0's, clk_ro's 20 ps above and clk_ahb's 22 ps above, so the chip must take the port
delays from 5.0's own hand-off SDC.

Abstract against 4.0's
----------------------

``make lef-compare`` in V50 compared S50b's abstract with 4.0's from the release layout::

  LEF COMPARE north edge: 450 pins in the same order, moved +6.72 to +32.16 um along it
  LEF COMPARE south edge: 70 pins in the same order, moved +15.84 to +31.68 um along it
  LEF COMPARE west edge: 114 pins in the same order, moved +0.00 to +62.16 um along it
  LEF COMPARE PASSED: outline 2364.0 x 1697.22 um to 2451.84 x 1761.48 um, 636 pins with the same names, directions, layers, edges and order

and ``make lef-compare-broken`` failed on its copy with ro_tdata[0] and ro_tdata[10] exchanged, as it must::

  LEF COMPARE FAIL south edge: order differs from ro_tdata[0]
  LEF COMPARE FAILED: 1 differences

The moves by group, from the same two abstracts (pin centre along its edge):

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Count
     - 4.0 (um)
     - 5.0 (um)
     - Move (um)
   * - ``fe_``
     - north
     - 450
     - 182.88 to 859.68
     - 189.60 to 891.84
     - +6.72 to +32.16
   * - ``ro_``
     - south
     - 69
     - 426.24 to 849.60
     - 442.08 to 881.28
     - +15.84 to +31.68
   * - clk_ro
     - south
     - 1
     - 575.04
     - 596.64
     - +21.60
   * - clk_hist
     - west
     - 1
     - 20.16
     - 20.16
     - 0
   * - clk_ahb
     - west
     - 1
     - 666.96
     - 692.16
     - +25.20
   * - ``ahb_``
     - west
     - 87
     - 60.06 to 1,636.32
     - 62.16 to 1,698.48
     - +2.10 to +62.16
   * - ``ctl_``
     - west
     - 5
     - 417.90 to 658.56
     - 433.86 to 683.34
     - +15.96 to +24.78
   * - ``rst_``
     - west
     - 2
     - 603.54 to 610.26
     - 626.22 to 633.36
     - +22.68 to +23.10
   * - ``scan_``
     - west
     - 18
     - 142.38 to 1,636.74
     - 147.84 to 1,698.90
     - +5.46 to +62.16

VDD and VSS keep their layer (TopMetal2), and their straps follow the new outline.

View checksums
--------------

SHA-256 of S50b's final layout and views, as copied from its build folder:

.. list-table::
   :header-rows: 1

   * - View
     - File under the build folder
     - Bytes
     - SHA-256
   * - final DEF
     - final.def
     - 55,384,132
     - 27bc4aa896d74b2e2d5cb81f512eee05d17c598f3b6fdcdcac5c4719055a62a4
   * - GDS
     - final.gds
     - 56,019,840
     - 1e390a797ad7778da95f74eb3420e4ad796f43cb536d19c7b08f2a0ce6540f2c
   * - LEF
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
   * - netlist (equal to final.v)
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

The merge writes the date into the GDS, so a release build of the same layout gives another GDS checksum. The
release note must take its checksums from the release build and compare the final DEF with S50b's.

Not run or not checked
----------------------

- The model check's miss above is not fixed. It needs the check or the hand-off's clock drivers changed, which
  this record leaves open.
- The views were not rebuilt. They are S50b's, and a release build from a clean checkout has not yet run the
  views checks.
- The shift mode still has no timing model, and its SDC is only read by the SDC check.
- Both SPEF files come from one extraction model, so the views' slack is not sign-off's at either corner.
