Magelang-SCR specification
==========================

Magelang-SCR takes one SPAD column in every clk_hist cycle (a hit bit and a 6-bit TDC bin for each of 64
rows) and keeps, for each of its 64 columns, a histogram of the first photon's bin. A line tracker follows
the laser line's row in every column and moves a window of ``WINDOW_ROWS`` (W) rows, so that only the rows
around the line reach the histogram. Finished frames leave on a 64-bit AXI4-Stream, and software sets the
block up over AHB-Lite. Four placements of the block serve the sensor's 256 columns.

What is seen at the ports and registers, the frame format and the reset and stop rules are given in
Magelang-SCR interface, and are not repeated here.

The block is one level, ``magelang_scr``, implemented flat in IHP SG13G2 with eight SRAM macros. We keep
no hardened partition. At about 30,000 placed instances a partition would only add boundary budgets, so
flat timing is the block's own sign-off timing.

W is 6, chosen at the trial synthesis (see Floorplan and clocking), and the RTL accepts 4 to 8. Throughput
does not depend on it. Sizes below that depend on W say so.

The RTL is frozen at commit 4c2e8ea, after the first whole sign-off run and the bench, coverage and mutant
runs that followed it left no RTL cause open. A later RTL change needs a reason from a report, a review or a
failing test, and its commit message gives it. Three have been made: bf7ec1c packs the tracker's register
arrays so that the RTL comparison pairs every register, 8c3881d adds the FIFO's restart hold after the
formal check of the link protocol found stale link flags behind a closed gate, and 7e29aac makes the histogram
RMW write whole words after the SRAM model, made faithful to the macros' lack of conflict handling, showed a
count taken from a colliding read. None moved the outline.

Column path
-----------

The column path never stalls. Every stage is a full clk_hist cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 0
     - scr_ingress
     - registers fe_valid, fe_first, fe_hit and fe_bin next to the north pins, and decides acceptance
   * - 1 to 3
     - scr_window_shift
     - log shifter with one mux4 level per stage (rows by 0, 16, 32 or 48, then 0 to 12 by 4, then 0 to 3)
   * - 4 to 5
     - scr_first_photon
     - smallest bin among the window rows with a hit, passed on with the column number
   * - 6 to 9
     - scr_hist_rmw
     - read address, macro output captured at the pins, saturating 16-bit increment, whole-word write on
       the other port

There is one scr_hist_rmw for each HIST macro. The window register file holds each column's start row
(64 x 6 bits) and is read one cycle ahead of stage 1. Every select and address is registered and copied so
that no flop drives more than eight loads, because the shifter's select reaches every row input in every
cycle.

The shifter narrows the column in three steps. Each row carries 7 bits (hit and bin).

.. list-table::
   :header-rows: 1

   * - Stage output
     - Rows
     - Bits, W = 4
     - Bits, W = 6
     - Bits, W = 8
   * - ingress
     - 64
     - 448
     - 448
     - 448
   * - shift by 16
     - W + 15
     - 133
     - 147
     - 161
   * - shift by 4
     - W + 3
     - 49
     - 63
     - 77
   * - shift by 1
     - W
     - 28
     - 42
     - 56

The first-photon combiner is a minimum tree over W rows (two compare levels for W = 4, three for 6 and 8).

A column returns to the same histogram address only after 64 cycles in normal operation, and the
read-to-write distance is three cycles. An early fe_first can bring a column back sooner. To avoid losing a
count, the RMW forwards the pending word from the writes in flight, so every accepted column counts exactly
once for any input sequence. The macros have no conflict handling, so a read at the edge that writes the same
word returns nothing usable, in either half. Each count therefore writes its whole 32-bit word, with the other
bin's count taken from the forwarded word, and the writes in flight are matched by word address alone.

After a hist reset, and after every restart from a stop, the ingress discards columns until one arrives with
fe_first. A shot cut by a reset or a stop would otherwise be counted under the wrong column numbers.

Line tracker
------------

scr_tracker sees the same accepted columns as the histogram path and works in parallel with it. For column c
it reads the column's 16-row span from the four PROF macros in one cycle, updates the 16 leaky counts with
the span's hit bits, writes them back and fits the line's row to 1/16 row. The span, count, fit and start-row
rules are given in Magelang-SCR interface, section Line tracker.

- The span is four-row aligned, so its four row groups fall in four different PROF macros.
- The fit is a centroid. A two-cycle adder tree forms the plain and weighted sums, and an 8-stage restoring
  divider gives an 8-bit quotient (4 integer and 4 fraction bits within the span).
- Below the minimum sum the column has no fit, and its window stays. A restoring divider would return 255 for
  a dark column and walk the window to the array edge.
- The leak rounds up and the default TRK_MIN_SUM is 128. A truncating leak leaves up to 2^TRK_LEAK - 1 in
  every row, and 3% background alone summed past the earlier threshold of 16, so a column fitted its own
  background and never started the search. The window run found this.
- After TRK_SEARCH successive updates without a fit, the window moves on by 8 rows and wraps to start row 0.
  From any start the search reaches the cycle 0, 8, ..., 56, whose spans cover all 64 rows, so a column can
  find a line anywhere, also after a hist reset (start row 32 - W/2, 29 for W = 6). An earlier wrap to
  s - 48 never read rows 0 to 3 again once a column had left row 0, which the window run showed.
- The miss counter saturates at 15. Since TRK_SEARCH is at most 15, the window moves as it would with an
  unbounded count.

An update accepted in cycle t writes its header word at the edge that ends cycle t + 16, once the quotient is
known, and its start row at the edge that ends cycle t + 23. The column returns only after 64 cycles in
normal operation. Magelang-SCR interface fixes the visible rule at 24 cycles, and a column that comes back
within them skips its update, in the RTL and in the model alike.

Header buffer. The tracker writes each fit of a frame's last shot into the header buffer as it retires. After
a bank swap the readout engine waits 32 cycles before its info beat, so position beats start well after column
63's word is written. The buffer holds one frame and is freed when the readout engine reads its last position
word. A last shot is tagged for the header only when the buffer is free and its first column comes 32 or more
running cycles after the last tagged column was accepted, so no late fit of an earlier shot lands after the
clear. An untagged last shot writes no header words and its frame boundary is refused, so the open frame is
extended. A frame thus never leaves with a later frame's positions.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Organization
   * - RM_IHPSG13_2P_256x32_c2_bm_bist (PROF)
     - 4
     - leaky row counts, 64 columns x 64 rows x 8 bits
     - row group g = row / 4 goes to macro g mod 4 at address column x 4 + g / 4, four rows a word
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist (HIST)
     - 4
     - two banks of 64 columns x 64 bins x 16 bits, two macros a bank
     - bin index b = column x 64 + bin, macro b[1], address b[11:2], half-word b[0]

Both organizations use every bit (4 x 256 x 32 = 64 x 64 x 8, and 2 x 1024 x 32 = 64 x 64 x 16 a bank).
Every macro port runs on clk_hist.

- In the accumulating bank, port A reads and port B writes the whole word three cycles later.
- In the readout bank, port A reads both macros at one address (four bins, one beat), and port B writes zero
  behind it, so the bank is clear when its readout ends.
- Banks swap at a frame boundary only when the readout bank is drained and cleared and the header rule above
  allows it. Otherwise the accumulating frame is extended to the next boundary.
- After a hist reset the block clears both HIST banks and every PROF word, all macros in parallel, in 1,024
  cycles.

The wrappers scr_sram_prof and scr_sram_hist tie the BIST pins off and A_DLY and B_DLY to 1, which the
macros require.

Readout
-------

The readout engine reads the swapped bank and the header buffer on clk_hist and pushes 64-bit words into
scr_ro_fifo, a 16-entry asynchronous FIFO of flops with Gray pointers. scr_ro_stream pops it on clk_ro.
Each word carries a start-of-frame bit and a last bit, so a FIFO entry has 66 bits and the FIFO holds 1,056
data flops. The engine starts one macro read a cycle while its five-entry beat buffer has a free entry. Five
entries cover the five cycles from a beat's start to the return of its credit, so a beat starts every cycle,
and a full FIFO holds back new reads without stalling the read pipeline.

The data flops have no reset (sg13g2_sdfrbp_1 with RESET_B tied inactive). A hist reset therefore never
changes a word that the ro side may be reading, and the ro side flushes it by pointer instead.

Readout budget. At 24 shots a frame must leave before the next one ends.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Time
     - clk_ro cycles
   * - frame
     - 24 shots x 64 columns = 1,536 clk_hist cycles at 9.708 ns
     - 14.911 us
     - 1,118
   * - readout
     - 1 + 16 + 1,024 = 1,041 beats at 13.333 ns, ro_tready high
     - 13.880 us
     - 1,041
   * - margin
     -
     - 1.031 us
     - 77
   * - wait for the last fits
     - 32 clk_hist cycles after the swap
     - 0.311 us
     - 24
   * - first word to the pin
     - about 7 clk_hist cycles to the FIFO write, then up to 5 clk_ro cycles
     - 0.135 us
     - 10
   * - left
     -
     -
     - 43

FIFO depth. The rate is set by the loop from a pop back to the pop of the word that refills the entry. Each
pointer copy passes through three flops, the two-flop synchronizer and one more, because a reset moves the
other side's Gray pointer in several bits at once and the link flag must block transfers before a sample of
that jump is used. In the worst case, with one cycle of phase and one of resolution on each side:

- the read pointer reaches the write side's compare at the fourth clk_hist edge after the pop, and the push at
  the fifth edge (48.5 ns) takes a word that is already waiting in the beat buffer;
- the write pointer reaches the read side's compare at the fourth clk_ro edge after the push, and the pop
  follows at the fifth.

The loop is thus 8 clk_ro cycles (6 without resolution), and the macro read stays out of it. A FIFO sustains
one beat a cycle only while it has at least as many entries as the loop has cycles. In simulation the stream
keeps the full clk_ro rate with the 8-cycle loop, and keeps it for loops of up to 12 cycles. 8 entries would
leave no margin.

Clocks, resets and stops
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and pin
     - Root gate
   * - clk_hist
     - 9.708 ns (103 MHz)
     - sensor clock generator, west edge within 50 um of the southwest corner
     - stop ICG next to the pin
   * - clk_ro
     - 13.333 ns (75 MHz)
     - output packer, south edge among the ``ro_`` pins
     - stop ICG next to the pin
   * - clk_ahb
     - 20.0 ns (50 MHz)
     - fabric, west edge
     - none, always running

The three clocks are asynchronous to each other. Inner clock gates (scr_icg around sg13g2_slgcp_1) gate the
PROF and HIST macro clocks and the register banks of the profile and histogram paths. In shift, scan_mode
holds every gate open.

Inner clock gates. Every inner gate sits on clk_hist behind the root gate. Its enable is settled before the
clock rises, and the cell's latch holds it through the high phase, so a gate passes whole pulses only. Outside
scan, a gate passes a rising edge exactly in the cycles given below.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instances
     - A rising edge passes in a cycle in which
   * - HIST macro clock (A_CLK and B_CLK)
     - scr_sram_hist, 4
     - A_MEN or B_MEN of that macro is high: a count or readout read on port A, a count write, readout zero
       write or clear write on port B
   * - PROF macro clock (A_CLK and B_CLK)
     - scr_sram_prof, 4
     - A_MEN (span read) or B_MEN (write-back or clear) of that macro is high
   * - ingress column data
     - scr_ingress, 1
     - fe_valid is high at the pin, whether or not the column is accepted
   * - shifter stages
     - scr_window_shift, 4
     - an accepted column enters that stage
   * - PROF read capture
     - scr_trk_prof_lane, 4
     - a span's read data is captured for its update
   * - window file entry
     - scr_trk_window_file, 64
     - that column's start row is written when its update retires, or the profile clear runs
   * - header buffer word
     - scr_header_buf, 64
     - the buffer is cleared, or that word is written
   * - readout beat buffer entry
     - scr_hist_readout, 5
     - a beat is written into that entry

A macro ignores a clock edge without an access, so a macro gate that opens too often changes no data and
shows only at the macro's pins. In scan mode the gates are open and the wrappers hold both MEN pins low, so the
macro clocks run without an access and the arrays keep their contents.

The testbench simulates both macros with its own model (tb/models/scr_sram_2p.sv), which the sign-off
configuration names for the bench, gate-level and mutant runs. It behaves as the kit's model at the pins and
raises an error at a rising clock pin with neither MEN high, at an access with an unknown MEN, WEN, REN or
address, at a write with unknown mask or written data bits, and at an edge with DLY not at 1 or BIST_EN not
at 0. The unknown-value checks act only in a four-state simulator, since Verilator has two states. The other
gates are checked only through what they capture: a gate that misses an edge loses a column, an update or a
beat, which the scoreboard sees, and a gate that opens too often goes unseen.

Resets. Each domain's reset asserts asynchronously and is released by a two-flop scr_sync on the domain's
ungated clock. The synchronizer's last stage is a balanced sink of its clock tree, and its output is buffered
to every flop of the domain, so that recovery is met within one cycle at the slow corner.

- Registers that configure the hist domain are clk_ahb flops, reset by the hist reset through a clk_ahb
  synchronizer. An AHB reset clears the bus interface and the IRQ registers.
- The register port's transfer flops (data-phase valid, write and word, and the two ERROR cycles) are cleared
  by ahb_hresetn itself. AHB-Lite releases HRESETn after a rising clk_ahb edge, and a manager released with it
  can present an address phase at the first or second edge after, while the synchronized AHB reset still holds
  the registers. The port answers each such address phase with the two-cycle ERROR, so no transfer ends OKAY
  without effect. The release of these flops is timed with the pin's 10 ns input delay, and their D inputs are
  0 at the releasing edge because managers drive IDLE in reset.
- The CTRL soft stops are cleared only by their own domain's reset, so an AHB reset never releases a stop.
- A soft reset is a 4-cycle clk_ahb pulse (80 ns, above the 60 ns minimum). Its counter is cleared only while
  ahb_hresetn and the target domain's own reset pin are both low, so an AHB reset cannot cut it short, and no
  reset clears its own request. scan_mode keeps the pulse off the domain's synchronizer, so shift never resets
  a domain through it.
- Each minimum length of 60 ns is two periods of clk_ahb, the slowest clock that every reset must reach
  (40 ns), plus one more period for the synchronizer's resolution.

FIFO flush. Either domain's reset flushes both FIFO pointers. Each side sees the other's reset through a
synchronizer and a sticky flag, which the reset clears asynchronously and a stopped side reads when its clock
returns. The flags of each side are cleared by a copy of the other domain's reset request, released by a reset
synchronizer on the side's own clock (u_hist_reset_ro_sync, u_ro_reset_hist_sync). Every flag is therefore
released in the clock that loads it, and recovery and removal are timed on it without an exception. Pushes and pops stay blocked until both sides are out of reset and each has confirmed its own flush
to the other. The pointer copies have one flop more than the flag copies, so the link flag blocks transfers
before a sampled pointer jump is used. Columns are still accumulated meanwhile, and the frame is extended as
for a full FIFO.

While its root gate is closed, a FIFO side keeps the link flags that its synchronizers sampled before the stop.
If the other domain is reset during the stop, those copies are stale at the first two gated edges after the
restart. Each scr_clock_ctrl therefore raises restart_hold from the gate's closing until the second gated edge
after it opens, and the FIFO masks push_ready and pop_valid with it. Without the hold, a push at those edges
went into a FIFO that was about to flush and was lost, and a pop read a word from before the reset. With the
clock running, a side sees the other domain's reset at its second edge after the reset asserts, or at its
third when the reset asserts within the synchronizer's resolution window of an edge. A word pushed in those
edges is lost with the flush, and a word popped in them was pushed before the reset. The formal
check of the link protocol (Verification) covers these rules.

After a hist reset the ro side ends a frame that is on the stream with one abort beat, then discards words
until a start-of-frame word. After a ro reset the stream starts with the first frame whose info beat was
written after the hist side saw the flush. Earlier frames are lost, and the hist side still clears their banks.

Stops. A stop request goes straight into a two-flop synchronizer on the raw clock. On clk_hist,
scr_clock_ctrl then blocks new columns and counts a drain of 25 edges (HIST_DRAIN_CYCLES), in which every
in-flight column finishes its histogram and tracker writes. On clk_ro it blocks new beats and waits until no
beat is pending. It then closes the root gate and raises the acknowledge, which stays high for at least 4
cycles of its clock, so that clk_ahb sees it even when the request fell during the drain. The acknowledge is
synchronized into clk_ahb by scr_sync, whose last stage drives the pin. The soft stop has its own
synchronizer and is ORed with the pin's after the last stage, so neither adds a cycle or a glitch.

A frame in accumulation stays open across a stop. The readout of a swapped frame pauses at a word boundary
during a hist stop and resumes after the restart, so a hist stop never waits on clk_ro.

Restart count. Edges are clk_hist rising edges after the request falls at the pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - the first synchronizer stage samples the request (up to one cycle of phase) and may go metastable
   * - 2
     - the first stage holds the new value in every case (one cycle of resolution)
   * - 3
     - the second stage passes it on
   * - 4
     - the controller flop, placed by the root gate, drives the ICG enable
   * - 5
     - the ICG opens for this edge, which captures the first column in the ingress

The worst case is 5 edges against the 6 allowed. In simulation the first open gated edge is the fourth after
the request falls. The spare cycle (9.708 ns) holds the path from the pin to the first stage. A clk_ahb
capture flop in front of the synchronizer would add up to one clk_ahb period (20 ns, 2.06 clk_hist cycles)
and give 7.1 cycles, so the stop pins are never registered in clk_ahb.

Stop count. Edges are clk_hist rising edges after the request rises at the pin, in the worst case.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1 to 3
     - the synchronizer, as in the restart count
   * - 4
     - the controller closes acceptance and starts the drain, and the column accepted in the cycle that ends
       here (cycle t) is the last
   * - 20
     - that column's header word is written (t + 16)
   * - 27
     - its start row is written (t + 23), the last write in flight
   * - 29
     - the 25th drain edge, at which the root gate closes and the acknowledge flop rises
   * - after 29
     - up to 9.708 ns for the crossing path, then three clk_ahb periods (60 ns) for phase, resolution and the
       second stage, 7.2 clk_hist cycles in all

The acknowledge thus reaches the pin at most 36.2 clk_hist cycles after the request, against the 40 allowed.
A drain of 29 edges would not fit.

Crossings. Control bits cross through scr_sync and the FIFO pointers in Gray code. Multi-bit data crosses
only while it is held stable. Each bound below is a maximum delay from the launching flop (or the pin) to the
first capturing flop, without clock skew, as set in constraints/func.sdc. The SDC derives every bound from the
period variables hist_period and ro_period (Release 2.2, SDC periods), and the figures are those at the
nominal periods. Hold is not checked between the asynchronous clocks, except from a clocked pin.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Bound (ns, variable)
     - Derivation
   * - FIFO write pointer
     - clk_hist, clk_ro
     - 9.708 (hist_period)
     - Gray bits settle within one source period, so at most one bit is in flight at a sample
   * - FIFO read pointer
     - clk_ro, clk_hist
     - 13.333 (ro_period)
     - as for the write pointer
   * - FIFO flush confirms
     - clk_hist to clk_ro, clk_ro to clk_hist
     - 9.708, 13.333 (hist_period, ro_period)
     - single bits through scr_sync, within one source period
   * - FIFO data words
     - clk_hist, clk_ro
     - 13.333 (ro_period)
     - a word is written at the edge that moves its pointer and is first read at the third clk_ro edge after
       the pointer's first sample, so one clk_ro period holds with margin
   * - hist stop acknowledge, commit acknowledge, frame-extended toggle
     - clk_hist, clk_ahb
     - 9.708 (hist_period)
     - single bits through scr_sync, within one source period
   * - shot-overrun toggle (u_shot_overrun_sync.src_toggle), from release 2.2
     - clk_hist, clk_ahb
     - 9.708 (hist_period)
     - as the frame-extended toggle, to u_shot_overrun_sync.u_toggle_sync.stage1
   * - ro stop acknowledge, frame-sent toggle
     - clk_ro, clk_ahb
     - 13.333 (ro_period)
     - as above
   * - event toggles shown back to their source (u_toggle_sync.q of each scr_pulse_sync)
     - clk_ahb, clk_hist or clk_ro
     - hist_period, ro_period
     - single bits through scr_sync, within one destination period
   * - commit request
     - clk_ahb, clk_hist
     - 9.708 (hist_period)
     - a toggle through scr_sync, within one destination period
   * - configuration hold registers and GEN
     - clk_ahb, clk_hist
     - 9.708 (hist_period)
     - stable while the request is pending, and taken at a frame boundary
   * - HIST_STOP, RO_STOP
     - clk_ahb, clk_hist or clk_ro
     - 9.708, 13.333 (hist_period, ro_period)
     - one destination period, so the restart count holds from the CTRL flop's edge
   * - soft resets
     - clk_ahb pulse, the domain's reset synchronizer
     - 9.708, 13.333 (hist_period, ro_period)
     - one destination period, as for the soft stops
   * - ctl_hist_stop_req
     - pin, clk_hist
     - 19.708 (10 + hist_period)
     - the 10 ns input delay plus one clk_hist period, the spare cycle of the restart count
   * - ctl_ro_stop_req
     - pin, clk_ro
     - 23.333 (10 + ro_period)
     - the 10 ns input delay plus one clk_ro period, where no tighter bound applies
   * - rst_hist_n
     - pin, hist reset synchronizer
     - 19.708 (10 + hist_period)
     - the 10 ns input delay plus one clk_hist period, before the synchronizer counts its edges
   * - rst_ro_n
     - pin, ro reset synchronizer
     - 23.333 (10 + ro_period)
     - the 10 ns input delay plus one clk_ro period
   * - rst_hist_n and the hist soft reset, rst_ro_n and the ro soft reset
     - pin or clk_ahb pulse, the other side's reset copy for the FIFO link flags
     - 10 + ro_period or ro_period, 10 + hist_period or hist_period
     - as for the domain's own synchronizer, in the clock of the copy

Both modes take the functional periods from constraints/periods.sdc. constraints/shift.sdc keeps the bounds of
func.sdc, except for the soft resets, which have no path in shift because scan_mode holds them off the
synchronizers.

Modes and scan
--------------

The modes are ``func`` and ``shift``. Synthesis maps every register to sg13g2_dfrbp_1. Once the outline is
set, the floorplan step rebuilds each one as the scan flop sg13g2_sdfrbp_1 under the same name, with SCD on its
own Q until the chains exist. After the first global placement the flops of each domain are ordered along a
serpentine of horizontal bands and cut into chains, so every chain stays within one clock domain and needs no
lockup latch. The stages of a synchronizer stay together, and no chain ends on one. Each scan_out is driven by
an sg13g2_and2_2 with scan_mode next to its chain's last flop, so the pin stays at 0 in functional operation.

scan_mode forces the root and inner gates open, holds the domain resets released, keeps the soft reset pulses
away from the synchronizers and holds the macros' MEN low. scan_en selects shift, which runs at 25 MHz on all
three clock pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Content
   * - 0 to 5
     - clk_hist
     - column path, tracker, readout engine, FIFO write side and data
   * - 6
     - clk_ro
     - FIFO read side, stream output
   * - 7
     - clk_ahb
     - bus interface, registers, synchronized copies

The chains hold every flop of the build, spare flops included, and the stitching writes their order to
build/magelang_scr/scan_chains.txt. The chain lengths of the current layout are given in Magelang-SCR
integration notes, section Scan.

Ports
-----

The full port table is in Magelang-SCR interface. Inputs are driven by sg13g2_buf_4 (clocks by sg13g2_buf_8)
and outputs load 20 fF. Budgets count from the mean clock arrival at the registers, and the time left below
is the period less the external delay and the 3% setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Pins
     - External delay
     - Left inside
   * - front-end column bus (``fe_``)
     - north, x 60 to 860 um
     - clk_hist
     - 450
     - 4.3 ns in
     - 5.12 ns
   * - readout stream (``ro_``)
     - south, x 300 to 850 um
     - clk_ro
     - 69
     - 6.0 ns in and out
     - 6.93 ns
   * - register port (``ahb_``)
     - west
     - clk_ahb
     - 87
     - 10 ns in and out
     - 9.40 ns
   * - stop handshakes, interrupt (``ctl_``)
     - west
     - clk_ahb
     - 5
     - 10 ns in and out
     - 9.40 ns
   * - resets (``rst_``)
     - west
     - asynchronous
     - 2
     - 10 ns
     -
   * - test (``scan_``)
     - west
     - shift
     - 18
     - 10 ns
     -
   * - clocks (``clk_``)
     - see Clocks
     -
     - 3
     -
     -

The block has 634 pins, with ahb_hresetn counted in the register port. In the S5 layout the pin placer packs
the 450 ``fe_`` pins on Metal2 and Metal4 into x 183 to 860 um of the 60 to 860 um allowed, 1.51 um apart on
average.
Magelang-SCR integration notes give the placed range of every group.

Floorplan and clocking
----------------------

Outline. The floorplan derives the core from the netlist that it reads. Every instance counts, macros
included, with each plain flop at the area of its scan twin, at 53% starting utilization and an aspect of
1.4:1 with the long sides north and south. The core snaps to 0.48 um sites and 3.78 um rows, and margins of
10.08 um (east and west) and 11.34 um (north and south) give the die. For the W = 6 trial netlist:

- synthesis gives 1,957,192 um2, of which the eight macros take 1,441,736 um2;
- the scan swap enlarges the 7,195 flops from 52.62 to 68.95 um2, which adds 117,500 um2, so the instances
  take 2.075 mm2;
- the core is then 2.075 mm2 / 0.53 = 3.914 mm2, or 2,341 x 1,672 um at 1.4:1 before snapping.

The outline was fixed at RTL freeze (RTL commit 4c2e8ea). That netlist's instances take 2,079,664 um2, so
at 53% the core is 3.924 mm2, which snaps to 2,343.84 x 1,674.54 um (1.400:1). With the margins the die is
2,364.00 x 1,697.22 um, 4,012,228 um2, and the sign-off configuration holds die_area_um2 to it. Later
netlists are placed on this die, and the floorplan log prints the core that the netlist alone would give.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Cell area
     - Core (um)
     - Die (um)
   * - plan estimate (W = 6)
     - 20,000
     - 5,500
     - 0.56 mm2
     - 2,300 x 1,643
     -
   * - layout trials L1 to L10
     - 21,181
     - 7,135
     - 0.629 mm2
     - 2,338.56 x 1,670.76 (3.907 mm2)
     - 2,358.72 x 1,693.44
   * - RTL freeze, 4c2e8ea
     - 21,868
     - 7,195
     - 0.638 mm2
     - 2,343.84 x 1,674.54 (3.925 mm2)
     - 2,364.00 x 1,697.22

Cells and flops are those of synthesis, and cell area includes the scan flops. Both layouts start at 53.0%
utilization.

Window height. The trial synthesis was run at three values of W (runs/synthesis_trials.rst).

.. list-table::
   :header-rows: 1

   * - WINDOW_ROWS
     - Cells
     - Flops
     - Cell area, plain flops (um2)
     - Placed instances after the clock tree
   * - 4
     - 21,031
     - 7,141
     - 510,576
     - about 29,800, scaled
   * - 6
     - 21,328
     - 7,195
     - 515,457
     - 30,175, measured
   * - 8
     - 21,518
     - 7,249
     - 519,966
     - about 30,400, scaled

W moves the block by only 1.2% either way, since the ingress, the tracker's state and the histogram pipelines
do not depend on it. Placement and the clock tree add 41% to the synthesized count, about twice the planned
growth, so W = 6 comes nearest the planned 30,000 instances (0.6% over) and is kept.

Macros. Both macro stacks stand against the east core edge, each as two rows whose pin edges face a common
120 um channel. The upper row keeps R0 (pins on its south edge) and the lower row is mirrored (MX). The two
columns of a stack are 20 um apart, and the halos are 20 um, which leaves 80 um of rows in each channel.
Positions are the lower-left corners in the build's die coordinates (um).

.. list-table::
   :header-rows: 1

   * - Macro
     - Row
     - Orientation
     - x
     - y
   * - HIST, bank 0 (g_rmw[0], g_rmw[1])
     - upper, lower
     - R0, MX
     - 962.46
     - 1,300.51 and 795.14
   * - HIST, bank 1 (g_rmw[2], g_rmw[3])
     - upper, lower
     - R0, MX
     - 1,667.95
     - 1,300.51 and 795.14
   * - PROF, lanes 0 and 1
     - upper
     - R0
     - 927.78 and 1,650.61
     - 268.31
   * - PROF, lanes 2 and 3
     - lower
     - MX
     - 927.78 and 1,650.61
     - 11.34

The HIST stack fills x 962 to 2,353 um and y 795 to 1,686 um against the north edge, and the PROF stack x 928
to 2,353 um and y 11 to 405 um against the south edge. The macros of a HIST bank stand in one column, so the
readout mux reads both across the channel. Of the 390 um between the stacks, the 200 um band above the upper
PROF row is held at 10% density. Without it the tracker's adder tree settled in that band and its nets
overflowed the gaps beside the PROF row (1,068 tracks in L1). The placer's density of 0.70 keeps logic by its
macros and pins instead of spreading it over the sparse core.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - HIST channel
     - the four RMW pipelines and the readout read mux
   * - PROF channel
     - the leaky-count update and the adder tree
   * - northwest, under the ``fe_`` pins
     - ingress, shifter, first-photon combiner, window register file
   * - west middle
     - tracker fit and divider, header buffer
   * - southwest corner and west edge
     - clk_hist pin, root gate, stop controllers, reset synchronizers, AHB registers
   * - south, among the ``ro_`` pins
     - readout FIFO, stream output, clk_ro root gate

Only the 13-bit column results (valid, column, bin) leave the northwest region eastward, and the 64-bit
readout words travel from the HIST channel to the FIFO through the beat buffer.

Hold cells. At the slow corner the SRAM inputs need 0.85 ns (address, sharp slews) to 1.03 ns (data and
mask) of hold, plus the 50 ps hold uncertainty, while a driving scan flop gives about 0.3 to 0.4 ns from clock
to output. The plan counted about 350 sg13g2_dlygate4sd3_1 a channel from the live macro inputs (352 in the
HIST channel, 336 in the PROF channel). Hold repair after the tree added 900 to 1,100 cells in the layout
runs, most of them on SRAM inputs. The tree balances the macro clock pins with their driving flops, since a
late macro clock adds to the need.

clk_hist insertion. The root gate is fixed at (10.08, 18.90) um beside the pin. A trunk of three
sg13g2_buf_16 at double width and spacing runs to the centroid of the sinks, and the tree builder balances the
rest. In the layout trials the trunk ran 1,654 um to 6,870 sinks centred at (799, 893) um, and in the build
1,688 um to 6,930 sinks at (829, 896) um. Every clock net above the leaves is routed on Metal4 and Metal5.

.. list-table::
   :header-rows: 1

   * - Source, slow corner
     - Insertion (ns)
     - Skew (ns)
   * - plan estimate, with 5% derate
     - 2.57
     -
   * - L2, placed tree, placement wire model
     - 3.10
     - 0.70
   * - L2, routed
     - 2.30
     - 0.24
   * - L3, routed, tree balanced on extracted delays
     - 2.02
     - 0.16
   * - L8, routed
     - 2.21
     - 0.18
   * - L8, mean arrival at the registers in sign-off
     - 2.09
     - 0.15
   * - limit
     - 2.70
     - 0.60

The placement wire model overstates the trunk by about 0.8 ns, so the routed figure is the one held to the
limit. At 2.30 ns the routed trial stayed under the 2.4 ns level at which the far sinks were to move, and the
floorplan stays as planned. At the fast corner L8 has 1.08 ns and 0.16 ns. clk_ro has 0.95 ns of insertion and
clk_ahb 0.41 ns, each with under 0.05 ns of skew, and shift gives the same figures (runs/layout_l3_clock.rst).

Power grid. Metal1 followpins join TopMetal1 straps (4 um wide, 50.4 um pitch) directly, and TopMetal2 straps
(6 um, 75.6 um pitch) carry the block's supply pins. Over each SRAM a macro grid of Metal5 straps (2.2 um,
15.12 um pitch) crosses the Metal4 supply pins and joins TopMetal1. Signals route on Metal1 to Metal5. The
static drop is estimated at the slow corner with the timer's default input activity of 0.2 (57 mW), since the
workload's activity has not been used yet (runs/layout_l4_grid.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - TopMetal1 pitch (um)
     - VDD drop
     - VSS drop
   * - L3
     - 75.6
     - 0.92%
     - 1.51%
   * - L4
     - 50.4
     - 0.69%
     - 0.87%
   * - limit
     -
     - 3%
     - 3%

The worst node lies on the Metal1 rails midway between TopMetal1 straps in the PROF channel, the densest part
of the block, which is why the TopMetal1 pitch was narrowed.

Verification
------------

The reference model (model/, SystemVerilog) is written from Magelang-SCR interface, independently of the RTL.
It is untimed, except that it takes each accepted column with its clk_hist cycle number, so that it applies
the tracker's 24-cycle rule. The self-checking testbench (tb/) is written from the same note. It compares
every frame with the model's sum over exactly the shots that its info beat names, compares every header
exactly, and checks that frames tile the shot sequence. It presents no fe_first in a cycle in which the
interface leaves acceptance open. Each run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - workload
     - sustained 24-shot frames with ro_tready high. It asserts that no frame is extended, prints
       ``FIGURE shots_per_second N`` measured between frame ends in steady state, and checks it against
       1,600,000.
   * - stop_restart
     - at least 40 clk_hist stops between sweeps and 40 clk_ro stops at random points under traffic, by pin and
       by CTRL, and each domain reset alone while the others run. It asserts the acknowledge bound and the
       restart at the sixth edge, the pin and soft stops together, and a request that falls before its
       acknowledge.
   * - resets
     - each reset alone and all together at the minimum length, in mid-traffic, across the cycles of a FIFO
       transfer and with the other clock stopped. It also covers soft resets, an AHB reset during a soft stop
       and during a soft reset, a reset during a stop, a stop requested during a reset, and a hist-domain access
       at the third clk_ahb edge after rst_hist_n rises. A ro reset while clk_hist is stopped before a frame's
       info beat is written checks that this frame is the first on the stream, and a hist reset while clk_ro
       is stopped checks that the abort beat is the first beat after the restart.
   * - registers
     - reset values, access types, wrong sizes, unmapped addresses, ERROR during a hist reset, IRQ set and
       clear in one cycle
   * - window
     - lines at the first and last rows, start rows 0 and 64 - W, spans clamped at both ends, TRK_MIN_SUM of 0,
       dark columns and the search with TRK_SEARCH on and off
   * - saturation
     - histogram counts at 0xFFFF, leaky counts at 255 and shot counts above 0xFFFF, reached quickly with
       one-column shots
   * - overrun
     - ro_tready low and clk_ro stopped for many frames, a stop with a frame's last words in flight, random
       ready, checking extended frames, FRAME_EXTENDED and the header rule
   * - shortshots
     - early and repeated fe_first, shots under 24 columns, a 65th column
   * - commit
     - COMMIT at random phases under traffic, back to back, while one is pending and while clk_hist is
       stopped, and a frame length of 0
   * - random
     - all of the above mixed at random, with random inputs under the start-up resets

Every run uses our own simulation model of the two SRAM macros (tb/models/), named as their model in the
sign-off configuration, so that gate-level runs use it too. It returns the same read data as the kit's model,
except that a read of the word that the other port writes at the same edge returns unusable data (X, or in
Verilator a word that differs in every byte from the old and the new one), since the macros have no conflict
handling. It raises an error at a macro clock edge with no access, which holds the gating rule above in every
run.
Checks of unknown controls in that model fire only in a four-state simulator.

Our own checks run from make. ``make own-checks`` runs the first four below on the final layout, and
``make ci`` runs the placement and floorplan checks after global placement.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - reset-x
     - a four-state simulation of the RTL and of the final netlist, in which no control output is unknown after
       each reset
   * - floorplan-check
     - macro rows, orientations, edges and halos, a rule and a pin for every port, every scan flop on an
       unbroken chain of one clock that ends on no synchronizer stage, clk_hist chains within 10% of each
       other, and no signal wire above Metal5
   * - clock-check
     - skew (0.6 ns) and insertion (2.7 ns) of each domain from its clock pin, at both corners and in both
       modes, on extracted parasitics, and from release 2.2 the reset margin of each interrupt event
       (Release 2.2, Events closed by their reset)
   * - scan-shift
     - a random pattern shifted through every chain of the final netlist, with the lengths from the chain list
   * - place-check
     - on the placed layout in both modes, no unconstrained endpoint, no constraint that matches nothing,
       legal macros and every supply pin on its net

Targets outside ``make own-checks``:

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - sdc-check
     - each mode's hand-off SDC in a plain timer session with only the views, with no warning allowed, and its
       worst slack within 5 ps of the flow's on the same layout
   * - model-check
     - the timing model in four placements against flat timing of the block, per port group and clock, at
       both corners (runs/model_validation.rst)
   * - drc-extra
     - DRC with the kit's extra rules on the final GDS, which sign-off leaves out at this size (runs/drc_extra.rst)
   * - formal, formal-broken
     - the FIFO link protocol by SymbiYosys, and the same rules failing on three broken copies (below)

``make equiv`` proves the synthesized and the placed netlists against the RTL with scan_en held at 0.

Formal check of the FIFO link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We prove the link protocol of scr_ro_fifo with SymbiYosys (formal/). The harness drives the FIFO alone.
Both clocks, both resets, both root gates and the data inputs are free at every global step, and scr_sync is
replaced by a model whose first stage may resolve late. ``make formal`` runs each rule below as a task of its
own, so that a failure of one leaves the others decided. ``make formal-broken`` runs them on three copies of
the RTL from tests/cases/formal, one without the confirm term of the read link, one without the full check
and one whose read pointer is not flushed when the write side's reset is seen, and passes only if all three
fail.

The rules:

- flush: after either reset, no push is accepted until write_flushed and read_confirm have both been set
  since the last clear of their side's flags, and no pop until read_flushed and write_confirm have. A side's
  flags are cleared by its own reset and by its copy of the other side's reset, so the read side can confirm
  while the write side is still in its own reset. Exempt are the first two edges of a
  side after the other side's reset asserts, with its gate open since then, as the FIFO flush paragraph
  allows. A reset that asserts within the resolution window of an edge counts as asserted after that edge.
- words: every word pushed while linked is popped exactly once and in order, a pop while linked never reads a
  word that was not pushed, the FIFO never holds more than 16 words, and a start-of-frame word keeps its
  entry and its sof bit until it is popped. A freely chosen word is watched through a marker in data bit 0.
- link: write_link and read_link are both up nine rounds after the last of the FIFO's four reset inputs is
  released, and twelve rounds after both domain resets are released, where a round is any stretch in which
  each clock has at least one edge. If each clock has an edge in every K global steps, the bounds are 9K and
  12K steps. Eight and eleven rounds are not enough. The second bound is three rounds longer than before the
  reset copies, because a copy can release up to three edges of its clock after the request, later than the
  domain's own reset.

The model rests on these assumptions:

- Clocks: either clock may stop for any number of steps, with its gate closed or not. Between two rising
  edges of one clock, more time passes than the resolution window.
- Resets: the harness drives a reset request for each domain and derives the FIFO's four reset inputs from
  it. A request asserts its own domain reset and the other side's copy in the same step, neither asserts at
  any other time, and both requests are asserted at the first step. A request lasts longer than the
  resolution window. At its release, the other clock has had at least two edges since the assertion or since
  its gate last opened, unless its gate is closed at the release, it opened only after more than the
  resolution window, or its own reset was asserted meanwhile. An open clk_ro gives more than four edges in the
  60 ns minimum, so two is conservative. The own reset may be released at any step after the request, which
  is wider than its synchronizer.
- Reset copies: a copy comes from a reset synchronizer on the other side's ungated clock, so it is released
  at an edge of that clock, from the second edge after the request's release and by the third, or at any step
  while that side's root gate is closed. The order of the releases is free, and a copy whose clock has no
  edges stays asserted. A flag released at a step does not take that step's edge, as with recovery and
  removal met.
- Synchronizers: each bit of a first stage takes the old or the new value when it has changed since the last
  edge of its clock and since the last gap longer than the resolution window. The second stage and the seen
  copies are plain flops.
- Restart hold: high while the gate is closed and for the first two gated edges after it opens, and cleared
  by the own reset, as scr_clock_ctrl makes it. A gate stays closed for two ungated cycles at least.
- Data: one marker bit stands for the data, because the FIFO never looks at it. The other data bits reach no
  property and are left out.

Yosys reads the RTL with read_slang, and multiclock mode gives every flop its own clock. Only the logic in the
cone of a property is kept. The flush and link rules run on abc pdr, with counterexamples replayed on smtbmc
with z3. The word rules run three ways:

- steady: with no reset after the start, by k-induction on smtbmc with z3 (depth 4). Lemmas tie the counts to
  the pointers, each pointer copy to the pointer it trails, the alive and confirm copies to their flags, and
  the entries between the pointers to the counted words.
- groups: with resets free, in three groups of lemmas. Each group assumes only the groups proved before it,
  which is sound because a proved invariant holds at every step of every trace of the same model. No
  environment assumption is added.
- words: the same rules with resets free as a single abc pdr problem, limited to 30 minutes. It has not
  converged and runs only as ``make formal-words``, outside ``make formal``.

The groups rest on one idea. A pointer is valid once its side has flushed since the last reset, and then it
equals the count of its side's transfers made while linked. Each copy of a pointer in the other domain (the
settled value of the synchronizer model, both stages and the seen register) carries a tag in the harness. The
tag is set when the copy is sampled from a valid pointer through a settled value that was itself taken from a
valid pointer, and a clear of the copy's side's flags clears its tags.

- flags (words_flags, abc pdr): a push at an edge after the write side has flushed is linked and reads a
  tagged copy of the read pointer, and a pop after the read side has flushed likewise. Linked implies
  flushed, and each tag implies the tag of the stage before it. After the first counted push, read_up stays
  high until the next reset, and after the first counted pop, write_up does.
- pointers (words_pointers, k-induction on smtbmc with z3, depth 4, flags assumed): a flushed pointer equals
  its count, the tagged copies lie between the counted pops and the counted pushes in pipeline order, and no
  more than 16 counted words are held. This group also proves the full, empty and depth rules.
- entries (words_entries, k-induction as above, flags and pointers assumed): the entries between the counts
  hold the counted words, and only the watched one is marked. This group proves the order and start-of-frame
  rules.

A cover run (cover_reset) assumes all three groups and all word rules, and still reaches a watched
start-of-frame word that is pushed after a hist reset which dropped a counted word, and then popped. So the
assumed groups do not exclude the relink.

The proof leaves out:

- the domain's own reset synchronizers and the stop controllers, which appear only through the hold and reset
  rules above;
- the readout engine and the stream;
- combinational timing and the data-word crossing, which the max-delay constraints cover (Crossings);
- a first stage that takes a new value one edge early, when its input changes just after an edge;
- scan mode.

Results, on the RTL of each commit. dbb4bba is before the restart hold, and its copy got two unused hold
inputs so that the same harness drives it. Times are wall-clock seconds on one core. A counterexample from
abc pdr can differ from run to run.

.. list-table::
   :header-rows: 1

   * - RTL
     - Rule
     - Result
     - Time (s)
   * - dbb4bba
     - flush
     - fails. A ro reset while clk_hist is stopped leaves read_up and read_confirm_seen stale, and the first
       clk_hist edges after the restart accept a push that the flush then drops. A hist reset while clk_ro is
       stopped pops a word from before the reset.
     - 1
   * - dbb4bba
     - flush with no exempt edges, one reset, other gate closed throughout
     - fails in both directions (push at step 20, pop at step 26)
     - 2
   * - dbb4bba
     - link
     - proved
     - 1
   * - 8c3881d
     - flush
     - proved
     - 4
   * - 8c3881d
     - flush with no exempt edges
     - fails: with clk_hist running, the first clk_hist edges after a ro reset asserts accept a push
     - 1
   * - 8c3881d
     - flush with no exempt edges, one reset, other gate closed throughout
     - proved. With the restart hold tied low it fails in both directions.
     - 2
   * - 8c3881d
     - link
     - proved
     - 1
   * - 8c3881d
     - steady
     - proved by k-induction
     - 115
   * - 8c3881d
     - words, flag group
     - proved
     - 2
   * - 8c3881d
     - words, pointer group
     - proved by k-induction, flag group assumed
     - 36
   * - 8c3881d
     - words, entry group
     - proved by k-induction, flag and pointer groups assumed. With the three groups the word rules hold with
       resets free.
     - 11
   * - 8c3881d
     - words as one abc pdr problem
     - undecided: abc pdr did not converge in 30 minutes. An exploratory bounded search found no
       counterexample in 32 steps; it is not counted.
     - 1,800
   * - 8c3881d
     - covers: a watched start-of-frame word popped, a full FIFO
     - reached at steps 22 and 46
     - 44
   * - 8c3881d
     - covers with every group and word rule assumed: the two above, and a watched start-of-frame word pushed
       after a hist reset that dropped a counted word, then popped
     - reached at steps 22, 46 and 34
     - 170
   * - 8c3881d without the read link's confirm term
     - flush and words
     - fails as required (a pop before the flush)
     - 6
   * - 8c3881d without the read link's confirm term
     - words, flag group
     - fails as required (a pop counted before any push)
     - 2
   * - 8c3881d without the full check
     - steady
     - fails as required (a push into a full FIFO at step 47)
     - 24
   * - 8c3881d without the full check
     - words, pointer group
     - fails as required (more than 16 counted words held)
     - 17
   * - 8c3881d with the read pointer not flushed when write_up falls
     - words, pointer group
     - fails as required. A pop in the exempt edges after a hist reset moves the read pointer, and the flush
       leaves it there, so it no longer equals the counted pops. In one run the relink then popped a word
       that was never pushed, and the depth rule failed too.
     - 5
   * - 839ac30 (reset copies for the link flags)
     - flush, link, words flag group
     - proved (link with the bounds above; the nine-round bound from both domain resets fails at step 24)
     - 1 to 5
   * - 839ac30
     - steady, words pointer and entry groups
     - proved by k-induction
     - 7 to 111
   * - 839ac30
     - covers, and covers with every group and word rule assumed
     - reached at steps 23 and 47, and 23, 37 and 47
     - 117, 364
   * - 839ac30, the three broken copies
     - as for 8c3881d
     - each fails as required
     - 4 to 27

With the reset counted as above, a side that sees the other domain's reset one edge late can accept a push
at the third edge after the assertion, and after a gate opens within that window the third gated edge is past
the restart hold. The FIFO flush paragraph (Clocks, resets and stops) states this latency.

With the three groups the word rules hold with resets free, so they also cover a word pushed between a
reset and the next link, where a fault of the handshake would show. The FIFO check has no open item beyond
what the proof leaves out (above).

Release 1.1
-----------

Release 1.1 raises an interrupt when a stop is acknowledged, so that software no longer polls STATUS between
sweeps, and sets the ID version to 0x02. Release 1.0 stays as it is, signed off at 8aac207, and the sections
above describe it. At release 1.1 (commit 84193de) the changes were patches in eco/, which ``make eco-src``
applied to a copy of rtl/, tb/, model/ and design.json under build/, and release 2.0 took them into the
sources:

- rtl.patch changed the register unit;
- model.patch and tb.patch changed the reference model and the testbench;
- design.patch added the bench run stop_irq.

What software sees is given in Magelang-SCR interface, sections Registers, Stops and Where requests meet.

Register unit
~~~~~~~~~~~~~

The change is confined to scr_ahb_regs.

- Each stop acknowledge already reaches clk_ahb through its scr_sync, whose output drives both
  ctl_*_stop_ack and the STATUS bit. A delay flop on that output forms an edge detector. Its one-cycle event
  (copy high, delay low) sets IRQ_STATUS[2] for clk_hist or [3] for clk_ro in the way that the frame events
  set bits 0 and 1, so a set wins over a write-1 clear in the same cycle.
- IRQ_STATUS, IRQ_ENABLE and their read-back widen to four bits, and ctl_irq ORs all four enabled bits.
- Six flops are added, all on clk_ahb: two delay flops, two status bits and two enable bits. They read only
  the synchronizers' last stages and the bus, so no crossing is added and the Crossings table is unchanged.

The status and enable bits are reset by the AHB reset, with the rest of the IRQ registers. Each delay flop is
reset by its domain's reset as seen in clk_ahb, the signal that also resets the acknowledge synchronizer that
it follows. This choice decides two outcomes:

- An AHB reset leaves the acknowledge copy and its delay flop as they are. While a domain is stopped both stay
  high, so no edge is seen after the release. A delay flop on the AHB reset would see an edge at the third
  clk_ahb edge after the release and report a stop that did not happen.
- A domain reset takes the copy and the delay flop low together and makes no event. When a pin request that
  is still high is acknowledged again after the release, that rise is a new edge and sets the bit again.

A soft stop is cleared by its own domain's reset, so a domain reset during a soft stop handshake cancels the
stop without an interrupt. The interface gives the bound that a driver must put on its wait.

Verification of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model package adds scr_irq_model, which steps the interrupt unit one clk_ahb edge at a time from the pins
as they stand before the edge: both acknowledges, ahb_hresetn and the writes to IRQ_STATUS and IRQ_ENABLE. A
monitor in the testbench follows the bus at the pins. At every clk_ahb edge it compares ctl_irq and every
IRQ_STATUS read with the model, and the acknowledge bits of every STATUS read with the pins. FRAME_SENT and
FRAME_EXTENDED come from the other clocks at edges that the bench cannot predict. ctl_irq is therefore
compared exactly only while bits 1 and 0 are disabled, and otherwise it must be high whenever an enabled stop
bit is set. The 1.0 checks of IRQ_STATUS, IRQ_ENABLE and ctl_irq take all four bits, and every run expects ID
0x534302WW at start-up.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - How it is driven and checked
   * - ID version 0x02
     - every run, registers
     - ID read at start-up and in every register check
   * - timing of the stop bit and of ctl_irq
     - stop_irq
     - pin and CTRL stops of each clock, each once with a STATUS read and once with an IRQ_STATUS read in
       every clk_ahb cycle. STATUS reads 1 from the edge at which the acknowledge pin is first sampled high,
       IRQ_STATUS one edge later, and ctl_irq rises one edge after that.
   * - every stop sets its bit once
     - stop_restart, stop_irq
     - in stop_restart, 44 stops of each clock with IRQ_ENABLE at 0xC. After each acknowledge the bit must
       read 1 and then 0 once cleared, ctl_irq must match the model in every cycle, and the count of sets must
       equal the count of stops.
   * - enable masking
     - stop_irq
     - a stop with its bit disabled sets the bit and leaves ctl_irq low, and ctl_irq follows the enable
   * - set and clear in one cycle
     - stop_irq
     - a write-1 clear of the stop bit in every cycle while each acknowledge rises. ctl_irq must pulse, and
       the model confirms that the set fell in a clearing cycle.
   * - AHB reset while both clocks are stopped
     - stop_irq
     - by pins and by CTRL, with both stop bits set and enabled. Afterwards the stops hold, the bits read 0
       and ctl_irq stays low with both bits enabled again.
   * - acknowledge that rises during an AHB reset
     - stop_irq
     - clk_hist, with the AHB reset held for 1 us over the acknowledge. No bit is set.
   * - domain reset while the acknowledge is high
     - stop_irq
     - for each clock, a pin stop (acknowledged again, bit set once more) and a soft stop (cancelled, earlier
       bit kept)
   * - domain reset during the handshake
     - stop_irq
     - for each clock, a pin stop and a soft stop met by the domain's reset pin, and a soft stop met by its
       soft reset. The clk_ro handshake is held open by a beat waiting on the stream with ro_tready low.
   * - request that falls before its acknowledge rose
     - stop_restart, stop_irq
     - clk_hist in both runs, clk_ro in stop_irq with the handshake held open as above. The bit is set once.

Results on the patched copy:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bench of signoff/magelang_scr_eco1.toml (``--only design,bench``)
     - 11 of 11 runs pass, 9.1 s of RTL simulation in all, shots_per_second 1,609,458
   * - the same runs in the simulator (tools/sim.mk)
     - 11 of 11 pass
   * - coverage (``--only coverage,mutants``, 4 cores)
     - lines 100% (788 of 788), branches 100% (325 of 325)
   * - mutants, same run
     - 29 of 30 caught, 20 of 20 in control logic. The survivor is the window-file entry without reset, as in
       1.0.

None of the mutants drawn lands in the new logic, so the mutant figures say nothing about it. Broken copies of
scr_ahb_regs stand in for that. Each was run on the patched bench in a scratch folder, and each failed.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Run and first failing check
   * - 1.0 register unit (ID version 0x01)
     - every run, ID read at start-up (0x53430106)
   * - stop bits set on the level of the acknowledge
     - stop_irq, ctl_irq still high after the clear. stop_restart, ctl_irq against the model.
   * - delay flops reset by the AHB reset
     - stop_irq, ctl_irq high after an AHB reset with both clocks stopped. stop_restart, ctl_irq against the
       model after its AHB reset met a stopped clk_hist.
   * - clear wins over a set of bits 3 and 2
     - stop_irq, ctl_irq against the model, and with the monitor taken out the missing ctl_irq pulse
   * - ctl_irq without bits 3 and 2
     - stop_irq and stop_restart, ctl_irq against the model
   * - IRQ_ENABLE keeps only bits 1 and 0
     - registers, IRQ_ENABLE read back as 0x3 where the model holds 0xF
   * - event one cycle late, or on the falling acknowledge
     - stop_irq, ctl_irq against the model, and with the monitor taken out the timed stop (ctl_irq three edges
       after the acknowledge, or never)
   * - bits 3 and 2 swapped
     - stop_irq, ctl_irq still high after the clear. stop_restart, IRQ_STATUS against the model.
   * - IRQ_STATUS read without bits 3 and 2
     - stop_irq and stop_restart, IRQ_STATUS against the model
   * - STATUS showing the delay flop
     - stop_irq, STATUS against the pins, and with the monitor taken out the timed stop
   * - HIST_STOP reset by the AHB reset instead of the hist reset
     - stop_irq, a stop released by the AHB reset. With the AHB reset cases left out, the acknowledge rising
       after a hist reset during a soft stop, and with those cases left out too, after a hist reset in the
       soft stop handshake.
   * - RO_STOP reset by the AHB reset instead of the ro reset
     - stop_irq, a beat moved during a soft ro stop after the AHB reset. With the same cases left out, the
       acknowledge rising after a ro reset during a soft stop, then in the soft stop handshake.

The bench's own conditions (the acknowledge rose inside the reads, the set fell in a clearing cycle, the
acknowledge rose inside the AHB reset) and the count checks were each seen to fail once with their expected
value changed in a scratch copy.

Not covered:

- The bench was first run on RTL only. The gate-level check of the ECO sign-off then ran every run, stop_irq
  and stop_restart among them, on the patched synthesized netlist and on the 1.1 final netlist, and passed
  (runs E1 and R3).
- ctl_irq is compared exactly only while FRAME_SENT and FRAME_EXTENDED are disabled.
- An acknowledge that rises during an AHB reset is driven for clk_hist only, and one that rises at the first
  or second clk_ahb edge after the release only where the monitor meets it by chance.
- A domain reset while the acknowledge is high is driven by the reset pins, not by the soft resets.
- The clk_ro wait bound depends on ro_tready and is not given as a number.

Release 2.0 power measures
--------------------------

Release 2.0 keeps the function of 1.1 and lowers the block's power on the sign-off workload from the 90.78 mW
of 1.1 to 81.7 mW or less. The register map, the ID (version 0x02), the ports and every rule of Magelang-SCR
interface stay exactly as they are. The RTL measures skip HIST and PROF writes that would not change a word,
and clock registers only in the cycles in which they can load. No measure changes a pipeline depth, a port or
the restart path. The figures of each measure are in its run record (runs/power_p1.rst onwards).

.. list-table::
   :header-rows: 1

   * - Measure
     - Unit
     - What changes
     - Concerned
   * - HIST clear skip
     - scr_hist_readout
     - a readout zero write goes only to a word that was read nonzero
     - 2,048 writes a frame
   * - FIFO word gates
     - scr_ro_fifo
     - each word has its own gate, open only for the push into that word
     - 16 gates, 1,056 flops
   * - RMW stage gates
     - scr_hist_rmw
     - the data-out, increment and done stages are clocked only while a count is in them
     - 12 gates, 444 flops
   * - frame-control gates
     - scr_hist_ctrl, scr_hist_readout, scr_tracker
     - counters and registers with one load enable are clocked only in their load cycles
     - 5 gates, 222 flops
   * - tracker configuration copies
     - scr_tracker
     - the stage copies of the tracker fields are clocked only while a change moves down the pipeline
     - 1 gate, 219 flops
   * - PROF write-back skip
     - scr_trk_prof_lane
     - a write-back goes only to a word whose four counts change
     - 4 write-backs a column
   * - header write register
     - scr_header_buf
     - the write column and word load only with a header write, so the word flops' data inputs stay still
     - 1 gate, 22 flops

Every new gate follows the rules of the inner gates above (Clocks, resets and stops).

- It is an scr_icg on clk_hist_g, below the root gate, with test_enable tied to scan_mode.
- Its enable comes from clk_hist flops only, so no crossing is added and the Crossings table stands.
- A gate of registers with a reset is also open while the hist reset is asserted. The reset acts without a
  clock, but a simulator applies an asynchronous reset only at an event, and a reset that is low from time 0
  has none. Without the term a gated register would keep its start value in the bench and the gate-level
  runs, which start from random or all-ones states.
- scr_clock_ctrl, the root gates and the restart count are unchanged, and no new gate is on the path from a
  stop synchronizer to a root gate.
- A gated register loads at every edge at which its 1.1 counterpart could change. While it is closed, it
  either holds what the 1.1 register would hold, or its value is not read.

HIST clear skip
~~~~~~~~~~~~~~~

In 1.1 port B writes zero to every word of the readout bank one edge after port A reads it. At 24 shots most
words of a frame are still zero when they are read, and a write costs 58.9 pJ in the macro's Liberty against
0.5 pJ for an edge with B_MEN low.

In 2.0 the zero write waits for the word's read data. The test uses rd_data of scr_hist_rmw, the register that
captures A_DOUT with no logic in front, and never the macro output, whose path to that register is the
block's worst. rd_data holds a beat's words when its descriptor reaches stage 2. For each macro i the engine
then drives::

  ext_wr_en[i] = ~clear_done | (desc_valid[2] & desc_count[2] & (ro_bank == i / 2) & (macro_rd_data[i] != 0))

The clear address moves to stage 2 with the descriptor (desc_addr, three stages). The write stage registers
the request as before, so a zero write lands at the third edge after its read instead of the first.

A skipped write would have written zero into a word that already holds zero, so the bank is the same at the
end of its readout as in 1.1. The reasons are these.

- Every word that the readout clears is read first, and its zero test follows the read by exactly two cycles.
  The descriptor pipeline never stalls, since a full beat buffer holds back new reads only.
- Nothing writes a word of the readout bank between its read and its zero test. Counts go only to the
  accumulating bank. The engine starts reading 32 cycles after the swap, when the last count of the closed
  frame has long been written, and the next swap comes only after ro_done.
- Port A never reads a word at the edge at which port B writes zero to it. Readout addresses rise by one with
  each beat and are read once a frame. ro_done is raised with the last descriptor at stage 2, its zero write
  lands at the end of the next cycle, and a swap in that cycle brings its first count to the port A pins six
  edges later.

The clear after a hist reset still writes every word of both banks, since the macros power up unknown. It
reads nothing and is not tested.

FIFO word gates
~~~~~~~~~~~~~~~

The 16 words of scr_ro_fifo are written at pushes only, on average once in 24 clk_hist cycles each, but in 1.1
every word is clocked at every edge behind its load enable. In 2.0 word k has its own gate, whose enable is the
former load enable::

  push_fire & (write_bin[3:0] == k)

push_fire is push_valid and push_ready, which come from the beat buffer's count, the read pointer copy, the
link flags and the restart hold, all clk_hist flops. A word therefore loads at exactly the edges of 1.1. The
words keep their name (memory), their missing reset and the 13.333 ns bound of the FIFO data words.
scr_ro_fifo takes scan_mode for the gates' test enable.

RMW stage gates
~~~~~~~~~~~~~~~

Readout reads, captures and writes through the read stage (a_men, a_addr, read_valid, read_half), rd_data and
the write stage (b_men, b_addr, write_valid, write_word) of each scr_hist_rmw, and the clear after a hist reset
uses the write stages of all four units. These stages and the HIST macro gate keep the free clock. The other
three stages carry counts only, and each gets a gate that its own valid and its input valid open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Flops
     - Gate enable
   * - data-out
     - dout_valid, dout_addr, dout_half
     - 12
     - read_valid or dout_valid
   * - increment
     - inc_valid, inc_addr, inc_half, use_write, use_done, use_older
     - 24
     - dout_valid or inc_valid
   * - done
     - done_valid, done_addr, done_word, older_word
     - 75
     - write_valid or done_valid

A gate opens for the edge that loads a count into its stage and for the next one, which loads the following
count or clears the valid, so every stage has drained when its gate closes. A stage whose valid is low is not
read. Each bypass match includes the valid of the stage that it compares, the increment result reaches the
write stage only with inc_valid, and use_done and use_older select done_word and older_word only in the
cycle after a match, which opened the done gate.

Frame-control gates
~~~~~~~~~~~~~~~~~~~

Registers with a single load enable get one gate per group, with that enable. bank_busy, hdr_busy and the
header quiet count keep the free clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Flops
     - Gate enable
   * - shot and frame counters
     - frame_open, shot_next, shots_left, shot_hdr, frame_first_shot, frame_shots, frame_extended
     - 67
     - new_shot
   * - active configuration
     - cfg_ack, shots_less_one, track_active, gen_active
     - 53
     - take_cfg
   * - frame info
     - accum_bank, ro_bank, frame_number, ro_info
     - 82
     - swap
   * - HIST clear counter (scr_hist_readout)
     - clear_addr, clear_done
     - 11
     - clear_done low
   * - PROF clear counter (scr_tracker)
     - clear_addr, clear_done
     - 9
     - clear_done low

Tracker configuration copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scr_tracker copies the active tracker fields into every stage that uses them, so that an update runs with the
configuration of its column's acceptance cycle: in_en, in_leak, in_inc, in_search and in_min_sum at stage 1,
then stage_leak, lane_leak, stage_inc, stage_min_sum and stage_search, 219 flops. The fields change only in a
cycle with take_cfg, and after a hist reset, which sets them to their reset values while the copies reset to
0. Every copy holds the new value 23 edges after the change.

In 2.0 the copies share one gate. scr_hist_ctrl passes take_cfg to the tracker as trk_load, and a 5-bit
count (settle_count) restarts at 0 with trk_load and at a hist reset, and stops at 24. The gate is open while
trk_load is high or settle_count is below 24. Once it closes, every copy equals the active fields, so holding
a copy is the same as loading it.

PROF write-back skip
~~~~~~~~~~~~~~~~~~~~

Each profile lane reads a word of four 8-bit counts at stage 2, updates it at stage 4 and writes it back at
stage 5. A word far from the line with no hit in its rows is zero before and after its update, and a
write-back of it costs 33 pJ in the macro's Liberty. In 2.0 the lane compares the updated word with the word
it read::

  port_write_en <= clear | (held_en & (new_counts != held_counts))

The write-back register and the counts sent to the fit still load as before, so only B_MEN changes. A skipped
write-back would have written the value that the word holds. held_counts is the word as read, and no other
write reaches that word before the write-back, because a column has at most one update in flight (the
24-cycle rule of Line tracker) and a word belongs to one column. The profile clear after a hist reset still
writes every word, since it does not take this path.

Header write register
~~~~~~~~~~~~~~~~~~~~~

The 1,024 flops of the header buffer are clocked only at a clear or a write of their word, but their data
inputs follow the buffer's write register (write_col, write_word), which in 1.1 loads the tracker's header
outputs at every edge. In 2.0 that register is behind a gate opened by hdr_we, so it changes only with a header
write, and the word flops' data inputs with it. The write register is read only in the cycle after hdr_we,
when write is high, so holding it between writes changes nothing that a word loads.

Resets, stops and scan
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - hist reset
     - Every gated register resets asynchronously to its 1.1 value, and its gate is open while the reset is
       asserted. After the release each gate stays closed until its enable rises, except the two clear
       counters (open through the 1,024-cycle clear) and the tracker copies (open for 24 cycles). The clear
       writes every HIST word. FIFO words keep their contents and are flushed by pointer as in 1.1.
   * - ro reset
     - Nothing in the hist domain is reset. The readout goes on reading its bank and skipping zero words while
       pushes are blocked, and the FIFO word gates stay closed until the link is back.
   * - AHB reset
     - No effect, since no new gate or flop is on clk_ahb.
   * - resets together
     - Each domain behaves as for its own reset.
   * - a reset that asserts in the cycle of a push
     - The word being written may be left unknown, in 2.0 through its gate as in 1.1 through its load enable.
       That word is at the write pointer, which the reset flushes, so it is never read.
   * - clk_hist stop and restart
     - Every new gate is behind the root gate and stops with it. The drain of 25 edges leaves no count in an
       RMW, so those gates are closed across the stop. A readout paused by the stop completes its zero tests
       and writes after the restart. restart_hold keeps push_ready low for two edges, so no FIFO word gate
       opens in them.
   * - clk_ro stop and restart
     - No new gate is on clk_ro. A full FIFO holds back new reads, and the reads already started complete
       their zero tests.
   * - frame extension
     - The shot counters load at the shot as in 1.1. Without a swap the frame info and the readout stay as
       they are.
   * - first frame after a hist reset
     - The reset clears have written both HIST banks and every PROF word to zero, so the readout of that
       frame writes only the words that counted, and the first updates write back only the profile words
       that gained a hit.
   * - scan shift
     - scan_mode opens every new gate, and the wrappers hold MEN low, so no HIST or PROF write is made or
       skipped.

Verification of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench and the model are those of 1.1 and stay unchanged. No measure changes a port, so every bench
run must pass as it is, on the RTL and on the synthesized and final netlists, and equivalence compares each
netlist with the 2.0 RTL. The SRAM model's error at a macro clock edge without an access still holds the HIST
and PROF macro gates.

The ports cannot show whether a skipped zero write or write-back was needed, nor whether a gate opens more
often than it must. The rule that every skipped write would have written the value that its word holds
therefore needs a check of its own (a formal property, or an assertion in an extra bench), and a gate that
opens too often shows only in the power figure.

Measured gains
~~~~~~~~~~~~~~

Each measure was built on its own through the whole flow of 6e8aac4, on top of the ones before it, and
measured by sign-off's power check on the workload. B0 is 1.1's RTL through the same flow. Each row's run
record gives the groups, the units and the checks. Two trees of the same gates differ by up to 0.5 mW, so
the smaller rows carry that spread.

.. list-table::
   :header-rows: 1

   * - Run
     - Measure
     - power_mw
     - Gain (mW)
     - Record
   * - B0
     - none (1.1's RTL)
     - 90.586
     -
     -
   * - P1
     - HIST clear skip
     - 84.072
     - 6.51
     - runs/power_p1.rst
   * - P2
     - FIFO word gates
     - 78.177
     - 5.90
     - runs/power_p2.rst
   * - P3
     - RMW stage gates, frame-control gates
     - 76.015
     - 2.16
     - runs/power_p3.rst
   * - P4
     - tracker configuration copies
     - 74.319
     - 1.70
     - runs/power_p4.rst
   * - P5
     - PROF write-back skip
     - 73.786
     - 0.53 (PROF macros 1.33)
     - runs/power_p5.rst
   * - P6
     - header write register
     - 71.741
     - 2.05 (header buffer 1.50)
     - runs/power_p6.rst

The RTL measures take 18.85 mW off B0. These builds carry neither the spare cells nor the later flow
changes, which the release's own build adds.

Spare cells and clock leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries spare cells, so that a later fix can be made in metal alone. The flow places clusters
of twelve cells after the first placement: two scan flops with reset (sg13g2_sdfrbp_1), a NAND2, a NOR2,
a MUX2, two inverters, an AND-OR gate, a buffer and three tie cells, since a tie drives at most eight
pins. The clusters lie on a grid sized so that every standard cell has a spare of each function within
150 um, with a row in each macro channel and a finer pitch by the register unit and the clock controls.
Gate inputs are tied and their outputs are open, and the gates are kept from repair and resizing.

Each spare flop is clocked from its domain's root net and lies on that domain's scan chain with its data
input tied high and its reset inactive, so the timer, the scan checks and the chains see an ordinary
register. A metal-only fix rewires its data, output and reset. The spare flops are the only registers
without an RTL counterpart. They hold 1 in functional mode and shift with their chain.

Before the clock tree, every clock gate moves to the centre of its registers, and its registers are
grouped eight to a leaf (the libraries' fanout limit), except those with less than 1 ns of setup slack.
Leaves may span 200 um, so a gate's registers fill its leaves.

Release 2.2 places the spares afresh and hangs the spare flops on gated branches of their own (Release 2.2,
Spare branches).

Release 2.1
-----------

A shot whose fe_first is lost runs past 64 columns, and its 65th column is counted as column 0 of the same
shot, so the histogram folds two sweeps together. Release 2.1 raises an interrupt, SHOT_OVERRUN, when that
happens, so that software can resynchronize the front end, and sets the ID version to 0x03. It is otherwise
release 2.0, signed off at 832fcb2, which the sections above describe.

The change is made in metal alone on 2.0's final layout, with the new logic built from its spare cells.
At the release commit 1bdf80a, rtl/, tb/, model/, constraints/, flow/ and design.json stayed at 2.0, and the
2.1 changes were patches in eco/, which ``make eco-src`` applied to a copy of rtl/, tb/, model/ and design.json
under build/magelang_scr_eco2/src:

- rtl.patch added the detect, its crossing and IRQ bit 4;
- model.patch, tb.patch and design.patch changed the reference model and the testbench and added the bench
  run shot_overrun.

Release 2.2 took these patches into the sources (Release 2.2, Fold-in), and eco/ and the 2.1 sign-off
configuration left the main line. The ECO stage, its constraints and its checks named below are built only
from commit 1bdf80a. The function described here is kept in 2.2 under the RTL's own names.

What software sees is given in Magelang-SCR interface, sections Column input, Registers and Where requests
meet.

Overrun detect
~~~~~~~~~~~~~~

scr_ingress numbers the accepted columns from last_col, the number of the shot's previous accepted column. A
column without fe_first takes last_col + 1 modulo 64, so it takes 0 exactly when last_col is 63. The detect
is::

   shot_overrun = acc_valid & ~in_first & (last_col == 6'd63)

acc_valid already carries the pin register's acceptance and the seen_first rule, so a discarded column never
raises it, and in_first leaves out every fe_first column. last_col == 63 is also the carry out of the column
increment. The signal is high in the cycle after the column's pin edge, and for that cycle only, since the
column loads 0 into last_col. scr_ingress and scr_hist_path pass it up as a new output, shot_overrun. No flop
is added in the hist path, so the toggle below is the only new clk_hist register.

Crossing
~~~~~~~~

magelang_scr carries the event into clk_ahb with a second scr_pulse_sync, u_shot_overrun_sync, wired as
u_frame_extended_sync: source clk_hist_g with the hist reset, destination clk_ahb with the hist reset's clk_ahb
copy. Its toggle (src_toggle) is a clk_hist flop. The two synchronizer stages of u_toggle_sync and the
last-value flop are clk_ahb flops, reset by that copy, so a hist reset clears both sides together and raises no
event. Overrun events are at least 64 accepted columns apart (621 ns), and a toggle takes at most five clk_ahb
edges (100 ns) to reach the pulse, so no toggle is missed.

The destination pulse is the XOR of the second stage and the last-value flop. If these two flops sit on
different leaves of the reset tree, a hist reset can clear one before the other and make a short pulse, as for
FRAME_EXTENDED. Both must therefore hang on one reset leaf. One leaf equalizes the reset's arrival but not the
two flops' reset-to-output, so release 2.2 closes every event with its reset copy instead (Release 2.2, Events
closed by their reset).

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Bound (ns)
     - Derivation
   * - shot-overrun toggle (2.1)
     - clk_hist, clk_ahb
     - 9.708
     - a single bit through scr_sync, within one source period, as the frame-extended toggle

In 2.1 constraints/ stayed at 2.0, so the bound was set in eco/shot_overrun.sdc, which the 2.1 sign-off
configuration listed in both modes after each mode's own SDC. It set a maximum delay of 9.708 ns, without clock
latency, from the toggle to the first stage's D pin, and removed hold on that path, exactly as
constraints/func.sdc does for the frame-extended toggle. Without it the path is timed as an ordinary clk_hist
to clk_ahb path, whose edges come within a few picoseconds of each other, and setup fails by nanoseconds. In
the ECO netlist the toggle and the stages were spare flops, so the file and the sign-off crossing table named
them by their ECO instance names. From release 2.2 the bound stands in constraints/ under the netlist's names,
in the main crossing table (Clocks, resets and stops).

Register unit
~~~~~~~~~~~~~

scr_ahb_regs takes the destination pulse as a new input, shot_overrun. irq_events gains it as bit 4,
irq_status and irq_enable widen to five bits, their read-back widens with them, and ctl_irq ORs all five
enabled bits. Bit 4 is therefore set, cleared, enabled and reset exactly as bits 0 to 3. ID_VALUE carries
version 0x03, which changes one bit (bit 8) of the ID read data.

Six flops are added in all: the toggle on clk_hist, and on clk_ahb the two stages, the last-value flop,
IRQ_STATUS[4] and IRQ_ENABLE[4]. Every existing register keeps its name, width and reset.

Latency. Counted as for FRAME_EXTENDED, from edge 0, the clk_hist edge that captures the column at the pins:
the detect is high in the next cycle and the toggle flips at edge 1. The first clk_ahb edge at or after edge 1
comes within 20 ns. The first stage takes the new value at that edge or, when the wire (up to 9.708 ns) makes
it miss, at the next one, and resolution can cost one edge more. The second stage follows one edge later,
IRQ_STATUS[4] one edge after that, and ctl_irq one more. The bit is thus set at the third to fifth clk_ahb
edge from edge 1, within 109.7 ns of edge 0, and ctl_irq rises within 129.7 ns. Magelang-SCR interface gives
this bound in its Registers section.

ECO mapping and masks
~~~~~~~~~~~~~~~~~~~~~

The mapping of the new logic onto spare cells was eco/mapping.tsv at 1bdf80a. It uses 21 spare cells of
seven clusters and changes one input of three 2.0 cells:

- the detect takes cluster 41, beside the counter, and reuses three 2.0 nets: the increment's carry of
  last_col[4:0], last_col[5] inverted and acc_valid inverted;
- the toggle, its next-state MUX2 and an inverter take cluster 40;
- the two synchronizer stages take the two clk_ahb flops of cluster 39, so the wire between them stays inside
  one cluster, and the last-value flop and the pulse's MUX2 take cluster 35;
- IRQ_STATUS[4] and IRQ_ENABLE[4] take clusters 68 and 34, beside the register unit;
- the ctl_irq term is an A21O ahead of the ctl_irq flop's D pin, and read data bits 4 and 8 gain their terms
  ahead of their output buffers.

Each used flop keeps its clock and its scan connections, so the chains keep their order and length, and the
clock tree is unchanged. Each used gate input leaves its tie; the other spare inputs stay tied. The new reset
loads go on leaves with room (the second stage and the last-value flop on one leaf, net2737). The tables,
distances and the count of changed nets are in runs/eco2_survey.rst and runs/eco2_mapping.rst.

The ECO stage (eco/eco2.tcl, ``make eco-layout`` at 1bdf80a) starts from 2.0's final database as that
commit builds it, and first checks its DEF against the 2.0 release's. It holds every net that the mapping
leaves alone with fixed wiring, rewires the pins, removes the wire of a net that is left with its driver alone,
and routes the changed nets on Metal2 to Metal4 with the router, which keeps their 2.0 wire and adds the new
branches. No global route session is opened, because one lays the changed nets anew. Antenna violations would
be cured by jumpers alone, since no diode can be added; the run had none. The stage fails on a route violation
or on any cell that was added, removed, moved or resized.

``make eco-wire-check`` compared the wiring with 2.0's net by net. Only the 54 changed nets differ, nothing
changes on Metal5 or above, and every net that only gains pins keeps every 2.0 wire and via cut. The GDS
comparison (scripts/gds_layer_diff.py) finds changes on Metal1 to Metal4 and Via1 to Via3 only, so release 2.1
needs seven new masks.

Release 2.2
-----------

Release 2.2 carries release 2.1's function in the base layers, as a new implementation from RTL, and sets the
ID version to 0x04, so that test and software can tell the new mask set apart. The chip takes it as it took
2.1: ports, pins, pin order and outline do not change, and apart from the ID every rule of Magelang-SCR
interface is that of 2.1. Two faults of the shipped design are fixed. An interrupt event could be raised as a
domain reset asserts, and the spares drew 1.09 to 1.22 mW against a plan of 0.25 mW. The release also prepares
a faster speed grade, so the SDC takes each clock's period from one variable and the testbench takes every
period as a parameter.

Floorplan, pins (from the pin file) and outline are those of 2.1, held by sign-off's frozen table against 2.1's
final layout, which make builds from 1bdf80a. Placement, clock tree and routing are new. Every target of this
specification holds, with the power goal of 81.7 mW on the workload run.

Fold-in
~~~~~~~

rtl/, model/, tb/ and design.json now hold what 2.1 carried as patches: the overrun detect in scr_ingress,
u_shot_overrun_sync, IRQ bit 4 in scr_ahb_regs, the model's and testbench's overrun rules and the bench run
shot_overrun, twelve runs in all. The logic is that of Release 2.1 (Overrun detect, Crossing, Register unit),
under the RTL's own names instead of spare instances. ID_VALUE carries version 0x04, so ID reads 0x534304WW
(0x53430406 at W = 6), and every run expects it. IRQ_STATUS and IRQ_ENABLE keep bits 4:0 as in 2.1.

eco/ and the 2.1 sign-off configuration leave the tree. The overrun crossing is bounded in constraints/ beside
FRAME_EXTENDED's (Crossings below), and releases 1.0 to 2.1 are rebuilt from their release commits, each in a
clone of its own (Releases).

Events closed by their reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each interrupt event on the clk_ahb side is formed from two flops that a domain reset's clk_ahb copy clears,
and IRQ_STATUS is cleared only by the AHB reset. A stop event is high while the synchronized acknowledge is
high and its delay flop is still low. A frame or overrun event is the XOR of a pulse synchronizer's second stage
and its last-value flop.

.. list-table::
   :header-rows: 1

   * - Event
     - Bit
     - Flops
     - Reset copy
     - AND cell
   * - FRAME_SENT
     - 0
     - u_frame_sent_sync: u_toggle_sync.q, dst_toggle_last
     - ro_rst_ahb_n
     - u_ahb_regs.u_frame_sent_gate
   * - FRAME_EXTENDED
     - 1
     - u_frame_extended_sync: u_toggle_sync.q, dst_toggle_last
     - hist_rst_ahb_n
     - u_ahb_regs.u_frame_extended_gate
   * - HIST_STOPPED
     - 2
     - u_ahb_regs: u_hist_ack_sync.q, hist_ack_delay
     - hist_rst_ahb_n
     - u_ahb_regs.u_hist_stopped_gate
   * - RO_STOPPED
     - 3
     - u_ahb_regs: u_ro_ack_sync.q, ro_ack_delay
     - ro_rst_ahb_n
     - u_ahb_regs.u_ro_stopped_gate
   * - SHOT_OVERRUN
     - 4
     - u_shot_overrun_sync: u_toggle_sync.q, dst_toggle_last
     - hist_rst_ahb_n
     - u_ahb_regs.u_shot_overrun_gate

Hazard. Take clk_hist stopped with HIST_STOPPED already cleared, so the acknowledge copy and its delay flop both
hold 1. A pulse on rst_hist_n should raise nothing. Its clk_ahb copy asserts at any phase of clk_ahb and clears
both flops, but their outputs fall tens of picoseconds apart, because reset-to-output grows with load and the
copy also drives the acknowledge pin buffer, the STATUS mux and the delay flop's D (0.380 ns at 1 fF against
0.464 ns at 23 fF, slow corner). When the delay flop falls first, the event term is high in the gap, and a
clk_ahb edge inside it sets IRQ_STATUS[2], which only the AHB reset clears, or leaves it metastable. RO_STOPPED and the three pulse synchronizers
have the same exposure. Putting the two flops on one reset leaf equalizes the reset's arrival but not their
reset-to-output, so it does not close the gap.

Fix. scr_event_gate ANDs each event with its reset copy at the IRQ_STATUS input. Synthesis keeps the module, so
each event has exactly one sg13g2_and2_1 (u_ahb_regs.u_<event>_gate). At placement the AND's reset input and
the event's two RESET_B pins get a reset leaf of their own, an sg13g2_buf_2 named reset_leaf_<event> at their
centre, kept from later repair, so the AND sees the reset that clears the two flops. The term then closes one gate delay after the reset edge reaches that leaf,
before either flop can move, and stays closed while the reset is asserted. At the release the reset copy rises
at a clk_ahb edge at which both flops still hold 0, so the AND opens on a term that is low.

While the reset copy is low both flops are 0 and every event is already low, so the AND changes no function at
zero delay. The RTL, the model and every bench run see exactly the behaviour of 2.1. The path from the reset
copy through the AND to IRQ_STATUS is an ordinary clk_ahb path and is timed with the rest of the domain. No
timing exception is set on the reset nets.

Margin. For each event, at the asserting edge of its reset copy, the margin is::

  margin = min over the two flops of (arrival at RESET_B + RESET_B to Q)
           - (arrival at the AND's reset input + that input to X)

On one leaf the arrivals differ by wire alone, so the margin is about the flops' smaller reset-to-output (at
least 0.163 ns at the fast corner and 0.38 ns at the slow one) less the AND's delay. ``make clock-check``
computes it on extracted parasitics in func mode at both corners. It fails unless every margin is positive and
the AND's reset input is on the net of both flops' RESET_B, and it has to be seen to fail with one AND's reset
input moved to another leaf of the same tree.

.. list-table::
   :header-rows: 1

   * - Event
     - Margin, slow (ns)
     - Margin, fast (ns)
   * - FRAME_SENT
     - 0.215
     - 0.088
   * - FRAME_EXTENDED
     - 0.179
     - 0.074
   * - HIST_STOPPED
     - 0.211
     - 0.087
   * - RO_STOPPED
     - 0.210
     - 0.087
   * - SHOT_OVERRUN
     - 0.193
     - 0.080

The figures are from ``make clock-check`` on the layout of sign-off run S22b, the layout of release 2.2
(runs/reset_margin_2_2.rst). The clean release build R7 (c5e5559) came out with the same final DEF and
the same margins. The flop side came to 0.337 to 0.348 ns at the slow corner and 0.139 to 0.144 ns at the fast one,
at the early derate, which is less than the reset-to-output read from the Liberty above. The gate side is
0.128 to 0.158 ns and 0.053 to 0.065 ns, so every margin is still positive, and the fast corner leaves the
least. ``make reset-margin-broken`` failed both of its copies, one with the AND's reset input on another leaf
of the same tree and one with the AND in the far corner of the core (-3.052 ns).

The AND closes only the false event. When a real event is high and its reset asserts within the capture window
of the clk_ahb edge that would set the bit, the term falls at that edge and can leave the bit's flop
metastable, as in 2.1. We leave this weakness open. It needs an event and a reset within a fraction of a
nanosecond of one edge, and the bit resolves to one of the two outcomes that the interface gives for a reset
before or after that edge.

Spare branches
~~~~~~~~~~~~~~

The spare clusters are placed afresh with the rules of 2.0 (Release 2.0 power measures, Spare cells and clock
leaves): every standard cell has a spare of each function within 150 um. In addition, at least eight clk_ahb
spare flops lie within 150 um of u_ahb_regs, measured from each flop's centre to the nearest centre of a
u_ahb_regs cell, since 2.1 found three within 100 um and had to reach 200 um for its synchronizer. The clusters
nearest the register unit take both their flops on clk_ahb until eight are within reach.

The spare flops of each clock in each quarter of the core (sw, se, nw, ne, split at the core's centre) hang on
a branch of their own below one spare clock gate, an sg13g2_slgcp_1 named spare_gate_<clock>_<region> (for
example spare_gate_clk_hist_nw) and placed at the centre of its flops. Beside the gate stand its enable flop
and two tie cells, named with the suffixes _enable, _tie_low and _tie_high.

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
     - Effect
   * - gate CLK, enable flop CLK
     - the domain's clock, below the root gate for clk_hist and clk_ro
     - the branch stops with its domain
   * - gate GATE
     - the enable flop's Q
     - in func mode the latch holds the enable low and the branch below the gate stays still
   * - gate SCE
     - scan_mode
     - in shift the gate is open and the spare flops shift with their chain at 25 MHz
   * - enable flop D
     - the tie-low
     - the enable is 0 from the first clock edge after power-up
   * - enable flop RESET_B
     - the tie-high
     - no load on a reset tree, since D alone sets the enable

The enable is a flop and not the tie-low itself, because the timer folds a tied enable into a constant clock.
At the first placement with a tied enable the spare flops were reported as unclocked registers, which fails the
place check and sign-off's constrained check. A flop's output is not a constant, so the timer propagates the
clock through the gate and sees every spare flop as a clocked register in func mode (check_setup clean).

There are at most 12 gates, one for each clock and region that has spare flops. Each spare flop keeps the rest
of its 2.0 connections: D tied high, reset inactive, SCE on scan_en and a place on its domain's chain. Before
the first clock edge after power-up the enable flop may hold 1 and pass an edge to its branch, which changes
nothing, since a spare flop only loads 1 and drives no logic. A later fix that uses a spare flop moves the one
tie, the enable flop's D from the tie-low to the tie-high beside it, and the whole branch runs from the next
edge on. Its power is counted with that fix.

The spare flops are sinks of their domain's tree one gate level deeper than before, and the clock check holds
their skew and insertion to the limits. From 2.0's 2.103 ns insertion and 0.221 ns skew, one more gate level is
expected to stay under 2.7 ns and 0.6 ns. On S22b's layout the clock check measured 2.146 ns and 0.228 ns for
clk_hist at the slow corner, 1.304 ns and 0.028 ns for clk_ro and 0.789 ns and 0.024 ns for clk_ahb. That
layout has seven gates, four on clk_hist, one on clk_ro and two on clk_ahb, with 154 spare flops below them
(runs/spares_2_2.rst).

Power derivation. In 2.0 the spares drew 1.09 mW by scripts/power_units.py on S20-6 and 1.22 mW as the
difference between builds with and without them (S20-4 against S20-3), against 0.25 mW planned. Of the 1.09 mW,
0.62 mW was at the 146 spare flops' clock pins (4.2 uW a flop on the workload) and 0.47 mW in the clock cells
that reached the 73 clusters (runs/layout_s20_spares.rst). A gate's clock pin costs 0.86 of a flop's in the
typical Liberty: 15.1 fJ a cycle and 5.0 fF, which with the pin's charge at 1.2 V make 22.3 fJ a cycle,
against 21.7 fJ and 2.9 fF, or 25.9 fJ.

.. list-table::
   :header-rows: 1

   * - Spare clock power (mW)
     - 2.0, measured
     - gate per cluster, estimate
     - 2.2 branches, estimate
   * - spare flops' clock pins
     - 0.62
     - 0
     - 0
   * - spare gates' clock pins
     -
     - 0.27
     - 0.05 or less
   * - enable flops' clock pins
     -
     -
     - 0.06 or less
   * - clock cells that reach the spares
     - 0.47
     - 0.47
     - about 0.08
   * - total
     - 1.09
     - about 0.74
     - about 0.19
   * - measured, S22b
     -
     -
     - 0.062

- A gate per cluster stops the flops' clock pins but keeps the tree to all 73 places, and adds 73 gate pins at
  0.86 x 4.2 uW, 0.27 mW. It would still draw about 0.74 mW, above the 0.4 mW goal.
- With branches, at most 12 gate pins and 12 enable flops' clock pins toggle. A clk_hist flop draws 4.56 uW at
  its clock pin, its share of the 0.62 mW weighted by clock rate (118 flops at 103 MHz, 18 at 75 MHz and 10 at
  50 MHz), and a gate 0.86 x 4.56 uW = 3.9 uW. Even if all were on clk_hist, the gates would take 0.05 mW and
  the enable flops 0.06 mW.
- The tree to the gates is estimated at 2.0's rate of 0.47 mW for 73 places, 6.4 uW a place, or 0.08 mW for
  12 places, since each enable flop sits beside its gate. The branches below the gates are still in func mode
  and draw leakage only, which the estimate leaves out.

The spares' share is measured from sign-off's power instance report of the 2.2 build, grouped by the project's
power groups: the spare cells, the spare gates with their enable flops and ties, and the clock cells whose
sinks are spares alone. The goal is 0.4 mW or less.

On S22b ``make spare-power`` gives 0.062 mW: 0.015 mW in the 924 spare cells, 0.037 mW in the seven gates with
their enable flops and ties, and 0.011 mW in the 105 clock cells whose sinks are spares alone
(runs/spares_2_2.rst). The 42 clock cells shared with other registers carry a further 0.033 mW for the spares,
which is not counted. Most of what is left is the gates and enable flops, which still see every clock edge.
The spares' power in shift mode and that of a branch once a fix has opened it were not measured.

Crossings
~~~~~~~~~

constraints/func.sdc and constraints/shift.sdc bound the overrun toggle under the netlist's names, in the same
statements as FRAME_EXTENDED's toggle: a maximum delay of one hist_period with -ignore_clock_latency from
u_shot_overrun_sync.src_toggle to the D pin of u_shot_overrun_sync.u_toggle_sync.stage1, and no hold check on
that path. The main crossing table (Clocks, resets and stops) has its row. Sign-off's synchronizer entry names
u_shot_overrun_sync.src_toggle beside the frame-extended and frame-sent toggles. Without it the crossings
check fails on an unlisted clk_hist to clk_ahb crossing, since the 2.1 configuration that named the toggle as
spare_40_flop0 has left the tree.

SDC periods
~~~~~~~~~~~

Each constraint file takes the functional periods from three variables, which a trial run may set before it
reads the file.

.. list-table::
   :header-rows: 1

   * - Variable
     - Clock
     - Default (ns)
   * - hist_period
     - clk_hist
     - 9.708
   * - ro_period
     - clk_ro
     - 13.333
   * - ahb_period
     - clk_ahb
     - 20.0

constraints/func.sdc creates the clocks from them, and both files derive every crossing bound from them: one
hist_period, one ro_period, or the 10 ns input delay of the stop and reset pins plus one period of the
receiving clock. No bound is written as 9.708, 13.333, 19.708 or 23.333 ns, so a trial period moves the whole
set at once. The setup uncertainties (0.292, 0.400 and 0.600 ns) and the 5% derates stay at their locked
values, and shift keeps its 40 ns clocks.

Testbench periods
~~~~~~~~~~~~~~~~~

The testbench takes every clock period as a plusarg, +period_ns for clk_hist as before, +ro_period_ns for clk_ro
and +ahb_period_ns for clk_ahb, with today's periods as defaults. Every bound that it checked in nanoseconds is now the formula of
this specification in cycles of the clocks that it counts, and gives the same figure at 103, 75 and 50 MHz.
No run is removed and no check is weakened. The testbench and the model are open for this release only and are
locked again at its release, for the speed grade.

Speed grade scoping
~~~~~~~~~~~~~~~~~~~

The timer is run on 2.2's routed database with clk_hist at 8.333 ns (120 MHz) and 8.0 ns (125 MHz), clk_ro at
11.111 ns (90 MHz) and clk_ahb at 20 ns, with the locked uncertainties and 5% OCV at both corners, and the bench
runs every run on the RTL at those periods from a make target outside design.json. The results are recorded in
runs/speed_scoping_2_2.rst and are not signed off.

Run SC1 on S22b's layout finds two paths that fail. The HIST read into the RMW capture misses by 0.275 ns at
120 MHz and by 0.608 ns at 125 MHz, and the tracker's leak-and-add compare by 0.141 ns and 0.474 ns. Every
other class and every crossing bound meets both grades at both corners, and no hold check fails. A lead of
each HIST macro clock over its capture registers recovers the read, and takes the clk_hist skew to 0.313 ns at
120 MHz and 0.646 ns at 125 MHz, against 0.6 ns. ``make bench-trial`` passes every run at both grades, with
frames read out in 11.555 us against 12.799 and 12.288 us of accumulation, so no frame is extended
(runs/bench_bounds_2_2.rst).

Verification of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
     - Result
   * - the twelve bench runs, on the RTL and the synthesized and final netlists
     - the folded function, ID 0x534304WW, the reset runs with the AND terms
     - S22b: 12 of 12 on the RTL, and 12 of 12 on each netlist from four start states
   * - coverage and mutants
     - 100% line and branch or each gap listed, mutants no worse than 2.1 (29 of 30 and 20 of 20), with a
       draw that reaches the AND terms
     - S22b: 803 of 803 lines and 327 of 327 branches, mutants 29 of 30 and 20 of 20 (the known window-file
       survivor); seeds 2 to 7 give 26 to 30 of 30 and 17 to 20 of 20, seed 5 inverts the AND's reset input
       and is caught, and no draw removed the term (runs/mutants_2_2.rst)
   * - make formal-window-reset, formal-skips, formal and review-broken, with their broken copies
     - the proofs and review runs on the folded RTL
     - every task passes and every broken copy fails (runs/formal_2_2.rst); review-broken 7 of 7 broken
       copies fail (runs/bench_bounds_2_2.rst); formal-words was not run
   * - make clock-check
     - skew and insertion with the spare branches, and the five reset margins at both corners
     - passes on S22b's layout: clk_hist 2.146 ns and 0.228 ns slow, margins 0.179 to 0.215 ns slow and
       0.074 to 0.088 ns fast; both broken copies fail (runs/reset_margin_2_2.rst)
   * - spare power from sign-off's power instance report
     - the spares' share against 0.4 mW
     - 0.062 mW on S22b (runs/spares_2_2.rst)
   * - scan shift through every chain
     - the spare flops shifting through their open gates
     - passes through all eight chains of S22b's final netlist (runs/spares_2_2.rst)
   * - place-check with the gates and enable flops in
     - the spare flops clocked in func mode
     - failed with the enable on a tie-low (L22-1, 153 unconstrained spare flop inputs) and passes in both
       modes with the enable flop (L22-2); S22b's constrained check finds no unclocked register and no
       unconstrained endpoint in either mode (runs/layout_2_2.rst)
   * - floorplan check and spare inventory
     - a spare of each function within 150 um of every cell, eight clk_ahb spare flops within 150 um of
       u_ahb_regs, every spare flop below a gate of its own clock whose enable flop's D is on a tie-low and
       whose SCE is on scan_mode
     - both pass on S22b's layout: the farthest cell from a spare of each function is 131.8 to 136.1 um away
       after placement, 12 of 17 clk_ahb spare flops lie within 150 um of u_ahb_regs, and 154 spare flops
       hang below 7 gates without a fault; the inventory failed the nested clk_ahb branches of L22-3
       (runs/layout_2_2.rst)
   * - crossings of the 2.2 sign-off
     - the overrun toggle listed and bounded
     - S22b: no unlisted crossing, 848 excepted endpoints (2.1's 844 and the four of the overrun crossing),
       SIGNOFF PASS with 30 checks

Release 3.0
-----------

Release 3.0 is a faster speed grade of release 2.2 for a sensor that fires its laser more often. clk_hist runs
at 120 MHz and clk_ro at 90 MHz, clk_ahb stays at 50 MHz, and the block takes 1,875,000 shots/s. Function,
register map, ports, pins, pin order and outline are those of 2.2, so the chip can take 3.0 in place of 2.2.
The ID version becomes 0x05, since the new mask set must be told apart by test and software. Release 2.2 stays
buildable from its commit c5e5559 and keeps its own periods.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 2.2
     - Release 3.0
   * - clk_hist
     - 9.708 ns (103 MHz)
     - 8.333 ns (120 MHz)
   * - clk_ro
     - 13.333 ns (75 MHz)
     - 11.111 ns (90 MHz)
   * - clk_ahb
     - 20.0 ns (50 MHz)
     - 20.0 ns (50 MHz)
   * - scan shift, every chain
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
   * - shots/s at 64 clk_hist cycles a shot
     - 1,609,375
     - 1,875,000

The sections above still describe 2.2 at its periods. Where a figure below differs from them, it holds for
3.0 only.

Choice of 120 MHz
~~~~~~~~~~~~~~~~~

The HIST read sets the grade. Run SC1 timed 2.2's routed layout at trial periods (runs/speed_scoping_2_2.rst),
and its worst read, from g_rmw[1]'s macro into its capture register at the slow corner, needs:

.. list-table::
   :header-rows: 1

   * - Part of the HIST read
     - ns
   * - macro clock-to-output, before derate
     - 7.447
   * - the same with the 5% late derate
     - 7.819
   * - setup of the capture register
     - 0.320
   * - setup uncertainty
     - 0.292
   * - reconvergence credit
     - -0.083
   * - total, with the derated clock-to-output
     - 8.348

Against 8.333 ns the macro clock must lead its capture registers by 0.015 ns for zero slack. On 2.2's layout
it lags them by 0.260 ns (2.115 ns late at the macro against 1.855 ns early at the register), which gives
SC1's -0.275 ns. A lead of 0.10 to 0.20 ns recovers the read with some margin and keeps skew within its limit
(HIST macro clock lead, below). At 125 MHz (8.0 ns) the lead for zero slack alone is 0.348 ns, and SC1 puts
clk_hist skew at 0.646 ns with it, over the 0.6 ns limit before any margin. The tracker lane also missed
125 MHz by 0.474 ns. 125 MHz therefore needs faster HIST memories, and we leave it to a later derivative.
Run SC30 on 3.0's routed layout bears this out. With the lane reordered, only the HIST read misses at 125 MHz
(-0.228 ns), and the lead of 0.340 to 0.380 ns that it would need takes clk_hist skew to 0.679 ns
(runs/speed_scoping_3_0.rst).

In SC1 the tracker lane missed 120 MHz by 0.141 ns, and every other class and every crossing bound met
120/90 MHz with 1 ns or more.

Uncertainty and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked limits were set for 103 MHz and stay as they are. They act as floors at the new periods. The setup
uncertainties stay 0.292, 0.400 and 0.600 ns, which is 3.5% of clk_hist's 8.333 ns and 3.6% of clk_ro's
11.111 ns, more than the 3% that the specification asks. Hold uncertainty stays 50 ps.

Port budgets stay in nanoseconds, so the chip's side keeps the time it had and the block's side loses what the
periods lose. The time left inside is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay (ns)
     - Left inside, 2.2 (ns)
     - Left inside, 3.0 (ns)
     - SC1 slack at 120/90 MHz (ns)
   * - ``fe_`` inputs
     - 4.3
     - 5.12
     - 3.74
     - +1.788
   * - ``ro_`` outputs
     - 6.0
     - 6.93
     - 4.71
     - +3.603
   * - ro_tready
     - 6.0
     - 6.93
     - 4.71
     - +1.131
   * - ``ahb_`` and ``ctl_``, in and out
     - 10
     - 9.40
     - 9.40
     - +7.065 (worst clk_ahb path)

The SC1 figures are those of 2.2's layout at the trial periods, not of a 3.0 build.

HIST macro clock lead
~~~~~~~~~~~~~~~~~~~~~

Each HIST macro's clock leads its 32 read capture registers (u_hist_path.g_rmw[k].u_rmw.rd_data) by 0.10 to
0.20 ns at the slow corner. The lead is taken as the timer sees the read path::

  lead = (capture registers' clock arrival, early derate) - (macro clock pin's arrival, late derate)

With 0.10 ns the read keeps 0.085 ns of slack, and with 0.20 ns it keeps 0.185 ns. At the fast corner the read
has more than 2.5 ns to spare, and the lead shrinks with the tree delay there (about half).

The lead is built into the tree from the macro's own branch. The CLK input of the macro's clock gate
(g_rmw[k].u_rmw.u_sram.u_icg) taps the clk_hist tree above the leaves that drive the capture registers, so the
macro's clock arrives earlier. No clock latency, ideal clock or timing exception in the SDC may stand in for
it. Delaying the capture registers is ruled out as well, because it costs skew and insertion one for one. In
SC1 that choice took clk_hist to 0.473 ns of skew and 2.404 ns of insertion at 120 MHz for leads of up to
0.275 ns.

The tree builder has no option for a planned offset, so the lead is made in two steps. The tree stage moves
each macro gate's CLK pin up the clk_hist tree, with up to three buffers in front of it, and keeps the choice
nearest 0.15 ns within 0.12 to 0.18 ns on estimated wires. The ECO stage measures the leads again on the
extracted layout and trims any lead outside that window by sizing the macro's lead buffers, or by making one of
them a delay cell. On the layout of run S30b the leads are 0.149 to 0.151 ns at the slow corner and 0.055 to
0.095 ns at the fast one (runs/clock_lead_3_0.rst).

Skew counts late arrivals, so a lead costs more skew than its own size. The macro's late arrival is the
capture registers' early arrival less the lead, while the latest clk_hist sink lies beyond the capture
registers' late arrival. On SC1's figures the capture registers arrive at 1.855 ns early and about 2.050 ns
late, a derate gap of about 0.2 ns, and the latest sink (u_ro_fifo.memory[3].word[42]) arrives at 2.152 ns,
about 0.1 ns further. Skew is then about 0.297 ns plus the lead:

.. list-table::
   :header-rows: 1

   * - Lead (ns)
     - Macro clock, late (ns)
     - clk_hist skew, slow (ns)
   * - 0.10
     - 1.755
     - 0.397
   * - 0.20
     - 1.655
     - 0.497
   * - 0.30
     - 1.555
     - 0.597

The range of 0.10 to 0.20 ns thus leaves about 0.10 to 0.20 ns under the 0.6 ns limit. Where more margin is
needed, the latest clk_hist sinks are brought earlier, and the lead is not made larger. On S30b's layout the
skew is 0.477 ns: g_rmw[2]'s lead of 0.150 ns, a derate gap of 0.257 ns at its capture registers and 0.070 ns
between g_rmw[0]'s macro, the earliest sink, and g_rmw[2]'s. The latest sinks did not have to come earlier.

The lead also moves the macro's input checks. Input setup loses the lead from more than 6 ns of slack at
120 MHz (SC1). Input hold gains it, so part of the hold cells on the macro inputs can go. ``make
macro-hold-cells`` counts the delay cells and hold buffers in front of the HIST macro inputs: 274 on 2.2's
layout, 224 on a 3.0 build without the lead and 178 on S30b's. The repair simply needs fewer, and hold at those
inputs keeps +0.085 ns or more at the fast corner.

``make clock-check`` reports each HIST macro's lead at both corners and clk_hist skew with the macro clock pins
counted as sinks. It fails on a lead under 0.10 ns or over 0.20 ns at the slow corner, or on skew over 0.6 ns
in any domain. ``make clock-lead-broken`` runs it on 2.2's layout, whose macros lag their capture registers,
and must fail on all four leads.

Tracker lane
~~~~~~~~~~~~

Stage 4 of scr_trk_prof_lane forms the leaky update of four 8-bit counts and decides whether the word is
written back. In 2.2 each row added 2^TRK_LEAK - 1 to its count, shifted the sum by the held leak, subtracted
the result and added the hits, and a 32-bit compare of the new word with the old decided the write-back. The
path was 37 cells deep and missed 120 MHz by 0.141 ns in SC1.

3.0 keeps the arithmetic and reorders it:

- Each row forms all eight leak shares at once, the count divided by 2^k and rounded up for k = 0 to 7, and
  the held leak selects one. The variable shift leaves the long path.
- The write-back is decided per row. When the sum does not saturate, the new count is count - leaked + added,
  which equals the old count only when leaked equals added. When it saturates, the new count is 255, which
  equals the old count only when that was already 255. The word is written when any row changes.

Both rules give the same values as 2.2's for every count, leak and increment. The change is combinational and
keeps every register stage, so the lane updates and writes back in the same cycles as 2.2's. No write is
delayed, and no read or clear of a profile word can meet an update that has not yet been written, as in 2.2.
An equivalence run of the module proved it equal to 2.2's scr_trk_prof_lane (c5e5559) before the change was
committed (7cf80f9). ``make lane-equiv`` repeats that proof from the checkout (377 of 377 cells proven), and
``make lane-equiv-broken`` must leave a copy without the saturation case unproven.

No register stage was needed. After setup repair at placement the lane's write enable met with 1.48 ns, and
on the routed layout the tracker logic keeps +1.304 ns at 120 MHz (SC30, runs/lane_3_0.rst).

Repair had left single-drive buffers on some PROF read data bits, one of them 0.68 ns long in SC1. The tree
stage now sizes every buffer and inverter between a PROF macro's A_DOUT and its capture register to drive 8 (47
cells on S30b's layout), and the worst PROF read at 120 MHz goes from +1.100 ns (SC1) to +1.591 ns (SC30).

Function and bench
~~~~~~~~~~~~~~~~~~

The testbench is locked as released in 2.2, so every run, bound and check of 2.2 holds unchanged. The model
differs from 2.2's only in its version constant (8'h05), and ID_VALUE carries version 0x05, so ID reads
0x534305WW (0x53430506 at W = 6).

design.json lists the clocks at 8.333, 11.111 and 20 ns. Sign-off passes the first clock's period to every run
as +period_ns, and every run, those of the review bench included, takes +ro_period_ns=11.111 and
+ahb_period_ns=20.0. design.json already holds twelve runs, the most that sign-off takes, so the bench at 2.2's
periods and at 125/90/50 MHz runs through ``make bench-trial``, outside sign-off.

The counts of Clocks, resets and stops keep their cycles at the new periods:

- Restart. The worst case stays 5 clk_hist edges against the 6 allowed (50.0 ns at 8.333 ns). The spare cycle
  holds the path from the pin to the first stage, bounded at 18.333 ns (10 ns + hist_period).
- Stop. The acknowledge flop rises at the 29th edge, and the pin follows within one hist_period for the
  crossing path and 60 ns of clk_ahb, 37.2 clk_hist cycles in all against the 40 allowed.
- Crossings. The SDC's period variables default to 8.333, 11.111 and 20 ns, so the bounds become 8.333,
  11.111, 18.333 and 21.111 ns.

Goals
~~~~~

The sign-off configuration holds the locked limits and adds the grade's goals. The figures that sign-off does
not measure are held by the project's own checks.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Derivation
     - Checked by
   * - clk_hist period
     - period_ns <= 8.333
     - 120 MHz
     - sign-off goal
   * - clk_ro period
     - period_clk_ro_ns <= 11.111
     - 90 MHz
     - sign-off goal
   * - throughput on the workload
     - bench_shots_per_second >= 1,870,000
     - see below
     - sign-off goal, with the locked 1.6 M
   * - power on the workload, typical corner
     - power_mw <= 95.0
     - 2.0's 81.7 mW at the same energy per shot, times 120/103, is 95.2 mW, set at 95.0 mW
     - sign-off goal, in place of 81.7 mW
   * - spares' power
     - 0.4 mW or less
     - as in 2.2
     - ``make spare-power``
   * - HIST macro clock lead, slow corner
     - 0.10 to 0.20 ns
     - HIST macro clock lead, above
     - ``make clock-check``
   * - skew per domain, macro clock pins counted
     - 0.6 ns or less
     - the specification's limit
     - ``make clock-check``
   * - insertion per domain, clk_hist from its corner pin
     - 2.7 ns or less
     - the specification's limit
     - ``make clock-check``
   * - reset margins of the five interrupt events
     - positive at both corners
     - Release 2.2, Events closed by their reset
     - ``make clock-check``
   * - restart request to first accepted column
     - 6 clk_hist cycles or less (50 ns)
     - the specification's bound
     - bench run stop_restart

Throughput. The ideal rate is 120 MHz over 64 cycles a shot, 1,875,000 shots/s, or 1,875,075 at 8.333 ns. The
workload measures between frame ends, which it stamps at clk_ro edges, and 2.2's sign-off run came out 7.2 ns
late over its nine measured frames. The same offset at 120 MHz gives 1,874,958 shots/s, under the ideal on the
clocks' phases alone. The goal therefore sits at 1,870,000, 0.3% under the ideal. One lost clk_hist cycle a
shot would give 1,846,000 and fail it.

Clock pairing and frame length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame runs without dead time when its readout ends before the next frame ends, so that the bank is free at
the boundary. The readout of a frame is its 1,041 beats (one info beat, 16 position beats and 1,024 count
beats) with ro_tready high, after the 32 clk_hist cycles of fit wait and the first word's trip to the pin
(Readout, Readout budget). The least frame without dead time is that time over one shot (64 clk_hist cycles),
rounded up.

.. list-table::
   :header-rows: 1

   * - Item
     - 103/75 MHz (2.2)
     - 120/90 MHz (3.0)
     - 120/75 MHz
   * - one shot, 64 clk_hist cycles
     - 0.621 us
     - 0.533 us
     - 0.533 us
   * - 24-shot frame, 1,536 clk_hist cycles
     - 14.911 us
     - 12.799 us
     - 12.799 us
   * - 1,041 beats
     - 13.880 us
     - 11.567 us
     - 13.880 us
   * - fit wait, 32 clk_hist cycles
     - 0.311 us
     - 0.267 us
     - 0.267 us
   * - first word, 7 clk_hist and up to 5 clk_ro cycles
     - 0.135 us
     - 0.114 us
     - 0.125 us
   * - readout in all
     - 14.325 us
     - 11.947 us
     - 14.271 us
   * - margin at 24 shots
     - 0.587 us
     - 0.852 us
     - -1.472 us
   * - least frame by this budget
     - 24 shots
     - 23 shots
     - 27 shots (14.399 us)

At 120/90 MHz the readout in all takes 11.947 us of a 12.799 us frame, 1,075 of the frame's 1,152 clk_ro
cycles. By this budget 23 shots (12.266 us) would also fit, but the stated minimum stays 24 shots, the
specification's figure and the frame length of the workload. No run has tried 23. ``make bench-trial`` read
frames out in 11.555 us against 12.799 us of accumulation at 120/90 MHz, with no frame extended, on 2.2's RTL
(runs/bench_bounds_2_2.rst) and on 3.0's (runs/bench_trial_3_0.rst).

At 120/75 MHz the readout takes 14.271 us. With 24-shot frames (12.799 us) the readout of one frame still runs
1.47 us after the next frame's boundary, so the frame open then is extended to the boundary after it, with
FRAME_EXTENDED set. 26 shots (13.866 us) are still short, and
27 shots (14.399 us) run without dead time. The locked workload holds 24-shot frames, so ``make
review-pairing`` runs the review bench at 120/75/50 MHz with 27-shot frames, which must not be extended, and
with 24-shot frames, which must be, each checked against the model. Both pass, and the readout measures
14.254 us, so 27-shot frames keep at least 0.142 us in hand (runs/bench_trial_3_0.rst). The integration notes
give the pairing.

Layout
~~~~~~

Floorplan, pins with their layers and shapes, pin order and outline are those of 2.2. Sign-off's frozen table
keeps ports, pins, pin order and outline against 2.2's final layout, which ``make release-layout`` builds from
c5e5559 into build/release_2_2 and checks by its DEF checksum. Placement, clock tree and routing are new. The
spare clusters, spare branches and branch gates follow 2.2's rules (Release 2.2, Spare branches): a spare of
each function within 150 um of every standard cell, at least eight clk_ahb spare flops within 150 um of
u_ahb_regs, and check_setup clean in func mode with the branches stopped.

Verification of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run S30b passed on the layout of the release candidate with ``--record`` (runs/layout_3_0.rst). The
clean release builds R30 of 3fba3fc, R31 of 5df88ba and R32 of the release commit ecfc907 applied the release
bars and passed. The other results come from the 3.0 run records, on the RTL of 7cf80f9, which every one of
these commits still holds.

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
     - Result
   * - sign-off of the 3.0 build, with the release bars
     - every limit in both modes at both corners with the grade's periods, the grade's goals, the frozen
       boundary against 2.2
     - S30b: SIGNOFF PASS, 30 checks, setup +0.121 ns, hold +0.047 ns, goals 6 of 6, frozen 4 of 4 against
       2.2's final layout; with the release bars: R30, R31 and R32, SIGNOFF PASS, 31 checks
   * - the twelve bench runs on the RTL, the synthesized and the final netlist, at 120/90/50 MHz
     - the locked testbench unchanged at the new periods, ID 0x534305WW
     - S30b: bench 17 of 17 with 8.333, 11.11 and 20.0 ns applied, both netlists 24 of 24, 1,875,200 shots/s
   * - coverage and mutants
     - 100% line and branch or each gap listed, mutants no worse than 2.2 (29 of 30 and 20 of 20)
     - S30b: lines 804 of 804, branches 329 of 329; mutants 29 of 30 and 20 of 20, the survivor (window-file
       entry 17 never reset) listed as a miss (runs/mutants_3_0.rst)
   * - ``make lane-equiv``
     - the tracker lane equal to 2.2's
     - 377 of 377 cells proven; lane-equiv-broken leaves ``counts_changed`` unproven (runs/formal_3_0.rst);
       the lane synthesized alone is also proven equal by ``make lane-equiv-netlist`` (runs/lane_3_0.rst)
   * - ``make formal``, formal-skips, formal-window-reset and review-broken, with their broken copies
     - the proofs and review runs on the 3.0 RTL
     - every target passes and every broken copy fails; review-broken catches all seven copies at 120/90/50
       MHz; formal-words not run (runs/formal_3_0.rst)
   * - ``make clock-check`` and ``make clock-lead-broken``
     - lead, skew, insertion and the five reset margins, and a failure on 2.2's layout
     - S30b: leads 0.149 to 0.151 ns, clk_hist skew 0.477 ns and insertion 2.201 ns at the slow corner,
       reset margins +0.174 ns slow and +0.072 ns fast at worst; 2.2's layout fails on all four leads
       (runs/clock_lead_3_0.rst)
   * - ``make bench-trial``
     - every run at 103/75/50 and 125/90/50 MHz
     - 30 of 30 pass (runs/bench_trial_3_0.rst)
   * - ``make review-pairing``
     - 27-shot frames without dead time and 24-shot frames extended at 120/75/50 MHz
     - both pass, and review-pairing-broken fails both at 26 and 28 shots (runs/bench_trial_3_0.rst)
   * - scan shift, four-state reset, floorplan check, spare inventory and spare power
     - the project's own checks at the new grade
     - S30b: all eight chains shift, no unknown control output after reset on the RTL and the final netlist
       (ID version 0x05), utilization 53.18% and 54.85%, 876 spare cells in 73 clusters within 136.1 um, 9
       clk_ahb spare flops within 150 um of u_ahb_regs, spares 0.067 mW (runs/layout_3_0.rst)
   * - ``make sdc-check``, ``make model-check``, ``make lef-compare``
     - the hand-off views against the flat block and against 2.2's abstract
     - S30b: all pass; outline 2364.0 x 1697.22 um, 636 pins and 766 shapes equal to 2.2's
   * - ``make antenna-strict``, ``make drc-extra``
     - the stricter antenna deck and the kit's extra DRC rules on the final GDS
     - S30b: 0 antenna markers; extra rules 0 markers on S30a's GDS, not finished on S30b's
   * - ``make speed-scoping`` on 3.0's routed layout at 125/90 MHz
     - the headroom for the next grade, not signed off
     - SC30: the HIST read misses by 0.228 ns and needs 0.340 to 0.380 ns of lead (clk_hist skew 0.679 ns),
       the tracker lane keeps +0.971 ns; the run ended FAILED on the script's read split bound, which the
       report's rounding trips, and the rerun SC30b with the bound widened (3fba3fc) ends DONE with the same
       figures (runs/speed_scoping_3_0.rst)

Release 4.0
-----------

Release 4.0 is the 125 MHz derivative of release 3.0. clk_hist runs at 125 MHz, clk_ro at 90 MHz and clk_ahb
at 50 MHz, and the block takes 1,953,125 shots/s. Each 1024x32 HIST macro is replaced by two of the kit's
two-port 512x32 macros, so the block contains twelve macros: four PROF 256x32 and eight HIST 512x32. Function,
register map, ports, pins, pin order and outline are those of 3.0, so the chip takes 4.0 in place of 3.0 in the
same four placements. The ID version becomes 0x06. Release 3.0 stays buildable from its commit ecfc907, which
``make release-layout`` builds into build/release_3_0.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 3.0
     - Release 4.0
   * - clk_hist
     - 8.333 ns (120 MHz)
     - 8.0 ns (125 MHz)
   * - clk_ro
     - 11.111 ns (90 MHz)
     - 11.111 ns (90 MHz)
   * - clk_ahb
     - 20.0 ns (50 MHz)
     - 20.0 ns (50 MHz)
   * - scan shift, every chain
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
   * - shots/s at 64 clk_hist cycles a shot
     - 1,875,000
     - 1,953,125

The sections above describe 2.2, with the changes of 3.0 in Release 3.0. Where a figure below differs from
them, it holds for 4.0 only.

The 512x32 macro
~~~~~~~~~~~~~~~~

The HIST read sets the grade again. Run SC30 timed 3.0's routed layout at 8.0 ns (runs/speed_scoping_3_0.rst).
All 128 HIST read data bits missed by up to 0.228 ns with a lead of 0.151 ns, and a lead of 0.340 to 0.380 ns
would close the read but takes clk_hist skew to 0.679 ns. Every other class met, the tracker logic with
+0.971 ns. A faster macro is the only lever left.

RM_IHPSG13_2P_512x32_c2_bm_bist belongs to the 1024x32's family, with the same width, the same pins less one
address bit, every signal pin on its south edge and the same Metal4 supply pins. We read its Liberty and LEF views
against the 1024x32's:

.. list-table::
   :header-rows: 1

   * - Figure, from the kit's views
     - 512x32
     - 1024x32
   * - A_CLK to A_DOUT, slow corner, lightest point (0.008 ns clock slew, 0.0008 pF), rise and fall
     - 6.555 and 6.446 ns
     - 7.408 and 7.298 ns
   * - the same at a typical point (0.107 ns clock slew, 0.010 pF)
     - 6.620 and 6.505 ns
     - 7.480 and 7.365 ns
   * - difference over the whole slow table
     - 0.850 to 0.865 ns less
     -
   * - A_CLK to A_DOUT, fast corner, lightest point, rise
     - 2.387 ns
     - 2.718 ns
   * - A_DOUT slew, slow corner, 0.0008 to 0.064 pF
     - 0.056 to 0.234 ns (rise)
     - the same
   * - address setup and hold, slow corner, lightest point (rise, fall)
     - -0.737, -0.593 ns and 0.849, 0.697 ns
     - the same
   * - data and mask setup and hold, slow corner, lightest point (rise, fall)
     - -0.917, -0.855 ns and 1.034, 0.960 ns
     - the same
   * - MEN and WEN setup and hold, slow corner, lightest point
     - 0.31 to 0.46 ns and 0.37 to 0.38 ns
     - the same
   * - minimum clock pulse width, slow corner
     - 0.40 ns
     - 0.40 ns
   * - access energy per port, typical corner, read and write
     - 36.0 and 42.3 pJ
     - 48.3 and 58.9 pJ
   * - footprint
     - 685.49 x 219.77 um (150,650 um2)
     - 685.49 x 385.37 um (264,167 um2)
   * - footprint of the HIST macros in all
     - eight, 1,205,201 um2
     - four, 1,056,669 um2

Every setup, hold and slew table of the 512x32 equals the 1024x32's within 4 ps at the slow corner and 6 ps at
the typical one, so 3.0's hold cells and input budgets carry over. Neither Liberty gives leakage. The eight
macros take 148,532 um2 more than the four that they replace.

On 3.0's worst read the 1024x32 gave 7.848 ns with the late derate, and the 512x32 brings that to about
6.94 ns. With SC30's setup, uncertainty and reconvergence credit the read then takes about 7.48 ns, which leaves
about +0.52 ns at 8.0 ns with neither a lead nor a selection between two macros.

Organization
~~~~~~~~~~~~

A HIST bank now holds four macros. We compared two ways of placing the extra address bit:

- (a) Each logical 1024x32 memory becomes two macros split on an address bit, with the read data chosen by a
  registered copy of that bit. The read pays one mux level, and the RMW lanes stay as they are.
- (b) Eight RMW lanes each own one macro and the counts whose bin bits pick it. The read has no mux, the readout
  gets a wider one after its read data registers, and four more lanes carry their own forwarding logic.

The trials placed each organization at 8.0 ns with scan flops, clock gates, OCV and the locked uncertainties,
and with ideal clocks, in the twelve-macro floorplan (runs/org_trial_4_0.rst). Slacks are at the slow corner
with wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure at placement, 8.0 ns, ideal clocks
     - (a) two macros a memory
     - (b) eight lanes
   * - worst HIST read (macro A_DOUT to its capture register)
     - +0.197 ns
     - +0.464 ns
   * - read selection in that path
     - 0.274 ns
     - none
   * - worst readout path
     - +1.831 ns
     - +2.024 ns
   * - worst path off the HIST read
     - +0.953 ns (tracker)
     - +0.178 ns (column path, the frame control's header tag)
   * - cells after synthesis (registers)
     - 21,232 (7,424)
     - 23,196 (8,188)
   * - instances after placement, twelve macros included
     - 29,973
     - 32,670
   * - utilization at the floorplan
     - 57.0%
     - 58.7%
   * - global route overflow, first pass and final
     - 4,347 and 0
     - 4,469 and 0
   * - global route wirelength
     - 2.868 m
     - 3.419 m
   * - GCells at 80% or more in the northern and southern HIST channels
     - 282 and 419
     - 690 and 677

We chose (a). It meets the HIST read at placement by +0.197 ns without a lead, against (b)'s +0.464 ns, with
1,964 fewer cells (764 fewer registers), 1.7 points less utilization, 16% less wire and about half as many
GCells at 80% or more in the HIST channels. (b)'s worst path off the read lies in the frame control's header
tag, whose RTL is the same in both. Small cells drive long wires there in (b)'s placement, and with the flow's
own placement estimate that path keeps +0.777 ns in (b) against +1.538 ns for (a)'s worst column path, so we
read it as placement noise rather than a cost of (b). The 0.27 ns that (b) gains on the read is not needed to
close, and the change of (a) is confined to the memory wrapper.

The read mux was costed at 0.2 to 0.3 ns, at the macro's output slew and the capture load, since the Liberty
table's lightest point gives only 0.12 ns. At placement the worst read of (a) passes a sg13g2_nor2b and a
sg13g2_a21o for 0.274 ns after the macro's 6.904 ns late clock-to-output, and keeps +0.197 ns with no lead. On
the routed layout of S40a the selection took 0.183 ns from A_DOUT to the capture pin (runs/speed_scoping_4_0.rst).

Organization (a) in the RTL. scr_sram_hist is one logical 1024x32 memory, with port A reading and port B
writing, made of two scr_sram_hist_macro instances, u_lo and u_hi:

- Address bit 9 picks the macro and bits 8 to 0 the word in it. Bit 9 is column bit 5 of the bin index, so
  u_lo holds columns 0 to 31 and u_hi columns 32 to 63 of its memory's bins.
- The register a_select takes a_addr[9] at every port-A read and keeps its value otherwise. A macro's read data
  hold from one of its reads to the next, so the selection points at the macro whose data are on the outputs
  until the next read. A scratch comparison of rd_data with 3.0's over 100,000 cycles found no difference. The
  RMW captures rd_data at every edge, but a count (at its increment stage) and the readout (its zero-write test
  and beat data) use only the capture at the edge right after their read. At that edge a_men was high, so a
  register loaded from a_addr[9] at every edge would select the same macro. Such a register changes rd_data
  only in captures that are never used, and it cannot be seen at the HIST path's ports or at the block's. A
  selection taken from the present address without a register does change the used data, on the cycle after
  each read.
- Each macro has its own clock gate (u_icg), whose enable is the OR of the port-A and port-B accesses that hit
  that macro. In scan mode the gate is held open, both MEN pins are held low and a_select is not loaded from the
  address.

HIST macro instances are therefore u_hist_path.g_rmw[k].u_rmw.u_sram.u_lo.u_macro and ...u_hi.u_macro, and their
gates ...u_sram.u_lo.u_icg and ...u_hi.u_icg. The RMW's forwarding compares whole 10-bit addresses, so its write,
clear and forwarding rules act per physical macro as in 3.0. The block's behaviour at its ports is 3.0's cycle
for cycle. The locked testbench shows it at the ports, and ``make hist-org-compare`` compares the HIST path with
3.0's organization (taken from ecfc907 at run time) cycle for cycle under random stimulus, on the testbench's
512x32 and 1024x32 models in the four-state simulator. Every output is compared twice a cycle, and unknown
control outputs, acc_hit or count beats fail as well. Seeds 1 to 4 of a million clk_hist cycles each pass.

.. list-table::
   :header-rows: 1

   * - Figure, per seed (runs/hist_org_4_0.rst)
     - Seeds 1 to 4
   * - shots
     - 128,128 to 169,243
   * - frames read out, beats
     - 386 to 438, 417,111 to 469,573
   * - count reads, readout reads, writes
     - 611,729 to 660,672, 820,454 to 923,552, 798,175 to 843,220
   * - forwarded counts
     - 40,760 to 64,945
   * - same-word read and write at one edge
     - 23,428 to 36,507
   * - overruns, extended frames
     - 1,067 to 1,862, 52,199 to 71,234

``make hist-org-compare-broken`` must fail on a copy whose read data are chosen by the present address in
every cycle, and it fails at cycle 1475 on push_data. A copy whose a_select is loaded at every edge passes a
million cycles. It is kept as a listed miss, because no comparison at the ports can fail on it (see above), and
the hold rule itself would need a check inside scr_sram_hist. Organization (b)'s trial RTL passes seeds 1 to 4
as well.

The macro model. The testbench simulates the 512x32 with the locked two-port model (scr_sram_2p) instantiated
at the macro's name with 9 address bits and a depth of 512 (tb/models/scr_sram_2p_512x32.sv), and with nothing
else. We read the kit's behavioural model of the 512x32 against it and then simulated the two side by side in
the four-state simulator, both ports on one clock, with directed cases and 20,000 random edges over 16 words
(a scratch testbench outside the repository). The design reads on port A only, writes on port B only, and
always writes whole words.

.. list-table::
   :header-rows: 1

   * - Case
     - Kit's behavioural model
     - Locked model
     - Simulation
   * - Read (MEN and REN high, WEN low)
     - A_DOUT or B_DOUT loads the addressed word at the edge and holds it until the port's next read
     - the same
     - equal
   * - Write (MEN and WEN high)
     - the word takes DIN under the mask at the edge
     - the same
     - equal
   * - Mask
     - one BM bit per data bit, not per byte
     - the same
     - equal
   * - Write with REN also high
     - the port's data out returns the merged word
     - the same
     - equal
   * - Two writes to one word from both ports at one edge
     - the port evaluated last wins, which the language leaves open
     - the same
     - equal in this simulator
   * - Power-up
     - array and data out unknown until written or read
     - the same
     - equal
   * - Read of the word that the other port writes at the same edge
     - the old word, because the write lands after both ports have sampled the array
     - X in a four-state simulator, and in Verilator a word that differs in every byte from both the old and
       the new word
     - old word against X
   * - Pin checks at each edge
     - none; an unknown enable counts as no access, DLY is ignored, BIST_EN switches to the BIST pins
     - an error on DLY not at 1, BIST_EN not at 0, an unknown enable, unknown controls, address, mask or
       written data, and an edge with no access on either port (a clock gating fault)
     - not exercised
   * - Random reads and writes without a same-word read during a write
     -
     -
     - equal at every one of 20,000 edges

The two models therefore differ only where the real macro has no defined result. The kit's model is ideal
there, so a design that used such read data would pass with it and fail on silicon. The locked model makes that
data unusable, so any use of it shows up as a mismatch in the bench. The RMW reads a word that port B writes
at the same edge whenever two counts of one word follow each other closely, and it discards that read data in
favour of the count in flight (Column path). The readout never reads the word that it writes at the same edge,
since its addresses differ from beat to beat. ``make hist-org-compare`` meets 23,428 to 36,507 such same-word
reads and writes per million cycles with every compared output known.

Grade and goals
~~~~~~~~~~~~~~~

The locked limits (103 MHz's) stay and act as floors. The setup uncertainties stay 0.292, 0.400 and 0.600 ns,
3.7% of clk_hist's 8.0 ns and 3.6% of clk_ro's 11.111 ns, and hold uncertainty stays 50 ps. Port budgets stay
4.3 ns on ``fe_``, 6.0 ns on ``ro_`` and 10 ns on ``ahb_``, ``ctl_`` and ``rst_``, which leaves 3.41 ns inside
the block on ``fe_``, 4.71 ns on ``ro_`` and 9.40 ns on clk_ahb ports. The die area is the locked outline's.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Derivation
     - Checked by
   * - clk_hist period
     - period_ns <= 8.0
     - 125 MHz
     - sign-off goal
   * - clk_ro period
     - period_clk_ro_ns <= 11.111
     - 90 MHz
     - sign-off goal
   * - throughput on the workload
     - bench_shots_per_second >= 1,947,000
     - see below
     - sign-off goal, with the locked 1.6 M
   * - power on the workload, typical corner
     - power_mw <= 99.0
     - see below
     - sign-off goal, in place of 95.0 mW
   * - spares' power
     - 0.4 mW or less
     - as in 2.2
     - ``make spare-power``
   * - HIST macro clock lead, slow corner, each of eight macros
     - 0.10 to 0.20 ns
     - HIST macro clock lead, below
     - ``make clock-check``
   * - skew per domain, 24 macro clock pins counted on clk_hist
     - 0.6 ns or less
     - the specification's limit
     - ``make clock-check``
   * - insertion per domain, clk_hist from its corner pin
     - 2.7 ns or less
     - the specification's limit
     - ``make clock-check``
   * - reset margins of the five interrupt events
     - positive at both corners
     - Release 2.2, Events closed by their reset
     - ``make clock-check``
   * - restart request to first accepted column
     - 6 clk_hist cycles or less (48 ns)
     - the specification's bound
     - bench run stop_restart
   * - outline, pins and pin order
     - 3.0's, exactly
     - the chip's four placements
     - sign-off's frozen table against 3.0's final layout, ``make lef-compare``
   * - utilization at the floorplan
     - 57.0%, derived below
     - Floorplan, below
     - ``make floorplan-check``

Throughput. The ideal rate is 125 MHz over 64 cycles a shot, 1,953,125 shots/s. The workload stamps frame ends at
clk_ro edges, so its figure can fall on either side of the ideal by the clocks' phase (Release 3.0, Goals). The
goal therefore sits 0.3% under the ideal, at 1,947,000 shots/s, as 1.6 M did at 103 MHz. One lost clk_hist cycle a
shot would give 1,923,077 and fail it. The locked bench on 4.0's RTL (fe09eda) measured 1,953,003 shots/s.

Power. The goal keeps 2.0's 81.7 mW at the same energy per shot and scales it with the shot rate:
81.7 mW x 125/103 = 99.15 mW, set at 99.0 mW. 3.0's 81.92 mW scaled by 125/120 gives about 85.3 mW, and the
512x32 needs about a quarter less energy an access than the 1024x32, so we expect to stay well under the goal.
The spares' share stays 0.4 mW or less.

Function and bench
~~~~~~~~~~~~~~~~~~

The testbench is locked as released in 2.2. The model differs from 2.2's only in its version constant (8'h06),
and ID_VALUE carries version 0x06, so ID reads 0x534306WW (0x53430606 at W = 6). design.json lists the clocks
at 8.0, 11.111 and 20 ns, and every run takes them. The bench at 103/75/50 and 120/90/50 MHz runs through ``make
bench-trial``, outside sign-off.

The counts of Clocks, resets and stops keep their cycles at 8.0 ns:

- Restart. The worst case stays 5 clk_hist edges against the 6 allowed (48 ns). The path from the pin to the
  first stage is bounded at 18.0 ns (10 ns + hist_period).
- Stop. The acknowledge flop rises at the 29th edge, and the pin follows within one hist_period and 60 ns of
  clk_ahb, 37.5 clk_hist cycles in all against the 40 allowed.
- Crossings. The SDC's period variables default to 8.0, 11.111 and 20 ns, so the bounds become 8.0, 11.111,
  18.0 and 21.111 ns.

HIST macro clock lead
~~~~~~~~~~~~~~~~~~~~~

The lead of 3.0 stays, over eight macros. Both macros of memory k lead the same 32 read capture registers
(u_hist_path.g_rmw[k].u_rmw.rd_data) by 0.10 to 0.20 ns at the slow corner, as the timer sees the read path
(capture early less macro late). Each lead comes from the macro's own gate and branch, never from a latency,
an ideal clock or an exception in the SDC. With the faster macro the read meets at placement without a lead,
so the lead now buys margin, not closure. A build of S40a's flow without the lead routed with +0.13 ns of setup
slack, against +0.46 ns with it, and needed 421 hold cells at the HIST inputs against 213
(runs/clock_lead_4_0.rst).

3.0's way of building the lead, which moves each gate up the clk_hist tree to a tap that leads its capture
registers, did not carry over to eight macros. On the first 4.0 layout (S40a) every lead came out between 0.110
and 0.171 ns, but the branches from the taps loaded two upper tree nets after the tree builder had balanced
them, and clk_hist skew with the macro pins reached 0.756 ns against 0.384 ns in a build without the lead
(runs/clock_lead_4_0.rst). The tree and ECO stages were changed for the release layout (S40b,
runs/layout_4_0.rst):

- Spines. Each HIST pair's channel has its own spine buffer at its west entrance, fed from the trunk's last net,
  which drives the four macro gates of that channel. Each gate takes its lead from one or two buffers or delay
  cells beside it, so the tree nets carry only the two spine buffers and no lead net runs round the macros.
- Upper nets. The tree's upper nets, which the builder gives double spacing, take the trunk's double width. That
  brought the latest clk_hist sink from 2.474 to 2.412 ns in a trial build.
- Choice at the tree stage. The tree stage's estimates read the spine leads about 0.04 ns low, so it aims at
  0.12 ns within 0.08 to 0.17 ns.
- Trim at the ECO stage. The ECO stage times the leads with the clock check itself, on a DEF of its database,
  and sizes the lead buffers and delay cells of any lead outside 0.135 to 0.165 ns toward 0.15 ns, in two
  rounds. In S40b it left memory 1's two leads at 0.173 and 0.171 ns, the nearest that the sizes reach.

clk_hist has 24 macro clock pins (A_CLK and B_CLK of eight HIST and four PROF macros). ``make clock-check``
reports every lead at both corners and the skew with the macro pins counted, and fails on a lead outside 0.10 to
0.20 ns at the slow corner, on skew over 0.6 ns or on a macro or clock pin count other than eight and 24. ``make
clock-lead-broken`` runs it on a copy of 4.0's final layout in which the gates of g_rmw[0] hi, g_rmw[2] lo and
g_rmw[3] hi lose their lead (tests/cases/hist_gate_on_leaf.tcl), and must fail on exactly those three.

.. list-table::
   :header-rows: 1

   * - Figure, final layout
     - Release 3.0 (S30b)
     - Release 4.0 (S40a, not released)
     - Release 4.0 (S40b)
   * - HIST leads, slow corner
     - 0.149 to 0.151 ns (four macros)
     - 0.110 to 0.171 ns
     - 0.136 to 0.173 ns
   * - HIST leads, fast corner (not bounded)
     - 0.055 to 0.095 ns
     - -0.095 to 0.086 ns
     - -0.011 to 0.144 ns
   * - clk_hist skew with the macro pins, slow and fast
     - 0.477 and 0.237 ns (16 pins)
     - 0.756 and 0.574 ns
     - 0.582 and 0.427 ns
   * - clk_hist skew of the registers alone, slow (speed scoping)
     - 0.222 ns
     - 0.571 ns
     - 0.376 ns
   * - clk_hist insertion, slow
     - 2.201 ns
     - 2.618 ns
     - 2.420 ns
   * - hold cells at the HIST macro inputs
     - 178
     - 216
     - 236 (143 delay cells, 93 hold buffers) on 159 of 416 pins
   * - worst fast hold at the HIST inputs, data / enable / gate enable / read
     - +0.085 ns or more
     - +0.090 / +0.122 / +0.219 / +1.900 ns
     - +0.066 / +0.086 / +0.297 / +1.965 ns

S40b's skew holds the 0.6 ns limit with 0.018 ns to spare. Its latest sinks are the gated registers of g_rmw[3]
in the southern HIST channel, and its earliest a HIST macro with its lead. A lead above about 0.17 ns on bank 0's
macros, or a tree that brings the southern channel's gated branches no earlier, would break the limit. The fast
leads of S40b come from its clock check's log, since the records give the slow corner only.

Clock pairing and frame length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget of Release 3.0, Clock pairing and frame length, gives the readout at 125 MHz as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - 125/90 MHz (4.0)
     - 125/75 MHz
   * - one shot, 64 clk_hist cycles
     - 0.512 us
     - 0.512 us
   * - 24-shot frame, 1,536 clk_hist cycles
     - 12.288 us
     - 12.288 us
   * - 1,041 beats
     - 11.567 us
     - 13.880 us
   * - fit wait, 32 clk_hist cycles
     - 0.256 us
     - 0.256 us
   * - first word, 7 clk_hist and up to 5 clk_ro cycles
     - 0.112 us
     - 0.123 us
   * - readout in all, by this budget
     - 11.935 us
     - 14.259 us
   * - least frame by this budget
     - 24 shots (0.353 us in hand)
     - 28 shots (14.336 us, 0.077 us in hand)

At 125/90 MHz ``make bench-trial`` of 3.0 measured the readout at 11.555 us, with every run passing
(runs/bench_trial_3_0.rst), so 24-shot frames (12.288 us) run without dead time with 0.733 us in hand. 4.0's
RTL gives the same 11.555 us at 125/90/50 MHz in ``make bench-trial`` and in the sign-off bench run, and no
frame is extended (runs/bench_trial_4_0.rst).

At 125/75 MHz the margin is thin. 27 shots (13.824 us) are short of the readout, and 28 shots keep under 0.1 us by
the budget. The least frame is therefore measured, not taken from the budget. ``make review-pairing`` runs
the review bench at 125/75/50 MHz with the least frame, which must not be extended, and with one shot less,
which must be, each checked against the model, and ``make review-pairing-broken`` must fail one shot either
side. The runs measured 28 shots as the least frame without dead time at 125/75/50 MHz
(runs/bench_trial_4_0.rst):

.. list-table::
   :header-rows: 1

   * - Figure, make review-pairing, seed 1, four-state
     - 28 shots
     - 27 shots
   * - frame
     - 14.336 us
     - 13.824 us
   * - frames checked, extended
     - 11, 0
     - 11, 10 (54 shots each)
   * - FRAME_EXTENDED events
     - 0
     - 11
   * - readout, boundary to the frame's last beat
     - 14.244 us
     - 14.245 us
   * - last beat to the next boundary, least
     - +0.092 us
     - -0.421 us

The two-state build gave the same readout, 14.243 to 14.245 us, at seeds 1 to 8. 28-shot frames therefore keep
0.092 us, about seven clk_ro cycles, in hand, which the budget's 0.077 us had foreseen. The readout time is set
by its clk_ro beats and not by the traffic, so a readout stalled by ro_tready for more than about seven clk_ro
cycles in a frame can extend 28-shot frames. ``make review-pairing-broken`` fails the steady run at 27 shots and
the extended run at 28 shots, as it must.

Floorplan
~~~~~~~~~

Outline, pins, pin order and the core are those of 3.0 (die 2,364.00 x 1,697.22 um, core 2,343.84 x
1,674.54 um). Sign-off's frozen table holds ports, pins, pin order and outline against 3.0's final layout, which
``make release-layout`` builds from ecfc907 and checks by its DEF checksum.

Macros. Both stacks stand against the east core edge, and in each pair of rows the pin edges face a shared
channel: the upper row keeps R0 (pins on its south edge) and the lower row is mirrored (MX). The eight HIST
macros form two such pairs, back to back. Each logical memory takes one column of a pair, with its u_lo macro
above the channel and its u_hi macro below, so that its read selection and its RMW lane sit in the channel
between them. Bank 0 (memories 0 and 1) takes the northern pair and bank 1 the southern. Positions are the
lower-left corners in die coordinates (um).

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - x
     - y
   * - HIST bank 0, u_lo of memories 0 and 1
     - R0
     - 962.94 and 1,668.43
     - 1,466.11
   * - HIST bank 0, u_hi of memories 0 and 1
     - MX
     - 962.94 and 1,668.43
     - 1,126.34
   * - HIST bank 1, u_lo of memories 2 and 3
     - R0
     - 962.94 and 1,668.43
     - 866.57
   * - HIST bank 1, u_hi of memories 2 and 3
     - MX
     - 962.94 and 1,668.43
     - 526.80
   * - PROF, lanes 0 and 1
     - R0
     - 928.26 and 1,651.09
     - 268.31
   * - PROF, lanes 2 and 3
     - MX
     - 928.26 and 1,651.09
     - 11.34

The stacks take the core's height as follows (from the LEF sizes):

- HIST, from the core's north edge: 4 x 219.77 + 2 x 120 (channels) + 40 (back to back) = 1,159.08 um, down
  to y 526.80 um.
- PROF, from the core's south edge: 2 x 136.97 + 120 (channel) = 393.94 um, up to y 405.28 um.
- Between them: 1,674.54 - 1,159.08 - 393.94 = 121.52 um. The 20 um halos on both sides leave 81.52 um of rows.

3.0's 200 um band above the PROF rows does not fit. The band is now the whole gap between the stacks, east of
x 928.26 um, held at 10% density, so that the tracker core stays west of it as in 3.0. The 40 um between the
HIST pairs lie entirely in the halos. The core west of the macros (about 953 x 1,675 um beside the HIST stack)
and the channels hold the standard cells. The 81 um of rows between the stacks are checked for congestion at
global route. ``make congestion-map`` routes the tree stage's layout of the first 4.0 build (the layout of S40a)
globally with the routing stage's layers and adjustments, and ends without overflow (runs/floorplan_4_0.rst).
A GCell at 100% is at the most that the router allows.

.. list-table::
   :header-rows: 1

   * - Region, GCells clear of the macros
     - GCells
     - Worst usage, Metal2 / 3 / 4 / 5
     - GCells at 100%
   * - HIST channel, bank 0
     - 3,072
     - 100 / 94 / 100 / 89%
     - 93
   * - HIST back-to-back gap
     - 960
     - 100 / 41 / 100 / 35%
     - 22
   * - HIST channel, bank 1
     - 3,072
     - 100 / 100 / 100 / 100%
     - 116
   * - whole gap between the stacks
     - 3,152
     - 100 / 53 / 100 / 39%
     - 15
   * - rows inside the halos between the stacks
     - 1,970
     - 80 / 39 / 80 / 39%
     - 0
   * - PROF channel
     - 3,152
     - 100 / 100 / 100 / 100%
     - 158

The full GCells of the channels lie mostly on Metal2 toward each channel's west end, where it meets the
standard-cell area. In the gaps they are the vertical tracks between the two macro columns. The rows between
the stacks are never full, and they hold no cell in the final layout, because the legalizer keeps every cell
out of a partial blockage, so the band's 10% acts as a keep-out. The routing stage's own global route of that
build ended without overflow, with its tightest window at 97% at the PROF channel's west end, where 3.0's had
ended 32 tracks over. runs/congestion_4_0.png maps the usage.

Utilization (R40-1). The outline was fixed at 1.0's RTL freeze at 53% of that netlist's instances, and the
53% stays the met and recorded figure of that sizing. The derivative keeps the outline, because the chip's
four placements are the product requirement and the die area is locked. Its instances, counted as the
floorplan script counts them (every instance, macros included, with each plain flop at the area of its scan
twin), take:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Instances (um2)
     - Utilization of the 3,924,854 um2 core
   * - RTL freeze, 4c2e8ea
     - 21,868
     - 2,079,664
     - 53.0%
   * - release 3.0
     - 20,858
     - 2,087,270
     - 53.2%
   * - release 4.0
     - 21,232
     - 2,238,852
     - 57.0%

Of the 151,582 um2 that 4.0 adds to 3.0, the macros take 148,532 um2 and the standard cells about 3,050 um2 (the
read selections, the four extra clock gates and the split enables). At 53% this netlist would need a core of
2,431.68 x 1,738.80 um, which would break the chip's floorplan and the locked die area, and no cell can be cut
without cutting function. The floorplan log gives::

  OUTLINE at 53 % of 2238852 um2 would be a core of 2431.68 x 1738.80 um
  FLOORPLAN instances 2238852 um2, die 2364.00 x 1697.22 um, core 2343.84 x 1674.54 um, utilization 57.0 %

``make floorplan-check`` therefore holds the frozen die and core exactly and the utilization at the floorplan
at 57.0% within 0.5 points, with twelve macros, their orientations and pin sides. The band of 0.5 points is
19,600 um2, about 3% of the standard-cell area. It leaves room for resynthesis, but a macro more or less (3.8
points for a 512x32) or a netlist that grows by more than 3% fails, and the derivation must then be made again.
``make floorplan-check-broken`` must fail on a floorplan off the outline and on one off the derived
utilization. On the first 4.0 build (the layout of S40a) the check gives 57.04% at the floorplan and 58.88%
after placement, and the broken target fails a die grown east by one margin (10.08 um) on the outline alone and
a floorplan with all 7,424 scan flops at drive 2 on its utilization of 57.73% alone (runs/floorplan_4_0.rst).
That upsizing, 0.69 points, would have passed the freeze's band of 1 point. Organization (b) would have taken
58.7% at the floorplan (runs/org_trial_4_0.rst).

Verification of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run S40b passed on the layout of the release candidate with ``--record`` (runs/layout_4_0.rst), and the
clean release build R40 of the release commit d51c219 applied the release bars, passed and made the same final
DEF (runs/release_4_0.rst). The other results come from the 4.0 run records, on the RTL of fe09eda, which
d51c219 still holds.

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
     - Result
   * - sign-off of the 4.0 build, with the release bars
     - every limit in both modes at both corners at 125/90/50 MHz, the grade's goals, the frozen boundary
       against 3.0
     - S40b: SIGNOFF PASS, 30 checks, setup +0.473 ns (HIST read), hold +0.040 ns (func, fast), goals 6 of
       6 (8.0 and 11.111 ns, 1,953,000 shots/s, 75.68 mW, the die area), frozen 4 of 4 against 3.0's final
       layout (runs/layout_4_0.rst); with the release bars: R40 of d51c219, SIGNOFF PASS, 31 checks, S40b's
       final DEF (runs/release_4_0.rst)
   * - the twelve bench runs on the RTL, the synthesized and the final netlist, at 125/90/50 MHz
     - the locked testbench unchanged at the new periods, ID 0x534306WW
     - RTL: 12 of 12, 1,953,003 shots/s; S40b and R40: bench 17 of 17 with 8.0, 11.11 and 20.0 ns applied,
       both netlists 24 of 24 (runs/layout_4_0.rst, runs/release_4_0.rst), and the synthesized netlist alone
       12 of 12 from four starts (runs/bench_trial_4_0.rst)
   * - coverage and mutants
     - 100% line and branch or each gap listed, mutants no worse than 3.0 (29 of 30 and 20 of 20)
     - lines 808 of 808 and branches 333 of 333 by the design's own bench alone (runs/bench_trial_4_0.rst);
       default draw 29 of 30 and 20 of 20 with the review bench, 28 of 30 by the design's own bench alone, one
       short of 3.0 (mutant 22, FRAME_EXTENDED's pulse, caught by the review bench's swap_in_flight) and listed
       as a miss; the survivor (window-file entry 17 never reset) listed as in 3.0; seeds 2 to 5 each at least
       as good as 3.0's draw of the same seed, and none of their 15 mutants in the split memory survives
       (runs/mutants_4_0.rst)
   * - ``make hist-org-compare`` and its broken copy
     - the HIST path equal to 3.0's organization cycle for cycle
     - seeds 1 to 4 of a million cycles pass; the copy with the selection from the present address fails at
       cycle 1475; a copy whose a_select is loaded at every edge is not caught and stays a listed miss
       (runs/hist_org_4_0.rst)
   * - ``make formal``, formal-skips, formal-window-reset, lane-equiv and review-broken, with their broken
       copies
     - the proofs and review runs on the 4.0 RTL
     - HIST clear proofs on the two macros of each memory: unit0 to unit3 and after_clear pass, both
       witnesses are reached (the upper macro's at step 83), and formal-skips-broken's copies fail; make
       formal's eight tasks pass and formal-broken's copies fail; formal-window-reset passes and its copies
       fail; lane-equiv proves 377 of 377 cells and its broken copy leaves 1 unproven (runs/hist_org_4_0.rst);
       review-broken: 13 copies each fail, the sources pass every run (runs/mutants_4_0.rst); formal-words not
       run
   * - ``make clock-check`` and ``make clock-lead-broken``
     - eight leads, skew with 24 macro pins, insertion, the five reset margins, and a failure on a copy without
       the lead
     - S40b: leads 0.136 to 0.173 ns, clk_hist skew 0.582 ns and insertion 2.420 ns at the slow corner, reset
       margins +0.176 ns slow and +0.074 ns fast at worst (runs/layout_4_0.rst); S40a's layout failed on skew
       (0.756 ns) and was not released; the broken copy of S40a's layout fails on exactly its three leads
       (runs/clock_lead_4_0.rst)
   * - ``make bench-trial``
     - every run at 103/75/50 and 120/90/50 MHz
     - 30 of 30 pass, each run with 3.0's check count at the same grade, and 15 of 15 at 125/90/50 MHz for
       comparison (runs/bench_trial_4_0.rst)
   * - ``make review-pairing``
     - the least frame without dead time and one shot less extended at 125/75/50 MHz
     - at 125/75/50 MHz 28-shot frames run without extension (0.092 us in hand) and 27-shot frames are
       extended to 54 shots; review-pairing-broken fails both at 27 and 28 shots (runs/bench_trial_4_0.rst)
   * - ``make floorplan-check`` and floorplan-check-broken
     - frozen outline, derived utilization, twelve macros
     - S40b: outline exact, 57.04% at the floorplan and 58.88% after placement, as on S40a;
       floorplan-check-broken fails the die grown east and the scan flops at drive 2 (57.73%) each on its own
       target (runs/layout_4_0.rst, runs/floorplan_4_0.rst)
   * - scan shift, four-state reset, spare inventory and spare power
     - the project's own checks at the new grade
     - S40b and R40: all eight chains shift, no unknown control output after reset on the RTL and the final
       netlist (ID version 0x06), 852 spare cells with every logic cell within 135.1 um of a spare of each
       function, 9 clk_ahb spare flops within 150 um of u_ahb_regs, spares 0.062 mW; every broken input of
       make checks-broken fails on S40b's layout (runs/layout_4_0.rst, runs/release_4_0.rst)
   * - ``make sdc-check``, ``make model-check``, ``make lef-compare``
     - the hand-off views against the flat block and against 3.0's abstract
     - R40: all pass; sdc-check +0.425 ns setup and +0.172 ns hold at the slow corner, equal to the router
       within 1 ps; outline 2364.0 x 1697.22 um, 636 pins and 766 shapes equal to 3.0's (runs/release_4_0.rst);
       on S40a's views sdc-check missed its 5 ps bound by the router's rounding (runs/speed_scoping_4_0.rst)
   * - ``make antenna-strict``, ``make drc-extra``
     - the stricter antenna deck and the kit's extra DRC rules on 4.0's GDS with the 512x32 views merged
     - X40b: 862 rules, 0 markers on S40b's GDS; A40b: strict antenna deck, 0 markers; the same on S40a's GDS
       (X40a, A40a); the SRAMs are black boxes and density is not checked (runs/drc_extra_4_0.rst)
   * - ``make speed-scoping`` on 4.0's routed layout at 125, 133 and 120 MHz
     - the headroom for the next grade, not signed off
     - SC40b on S40b's layout: the HIST read keeps +0.425 ns at 125 MHz and misses by 0.075 ns at 133 MHz with
       clk_ro at 100 MHz (15 endpoints), with the column path (+0.582 ns) and the tracker lane (+0.547 ns) next;
       at 133 MHz the lead window and the skew limit leave no room, so the read selection or the southern
       channel's tree must get faster; SC40 on S40a's layout gave +0.465 and -0.035 ns
       (runs/speed_scoping_4_0.rst)

Release 5.0
-----------

Release 5.0 is release 4.0 in a larger outline, for a chip whose floorplan takes the larger footprint. It keeps
4.0's function and grade (clk_hist 125 MHz, clk_ro 90 MHz, clk_ahb 50 MHz, scan shift 25 MHz, 1,953,125
shots/s), its twelve macros with organization (a), its ports and its pin order. The outline is the one that the
specification's 53% starting utilization at 1.4:1 gives for 4.0's instances. Pin positions, floorplan, power
grid, placement, clock tree, spares and routing are new, and the ID version becomes 0x07. Release 4.0 stays the
drop-in for 3.0's placements and stays buildable from d51c219, which ``make release-layout`` builds into
build/release_4_0.

Release 4.0 holds for 5.0 except where this section says otherwise.

Each release commit keeps the limits file that it was signed off against, and 5.0's lock raises the die-area
ceiling. An earlier release is therefore rebuilt and signed off in a clone of its own release commit with no
later lock beside it (R50-1). R40r did this for d51c219 and passed with the release bars, 30 checks with the
lock not applicable, and made S40b's final DEF again (runs/release_4_0_rebuild.rst).

Outline
~~~~~~~

In 3.0's core 4.0 starts at 57.0% (R40-1). 5.0 sizes its core from 4.0's instances as the floorplan script
counts them (every instance, macros included, with each plain flop at the area of its scan twin). They take
2,238,852 um2, of which the eight HIST 512x32 macros take 1,205,201 um2, the four PROF 256x32 macros 385,067 um2
and the standard cells 648,584 um2. At 53% and 1.4:1 on the kit's 0.48 um sites and 3.78 um rows:

- The core width is the square root of 2,238,852 / 0.53 x 1.4, which is 2,431.86 um and rounds to 5,066 sites
  (2,431.68 um).
- The core height is 2,238,852 / 0.53 / 2,431.68 = 1,737.17 um, which rounds to 460 rows (1,738.80 um).
- The core then holds 4,228,205 um2, so 4.0's netlist starts at 52.95%.
- 4.0's core margins (10.08 um east and west, 11.34 um north and south) give a die of 2,451.84 x 1,761.48 um,
  1.392:1 with the long sides north and south.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 5.0
   * - die
     - 2,364.00 x 1,697.22 um
     - 2,451.84 x 1,761.48 um
   * - core
     - 2,343.84 x 1,674.54 um
     - 2,431.68 x 1,738.80 um
   * - die area, one copy
     - 4,012,228 um2
     - 4,318,867 um2 (+306,639 um2, +7.6%)
   * - die area, the chip's four copies
     - 16.049 mm2
     - 17.275 mm2 (+1.227 mm2)
   * - utilization at the floorplan
     - 57.04%
     - 52.96% (5.0's netlist, L50a)

The outline is fixed in flow/floorplan.tcl at the core above, the derivation from 4.0's instances when 5.0
started, and is not derived again from each netlist (R50-4). A derived outline would move the die and every pin
with each resynthesis, and a netlist 0.5% larger than 4.0's would take a 461st row and a die of 4,339,150 um2,
over the locked ceiling of 4,330,000 um2. The ceiling is the derived die with 11,133 um2 to spare, about one row
of the die's width (9,268 um2). The script still prints what the derivation would give for the present netlist.
``make floorplan-check`` holds the die and core exactly and the utilization at the floorplan to 53.0% within
0.5 points, and ``make floorplan-check-broken`` must fail on a die grown east by one margin and on a floorplan
with every scan flop at drive 2. The derived 57.0% of 4.0 retires with 4.0. On the first 5.0 build (L50a) the
netlist takes 2,239,088 um2, 52.96% at the floorplan and 54.70% after placement (runs/outline_pins_5_0.rst,
runs/floorplan_5_0.rst).

Pins
~~~~

Ports and pin order (each pin's edge and its place along the edge) are frozen against 4.0's final layout by
sign-off's frozen table. The positions are new. scripts/pin_positions.py writes flow/pins_5_0.txt from
flow/pins_1_1.txt, the pin file of releases 1.1 to 4.0, and ``make pin-file`` holds the committed file to the
generator's output. Every pin keeps its edge, layer and width. Its centre is scaled along its edge by the ratio
of the die sides (x by 1.03716 on the north and south edges, y by 1.03786 on the west edge) and snapped to the
track grid, 0.48 um on the vertical layers and 0.42 um on the horizontal ones, which moves it by 0.238 um at
most. clk_hist is not scaled. It stays at y 20.16 um on the west edge, at the southwest corner beside its root
gate. The generator fails if an edge changes its order, if two pins of one layer share a track or if a pin
leaves the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Centres in 4.0 (um)
     - Centres in 5.0 (um)
   * - north, ``fe_`` bus
     - 450
     - Metal2 (232), Metal4 (218)
     - x 182.88 to 859.68
     - x 189.60 to 891.84
   * - south, ``ro_`` stream
     - 69
     - Metal2 (63), Metal4 (6)
     - x 426.24 to 849.60
     - x 442.08 to 881.28
   * - south, clk_ro
     - 1
     - Metal2
     - x 575.04
     - x 596.64
   * - west, clk_hist
     - 1
     - Metal3
     - y 20.16
     - y 20.16
   * - west, clk_ahb, ``ahb_``, ``ctl_``, ``rst_``, ``scan_``
     - 113
     - Metal3
     - y 60.06 to 1,636.74
     - y 62.16 to 1,698.90
   * - east
     - 0
     -
     -
     -

Both buses stay west of the stacks (PROF from x 1,016.10 um, HIST from 1,050.78 um), so the ``fe_`` bus still lies
over the ingress and the ``ro_`` stream over the readout. ``make lef-compare`` runs against 4.0's abstract and
holds names, directions, layers, edges and order equal and lists the moves, and ``make lef-compare-broken`` must
fail on a copy with ro_tdata[0] and ro_tdata[10] exchanged (runs/outline_pins_5_0.rst).

Floorplan
~~~~~~~~~

The core is 87.84 um wider and 64.26 um taller than 4.0's. The macros keep 4.0's arrangement against the east
core edge, so the width goes to the standard-cell area west of the stacks. The height goes to the three macro
channels, each of which is 4.0's 120 um plus six GCells of 7.2 um, 163.2 um in all. The HIST pairs stay 40 um
apart back to back, and the columns 20 um apart. Positions are the lower-left corners in die coordinates (um).

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - x
     - y
   * - HIST bank 0, u_lo of memories 0 and 1
     - R0
     - 1,050.78 and 1,756.27
     - 1,530.37
   * - HIST bank 0, u_hi of memories 0 and 1
     - MX
     - 1,050.78 and 1,756.27
     - 1,147.40
   * - HIST bank 1, u_lo of memories 2 and 3
     - R0
     - 1,050.78 and 1,756.27
     - 887.63
   * - HIST bank 1, u_hi of memories 2 and 3
     - MX
     - 1,050.78 and 1,756.27
     - 504.66
   * - PROF, lanes 0 and 1
     - R0
     - 1,016.10 and 1,738.93
     - 311.51
   * - PROF, lanes 2 and 3
     - MX
     - 1,016.10 and 1,738.93
     - 11.34

The stacks take the core's height as follows:

- HIST, from the core's north edge (y 1,750.14 um): 4 x 219.77 + 2 x 163.2 + 40 = 1,245.48 um, down to
  y 504.66 um.
- PROF, from the core's south edge: 2 x 136.97 + 163.2 = 437.14 um, up to y 448.48 um.
- Between them: 1,738.80 - 1,245.48 - 437.14 = 56.18 um, of which 16.18 um of rows lie outside the 20 um halos.

A partial blockage of 10% covers the whole gap between the stacks, from the PROF stack's west edge
(x 1,016.10 um) to the east core edge, so that the tracker core stays west of it as in 4.0.

We chose this floorplan (C) from seven trials, each synthesized, placed at 8.0 ns with scan flops, clock gates,
OCV, the locked uncertainties and ideal clocks, timed by class with the scoping script's classes at 125 MHz and
routed globally with the routing stage's layers and adjustments (runs/floorplan_5_0.rst). 4.0's row comes from
S40b's own placed database with the same scripts. GCells at 100% on some layer at the placement stage, and the
worst slack of two classes:

.. list-table::
   :header-rows: 1

   * - Trial
     - HIST / PROF channels, between the stacks (um)
     - Full GCells, bank 0 / bank 1 / PROF channel
     - HIST read (ns)
     - Tracker logic (ns)
   * - 4.0 (S40b)
     - 120 / 120, 121.52
     - 71 / 92 / 111
     - +0.197
     - +0.953
   * - A
     - 144 / 136, 121.78
     - 55 / 78 / 275
     - +0.191
     - +0.535
   * - B (column gap 60 um)
     - 120 / 120, 185.78
     - 66 / 113 / 114
     - +0.214
     - +0.280
   * - C, chosen
     - 163.2 / 163.2, 56.18
     - 38 / 58 / 101
     - +0.191
     - +1.241
   * - E
     - 148.8 / 177.6, 70.58
     - 41 / 70 / 118
     - +0.202
     - +0.287
   * - G (C, column gap 40 um)
     - 163.2 / 163.2, 56.18
     - 41 / 71 / 93
     - +0.177
     - +1.017

C has the fewest full GCells in both HIST channels of the floorplans tried, about half of 4.0's in bank 0, and
fewer than 4.0 in the PROF channel. Its classes equal 4.0's within the placement noise, which reaches several
tenths of a nanosecond in the logic classes. A and D (A at a placement density of 0.55) gave their channels
widths that are not whole GCells. A macro edge 0.20 um above a GCell boundary then made the global router count
the whole GCell row below it as full, 193 GCells in the back-to-back gap and most of A's 275 in the PROF channel.
Channels grown by whole GCells keep every macro edge where it sat on the grid, and C and E do not show the effect.
Every trial routed globally without overflow.

Channel padding. At the tree stage C's channels still carried more full GCells than the bound below (41, 103
and 154 on L50b). The channel logic settles in a band along each channel's middle, between the pins of both
rows, and the legalizer packs it solid. Padding every cell spread the whole design, and at two sites a side 84
clk_hist endpoints failed setup at placement. flow/place.tcl therefore pads only the cells that the first
placement puts in a macro channel (a gap of 100 um or more between two macro rows), three sites a side
(``CHANNEL_PADDING``). On L50c that covered 8,705 cells and gave 48, 67 and 74 full GCells at the tree stage.

Congestion bound. ``make congestion-check`` takes the global route of the tree stage's layout and allows at most
half of S40b's full GCells in each channel: 47 in bank 0's HIST channel, 67 in bank 1's and 69 in the PROF
channel. It fails on 4.0's own tree-stage layout (94, 134 and 138) and on a map that lacks a bounded region.
L50c missed bank 0's bound by 1 and the PROF channel's by 5, and L50d, placed again with the channel spans
taken between adjacent rows only, gave 48, 70 and 72. A fourth attempt gave the PROF macros' gates a spine of
their own with a lead of 0.25 ns, which halved the PROF channel's delay cells but not its full GCells (48, 63
and 77). Builds with equal settings differ by up to 10 GCells a channel (runs/floorplan_5_0.rst). The release
layout gives 48, 70 and 72 (S50b), 1 to 3 GCells over the bound, which stays on the pending list.

Metal1 keep-out. The router spaces Metal1 0.18 um from a macro's obstruction, where the kit's deck asks 0.22 um
beside a wide shape (M1.e), so the floorplan keeps Metal1 1 um clear of every macro. Without it the first 5.0
sign-off found two Metal1 wires 0.21 um below a PROF macro at the channel's west mouth.

Utilization after placement on the release layout is 54.72%.

Clock tree and lead
~~~~~~~~~~~~~~~~~~~

The spines, the per-macro gates and branches and the lead buffers of 4.0 stay. The HIST stack moves 87.84 um
east, and its top row 64.26 um north, away from the corner pin, and insertion stays bounded at 2.7 ns from that
pin.

The HIST macro clocks are clk_hist's earliest sinks, so each lead adds to the skew (R50-2). For bank b::

  skew = latest sink - capture early of bank b + lead of bank b

On S40b this is 2.420 - 1.989 + 0.151 = 0.582 ns, with bank 0 the earliest. The lead windows of the clock check
come from the first 5.0 tree (L50a), whose latest sink was 2.331 ns (a register of g_rmw[1]'s lane) and whose
earliest capture registers were at 2.012 ns in bank 0 and 1.955 ns in bank 1. For a skew of 0.55 ns bank 0's lead
may reach 0.55 - (2.331 - 2.012) = 0.231 ns and bank 1's 0.55 - (2.331 - 1.955) = 0.174 ns. ``make clock-check``
therefore holds every lead at the slow corner to these windows:

.. list-table::
   :header-rows: 1

   * - HIST macros
     - Lead window, slow corner
   * - bank 0 (memories 0 and 1)
     - 0.00 to 0.20 ns
   * - bank 1 (memories 2 and 3)
     - 0.00 to 0.17 ns

The bottom of each window is a built lead of 0 ns, as the clock check measures it, with every macro on its own
gate and branch. The flow with its lead switched off stays ruled out, since there the macros lag their capture
registers by 0.108 to 0.373 ns and the read routed at +0.13 ns with 421 hold cells at the HIST inputs
(runs/clock_lead_4_0.rst). The HIST read must keep at least +0.25 ns at sign-off. Skew is bounded at 0.6 ns
and aimed at 0.55 ns, and the clock check prints an AIM line for a clk_hist skew over 0.55 ns, which is then
listed with its cause.

The tree stage builds each lead toward 0.12 ns within 0.08 to 0.17 ns, as in 4.0. The ECO stage runs the clock
check on its own database and aims each lead at 0.15 ns or at 0.50 ns less (latest sink - its memory's capture
early), whichever is lower, and never below 0.03 ns. A lead more than 0.015 ns from its aim is trimmed by sizing
its lead buffers. The budget replaced fixed targets per bank. L50b trimmed bank 0 to 0.15 ns and bank 1 to
0.12 ns, but on L50c bank 0's capture registers came out the earlier (1.875 ns against 1.911 ns), and the skew
rose to 0.539 ns.

.. list-table::
   :header-rows: 1

   * - Layout, slow corner
     - Lead at the ECO stage
     - HIST leads
     - clk_hist skew
     - clk_hist insertion
   * - 4.0 (S40b)
     - 0.15 ns
     - 0.136 to 0.173 ns
     - 0.582 ns
     - 2.420 ns
   * - L50a
     - 0.15 ns
     - 0.140 to 0.167 ns
     - 0.543 ns
     - 2.331 ns
   * - L50b
     - 0.15 ns (bank 0), 0.12 ns (bank 1)
     - 0.138 to 0.176 ns, 0.107 to 0.122 ns
     - 0.488 ns
     - 2.326 ns
   * - L50d
     - budget
     - 0.073 to 0.149 ns
     - 0.505 ns
     - 2.250 ns
   * - release layout
     - budget
     - 0.074 to 0.151 ns, 0.120 to 0.133 ns
     - 0.507 ns
     - 2.249 ns

On the release layout the HIST read keeps +0.422 ns (S50b), with
254 hold cells at the HIST macro inputs against
S40b's 236, and the worst fast hold there is +0.064 ns against S40b's
+0.066 ns.

``make clock-lead-broken`` runs the clock check on two copies of the final layout and must fail on each. On
L50a's layout the copy whose gates of g_rmw[0] hi, g_rmw[2] lo and g_rmw[3] hi hang on a capture register's
leaf failed those three leads (-0.446, -0.630 and -0.419 ns) and no other. The copy whose g_rmw[2] lo gate is
moved onto its channel's spine ahead of the lead buffers failed that lead alone, at 0.422 ns over bank 1's
0.17 ns.

ID
~~

The ID version becomes 0x07, so ID reads 0x534307WW (0x53430706 at W = 6). 5.0 is a new mask set with its own
placement and scan chain order, and test and software must tell it from 4.0, as 2.2 was told from 2.1 (R50-3).
The version constant in rtl/scr_ahb_regs.sv and the model's VERSION (8'h07) are the only source changes against
d51c219. The locked testbench reads the version from the model, and the four-state reset run (``make
reset-x``) expects 0x07.

Targets
~~~~~~~

The goals and limits of Release 4.0, Grade and goals, stay, with these changes:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Checked by
   * - outline
     - die 2,451.84 x 1,761.48 um, core 2,431.68 x 1,738.80 um, fixed
     - locked die_area_um2 <= 4,330,000; ``make floorplan-check``
   * - utilization at the floorplan
     - 53.0% within 0.5 points
     - ``make floorplan-check``
   * - ports and pin order
     - 4.0's
     - sign-off's frozen table against 4.0's final layout; ``make lef-compare``
   * - pin positions
     - flow/pins_5_0.txt, from its generator
     - ``make pin-file``
   * - HIST macro clock lead, slow corner
     - 0.00 to 0.20 ns (bank 0), 0.00 to 0.17 ns (bank 1)
     - ``make clock-check``
   * - clk_hist skew with the 24 macro clock pins
     - 0.6 ns or less, aimed at 0.55 ns
     - ``make clock-check``, with an AIM line over 0.55 ns
   * - HIST read at sign-off
     - +0.25 ns or more
     - sign-off's setup report, func mode, slow corner
   * - GCells at 100% in each channel, tree stage
     - 47 (bank 0), 67 (bank 1), 69 (PROF) or fewer
     - ``make congestion-check``
   * - ID
     - 0x534307WW
     - the locked testbench; ``make reset-x``
