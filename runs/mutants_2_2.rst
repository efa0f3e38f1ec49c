Mutant draws on the release 2.2 RTL
===================================

Release 2.2 closes every interrupt event with the reset copy that clears its two flops
(rtl/scr_event_gate.sv, instances ``u_ahb_regs.u_<event>_gate``, ``event_out = event_in & rst_n``). At zero
delay the AND changes no function, because the reset that it takes also holds both of the event's flops at
0. A mutant that removes the term (rst_n stuck at 1) should therefore be replaced by the mutant check's own
proof as changing no output, and every other mutant of the gate should fail a bench run. We ran the mutant
check on the default draw and on six more seeds to find a draw that reaches the new reset term, and to see
how the bench holds up on draws that release 2.1 never had.

How it was run
--------------

The default draw is the mutants check of the full sign-off run S22b (build/so22_b). The other draws ran one
at a time, each with four jobs::

  signoff run signoff/magelang_scr.toml --only mutants --seed N -j 4 --out build/h5m/seedN

for N = 2 to 7. The RTL, testbench, model, review bench, design.json and the sign-off configuration were
those of 766322b in every run, and their checksums equal the inputs listed in S22b's report, so all seven
draws judge the same sources. Commits landed elsewhere during the runs, but none touched these files.

Results
-------

Each draw picks 30 mutants over all modules and 20 more in control logic. A mutant that the check sets aside
by rule (RAM pins while idle, scan mode) or proves equivalent is redrawn, so the counts are always out of 30
and 20. The bars are 26 of 30 and 14 of 20. In every draw the design's own bench alone caught as many as
both benches together, which is the figure that binds at a release.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Set aside, proved equivalent
     - Survivors
     - Check time
   * - S22b, default seed
     - 29 of 30
     - 20 of 20
     - 3, 1
     - 6
     - (in the full run)
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 1, 3
     - 11
     - 179 s
   * - seed 3
     - 26 of 30
     - 18 of 20
     - 4, 2
     - 4, 9, 31, 32, 98, 108
     - 381 s
   * - seed 4
     - 29 of 30
     - 19 of 20
     - 1, 3
     - 5, 110
     - 251 s
   * - seed 5
     - 30 of 30
     - 19 of 20
     - 4, 2
     - 96
     - 227 s
   * - seed 6
     - 29 of 30
     - 19 of 20
     - 1, 4
     - 32, 92
     - 226 s
   * - seed 7
     - 28 of 30
     - 17 of 20
     - 0, 2
     - 26, 28, 100, 101, 105
     - 276 s

The default draw gives release 2.1's figures (29 of 30 and 20 of 20) with the same single survivor, the
window-file entry that is never reset::

  note: survivor 6 (all): rtl/scr_trk_window_file.sv:49: u_tracker.u_window.g_entry[17].code_q is never reset

Every draw passes both bars. Seed 3 meets the first bar with nothing to spare (26 of 30, 86.7% against 85%),
and seed 7 is three short of 20 in control logic.

The event gates
---------------

Every draw put exactly one mutant into scr_event_gate.sv, and the bench caught each of them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Gate
     - Change
     - Verdict
   * - default
     - 23
     - u_ro_stopped_gate
     - event_in stuck at 0
     - caught (stop_irq)
   * - seed 2
     - 23
     - u_frame_sent_gate
     - event_in stuck at 0
     - caught (registers)
   * - seed 3
     - 22
     - u_shot_overrun_gate
     - event_out stuck at 0
     - caught (shot_overrun)
   * - seed 4
     - 23
     - u_hist_stopped_gate
     - event_out stuck at 1
     - caught (shortshots)
   * - seed 5
     - 24
     - u_frame_extended_gate
     - rst_n inverted in ``event_in & rst_n``
     - caught (registers)
   * - seed 6
     - 14
     - u_ro_stopped_gate
     - event_out inverted
     - caught (registers)
   * - seed 7
     - 23
     - u_frame_sent_gate
     - event_in stuck at 0
     - caught (registers)

Seed 5 is the only draw that reaches the reset term. It inverts the AND's rst_n input alone. The check names
the net by another of its loads (``u_ahb_regs.u_cfg_ack_sync.rst_n``, which is hist_rst_n), and in the mutated
netlist every other load keeps the true value. FRAME_EXTENDED is then never raised, since the term is 0 while
the hist reset is released and the event's flops are cleared while it is asserted, and the registers run
fails.

No draw picked rst_n stuck at 1, the mutant that removes the term. Its expected verdict, replaced as proved,
has therefore not been seen.

IRQ logic of the register unit
------------------------------

Two draws reached the IRQ registers of scr_ahb_regs.sv (lines 188 to 258 and the IRQ reads), and one reached
the RO acknowledge synchronizer that feeds RO_STOPPED. All were caught.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - Verdict
   * - seed 3
     - 20
     - ``u_ahb_regs.u_ro_ack_sync.q`` inverted
     - caught (shortshots)
   * - seed 4
     - 4
     - ``irq_status[4]`` inverted in ``irq_status | irq_events`` (line 253)
     - caught (stop_irq)
   * - seed 6
     - 4
     - ``data_word == ADDR_IRQ_ENABLE`` inverted in the IRQ_ENABLE write (line 255)
     - caught (registers)

The pulse synchronizers that carry FRAME_SENT, FRAME_EXTENDED and SHOT_OVERRUN into the clk_ahb domain took
ten mutants over the seven draws (toggles, stages and last-value flops), and all were caught. The other 16
mutants in scr_ahb_regs.sv (address decode, stop and reset requests, commit, status and read data) were all
caught.

Survivors
---------

Apart from the default draw's survivor 6, the six seeds left 17 survivors. They are listed here as misses and
are not answered in this record. None lies in RTL that release 2.2 changed (the top, scr_ahb_regs,
scr_event_gate, scr_hist_path and scr_ingress). The same lines are in release 2.1's RTL, so 2.2's changes
did not bring them in, and they show only because other seeds were drawn. The last column gives what the
check's own proof reported from a start of zeros. A difference found there means that the mutant changes
what the proof counts as an output, and a better test should catch it. Each survivor's last run is repeated
by ``build/h5m/seedN/mutants/runs/NUMBER.log.cmd``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Place and change
     - The check's proof
   * - seed 2
     - 11 (all)
     - scr_window_shift.sv:95, bit 4 of a padding row's constant inverted in the 48-row shift
     - undecided at 8 frames
   * - seed 3
     - 4 (all)
     - scr_ro_stream.sv:43, slot_free stuck at 1 in ``abort_pending & slot_free`` (load_abort)
     - undecided at 8 frames
   * - seed 3
     - 9 (all)
     - scr_hist_readout.sv:76, ``clear_addr[7]`` inverted
     - differs in frame 1
   * - seed 3
     - 31 (all)
     - scr_hist_rmw.sv:131, ``g_rmw[1].use_older[1]`` stuck at 1
     - undecided at 8 frames
   * - seed 3
     - 32 (all)
     - scr_tracker.sv:318, ``min_sum[10]`` stuck at 0
     - undecided at 8 frames
   * - seed 3
     - 98 (control)
     - scr_tracker.sv:98, ``settle_count != 5'(LAST_STAGE)`` inverted
     - differs in frame 24
   * - seed 3
     - 108 (control)
     - scr_hist_ctrl.sv:84, boundary stuck at 1 in ``new_shot & boundary`` (swap)
     - undecided at 8 frames
   * - seed 4
     - 5 (all)
     - scr_hist_ctrl.sv:211, ``hdr_quiet[4]`` stuck at 0
     - undecided at 8 frames
   * - seed 4
     - 110 (control)
     - scr_clock_ctrl.sv:106, bit 1 of ``count + 1'b1`` stuck at 1 (u_ro_clock)
     - differs in frame 6
   * - seed 5
     - 96 (control)
     - scr_clock_ctrl.sv:105, bit 1 of the count after ``if (!held)`` inverted (u_ro_clock)
     - undecided at 8 frames
   * - seed 6
     - 32 (all)
     - scr_trk_window_file.sv:49, ``g_entry[20].code_q`` never reset
     - undecided at 8 frames
   * - seed 6
     - 92 (control)
     - scr_ro_stream.sv:41, ``ro_tuser[0]`` inverted in ``ro_tvalid & ro_tuser[0]`` (open_after_beat)
     - undecided at 8 frames
   * - seed 7
     - 26 (all)
     - scr_trk_window_file.sv:49, ``g_entry[35].code_q`` never reset
     - undecided at 8 frames
   * - seed 7
     - 28 (all)
     - scr_trk_window_file.sv:80, bit 3 of ``miss_count[c] & {4{wr_sel[c]}}`` stuck at 0 (old_miss)
     - undecided at 8 frames
   * - seed 7
     - 100 (control)
     - scr_reset_sync.sv:21, released stuck at 1 in ``released | scan_mode`` (u_ro_soft_reset.u_clear_sync)
     - differs in frame 4
   * - seed 7
     - 101 (control)
     - scr_ro_fifo.sv:196, write_up stuck at 0 in ``~write_up`` (read_flushed)
     - undecided at 8 frames
   * - seed 7
     - 105 (control)
     - scr_hist_readout.sv:97, ro_start stuck at 0 as the condition of the wait count
     - undecided at 8 frames

Notes on the survivors:

- The four whose proof found a difference (seed 3 mutants 9 and 98, seed 4 mutant 110, seed 7 mutant 100)
  come first for new tests.
- Two are the window-file family of survivor 6 (entries 20 and 35 never reset). ``make formal-window-reset``
  proves entry 17 only, so these need that proof's patch changed for their entry. Seed 7 mutant 28 lies in
  the same file, but it changes the old miss count's logic and is not a lost reset.
- By reading the RTL, not by proof, two of the undecided ones change no port. In seed 2 mutant 11 the changed
  bit is the bin of a padding row whose hit bit is the constant 0, and scr_first_photon.sv:28 drops the bin of
  a row without a hit. In seed 3 mutant 108, shot_hdr is loaded from tag_shot, which needs a zero shots_left
  loaded at the same edge, and frame_open is cleared only by reset, so shot_hdr already implies the boundary
  term that the mutant removes. No test can catch either, and only a proof would answer them.
- We ran the repeat commands of seed 2 mutant 11, seed 3 mutant 98 and seed 7 mutant 100 once more, and each
  ended with exit 0 and BENCH PASS again.

What was not run
----------------

- No seed beyond 7. The reset term's removal (rst_n stuck at 1) was not drawn, so its verdict is open.
- Seeds 2 to 7 were not run on release 2.1's RTL, so the default draw is the only comparison with 2.1.
- No survivor was answered here, by a test or by a proof.

The four survivors that the proof separates
-------------------------------------------

We took the four survivors whose proof found a difference (seed 3 mutants 9 and 98, seed 4 mutant 110, seed 7
mutant 100) and worked out, from the specification, what each one changes at the block's ports. The check's
proof treats the inputs of every macro and of every clock gate cell as outputs, so a difference there need not
reach a port. One mutant now fails a bench run. The other three change only a macro's address order, a clock
gate's enable or the release of a reset by less than one clk_ahb period, and no specified check can see them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - What the mutant changes
     - Verdict now
   * - seed 4
     - 110, ro acknowledge hold count
     - the acknowledge falls after 2 clk_ro cycles, not 4
     - caught (stop_irq)
   * - seed 3
     - 9, HIST clear address bit 7
     - the clear writes the same 1,024 words in another order
     - survives, not observable
   * - seed 3
     - 98, tracker settle count
     - the configuration copies' clock gate never closes
     - survives, not observable
   * - seed 7
     - 100, ro soft reset clear
     - a running ro soft reset is not cut short by both reset pins
     - survives, not observable

Seed 4 mutant 110
~~~~~~~~~~~~~~~~~

Magelang-SCR interface, section Where requests meet, says that an acknowledge whose request fell before it rose
stays high for at least 4 cycles of its own clock, which the clk_ahb copy always sees. With bit 1 of the count's
increment stuck at 1, the ro controller's hold count goes from 0 to 3 in one edge, so the acknowledge falls
after 2 clk_ro cycles (26.7 ns). The stop_irq run drove this case once, and it only waited for the pin to rise
and fall.

The run now counts the clk_ahb edges that sample ctl_ro_stop_ack high, and requires at least floor(4 x clk_ro
period / clk_ahb period) of them. That is 2 at 75/50 MHz and at both trial grades (53.3 ns or 44.4 ns of high
time against 20 ns). A 26.7 ns pulse is sampled twice only when it rises less than 6.7 ns before a clk_ahb edge,
so the case runs six times, each time releasing the held beat at a clk_ro edge one later than the last. At 75/50
MHz the acknowledge then rises at each of the three phases that clk_ro takes against clk_ahb, and at least one
of them gives a single sample::

  BENCH FAIL at 143981.978 ns in stop_irq: ctl_ro_stop_ack sampled high at 1 clk_ahb edges after a request
  that fell early, 2 needed

Before the sign-off runs we built the mutant check's seed 4 bench with the new testbench. Mutant 110 failed
stop_irq at bench seeds 1 to 8 at the default periods, and at seeds 1 to 4 at 120/90/50 and 125/90/50 MHz. The
same netlist with no mutant selected passed every one of those runs. On the RTL, built as make bench-trial
builds it, stop_irq passed at bench seeds 1 and 2 at each grade and at the default periods.

Seed 3 mutant 9
~~~~~~~~~~~~~~~

The mutant inverts bit 7 of clear_addr at the register's output, and both the increment and the done test read
the inverted bit. We stepped the mutated netlist's two expressions from the reset value (a short script, not
kept). The clear writes 0x080, 0x001, 0x082, 0x003 and so on, covers all 1,024 addresses once, and raises
clear_done after 1,024 edges, as the unmutated counter does. Columns are accepted only after clear_done
(scr_ingress.sv:31), so nothing reads either bank while the clear runs. The readout engine and the RMW pipelines
leave the same reset idle and start only from an accepted column. Both banks therefore hold zeros in every word
from the same edge on. clear_addr reaches nothing else, so the proof's difference in frame 1 can only be the
write address at the macro pins (0x080 against 0x000). The specification says the clear writes every word and
reads nothing (section Release 2.0 power measures), and the order is not part of it. No bench check can catch
this mutant.

Seed 3 mutant 98
~~~~~~~~~~~~~~~~

Inverting ``settle_count != 24`` in the count's own update leaves settle_count at 0 after every reset, so the
configuration copies' gate stays open in every cycle. The copies take the active tracker fields at each edge.
Those fields change only with trk_load or a hist reset (section Tracker configuration copies), and the unmutated
design loads them for 24 cycles after either. Once it stops, every copy already equals its field, so loading a
copy and holding it give the same value, and no update, window or header changes. settle_count reaches nothing
but its own update and the gate's enable, so the proof's difference in frame 24 can only be the enable of the
u_config_icg cell. The mutant costs the clock power of 219 flops on every clk_hist edge, which only the power
check of the final layout measures, and the mutants check never runs that. It stays a survivor.

Seed 7 mutant 100
~~~~~~~~~~~~~~~~~

With released stuck at 1, the ro soft reset's pulse is never cleared. The specification clears it only while
ahb_hresetn and rst_ro_n are both low (Magelang-SCR interface, sections Registers and Resets), and the pulse
always ends by itself 4 clk_ahb cycles after it starts. The mutant can therefore differ only when both pins go
low while a ro soft reset runs and both are released before its fourth cycle. Each pin must stay low for at
least 60 ns (3 clk_ahb periods), so the released ro domain is kept in reset by the pulse for less than one
clk_ahb period after rst_ro_n rises. The AHB port is itself in reset then, and its first possible access has its
data phase after the ro reset copy has released in both designs, so RO_IN_RESET and the CTRL bits read alike.
The stream's first frame after the reset is chosen when the hist side sees the flush as the reset asserts, which
the mutant does not move. The specification gives no bound tight enough on when the ro domain releases to show a
shift of less than one clk_ahb period, so no bench check can catch this mutant.

We also ran the four-state reset testbench in the simulator on the mutant check's seed 7 netlist, with mutant
100 selected and with none. Both gave ``RESET X PASS: 254 samples and 12 register reads``. The unknown pulse
flop reaches the ro domain only through asynchronous resets, and an ``if (!rst_n)`` with an unknown rst_n takes
the other branch in simulation. We take that to be why this run cannot see the mutant either.

Reruns with the new testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new check is in testbench commit f2770a2. Each seed's mutants check was run again with four jobs into
build/h6/seedN, and design, bench and coverage on the unmutated RTL into build/h6/fn. Within each draw the run
that catches a mutant first can differ from one run to the next. Apart from that, the only verdict that changed
is mutant 110.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before and now
     - Control, before and now
     - Survivors now
     - Check time
   * - seed 3
     - 26 of 30, 26 of 30
     - 18 of 20, 18 of 20
     - 4, 9, 31, 32, 98, 108
     - 403 s
   * - seed 4
     - 29 of 30, 29 of 30
     - 19 of 20, 20 of 20
     - 5
     - 226 s
   * - seed 7
     - 28 of 30, 28 of 30
     - 17 of 20, 17 of 20
     - 26, 28, 100, 101, 105
     - 304 s

On the unmutated RTL, design (14 of 14), bench (17 of 17) and coverage (100.0 % of lines and branches by the
design's own bench) pass. stop_irq ends at 189 us of simulated time.

Still open:

- Seed 3 mutants 9 and 98 and seed 7 mutant 100 stay listed as survivors. They are equivalent at the ports as
  argued above, by reading and stepping the netlist, not by a proof with the memories and clock gates
  modelled.
- The other 13 survivors of seeds 2 to 7 listed above were not worked on here.
- The review bench was not changed, so review-broken was not run. make bench-trial was not run as a whole.
  Only stop_irq was run at the trial periods, as listed above.

Further draws
-------------

Seeds 2 to 7 never drew the removal of the events' reset term, so we drew more seeds, one at a time with four
jobs, until one did::

  signoff run signoff/magelang_scr.toml --only mutants --seed N -j 4 --out build/h7/seedN

Seed 15 was the first to draw it, so seeds 8 to 15 were run (23:35 to 00:13 UTC). The RTL, model, review bench
and design.json have the same checksums as in seeds 2 to 7. The testbench changed during these runs:

- Seed 8 started at 961bbdc and compiled its bench before the stop_irq change, so it ran the bench of seeds 2 to
  7. Its report still lists the newer checksum of tb/magelang_scr_tb.sv, because the file was edited in the tree
  while the run was going. The compiled bench holds neither the new variable nor the new check.
- Seed 9 started at 95a6361 with the stop_irq change in the tree but not yet committed. Its report's checksum of
  tb/magelang_scr_tb.sv equals that of f2770a2, and its compiled bench holds the new check. tb/scr_tests.svh is
  not among the check's listed inputs, so we cannot show that it matched f2770a2 byte for byte.
- Seeds 10 to 13 ran at f2770a2, seeds 14 and 15 at d247104, which changes only a comment in tb/scr_tests.svh.

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit at start
     - All
     - Control
     - Set aside, proved equivalent
     - Survivors
     - Check time
   * - seed 8
     - 961bbdc
     - 29 of 30
     - 20 of 20
     - 0, 0
     - 29
     - 178 s
   * - seed 9
     - 95a6361
     - 28 of 30
     - 16 of 20
     - 2, 1
     - 21, 31, 90, 98, 102, 109
     - 383 s
   * - seed 10
     - f2770a2
     - 27 of 30
     - 19 of 20
     - 2, 2
     - 9, 10, 13, 104
     - 298 s
   * - seed 11
     - f2770a2
     - 29 of 30
     - 19 of 20
     - 2, 3
     - 10, 98
     - 222 s
   * - seed 12
     - f2770a2
     - 29 of 30
     - 18 of 20
     - 1, 8
     - 0, 94, 98
     - 326 s
   * - seed 13
     - f2770a2
     - 28 of 30
     - 19 of 20
     - 4, 1
     - 4, 26, 108
     - 305 s
   * - seed 14
     - d247104
     - 28 of 30
     - 17 of 20
     - 3, 4
     - 19, 25, 94, 96, 98
     - 329 s
   * - seed 15
     - d247104
     - 28 of 30
     - 18 of 20
     - 1, 2
     - 7, 11, 92, 98
     - 232 s

Every draw passes both bars, and in each the design's own bench alone catches as many as both benches. The
lowest figures are seed 10's 27 of 30 (90%) and seed 9's 16 of 20 (80%) in control logic.

Each draw again put exactly one mutant into scr_event_gate.sv.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Gate
     - Change
     - Verdict
   * - seed 8
     - 23
     - u_frame_extended_gate
     - event_out inverted
     - caught (shot_overrun)
   * - seed 9
     - 5
     - u_frame_sent_gate
     - event_in inverted in ``event_in & rst_n``
     - caught (registers)
   * - seed 10
     - 24
     - u_shot_overrun_gate
     - event_out stuck at 0
     - caught (shot_overrun)
   * - seed 11
     - 24
     - u_ro_stopped_gate
     - event_out stuck at 1
     - caught (registers)
   * - seed 12
     - 18
     - u_hist_stopped_gate
     - event_out inverted
     - caught (stop_irq)
   * - seed 13
     - 20
     - u_shot_overrun_gate
     - event_out inverted
     - caught (stop_irq)
   * - seed 14
     - 24
     - u_ro_stopped_gate
     - event_in inverted in ``event_in & rst_n``
     - caught (registers)
   * - seed 15
     - 23
     - u_frame_extended_gate
     - rst_n stuck at 1 in ``event_in & rst_n``
     - proved equivalent, redrawn

Seed 15 mutant 23 removes the reset term from the FRAME_EXTENDED gate. As in seed 5, the check names the net by
another of its loads (hist_rst_n at ``u_ahb_regs.u_cfg_ack_sync``)::

  23,all,equivalent,,"rtl/scr_event_gate.sv:10: u_ahb_regs.u_cfg_ack_sync.rst_n stuck at 1 in 'event_in & rst_n', in the logic of u_ahb_regs.u_frame_extended_gate.event_out"

The bench did not catch it. Its run log (build/h7/seed15/mutants/runs/23.log) ends with the review bench's
reset_frames run and BENCH PASS. The check proved it equivalent, set it aside and drew another mutant in its
place, so it counts neither as caught nor as a survivor. This is the verdict we expected, because at zero delay
the term changes no output. The proof says nothing about the term's timing, which runs/reset_margin_2_2.rst
covers. Only the FRAME_EXTENDED gate's removal was drawn. The same change in the other four gates was not.

The eight draws left 25 survivors. They are listed here as misses and were not worked on. The last column is the
check's proof from a start of zeros, read from build/h7/seedN/mutants/proofs/proofNUMBER.log.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Place and change
     - The check's proof
   * - seed 8
     - 29 (all)
     - scr_clock_ctrl.sv:105, the case match for ``if (!held)`` stuck at 1 (u_ro_clock.gate_closed)
     - differs in frame 4
   * - seed 9
     - 21 (all)
     - scr_clock_ctrl.sv:105, ``u_hist_clock.state[1]`` inverted in ``if (!held)`` (stop_ack)
     - differs in frame 34
   * - seed 9
     - 31 (all)
     - scr_hist_rmw.sv:184, ``g_rmw[0].done_addr[5]`` stuck at 0
     - undecided at 8 frames
   * - seed 9
     - 90 (control)
     - scr_ro_fifo.sv:196, write_up stuck at 0 in ``~write_up`` (read_flushed)
     - undecided at 8 frames
   * - seed 9
     - 98 (control)
     - scr_ingress.sv:65, ``u_ingress.seen_first`` never reset
     - undecided at 8 frames
   * - seed 9
     - 102 (control)
     - scr_soft_reset.sv:17, domain_rst_n stuck at 1 in ``ahb_hresetn | domain_rst_n`` (u_hist_soft_reset)
     - undecided, conflict limit in frame 0
   * - seed 9
     - 109 (control)
     - scr_hist_ctrl.sv:222, bit 0 of ``hdr_quiet - 5'd1`` stuck at 0
     - undecided at 8 frames
   * - seed 10
     - 9 (all)
     - scr_hist_rmw.sv:162, ``g_rmw[2].b_men`` never reset
     - differs in frame 1
   * - seed 10
     - 10 (all)
     - scr_tracker.sv:110, ``in_search`` never reset
     - undecided at 8 frames
   * - seed 10
     - 13 (all)
     - scr_ro_stream.sv:41, ``ro_tvalid & ro_tlast`` stuck at 0 (open_after_beat)
     - undecided at 8 frames
   * - seed 10
     - 104 (control)
     - scr_soft_reset.sv:17, ahb_hresetn stuck at 1 in ``ahb_hresetn | domain_rst_n`` (u_ro_soft_reset)
     - differs in frame 4
   * - seed 11
     - 10 (all)
     - scr_clock_ctrl.sv:107, ``u_ro_clock.gate_closed`` inverted in ``else if (!stop_seen)``
     - undecided at 8 frames
   * - seed 11
     - 98 (control)
     - scr_tracker.sv:190, ``u_window.clear`` stuck at 0
     - differs in frame 0
   * - seed 12
     - 0 (all)
     - scr_trk_window_file.sv:49, ``g_entry[56].miss_q`` never reset
     - undecided at 8 frames
   * - seed 12
     - 94 (control)
     - scr_hist_rmw.sv:151, ``g_rmw[1].use_write[3]`` inverted as the select of inc_word
     - undecided at 8 frames
   * - seed 12
     - 98 (control)
     - scr_header_buf.sv:62, write stuck at 1 in ``write & (write_col == 6'(w))`` (g_word[39] clock gate)
     - undecided at 8 frames
   * - seed 13
     - 4 (all)
     - scr_clock_ctrl.sv:125, ``u_hist_clock.closed_delay`` stuck at 0
     - undecided at 8 frames
   * - seed 13
     - 26 (all)
     - scr_clock_ctrl.sv:70, ``u_ro_clock.gate_closed`` stuck at 0
     - differs in frame 4
   * - seed 13
     - 108 (control)
     - scr_clock_ctrl.sv:125, ``u_hist_clock.restart_hold`` never reset
     - undecided at 8 frames
   * - seed 14
     - 19 (all)
     - scr_sync.sv:13, ``u_hist_soft_reset.u_clear_sync.u_release.q`` never reset
     - undecided, conflict limit in frame 0
   * - seed 14
     - 25 (all)
     - scr_ahb_regs.sv:263, ``trk_ctrl_hold`` never reset
     - undecided at 8 frames
   * - seed 14
     - 94 (control)
     - scr_trk_window_file.sv:44, clear stuck at 0 in ``wr_sel[c] | clear`` (g_entry[45] clock gate)
     - differs in frame 0
   * - seed 14
     - 96 (control)
     - scr_hist_ctrl.sv:120, ``shots_left`` never reset
     - undecided at 8 frames
   * - seed 14
     - 98 (control)
     - scr_trk_window_file.sv:44, clear stuck at 0 in ``wr_sel[c] | clear`` (g_entry[52] clock gate)
     - differs in frame 0
   * - seed 15
     - 7 (all)
     - scr_hist_ctrl.sv:108, acc_valid stuck at 1 in ``acc_valid & (acc_first ? tag_shot : shot_hdr)``
     - undecided at 8 frames
   * - seed 15
     - 11 (all)
     - scr_hist_rmw.sv:184, ``g_rmw[1].done_valid`` never reset
     - undecided at 8 frames
   * - seed 15
     - 92 (control)
     - scr_trk_prof_lane.sv:124, counts_changed stuck at 1 in ``held_en & counts_changed`` (g_lane[2])
     - undecided at 8 frames
   * - seed 15
     - 98 (control)
     - scr_hist_rmw.sv:162, ``g_rmw[2].b_men`` never reset
     - differs in frame 1

Notes on these survivors:

- Two lie in files that release 2.2 changed: seed 9 mutant 98 (scr_ingress.sv) and seed 14 mutant 25
  (scr_ahb_regs.sv). Both drop a reset that is already in the rtl/ of release 2.1 (1bdf80a).
- Some repeat. Seed 10 mutant 9 and seed 15 mutant 98 are the same change, and seed 9 mutant 90 is seed 7
  mutant 101. Seed 11 mutant 98 and seed 14 mutants 94 and 98 all stop the window file's clear from reaching
  its clock gates.
- Seed 8 ran before the stop_irq change. Its survivor 29 was not run again with the new bench.

Not run in this part:

- No seed beyond 15, and no draw with the reset term removed from the other four gates.
- No survivor of seeds 8 to 15 was answered, by a test or by a proof, and no repeat command was run.

Survivors of the further draws
------------------------------

We went through the survivors of seeds 8 to 15 in order of where they sit: the two in files that 2.2 changed,
the stop controllers, the ro soft reset, then the RMW write enable and the window file's clear. For each we
worked out from Magelang-SCR interface what the change can do at the ports, and wrote a check where the
specification gives one. One mutant is now caught. For the others the change cannot reach a port, or reaches
it only by an amount that the specification does not bound. Those stay listed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - What the mutant changes
     - Verdict now
   * - seed 13
     - 4, hist ``closed_delay`` stuck at 0
     - the hist restart hold never rises
     - caught (resets)
   * - seed 14
     - 25, ``trk_ctrl_hold`` not reset
     - nothing the hist side reads
     - survives, not observable
   * - seed 9
     - 98, ``seen_first`` not reset
     - nothing, cleared at the first edge after the release
     - survives, not observable
   * - seed 13
     - 108, hist ``restart_hold`` not reset
     - nothing, pushes are blocked by the link anyway
     - survives, not observable
   * - seed 8, seed 13
     - 29, 26, ro ``gate_closed``
     - the clk_ro root gate never closes
     - survive, clock power only
   * - seed 9
     - 21, hist ``stop_ack`` in STOPPED
     - the acknowledge falls one clk_hist cycle later
     - survives, no bound in the specification
   * - seed 10
     - 104, ro soft reset clear
     - a running ro soft reset is not cleared by both pins
     - survives, no bound in the specification
   * - seed 10, seed 15
     - 9, 98, ``g_rmw[2].b_men`` not reset
     - HIST macro writes while the hist reset holds
     - survive, not observable
   * - seed 11, seed 14
     - 98, 94, 98, window file clear
     - entries not reloaded with a value that they already hold
     - survive, not observable

Seed 13 mutant 4
~~~~~~~~~~~~~~~~

With closed_delay stuck at 0, restart_hold never rises on clk_hist, so the FIFO's write side may push at the
first two gated edges after a restart. Magelang-SCR interface (Resets) says that neither side pushes or pops in
those edges, and that a frame whose info beat is still to be written is delivered whole, also when clk_hist was
stopped between its frame boundary and its info beat. The resets run already had this case (a ro reset while
clk_hist is stopped before a frame's info beat is written), but its stop request rose at a clk_ahb edge right
after the frame boundary. The gate then closed with about three of the readout's 32 waiting cycles left, and
the info beat was pushed after the hold had ended.

The case now takes a lag. Three rounds keep the old request at a clk_ahb edge, and three more raise the pin
7, 8 and 9 clk_hist edges after the one-column shot is sent, just after a clk_hist edge. This makes the
sampling edge independent of the phase of clk_ahb. At lag 8 the info beat's push is left for the first gated
edges after the restart. A first try swept lags at clk_ahb edges instead, and there the unmutated RTL failed
at some lags because the push landed before the gate closed (lag 10 in the new form). The watchdog of the
resets run went from 1500 to 1800 us for the three added rounds. The check is in testbench commit faf9335::

  BENCH FAIL at 1322567.401 ns in resets: frame 18 from shot 285 is the first after the ro reset, frame 17 from
  shot 283 expected

We built the mutant check's seed 13 bench with the new testbench (build/h9/quick/seed13). Mutant 4 failed
resets in the lag 8 round at bench seeds 1 to 4 at the default periods and at seeds 1 and 2 at 120/90/50 and
125/90/50 MHz. The same netlist with no mutant selected passed every one of those runs. We then reran the
draw::

  signoff run signoff/magelang_scr.toml --only mutants --seed 13 -j 4 --out build/h9/seed13

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before and now
     - Control, before and now
     - Survivors now
     - Check time
   * - seed 13
     - 28 of 30, 29 of 30
     - 19 of 20, 19 of 20
     - 26, 108
     - 296 s

Mutant 4 is the only verdict that changed (``4,all,caught,test=resets``). For the other mutants only the run
that caught them first differs. On the unmutated RTL, design (14 of 14), bench (17 of 17) and coverage (100.0 %
of lines and branches by the design's own bench) pass in build/h9/fn, with 14.7 s of simulator wall time over
the twelve runs (resets 4.4 s). make bench-trial passes all 30 runs at grades 120 and 125 (build/h9/trial).

Not observable at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Seed 14 mutant 25. The hist side reads cfg_trk_ctrl only while the synchronized request differs from its
  acknowledge (scr_hist_ctrl.sv, take_cfg). A hist reset clears cfg_req, the synchronizer and cfg_ack
  together, and the only thing that toggles cfg_req is a COMMIT, which loads trk_ctrl_hold from the staging
  register at the same edge. The staging register is reset and reads back through TRK_CTRL. A value left in
  the hold register across a reset is therefore always overwritten before the hist side can take it. An AHB
  reset does not touch the hold register in either design.
- Seed 9 mutant 98. The hist clock controller resets accept_en low and keeps it low in its START cycle, so
  the first edge after the release clears seen_first in both designs. Columns are not accepted until the
  memory clear ends, 1,024 edges later. A hist reset in mid-shot followed by columns without fe_first, as
  Magelang-SCR interface (Stops) describes, is therefore dropped by both.
- Seed 13 mutant 108. restart_hold only masks push_ready. After a hist reset, push_ready is already low for at
  least three edges, because read_confirm_seen is reset and comes back through a two-flop synchronizer, and
  the mutant's stale hold is replaced by closed_delay (0) at the first edge.
- Seed 8 mutant 29 and seed 13 mutant 26. We probed the root gate's enable in the seed 8 netlist during
  stop_restart (bench seed 1, a temporary copy of the testbench, not kept). With no mutant it was low at
  2,234 of 36,910 clk_ro edges, and with mutant 29 at none, and the run passed both ways. Mutant 26 holds
  the same enable high by construction. Beats are still held off by the controller's beat enable, so the
  stream stops and resumes as specified. With the gate open, the ro restart hold never rises. The ro side's
  link flags are not stale after a restart in that case, because its synchronizers are clocked whenever clk_ro
  runs. The beat enable rises only after the falling request has passed the pin synchronizer, so a pop of a
  stale word would only be a discard. The cost is clock power, which the mutants check does not measure, and
  the specification says that a gate opening too often goes unseen by the bench.
- Seed 10 mutant 9 and seed 15 mutant 98. With b_men not reset, a HIST macro that was writing when the hist
  reset asserted keeps its clock enable and writes at address 0 while the reset holds. The memory clear after
  the release writes every word before any column is accepted, so no count can differ.
- Seed 11 mutant 98 and seed 14 mutants 94 and 98. The window file's clear loads every entry with its reset
  value, so that the file is defined after a reset whose edge a flop missed. In simulation every entry is
  reset asynchronously and already holds that value, and no column is accepted during the clear, so a
  missing load changes only the entry gates' enables.

No bound in the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Seed 9 mutant 21. Inverting state[1] in stop_ack's STOPPED match leaves the acknowledge high in STOPPED and
  lets it fall at the first RUN edge instead, one clk_hist cycle (9.708 ns) after the gate opens. The gate and
  the restart at the sixth edge are unchanged. Magelang-SCR interface (Stops) says only that the acknowledge
  falls once the request has fallen with the clock running. The fall crosses into clk_ahb through scr_sync,
  so a one-cycle shift is within the synchronizer's own uncertainty. We probed ctl_hist_stop_ack in
  stop_restart (bench seed 1) on the seed 9 netlist with a temporary copy of the testbench. The first 27
  falls came at the same time as with no mutant, the 28th came one clk_ahb period (20 ns) later, and the run
  passed. A bound would have to be added to the specification before the bench could check one.
- Seed 10 mutant 104. This is seed 7 mutant 100 by another route. The ro soft reset is never cleared, so it
  can differ only when ahb_hresetn and rst_ro_n are both low while it runs. The largest shift comes when
  rst_ro_n is already low as RO_RESET is written and the AHB reset follows 3 ns later. The ro domain then
  leaves reset at the pulse's end, up to 77 ns later than in the design. The AHB port is in reset for at
  least 60 ns from that point, so its first data phase ends at the fourth clk_ahb edge after ahb_hresetn
  rises. By then the ro copy in clk_ahb has released in both designs, so STATUS, CTRL and an RO_STOP write
  behave alike. The stream's content does not depend on when the ro side leaves reset, and the specification
  gives no bound on that release.

Still open:

- Seed 9 mutant 21 and seed 10 mutant 104 need a bound in the specification before a check can be written.
  The other survivors above are argued equivalent at the ports by reading the RTL, not by a proof with the
  memories and clock gates modelled.
- Only seeds 13 and 8 were run again. Seed 8, whose first run had the bench from before the stop_irq change,
  gives 29 of 30 and 20 of 20 with the testbench of faf9335 (build/h9/seed8, 152 s), with the same survivor
  29 and no verdict changed. Seed 9 mutants 31, 90, 102 and 109,
  seed 10 mutants 10 and 13, seed 11 mutant 10, seed 12 mutants 0, 94 and 98, seed 14 mutants 19 and 96 and
  seed 15 mutants 7, 11 and 92 were not worked on.
- The review bench was not changed, so review-broken was not run.
