P1: HIST clear skip
===================

The readout engine wrote zero to every word of the readout bank one edge after reading it. P1 moves the
zero write to stage 2 of the beat descriptors, where rd_data holds the word, and writes only the words that
read nonzero (Magelang-SCR specification, section HIST clear skip). The clear address is carried to stage 2
(20 flops), and port B now writes three edges after the read. The clear after a hist reset still writes
every word. Only scr_hist_readout changes.

Estimate
--------

Written before the change. Each HIST macro is in the readout bank for half of the frames, and its readout
writes 1,024 zero words in a frame of 1,536 cycles, so the clear keeps B_MEN high for about a third of the
time (0.33 of the 0.56 that the B0 activity gives). The timer charges 58.4 pJ more for a macro edge with
B_MEN high than with it low, at the 80.5 MHz of rising edges that the gated macro clock sees, so the clear
costs about 58.4 pJ x 0.33 x 80.5 MHz = 1.57 mW a macro, 6.3 mW for the four. In the workload a column counts
mostly in the three or four bins after its line's bin, with a few background counts, so we expected about 5
of a column's 32 words to be nonzero at readout and 85% of the clear writes to be skipped: 5.3 mW less, and
0.1 mW more for the new flops.

Runs
----

Both builds are full flows (``make finish THREADS=4``) of a clean export of the commit, so that work in
progress elsewhere in the tree stays out of them. B0 is the specification commit 91cf391 (1.1's RTL), P1 the
same tree with this change. Power is sign-off's power check (``--only power``, typical corner, workload
activity) on each final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Build folder
     - Power run folder
     - power_mw
   * - B0
     - build/h1_b0
     - build/h1_b0_so
     - 90.586
   * - P1
     - build/h1_p1
     - build/h1_p1_so
     - 84.072

The workload is the same in both (14 frames, 336 shots, 21,568 columns, shots_per_second 1,609,458). The
activity of HIST macro 0 shows where the gain comes from::

  B0  B_MEN  {4.52481e+07 0.560835}   A_CLK  {1.60917e+08 0.390546}
  P1  B_MEN  {2.86201e+07 0.295448}   A_CLK  {1.40021e+08 0.339831}

B_MEN is high for 0.295 of the time instead of 0.561, so about 80% of the clear writes are skipped. The
macro clock also rises 13% less often, since a cycle that only wrote zero no longer opens the macro gate.
The estimate left out that second effect, which is why the gain exceeds it.

Power by group (``scripts/power_groups.py``), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - B0
     - P1
     - Change
   * - macros
     - 39.15
     - 32.37
     - -6.78
   * - clock network
     - 11.99
     - 12.07
     - +0.08
   * - registers
     - 35.25
     - 35.52
     - +0.27
   * - combinational
     - 4.19
     - 4.11
     - -0.08
   * - total
     - 90.59
     - 84.07
     - -6.51

Power by unit (``scripts/power_units.py`` with the final netlist), the units that moved, mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - B0
     - P1
     - Change
   * - u_hist_path.g_rmw (4 HIST macros)
     - 25.13 (macros 18.79)
     - 18.31 (macros 12.00)
     - -6.82
   * - u_hist_path.u_readout
     - 1.40
     - 1.48
     - +0.08
   * - every other unit
     - 64.05
     - 64.28
     - +0.23

The rest moves by placement and tree noise between two builds (the clock network of the other units, and
register power spread over the tracker and shifter by 0.1 mW or less each).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench`` (build/h1_chk)
     - pass, 16 of 16 bench runs, shots_per_second 1.6095e+06
   * - ``make equiv BUILD=build/h1_p1``
     - EQUIVALENT, synthesized netlist against the RTL
   * - ``make reset-x BUILD=build/h1_p1``
     - RESET X PASS on the RTL and on the final netlist (254 samples each)
   * - flow, ``make finish BUILD=build/h1_p1``
     - routed and finished, 32,801 cells (B0 32,797), ECO with no slew, capacitance or fanout violation
   * - ``signoff run -D build=build/h1_p1 --only power``
     - pass, 84.072 mW
   * - ``signoff run -D build=build/h1_p1 --only coverage,gatesim`` (build/h1_p1_so2)
     - pass. Lines and branches 100%. Every bench run passes on the synthesized and final netlists (22 of 22
       items).

The change adds no branch. The skip is invisible at the ports while the skipped word is zero, so the bench
can only fail on a skip that was needed, when the next frame of that bank counts on a word that was left
nonzero. Not run on P1: timing sign-off (slack, clocks, electrical) beyond the flow's own ECO timing (setup +1.166
ns, hold +0.082 ns), mutants, and a check that every skipped write would have written the value that its
word holds.
