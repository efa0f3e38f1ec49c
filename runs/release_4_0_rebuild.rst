Rebuild of release 4.0 with its own limits (R40r)
=================================================

Release 5.0 raises the locked die-area ceiling from 4,012,229 to 4,330,000 um2. Release 4.0's commit d51c219
keeps the limits file that it was signed off against, with the old ceiling, so beside the 5.0 lock its sign-off
fails the lock check on that file alone (R50-1 in the design review). Releases 2.2 and 3.0 hold the same
limits file. An earlier release is therefore rebuilt and signed off with its own limits file and with no later
lock beside its checkout. R40r does this once for 4.0.

Run
---

R40r is a fresh clone of d51c219 in a folder of its own, with no lock folder beside it and an empty build
folder, 8 threads. It ran ``make signoff SIGNOFF_ARGS=--release``: 4.0 from RTL to GDS with its views and
equivalence, 3.0's final layout from ecfc907 for the frozen check, the own checks, sign-off with the release
bars and the spares' power.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lock beside the checkout
     - Result
     - Time
   * - R40
     - d51c219
     - the lock of 4.0's time
     - SIGNOFF PASS, 31 checks; own checks, spare power and the views checks pass
     - 20 min, then 2 min
   * - R40r
     - d51c219
     - none
     - SIGNOFF PASS, 30 checks, lock not applicable; own checks and spare power pass
     - 23 min

From R40r::

  build/release_3_0/build/magelang_scr/final.def: OK
  Verdict: EQUIVALENT (exit 0) ...        (synthesized netlist)
  RESET X PASS: 254 samples and 12 register reads, every control output and read known   (RTL and final netlist)
  utilization at the floorplan 57.04 % (2238852 um2 of instances over 3924854 um2)
  FLOORPLAN CHECK PASSED
  CLOCK func slow clk_hist: 7289 sinks (24 macro clock pins: 16 HIST, 8 PROF), insertion 2.420 ns ..., skew 0.582 ns ... ok
  LEAD func slow u_hist_path.g_rmw[0] hi: capture early 1.989 ns, macro late 1.838 ns, lead 0.151 ns ok
  CLOCK CHECK PASSED
  SPARE INVENTORY PASSED
  SCAN SHIFT PASS
  N/A   lock         (no lock beside the checkout, so nothing was compared)
  PASS  frozen       4 of 4 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       16 of 16 items passed
  figures: bench_shots_per_second=1.953e+06 synth_cells=21220 die_area_um2=4.0122e+06 power_mw=75.683 setup_slack_ns=0.47292 hold_slack_ns=0.039727
  SIGNOFF PASS magelang_scr: 30 passed; not applicable: lock, rebuilt, levels, faults
  SPARE POWER PASSED: 0.062 mW, within the limit of 0.400 mW

Lines with ``...`` and the figures line are cut, and the lock line is reworded. The other lines are as
printed. Every check that R40 passed, other than the lock, passed again. The
final DEF has the SHA-256 of S40b and R40, and 3.0's final layout came out as released:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of the final DEF
   * - 4.0 (R40r, as S40b and R40)
     - 87b0c65f5ff6ddd96332d39ea1550b5441a45899d14e9db84920b3b846af55e8
   * - 3.0 (built from ecfc907 for the frozen check)
     - c37b3c709e72bbe94f4bb63cf0fa78c6c414aff238f298062be94a6617dcf653

The same commit beside the 5.0 lock
-----------------------------------

To see the failure that R50-1 describes, we ran the lock check alone on another copy of d51c219 with a copy of
the 5.0 lock beside it (``signoff run signoff/magelang_scr.toml --only lock --out build/lock``)::

  FAIL  lock         1 of 2 items passed, 0 s
          fail files: 1 of 8 locked files are missing or changed: signoff/magelang_scr.limits.toml
  SIGNOFF FAIL magelang_scr (not signed off): 0 passed; failed: lock; not run: design, bench, ...

The limits files differ only in the die-area ceiling (4,012,229 against 4,330,000 um2) and its comment.

How earlier releases are signed off
-----------------------------------

Each release commit keeps the limits file that it was signed off against. An earlier release is rebuilt from
its release commit in a clone of its own with an empty build folder and no lock folder beside it, by ``make
signoff`` there (with ``SIGNOFF_ARGS=--release`` for the release bars). Its sign-off then reads its own limits
file, and the lock check reports that nothing was compared. A clone placed beside the present lock would fail
the lock check for every earlier release. The limits files of c5e5559 (2.2), ecfc907 (3.0) and d51c219 (4.0)
are the same file with the old ceiling, and 1.0 to 2.1 (8aac207, 84193de, 832fcb2, 1bdf80a) differ from
the lock in three testbench files. We compared these files by their contents and ran the lock check on 4.0
alone.

Not run
-------

- ``make sdc-check model-check lef-compare``, which R40 ran after its sign-off.
- ``make checks-broken`` on R40r's layout. It equals S40b's, on which they were run for 4.0.
- Rebuilds of 1.0 to 3.0 in the same way.
