Magelang-SCR interface
======================

Magelang-SCR accepts one SPAD column per clk_hist cycle, keeps a first-photon histogram for each of its 64
columns, follows the laser line's row in every column, and streams each finished frame out on a 64-bit
AXI4-Stream. Software sets it up over an AHB-Lite register port. This note gives what is seen at the ports and
registers, fully enough to verify from. Internal pipeline depths are not visible unless a rule below names a
cycle count.

The sizing parameter ``WINDOW_ROWS`` (W, 4 to 8, chosen 6) is the number of rows of each column that reach the
histogram. Below, ``H = W div 2``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_hist
     - in
     - 1
     -
     - column and histogram clock, 103 MHz (120 MHz in release 3.0, 125 MHz in releases 4.0 and 5.0), stoppable
       between sweeps
   * - clk_ro
     - in
     - 1
     -
     - readout stream clock, 75 MHz (90 MHz in releases 3.0 to 5.0), stoppable at any time
   * - clk_ahb
     - in
     - 1
     -
     - register clock, 50 MHz, always running
   * - rst_hist_n
     - in
     - 1
     - async
     - hist domain reset, active low
   * - rst_ro_n
     - in
     - 1
     - async
     - ro domain reset, active low
   * - ahb_hresetn
     - in
     - 1
     - async
     - AHB domain reset, active low
   * - fe_valid
     - in
     - 1
     - clk_hist
     - a column is on the bus in this cycle
   * - fe_first
     - in
     - 1
     - clk_hist
     - the column is the first of a shot (column number 0)
   * - fe_hit
     - in
     - 64
     - clk_hist
     - hit bit of each row, row r in bit r
   * - fe_bin
     - in
     - 384
     - clk_hist
     - 6-bit TDC bin of each row, row r in bits 6r+5 to 6r
   * - ro_tdata
     - out
     - 64
     - clk_ro
     - stream data
   * - ro_tvalid
     - out
     - 1
     - clk_ro
     - stream valid
   * - ro_tready
     - in
     - 1
     - clk_ro
     - stream ready
   * - ro_tlast
     - out
     - 1
     - clk_ro
     - last beat of a frame, or the abort beat
   * - ro_tuser
     - out
     - 2
     - clk_ro
     - bit 0 start of frame (info beat), bit 1 abort
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - clk_ahb
     - AHB-Lite subordinate inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     -
     - clk_ahb
     - AHB-Lite subordinate outputs
   * - ctl_hist_stop_req, ctl_ro_stop_req
     - in
     - 1
     - clk_ahb
     - stop request for clk_hist and clk_ro, level
   * - ctl_hist_stop_ack, ctl_ro_stop_ack
     - out
     - 1
     - clk_ahb
     - stop acknowledge, level
   * - ctl_irq
     - out
     - 1
     - clk_ahb
     - interrupt, active high, level
   * - scan_mode
     - in
     - 1
     - static
     - test mode: clock gates open, resets released, SRAMs disabled
   * - scan_en
     - in
     - 1
     - shift
     - scan shift enable
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs

In functional operation scan_mode, scan_en and scan_in are held at 0. Chains 0 to 5 are clocked by clk_hist,
chain 6 by clk_ro and chain 7 by clk_ahb.

Column input
------------

The front end never stalls. In each clk_hist cycle with fe_valid high the block either accepts or discards the
column. A column is accepted when all of these hold:

- the hist domain is out of reset and its memory clear has finished (see Resets);
- the hist clock is not stopped or stopping (see Stops);
- a column with fe_first high has been accepted since the last hist reset and since the last restart, or this
  column has fe_first high.

Each accepted column gets a column number. A column with fe_first gets 0 and starts a new shot. Any other
column gets the previous number plus one, modulo 64, so a 65th column of a shot is counted as column 0 of the
same shot. Shots are numbered from 0 after a hist reset, counting accepted fe_first columns, modulo 2^16.

In release 2.1 a column that is accepted without fe_first and takes column number 0 (the shot's previous
accepted column had number 63) sets SHOT_OVERRUN (see Registers). These are the 65th, 129th, 193rd and every
further 64th accepted column of a shot.

A column presented 1,040 or more clk_hist cycles after rst_hist_n rises is not discarded for the memory clear.
The bench may rely on this bound. A stop may meet the clear, which then pauses, so the 1,040 cycles count
clk_hist cycles in which the block runs.

Window and first photon
-----------------------

Each column c has a start row s[c] (0 to 64 − W). The window of an accepted column is rows s[c] to s[c] + W − 1,
with s[c] as it stands when the column is accepted. If any row of the window has its hit bit set, the column's
first-photon bin is the smallest fe_bin among those rows, and the count of (column, bin) in the accumulating
frame is increased by one. A count saturates at 0xFFFF. A column with no hit in its window changes no count.
Every accepted column counts exactly once, whatever the sequence of fe_first and fe_valid.

Line tracker
------------

The tracker keeps an 8-bit count p[c][r] for every column c and row r, and updates the column's counts and
start row from every accepted column, except as given below.

Span. The update reads the 16 rows 4·g to 4·g + 15, with
``g = min(12, max(0, s[c] + H − 6) div 4)`` computed from s[c] at acceptance.

Counts. For each span row r, with hit bit h and the fields of TRK_CTRL taken at the frame's start:
``p' = min(255, p − ((p + 2^TRK_LEAK − 1) >> TRK_LEAK) + (h ? TRK_INC : 0))``. The leak rounds up, so a row
without hits decays to 0. Rows outside the span keep their counts.

Fit. ``S = sum of p'`` and ``M = sum of i · p'`` over the span rows, where i = r − 4·g (0 to 15). When
``S < max(1, TRK_MIN_SUM)`` the column has no fit. Otherwise ``q = floor(16 · M / S)`` (0 to 240) and the
position is ``pos = 64 · g + q``, in sixteenths of a row.

Start row. With a fit, ``s' = min(64 − W, max(0, ((pos + 8) >> 4) − H))`` and the miss counter m[c] becomes 0.
Without a fit, m[c] is increased by one, saturating at 15. If TRK_SEARCH is not 0 and the new m[c] is at least TRK_SEARCH, the
window moves on by 8 rows and m[c] becomes 0: ``s' = s + 8`` if ``s + 8 ≤ 64 − W``, else ``s' = 0``.
Otherwise ``s' = s``. From any start the search reaches row 0 and then steps through 0, 8, ..., 56, whose
spans cover all 64 rows, so a column finds a line anywhere.

Timing. An update begins when its column is accepted, at cycle t. Its new start row holds for columns of that
column number accepted at cycle t + 24 or later. A column accepted at t + 1 to t + 23 with the same column
number uses the old start row and makes no update at all (counts, miss counter and start row stay). Cycles
are clk_hist cycles in which the block runs. A stop drains every update before the clock is gated, so this rule
only matters within a shot of under 24 cycles.

When TRK_EN is 0, no update is made. After a hist reset every count is 0, every m[c] is 0 and every start row is
``32 − H`` (29 for W = 6).

Position word. The 16-bit word of a column is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - VALID: an update from a column accepted in the frame's last shot
   * - 14
     - NOFIT: that update had no fit
   * - 13:10
     - 0
   * - 9:0
     - pos with a fit, else 0

A column without an update in the last shot (not present, skipped, or tracking off) has the word 0x0000. When a
column has several updates in the last shot, the word is the last one's.

Frames
------

A frame is a run of whole shots. The first frame after a hist reset opens with the first accepted shot. Let n
be the number of shots in the open frame. When a column with fe_first is accepted and n is a multiple of
FRAME_SHOTS (a frame boundary), the open frame ends and a new one opens with this shot, provided that both:

- the readout bank is free, that is, the previous frame's counts have all been read and cleared;
- the open frame's last shot was tagged for the header when it began, that is, the header buffer had already
  given the previous frame's position words to the readout, and no column of an earlier tagged shot had been
  accepted in the 31 clk_hist cycles before (cycles in which the block runs).

Otherwise the open frame is extended, with no gap in the counts, to the next boundary. The frame's info beat
gives its true shot count.

The header buffer is freed when its words are read for the stream. This can be well before the position beats
leave the block (with the stream stalled or clk_ro stopped), and is always before the first count beat of
their frame leaves. A last shot that begins after the previous frame's first count beat has left therefore
finds the buffer free. For a last shot that begins earlier the outcome is free, and the frame may end at the
boundary or be extended.

FRAME_SHOTS is taken from the configuration at the frame's start. A value of 0 acts as 1. At FRAME_SHOTS of 24
or more with shots of 64 clk_hist cycles or more, ro_tready high and no stop, no frame is extended. This holds
for the clock pairs of the releases, clk_hist at 103 MHz with clk_ro at 75 MHz, clk_hist at 120 MHz with
clk_ro at 90 MHz (release 3.0) and clk_hist at 125 MHz with clk_ro at 90 MHz (releases 4.0 and 5.0). With
clk_hist at 120 MHz and clk_ro at 75 MHz it holds from FRAME_SHOTS of 27, and 24-shot frames are extended.
With clk_hist at 125 MHz and clk_ro at 75 MHz it holds from FRAME_SHOTS of 28, and shorter frames are
extended.

Readout stream
--------------

Each frame leaves as 1,041 beats, with ro_tlast on the last:

.. list-table::
   :header-rows: 1

   * - Beat
     - ro_tuser
     - ro_tdata
   * - 0 (info)
     - 01
     - [63:48] frame number, [47:32] first shot number, [31:16] shot count, [15:8] configuration generation,
       [7:4] WINDOW_ROWS, [3:1] 0, [0] extended (shot count above FRAME_SHOTS)
   * - 1 to 16 (positions)
     - 00
     - beat 1 + k holds the position words of columns 4k to 4k + 3, column 4k in bits 15:0
   * - 17 to 1040 (counts)
     - 00
     - beat 17 + a holds the counts of bin indices 4a to 4a + 3, index 4a in bits 15:0, where the bin index of
       (column, bin) is 64 · column + bin

Frame numbers count frames from 0 after a hist reset, modulo 2^16. The shot count saturates at 0xFFFF. The
stream follows AXI4-Stream: once ro_tvalid is high it stays high, with ro_tdata, ro_tlast and ro_tuser
unchanged, until ro_tready is high at a clk_ro edge.

The counts of a frame are the sum over exactly the shots that its info beat names. The frames that leave the
block tile the shot sequence: each frame's first shot is the previous frame's first shot plus its shot count,
except after a reset (below).

Abort beat. When a hist reset asserts while a frame is in progress on the stream (its info beat has left and
its last beat has not), the stream ends that frame with one beat that has ro_tdata 0, ro_tlast 1 and ro_tuser
10. It follows the words that the ro side pops before it sees the flush (see Resets), which were pushed before
the reset and leave unchanged. These are the beat being presented and up to two more, or three more when the
reset meets a clk_ro edge. After an abort beat, and after a ro reset, the stream sends nothing until the info
beat of a frame written after the flush (see Resets).

Registers
---------

Accesses are 32-bit (ahb_hsize 2) to word addresses, with zero wait states. An access with another size gets
an ERROR response. Unmapped addresses read 0 and ignore writes. Bits that the table does not name read 0 and
ignore writes. Writes to read-only bits are ignored. An ERROR response takes two cycles: ahb_hreadyout low
with ahb_hresp high, then both high. A register of the hist domain is reset by the hist reset, seen in clk_ahb
through a synchronizer. While that copy is asserted, every access to a hist-domain register gets ERROR. An
address phase sampled at the third clk_ahb rising edge after rst_hist_n rises, or later, is accepted. Edges
one and two may still see the reset. After ahb_hresetn rises, every access whose address phase is sampled at the
first or second clk_ahb rising edge gets the two-cycle ERROR and changes nothing, and from the third edge on
accesses are accepted. An IDLE transfer at those edges gets OKAY with no wait state.

The table gives release 1.0, the column Release 1.1 what release 1.1 changes, the column Release 2.1 what
release 2.1 changes on top of 1.1, the column Release 2.2 what release 2.2 changes on top of 2.1, the column
Release 3.0 what release 3.0 changes on top of 2.2, the column Release 4.0 what release 4.0 changes on top of
3.0, and the last column what release 5.0 changes on top of 4.0. Release 2.0 has the registers of 1.1. A
register with no entry in a release column is the same as in the release before.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Contents
     - Release 1.1
     - Release 2.1
     - Release 2.2
     - Release 3.0
     - Release 4.0
     - Release 5.0
   * - 0x000
     - ID
     - AHB
     - RO
     - 0x534301WW
     - [31:16] 0x5343, [15:8] version 0x01, [7:0] WINDOW_ROWS
     - reset 0x534302WW, [15:8] version 0x02
     - reset 0x534303WW, [15:8] version 0x03
     - reset 0x534304WW, [15:8] version 0x04
     - reset 0x534305WW, [15:8] version 0x05
     - reset 0x534306WW, [15:8] version 0x06
     - reset 0x534307WW, [15:8] version 0x07
   * - 0x004
     - CTRL
     - AHB
     - RW
     - 0
     - [0] HIST_STOP, [1] RO_STOP, [4] HIST_RESET, [5] RO_RESET
     -
     -
     -
     -
     -
     -
   * - 0x008
     - STATUS
     - AHB
     - RO
     - see text
     - [0] HIST_STOP_ACK, [1] RO_STOP_ACK, [2] HIST_IN_RESET, [3] RO_IN_RESET, [4] COMMIT_PENDING, [15:8] GEN
     -
     -
     -
     -
     -
     -
   * - 0x00C
     - IRQ_STATUS
     - AHB
     - RW1C
     - 0
     - [0] FRAME_SENT, [1] FRAME_EXTENDED
     - adds [2] HIST_STOPPED, [3] RO_STOPPED
     - adds [4] SHOT_OVERRUN
     -
     -
     -
     -
   * - 0x010
     - IRQ_ENABLE
     - AHB
     - RW
     - 0
     - [1:0] enables for IRQ_STATUS
     - [3:0] enables for IRQ_STATUS
     - [4:0] enables for IRQ_STATUS
     -
     -
     -
     -
   * - 0x020
     - FRAME_SHOTS
     - hist
     - RW
     - 24
     - [15:0] shots in a frame, staged
     -
     -
     -
     -
     -
     -
   * - 0x024
     - TRK_CTRL
     - hist
     - RW
     - 0x0080_4107
     - [0] TRK_EN (1), [3:1] TRK_LEAK (3), [11:4] TRK_INC (16), [15:12] TRK_SEARCH (4), [27:16] TRK_MIN_SUM (128)
     -
     -
     -
     -
     -
     -
   * - 0x028
     - COMMIT
     - hist
     - WO
     -
     - any write commits the staged configuration, reads 0
     -
     -
     -
     -
     -
     -

CTRL. HIST_STOP and RO_STOP are soft stop requests, ORed with ctl_hist_stop_req and ctl_ro_stop_req after
their own synchronizers, with the same handshake (see Stops). HIST_STOP is cleared, and held at 0, by the hist
reset, and RO_STOP by the ro reset. Writing 1 to HIST_RESET or RO_RESET starts a soft reset of that domain. It
lasts exactly 4 clk_ahb cycles and reads 1 while it runs. Writing 0 has no effect. A write of 1 while that
soft reset runs is ignored. Once started, a soft reset runs its full length. Its counter is cleared only while
ahb_hresetn and the target domain's own reset pin are both low, so an AHB reset never cuts it short.

STATUS. The acknowledges and reset flags are synchronized copies. HIST_STOP_ACK and RO_STOP_ACK are the same
clk_ahb signals that drive ctl_hist_stop_ack and ctl_ro_stop_ack, so a read shows the pins as they stand in
the last cycle of its data phase. COMMIT_PENDING is high from a COMMIT until the hist domain has taken the
configuration. GEN is the generation of the last COMMIT, 0 after a hist reset.

IRQ. FRAME_SENT is set when a frame's last beat leaves the stream. An abort beat does not set FRAME_SENT.
FRAME_EXTENDED is set when a frame boundary extends a frame. Writing 1 clears a bit. A bit that is set at the
clk_ahb edge that ends a write-1 clear of it stays set. ctl_irq is registered. At every clk_ahb rising edge it
takes the OR of the enabled bits as they stood before that edge, so it rises one cycle after an enabled bit is
set and falls one cycle after the last enabled bit is cleared or disabled.

Release 1.1 adds the stop bits:

- HIST_STOPPED is set at the first clk_ahb rising edge after ctl_hist_stop_ack rises, and RO_STOPPED at the
  first edge after ctl_ro_stop_ack rises. A stop bit therefore reads 1 from the cycle after the one in which
  its STATUS acknowledge first reads 1, and ctl_irq, with the bit enabled, rises one cycle after that.
- Every rise of an acknowledge sets its bit exactly once, whether the stop came from the pin or from CTRL. A
  falling acknowledge sets nothing.
- The stop bits follow the same clear and enable rules as bits 0 and 1.

The AHB reset clears IRQ_STATUS, IRQ_ENABLE and ctl_irq. IRQ_STATUS takes events again from the third clk_ahb
rising edge after ahb_hresetn rises, and an event at an earlier edge is lost. The AHB reset leaves the stop
handshakes alone. In release 1.1 a stop bit is therefore set after an AHB reset only by an acknowledge that
rises at the second clk_ahb edge after ahb_hresetn rises or later, and never by one that was already high.

Release 2.1 adds SHOT_OVERRUN:

- SHOT_OVERRUN is set when a column without fe_first is accepted and takes column number 0, that is, when the
  shot's previous accepted column had number 63 (see Column input). No other column sets it.
- The event crosses into clk_ahb through a pulse synchronizer like FRAME_EXTENDED's: a toggle on clk_hist,
  reset by the hist reset, and two synchronizer stages and a last-value flop on clk_ahb, reset by the hist
  reset's clk_ahb copy. The toggle flips again only after its last flip has come back to clk_hist through two
  more synchronizer stages. Events in the meantime are held and merged into one flip, so every event sets its
  bit however close the next one comes. FRAME_EXTENDED and FRAME_SENT cross in the same way.
- SHOT_OVERRUN follows the clear, enable, ctl_irq and AHB reset rules of bits 0 to 3. ctl_irq covers all five
  bits.

Latency of SHOT_OVERRUN. Edge 0 is the clk_hist rising edge that samples the column at the pins, and the event
toggles at the next clk_hist edge, edge 1. Counting clk_ahb rising edges from the first one at or after edge 1,
IRQ_STATUS[4] is set at the third, fourth or fifth of them, and never earlier. The later two allow for the
crossing's wire delay (up to one clk_hist period) and one cycle of synchronizer resolution. In a zero-delay
simulation the bit is set at the third edge, or at the fourth when the first clk_ahb edge falls at the same
time as edge 1. ctl_irq, with bit 4 enabled, rises at the clk_ahb edge after the one that sets the bit. At the
nominal clocks IRQ_STATUS[4] therefore reads 1 within 109.7 ns of edge 0 and ctl_irq is high within 129.7 ns,
at release 3.0's clocks within 108.3 ns and 128.3 ns, and at the clocks of releases 4.0 and 5.0 within 108.0 ns
and 128.0 ns.
Overrun events are at least 64 accepted columns apart, far more than the crossing needs, so none is missed.

Release 2.2 changes only the ID version. Every other register, bit and rule is that of 2.1, and the rule that
a domain reset sets no bit (Where requests meet) holds at any phase of clk_ahb.

Release 3.0 is the 120 MHz speed grade of 2.2. It changes the ID version to 0x05, and runs clk_hist at 120 MHz
and clk_ro at 90 MHz with clk_ahb at 50 MHz as before. Every other register, bit and rule is that of 2.2.
Rules counted in cycles keep their counts, and the minimum reset lengths, set by clk_ahb, stay 60 ns.

Release 4.0 is the 125 MHz derivative of 3.0. It changes the ID version to 0x06, and runs clk_hist at 125 MHz
with clk_ro at 90 MHz and clk_ahb at 50 MHz. Its histogram memories are built from other macros, but every
register, bit, rule and latency at the ports is that of 3.0, cycle for cycle. Rules counted in cycles keep their
counts, and the minimum reset lengths stay 60 ns.

Release 5.0 is release 4.0 in a larger outline. It changes the ID version to 0x07 (0x534307WW) and keeps 4.0's
clocks. Every other register, bit, rule and latency is that of 4.0. The ports, their directions and widths and
the pin order (each pin's edge and its place along the edge) are 4.0's. The pin positions are new and are those
of flow/pins_5_0.txt (Magelang-SCR integration notes, Release 5.0).

Configuration. FRAME_SHOTS and TRK_CTRL writes land in staging registers, which read back as written. A COMMIT,
when no commit is pending, copies them into hold registers, increments GEN (modulo 256), and requests the hist
domain to take them. A COMMIT while one is pending gets ERROR and changes nothing. The hist domain takes the
hold registers when the next frame opens, and that frame's info beat carries their GEN. A commit made while
clk_hist is stopped stays pending until the clock runs and a frame opens. Two staged writes never cancel or
mix, since only the hold registers cross the clock.

Stops
-----

A stop is a four-phase handshake: request high, acknowledge high, request low, acknowledge low. The request
may be the pin or the CTRL bit (ORed). A request must stay high for at least one period of the clock that it
stops.

clk_hist. Once the request is seen, no new column is accepted. Every accepted column completes its histogram and
tracker writes, then the root gate closes and ctl_hist_stop_ack rises, at most 40 clk_hist cycles after the
request rises. The clock may then be stopped at the pin. When the request falls, with the clock running, the
gate opens and the acknowledge falls. A column presented with fe_first at the sixth clk_hist rising edge after
the request falls, or later, is accepted. After a restart, columns are discarded until one with fe_first. A
frame in accumulation stays open across a stop, and a readout in progress pauses and resumes.

clk_ro. Once the request is seen, a beat that is being presented completes, no new beat is presented, the gate
closes and ctl_ro_stop_ack rises. The clock may then be stopped. When the request falls, with the clock running,
the gate opens, the acknowledge falls and the stream goes on where it stopped. While clk_ro is stopped the
readout fills its FIFO and waits, and frames are extended as needed.

A request that falls before its acknowledge rose completes the stop first. A stop never disturbs another
domain, and neither gate ever produces a short pulse.

In release 1.1 each acknowledged stop sets HIST_STOPPED or RO_STOPPED (see Registers). A domain reset clears
the CTRL stop bit of its domain, so a soft stop whose handshake is met by that reset is cancelled. Its
acknowledge never rises and no stop bit is set. Software that waits for the interrupt must therefore bound its
wait, or watch STATUS. For clk_hist the bound is 40 clk_hist cycles from the request to the acknowledge, then
one clk_ahb cycle to HIST_STOPPED and one more to ctl_irq. A clk_ro stop first waits for a presented beat to
be taken, so its bound depends on ro_tready.

Resets
------

Each domain's reset asserts asynchronously and releases through its own synchronizer on its own clock. The
domain reset is the pin ANDed with the CTRL soft reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Afterwards
   * - rst_hist_n
     - 60 ns
     - column path, tracker, histogram banks, readout engine, hist-domain registers and configuration, the
       HIST_STOP bit, both FIFO pointers
     - memories are cleared for 1,024 cycles, then columns are accepted from the next fe_first
   * - rst_ro_n
     - 60 ns
     - stream output, FIFO read side, the RO_STOP bit, both FIFO pointers
     - a frame whose info beat was written before the flush is lost; the stream waits for the next info beat
   * - ahb_hresetn
     - 60 ns
     - the bus interface, IRQ_STATUS, IRQ_ENABLE
     - no other domain is disturbed; the stop bits of CTRL keep their value and a running soft reset
       completes

Each minimum covers two cycles of the slowest clock that the reset must release, plus the synchronizer's
resolution. The resets can be asserted alone or together, in any order, with any clock stopped.

Either domain's reset flushes both FIFO pointers. Pushes and pops are then blocked until both sides have left
reset and have seen each other do so through synchronizers, so a reset while the other clock is stopped never
lets the pointers disagree. Words already in the FIFO are not cleared by the hist reset, so a pop never reads
a word while it changes. A frame cut by either reset is lost, and its bank is still cleared.

Each side of the FIFO sees the flush at the second edge of its own gated clock after the other domain's reset
asserts, or at the third when the reset asserts so close to an edge that the first synchronizer stage keeps
the old value. When that clock is stopped, or its root gate closed, the side sees the flush at the second gated edge
after the gate opens again. Neither side pushes or pops in the first two gated edges after any restart, so no
word written before a flush leaves the block after it.

- After a ro reset, the stream's first beat is the info beat of the first frame whose info beat is written into
  the FIFO after the hist side has seen the flush. A frame whose info beat was written earlier is lost: the
  frame on the stream, and a frame with words already in the FIFO. A frame whose info beat is still to be
  written is delivered whole, also when clk_hist was stopped between its frame boundary and its info beat.
- After a hist reset, a frame in progress on the stream ends with the abort beat once the ro side has seen the
  flush, so with clk_ro stopped the abort beat is the first beat after the restart unless a beat was being
  presented. The stream then discards words until the info beat of the first frame after the hist reset.

A hist reset does not stop the AHB port or the stream. A ro reset does not stop columns or tracking. An AHB
reset touches neither.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB access to a hist-domain register while the hist reset copy is asserted
     - ERROR, nothing changes
   * - AHB access with its address phase at the first or second clk_ahb edge after ahb_hresetn rises
     - ERROR, nothing changes
   * - Two FRAME_EXTENDED, FRAME_SENT or SHOT_OVERRUN events closer than the crossing carries them apart (two
       refused boundaries one clk_hist cycle apart, say)
     - the bit is set, as for one event; the second may set it again after a write-1 clear
   * - COMMIT while a commit is pending
     - ERROR, nothing changes
   * - Staging write while a commit is pending
     - the staging register changes; the pending hold registers do not
   * - Stop request during a reset of the same domain
     - the stop handshake starts once the reset has released
   * - Reset of a domain while its acknowledge is high
     - the acknowledge falls at once. With the pin request still high it rises again after the release, and in
       1.1 that rise sets the stop bit again. A soft stop is cleared by the reset, so its acknowledge stays
       low. A stop bit set before the reset stays set.
   * - Reset of a domain during its stop handshake (request high, acknowledge not yet high)
     - a soft stop is cancelled: the acknowledge does not rise and, in 1.1, no stop bit is set. With the pin
       request still high the handshake starts again after the release, and in 1.1 its acknowledge sets the
       stop bit once.
   * - Request that falls before its acknowledge rose
     - the stop completes. The acknowledge stays high for at least 4 cycles of its own clock, which the
       clk_ahb copy always sees, then falls. In 1.1 the stop bit is set once.
   * - AHB reset while clk_hist, clk_ro or both are stopped
     - the stops, their acknowledges and the CTRL stop bits are kept. In 1.1 the stop bits and their enables
       are cleared, and no stop bit is set after the release, since no acknowledge rises.
   * - Stop acknowledge that rises while ahb_hresetn is low, or at the first clk_ahb edge after it rises
     - no stop bit is set (1.1)
   * - Early or repeated fe_first
     - each fe_first starts a shot at column 0; counts and tracker follow the rules above, so nothing is lost
       or counted twice
   * - ro reset while a frame is in readout
     - the frame is lost if its info beat was written into the FIFO before the hist side saw the flush, and is
       delivered whole otherwise
   * - Frame boundary with the readout bank busy
     - the frame is extended to the next boundary and FRAME_EXTENDED is set
   * - IRQ_STATUS bit set and cleared in one cycle
     - the bit stays set, in 1.1 HIST_STOPPED and RO_STOPPED as well, and in 2.1 SHOT_OVERRUN
   * - Soft stop and pin stop of one clock
     - ORed after their synchronizers; the clock restarts when both are low
   * - 65th column of a shot, accepted without fe_first (2.1)
     - it takes column number 0 and sets SHOT_OVERRUN once
   * - 66th to 128th columns of that shot (2.1)
     - numbers 1 to 63, nothing is set
   * - 129th, 193rd and every further 64th column of a shot without fe_first (2.1)
     - each takes number 0 and sets SHOT_OVERRUN, also while the bit is still set from an earlier overrun,
       which then shows no change
   * - Column with fe_first (2.1)
     - never sets SHOT_OVERRUN, whatever the previous column's number, so a shot of exactly 64 columns followed
       by an fe_first column raises nothing
   * - Columns discarded after a hist reset, after a restart, during the memory clear or while a stop is seen
       (2.1)
     - they take no number and set nothing. The first column accepted afterwards has fe_first and takes 0, so
       counting to the next overrun starts again from it
   * - Column accepted in the last cycle before a hist stop closes acceptance, taking number 0 without fe_first
       (2.1)
     - SHOT_OVERRUN is set. The toggle flips within the drain, before the root gate closes, and the clk_ahb
       side runs on while clk_hist is stopped, so the bit is set within the usual latency
   * - Restart after a hist stop (2.1)
     - nothing is set. The shot in progress before the stop is not continued, since columns are discarded
       until one with fe_first
   * - Overrun event and a write-1 clear of IRQ_STATUS[4] at the same clk_ahb edge (2.1)
     - the bit stays set. A clear at the edge before the setting edge clears it, and the event sets it again
   * - hist reset (pin or CTRL) asserted before edge 1 of an overrun column (2.1)
     - the event is lost and nothing is set
   * - hist reset asserted after edge 1 of an overrun column (2.1)
     - the event is lost if the reset asserts before the clk_ahb edge that would set IRQ_STATUS[4], and set at
       that edge otherwise. A bit already set stays set, since the hist reset does not touch IRQ_STATUS
   * - hist reset while no event is in flight, whatever the toggle's state (2.1)
     - neither its assertion nor its release sets SHOT_OVERRUN. The first overrun after the release comes at
       least 64 accepted columns after the memory clear, when the clk_ahb side is long out of reset
   * - ro reset around an overrun event (2.1)
     - the event is set as usual
   * - AHB reset around an overrun event (2.1)
     - IRQ_STATUS[4], IRQ_ENABLE[4] and ctl_irq are cleared. The crossing is not reset, so an event whose
       setting edge is the third clk_ahb rising edge after ahb_hresetn rises, or later, sets the bit, and an
       event whose setting edge is earlier is lost
   * - clk_ro stop, or clk_hist stopped at the pin after the acknowledge (2.1)
     - an event already toggled is set as usual, and no column is accepted while clk_hist is stopped
   * - hist or ro reset, by pin or CTRL, at any phase of clk_ahb, with no event of that domain in flight
     - neither its assertion nor its release sets a bit: FRAME_EXTENDED, HIST_STOPPED and SHOT_OVERRUN for the
       hist reset, FRAME_SENT and RO_STOPPED for the ro reset. Release 2.2 holds this at any phase. In 2.1 and
       earlier a clk_ahb edge within tens of picoseconds of the reset's arrival could set one of these bits.
