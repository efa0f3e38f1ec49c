`timescale 1ns/1ps

package scr_review_check_pkg;
  bit          prof_armed;                 // no profile clear can run
  longint      prof_writes;
  int          prof_failures;
  string       prof_failure;
  bit          hist_armed;                 // columns are live, so no hist reset drops a write in flight
  real         hist_period_ns;
  longint      hist_reads;
  int          hist_failures;
  string       hist_failure;
  int          hist_macros;                // HIST macros with a write-back check bound
  int          select_memories;            // HIST memory wrappers with a selection check bound
  string       select_names [8];
  longint      select_reads [8];
  longint      select_changes [8];
  int          select_failures;
  string       select_failure;
endpackage

// PROF WRITE-BACK CHECK
// Bound into every PROF macro by module name, so it finds the macro in the RTL and in a flattened netlist alike.
// It keeps its own copy of the array from the writes it sees, because the macro model's array has no name that
// every simulation shares. A word counts only once it has been written, which the clear after each hist reset
// does for every word.
module scr_prof_write_check (
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic [31:0] B_BM
);
  import scr_review_check_pkg::*;

  logic [31:0] words [256];
  bit          known [256];
  logic [31:0] merged;

  always @(posedge B_CLK) begin
    if (B_MEN === 1'b1 && B_WEN === 1'b1 && !$isunknown(B_ADDR)) begin
      merged = (words[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      if (prof_armed && known[B_ADDR]) begin
        prof_writes++;
        if (merged === words[B_ADDR]) begin
          if (prof_failures == 0)
            prof_failure = $sformatf("%m: PROF word %0d written with the %h that it holds", B_ADDR, merged);
          prof_failures++;
        end
      end
      words[B_ADDR] = merged;
      known[B_ADDR] = (B_BM === 32'hFFFF_FFFF) || known[B_ADDR];
    end
  end
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist scr_prof_write_check u_write_check (
  .B_CLK  (B_CLK),
  .B_MEN  (B_MEN),
  .B_WEN  (B_WEN),
  .B_ADDR (B_ADDR),
  .B_DIN  (B_DIN),
  .B_BM   (B_BM)
);

// HIST WRITE-BACK CHECK
// Bound into every HIST macro by module name, as the PROF check is. Port A reads only for a count, whose word is
// written back three clk_hist cycles later, and for a readout beat, whose word is cleared three cycles later
// unless it read zero. A read of a word that is not zero must therefore be followed by a port-B write of the
// same word exactly three periods on. Read data are taken at the falling edge of the macro clock.
module scr_hist_write_back_check (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DOUT,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic [8:0]  B_ADDR
);
  import scr_review_check_pkg::*;

  typedef struct {
    logic [8:0]  address;
    realtime     due;
    logic [31:0] word;
  } read_t;

  read_t       reads[$];
  bit          read_open;

  initial
    hist_macros++;

  function automatic void judge_overdue();
    while (reads.size() != 0 && $realtime > reads[0].due + hist_period_ns / 2.0) begin
      if (!$isunknown(reads[0].word) && reads[0].word != 32'd0) begin
        if (hist_failures == 0)
          hist_failure = $sformatf("%m: HIST word %0d read with %h at %0.3f ns, no write-back", reads[0].address,
                                   reads[0].word, reads[0].due - 3.0 * hist_period_ns);
        hist_failures++;
      end
      void'(reads.pop_front());
    end
  endfunction

  always @(posedge A_CLK) begin
    judge_overdue();
    read_open = 0;
    if (hist_armed && A_MEN === 1'b1 && !$isunknown(A_ADDR)) begin
      reads.push_back('{A_ADDR, $realtime + 3.0 * hist_period_ns, 'x});
      read_open = 1;
      hist_reads++;
    end
  end

  always @(negedge A_CLK)
    if (read_open && reads.size() != 0)
      reads[$].word = A_DOUT;

  always @(posedge B_CLK) begin
    if (B_MEN === 1'b1 && B_WEN === 1'b1)
      foreach (reads[i])
        if (reads[i].address === B_ADDR && $realtime > reads[i].due - hist_period_ns / 4.0 &&
            $realtime < reads[i].due + hist_period_ns / 4.0) begin
          reads.delete(i);
          break;
        end
    judge_overdue();
  end

  // A hist reset drops the writes in flight.
  always @(hist_armed)
    if (!hist_armed)
      reads.delete();
endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist scr_hist_write_back_check u_write_back_check (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_ADDR (A_ADDR),
  .A_DOUT (A_DOUT),
  .B_CLK  (B_CLK),
  .B_MEN  (B_MEN),
  .B_WEN  (B_WEN),
  .B_ADDR (B_ADDR)
);

// READ SELECTION CHECK
// Bound into every HIST memory wrapper by module name. The selection register may change only at an edge with
// a read on port A, and then takes that read's a_addr[9]. The mutant check simulates a flattened netlist, which
// keeps the macros but not their wrappers, so the check is bound there to nothing and the run says so.
module scr_hist_select_check (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       a_men,
  input  logic [9:0] a_addr,
  input  logic       a_select
);
  import scr_review_check_pkg::*;

  int          slot;
  bit          started;
  realtime     edge_before;
  logic        select_before;
  logic        read_before;
  logic        bit_before;

  function automatic void flag(string text);
    if (select_failures == 0)
      select_failure = $sformatf("%m: %s", text);
    select_failures++;
  endfunction

  initial begin
    slot = select_memories;
    select_memories++;
    if (slot < $size(select_names))
      select_names[slot] = $sformatf("%m");
  end

  // Each edge judges the previous one, whose load is now visible. The register has no reset, so its first
  // load from unknown is judged only if it comes with a read.
  always @(posedge clk) begin
    if (started && slot < $size(select_names) && !$isunknown(read_before)) begin
      if (read_before) begin
        select_reads[slot]++;
        if (a_select !== select_before && !$isunknown(select_before))
          select_changes[slot]++;
        if (a_select !== bit_before)
          flag($sformatf("a_select is %b after the read at %0.3f ns with a_addr[9] %b", a_select, edge_before,
                         bit_before));
      end else if (a_select !== select_before && !$isunknown(select_before)) begin
        flag($sformatf("a_select went from %b to %b at %0.3f ns without a read on port A", select_before,
                       a_select, edge_before));
      end
    end
    started = 1;
    edge_before = $realtime;
    select_before = a_select;
    read_before = a_men & ~scan_mode;
    bit_before = a_addr[9];
  end
endmodule

bind scr_sram_hist scr_hist_select_check u_select_check (
  .clk       (clk),
  .scan_mode (scan_mode),
  .a_men     (a_men),
  .a_addr    (a_addr),
  .a_select  (a_select)
);

module scr_review_tb;
  import scr_model_pkg::*;
  import scr_scoreboard_pkg::*;
  import scr_scene_pkg::*;

  localparam int CLEAR_CYCLES = 1040;      // columns from this edge after a hist reset releases are accepted
  localparam int FRAME_SHOTS_USED = 24;
  localparam int SWAP_GAPS = 14;           // idle cycles before the swap column, 0 to 13
  localparam int RESET_CYCLES = 3;         // minimum reset length in clk_ahb periods
  localparam int PAIRING_FRAMES = 10;      // whole frames after the first in the pairing runs

  // RUN SETTINGS
  string       test_name;
  int          seed;
  real         hist_period;                // +period_ns, 9.708 (103 MHz)
  real         ro_period;                  // +ro_period_ns, 13.333 (75 MHz)
  real         ahb_period;                 // +ahb_period_ns, 20.0 (50 MHz)
  real         reset_ns;                   // minimum reset length
  real         watchdog_us;

  // CLOCKS
  logic        clk_hist;
  logic        clk_ro;
  logic        clk_ahb;
  bit          ro_running;
  bit          ro_idle;
  longint      hist_edges;
  longint      ro_edges;
  realtime     hist_last_rise;
  realtime     ro_last_rise;
  realtime     ahb_last_rise;

  // DUT PORTS
  logic        rst_hist_n;
  logic        rst_ro_n;
  logic        ahb_hresetn;
  logic        fe_valid;
  logic        fe_first;
  logic [63:0] fe_hit;
  logic [383:0] fe_bin;
  wire  [63:0] ro_tdata;
  wire         ro_tvalid;
  logic        ro_tready;
  wire         ro_tlast;
  wire  [1:0]  ro_tuser;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        ctl_hist_stop_req;
  logic        ctl_ro_stop_req;
  wire         ctl_hist_stop_ack;
  wire         ctl_ro_stop_ack;
  wire         ctl_irq;
  wire  [7:0]  scan_out;

  magelang_scr dut (
    .clk_hist          (clk_hist),
    .clk_ro            (clk_ro),
    .clk_ahb           (clk_ahb),
    .rst_hist_n        (rst_hist_n),
    .rst_ro_n          (rst_ro_n),
    .ahb_hresetn       (ahb_hresetn),
    .fe_valid          (fe_valid),
    .fe_first          (fe_first),
    .fe_hit            (fe_hit),
    .fe_bin            (fe_bin),
    .ro_tdata          (ro_tdata),
    .ro_tvalid         (ro_tvalid),
    .ro_tready         (ro_tready),
    .ro_tlast          (ro_tlast),
    .ro_tuser          (ro_tuser),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ctl_hist_stop_req (ctl_hist_stop_req),
    .ctl_hist_stop_ack (ctl_hist_stop_ack),
    .ctl_ro_stop_req   (ctl_ro_stop_req),
    .ctl_ro_stop_ack   (ctl_ro_stop_ack),
    .ctl_irq           (ctl_irq),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // CHECKING
  scr_scoreboard sb;
  int          window_rows;
  int          failures;
  int          checks;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, text);
    $error("%s", text);
    $finish;
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  // Every memory must have judged reads and selection changes. A build without the wrappers (the mutant check's
  // flattened netlist) binds no selection check but still has its eight macros.
  task automatic select_summary();
    int memories;
    memories = scr_review_check_pkg::select_memories;
    if (memories == 0 && scr_review_check_pkg::hist_macros == 8) begin
      $display("RESULT read selection not checked: no HIST memory wrapper in this build, %0d HIST macros",
               scr_review_check_pkg::hist_macros);
      return;
    end
    for (int i = 0; i < memories && i < $size(scr_review_check_pkg::select_names); i++)
      $display("RESULT %0d reads and %0d selection changes checked in %s", scr_review_check_pkg::select_reads[i],
               scr_review_check_pkg::select_changes[i], scr_review_check_pkg::select_names[i]);
    check(memories == 4, $sformatf("read selection check bound to %0d HIST memories, 4 expected", memories));
    for (int i = 0; i < memories && i < $size(scr_review_check_pkg::select_names); i++)
      check(scr_review_check_pkg::select_reads[i] > 0 && scr_review_check_pkg::select_changes[i] > 0,
            $sformatf("%s saw %0d reads and %0d selection changes", scr_review_check_pkg::select_names[i],
                      scr_review_check_pkg::select_reads[i], scr_review_check_pkg::select_changes[i]));
  endtask

  function automatic void scoreboard_status();
    if (sb != null && sb.failures != 0 && failures == 0)
      fail(sb.failure);
  endfunction

  // CLOCK GENERATION
  // Every clock process and the main one read the periods, so that none depends on which starts first.
  function automatic void read_periods();
    hist_period = 9.708;
    ro_period = 13.333;
    ahb_period = 20.0;
    void'($value$plusargs("period_ns=%f", hist_period));
    void'($value$plusargs("ro_period_ns=%f", ro_period));
    void'($value$plusargs("ahb_period_ns=%f", ahb_period));
    reset_ns = RESET_CYCLES * ahb_period;
  endfunction

  // A random time inside one period, 0 to ceil(period) - 1 ns in whole picoseconds (0 to 9 ns at 9.708 ns)
  function automatic real random_phase(real period);
    return real'($urandom_range(0, 1000 * (int'($ceil(period)) - 1))) / 1000.0;
  endfunction

  // The high time is half the period in whole picoseconds and the low time is the rest, so that rising edges
  // are exactly one period apart. Two equal halves of 13.333 ns would each round up to 6.667 ns.
  function automatic real high_time(real period);
    return real'(longint'(period * 1000.0) / 2) / 1000.0;
  endfunction

  initial begin : hist_clock
    read_periods();
    hist_edges = 0;
    clk_hist = 1'b0;
    #(random_phase(hist_period) + 0.1);
    forever begin
      hist_edges++;
      hist_last_rise = $realtime;
      clk_hist = 1'b1;
      #(high_time(hist_period));
      clk_hist = 1'b0;
      #(hist_period - high_time(hist_period));
    end
  end

  initial begin : ro_clock
    read_periods();
    ro_edges = 0;
    ro_idle = 0;
    clk_ro = 1'b0;
    #(random_phase(ro_period) + 0.1);
    forever begin
      if (!ro_running) begin
        ro_idle = 1;
        wait (ro_running);
        ro_idle = 0;
      end
      ro_edges++;
      ro_last_rise = $realtime;
      clk_ro = 1'b1;
      #(high_time(ro_period));
      clk_ro = 1'b0;
      #(ro_period - high_time(ro_period));
    end
  end

  initial begin : ahb_clock
    read_periods();
    clk_ahb = 1'b0;
    #(random_phase(ahb_period) + 0.1);
    forever begin
      ahb_last_rise = $realtime;
      clk_ahb = 1'b1;
      #(high_time(ahb_period));
      clk_ahb = 1'b0;
      #(ahb_period - high_time(ahb_period));
    end
  end

  function automatic bit near_rise(realtime last, real period);
    return ($realtime - last < 0.3) || (last + period - $realtime < 0.3);
  endfunction

  // Pin changes keep clear of the rising edges, so that the edge that first sees them is known.
  task automatic nudge();
    repeat (8)
      if (near_rise(hist_last_rise, hist_period) || (ro_running && near_rise(ro_last_rise, ro_period)) ||
          near_rise(ahb_last_rise, ahb_period))
        #0.4;
  endtask

  // AHB MANAGER
  bit          bus_busy;
  longint      bus_done_edge;

  // One transfer, address phase at the next clk_ahb edge. Returns the ERROR response and the read data.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output bit error,
                              output logic [31:0] read_data);
    while (bus_busy)
      @(posedge clk_ahb);
    bus_busy = 1;
    @(posedge clk_ahb);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do
      @(posedge clk_ahb);
    while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'($urandom);
    do
      @(posedge clk_ahb);
    while (ahb_hreadyout !== 1'b1);
    error = (ahb_hresp === 1'b1);
    read_data = ahb_hrdata;
    bus_done_edge = hist_edges;
    bus_busy = 0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    bit error;
    logic [31:0] unused;
    ahb_transfer(1, address, data, error, unused);
    check(!error, $sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'd0, error, data);
    check(!error, $sformatf("read of %h got ERROR", address));
  endtask

  // COLUMN FRONT END
  typedef struct {
    bit          valid;
    bit          first;
    logic [63:0] hit;
    logic [383:0] bin;
  } column_item_t;

  column_item_t columns[$];
  bit          hist_live;                  // presented columns are surely accepted
  bit          driven_live;                // the column on the bus was presented while live
  longint      columns_accepted;
  int          shots_queued;               // whole shots queued since the last hist reset
  realtime     shot_times[$];              // acceptance of each column with fe_first
  int          starved;                    // live cycles without a column while feeding

  function automatic column_item_t idle_column();
    column_item_t item;
    item.valid = 1'b0;
    item.first = 1'($urandom);
    item.hit = {$urandom, $urandom};
    for (int r = 0; r < 64; r++)
      item.bin[6*r +: 6] = 6'($urandom);
    return item;
  endfunction

  function automatic column_item_t scene_column(scr_scene scene, int c, bit first);
    column_item_t item;
    item.valid = 1'b1;
    item.first = first;
    scene.column(c, item.hit, item.bin);
    return item;
  endfunction

  // Every row fires with one bin, so the column counts whatever its window.
  function automatic column_item_t bright_column(bit first, int bin);
    column_item_t item;
    item.valid = 1'b1;
    item.first = first;
    item.hit = '1;
    for (int r = 0; r < 64; r++)
      item.bin[6*r +: 6] = 6'(bin);
    return item;
  endfunction

  always @(posedge clk_hist) begin : column_driver
    column_item_t item;
    #1;
    if (hist_live && columns.size() != 0)
      item = columns.pop_front();
    else
      item = idle_column();
    if (hist_live && feeding && !item.valid)
      starved++;
    driven_live = hist_live;
    fe_valid = item.valid;
    fe_first = item.first;
    fe_hit = item.hit;
    fe_bin = item.bin;
  end

  // PROF WRITES
  // The clear after a hist reset writes every PROF word whatever it holds, and it ends long before columns are
  // live again.
  always @(hist_live) begin
    scr_review_check_pkg::prof_armed = hist_live;
    scr_review_check_pkg::hist_armed = hist_live;
  end

  always @(posedge clk_hist) begin
    if (scr_review_check_pkg::prof_failures != 0 && failures == 0)
      fail(scr_review_check_pkg::prof_failure);
    if (scr_review_check_pkg::hist_failures != 0 && failures == 0)
      fail(scr_review_check_pkg::hist_failure);
    if (scr_review_check_pkg::select_failures != 0 && failures == 0)
      fail(scr_review_check_pkg::select_failure);
  end

  always @(posedge clk_hist) begin : column_monitor
    if (driven_live && hist_live && fe_valid === 1'b1) begin
      sb.accept(hist_edges, fe_first, fe_hit, fe_bin);
      columns_accepted++;
      if (fe_first)
        shot_times.push_back($realtime);
    end
  end

  task automatic queue_shot(scr_scene scene, int length = 64);
    for (int c = 0; c < length; c++)
      columns.push_back(scene_column(scene, c, c == 0));
    shots_queued++;
  endtask

  task automatic queue_idle(int count);
    repeat (count) columns.push_back(idle_column());
  endtask

  // Sustained traffic while feeding is set, in whole shots.
  bit          feeding;
  bit          feeder_running;
  scr_scene    feed_scene;

  task automatic feeder();
    feeder_running = 1;
    while (feeding) begin
      while (columns.size() > 96 && feeding)
        @(posedge clk_hist);
      if (feeding) begin
        queue_shot(feed_scene);
        feed_scene.drift(8);
      end
    end
    feeder_running = 0;
  endtask

  task automatic start_feed(scr_scene scene);
    feed_scene = scene;
    feeding = 1;
    fork
      feeder();
    join_none
    #0;
  endtask

  task automatic stop_feed();
    feeding = 0;
    while (feeder_running)
      @(posedge clk_hist);
  endtask

  // READOUT SINK
  bit          stream_on;
  bit          ro_gate_open;
  bit          ro_acknowledged;
  bit          stalled;
  logic [63:0] held_data;
  logic [1:0]  held_user;
  logic        held_last;
  longint      stall_exempt_until;
  bit          abort_next;
  int          frames_seen;
  int          epoch_frames;               // whole frames of the newest epoch
  int          shots_of_frame[$];
  bit          extended_of_frame[$];
  realtime     info_times[$];              // info beats as they moved
  logic [63:0] info_words[$];
  realtime     last_times[$];              // last beats of whole frames

  int          ready_percent;

  always @(posedge clk_ro) begin : ready_driver
    #1;
    ro_tready = ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge clk_ro) begin : stream_monitor
    int frames_before;
    if (stream_on && sb != null) begin
      if (rst_ro_n !== 1'b1) begin
        check(ro_tvalid === 1'b0, "ro_tvalid is not low during the ro reset");
        stalled = 0;
      end else begin
        if ($isunknown({ro_tvalid, ro_tlast, ro_tuser}) || (ro_tvalid && $isunknown(ro_tdata)))
          fail("stream outputs are unknown");
        if (stalled && ro_edges > stall_exempt_until)
          check(ro_tvalid === 1'b1 && ro_tdata === held_data && ro_tuser === held_user && ro_tlast === held_last,
                "stream beat changed or dropped before ro_tready took it");
        stalled = 0;
        if (ro_tvalid && ro_tready) begin
          if (ro_acknowledged)
            fail("a beat moved while the clk_ro stop was acknowledged");
          if (abort_next)
            check(ro_tuser === 2'b10, $sformatf("a beat with tuser %b moved ahead of the abort beat", ro_tuser));
          abort_next = 0;
          frames_before = sb.frames_checked;
          if (ro_tuser === 2'b01) begin
            info_times.push_back($realtime);
            info_words.push_back(ro_tdata);
          end
          sb.beat(ro_tdata, ro_tuser, ro_tlast);
          scoreboard_status();
          if (sb.frames_checked != frames_before) begin
            frames_seen++;
            last_times.push_back($realtime);
            shots_of_frame.push_back(sb.last_shots);
            extended_of_frame.push_back(sb.last_extended);
            if (sb.frame_epoch == sb.newest())
              epoch_frames++;
          end
        end else if (ro_tvalid === 1'b1) begin
          stalled = 1;
          held_data = ro_tdata;
          held_user = ro_tuser;
          held_last = ro_tlast;
        end
        if (ro_tready && ro_gate_open) begin
          sb.transfer_slot();
          scoreboard_status();
        end
      end
    end
  end

  task automatic wait_frames(int count, real limit_us = 400.0);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (frames_seen < count && $realtime < deadline)
      @(posedge clk_ahb);
    check(frames_seen >= count, $sformatf("%0d frames expected, %0d arrived", count, frames_seen));
  endtask

  task automatic wait_epoch_frames(int count, real limit_us = 400.0);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (epoch_frames < count && $realtime < deadline)
      @(posedge clk_ahb);
    check(epoch_frames >= count, $sformatf("%0d whole frames of the newest epoch expected, %0d arrived", count,
                                           epoch_frames));
  endtask

  // Waits until beat index of a frame in flight has left.
  task automatic wait_beat(int index);
    realtime deadline;
    deadline = $realtime + 400000.0;
    while (!(sb.in_frame && sb.beat_index == index + 1) && $realtime < deadline)
      @(posedge clk_ro);
    check(sb.in_frame && sb.beat_index == index + 1, $sformatf("beat %0d of a frame never left", index));
  endtask

  // RESETS
  // Columns are presented again only once the clear is surely over.
  task automatic hist_reset_begin();
    hist_live = 0;
    columns.delete();
    shots_queued = 0;
    sb.hist_reset();
    epoch_frames = 0;
  endtask

  task automatic wait_clear();
    longint start;
    start = hist_edges;
    while (hist_edges < start + CLEAR_CYCLES + 4)
      @(posedge clk_hist);
    hist_live = 1;
  endtask

  task automatic pulse_resets(bit hist, bit ro, bit ahb, real length = reset_ns);
    nudge();
    if (hist) begin
      rst_hist_n = 1'b0;
      hist_reset_begin();
    end
    if (ro) begin
      rst_ro_n = 1'b0;
      sb.ro_reset();
      stalled = 0;
    end
    if (ahb)
      ahb_hresetn = 1'b0;
    #(length);
    nudge();
    if (hist)
      rst_hist_n = 1'b1;
    if (ro)
      rst_ro_n = 1'b1;
    if (ahb)
      ahb_hresetn = 1'b1;
  endtask

  // Soft resets of CTRL start at the edge that ends the write and last four clk_ahb cycles.
  task automatic soft_reset(bit hist, bit ro);
    bit error;
    logic [31:0] unused;
    logic [31:0] control;
    if (hist) begin
      hist_live = 0;
      while (driven_live)
        @(posedge clk_hist);
    end
    if (ro)
      stall_exempt_until = 64'h7FFF_FFFF_FFFF_FFFF;
    ahb_transfer(1, ADDR_CTRL, {26'd0, ro, hist, 4'b0000}, error, unused);
    check(!error, "soft reset write got ERROR");
    #0.5;
    if (hist)
      hist_reset_begin();
    if (ro) begin
      sb.ro_reset();
      stalled = 0;
    end
    do
      ahb_read(ADDR_CTRL, control);
    while (control[5:4] != 2'b00);
    if (ro)
      stall_exempt_until = ro_edges + 12;
  endtask

  // Software waits for the hist copy of the reset before it touches a hist register.
  task automatic wait_hist_registers();
    logic [31:0] status;
    do
      ahb_read(ADDR_STATUS, status);
    while (status[2] !== 1'b0);
  endtask

  task automatic ro_stop();
    int waited;
    ro_gate_open = 0;
    @(posedge clk_ahb);
    #1;
    ctl_ro_stop_req = 1'b1;
    waited = 0;
    while (ctl_ro_stop_ack !== 1'b1 && waited < 200) begin
      @(posedge clk_ahb);
      waited++;
    end
    check(ctl_ro_stop_ack === 1'b1, "ctl_ro_stop_ack did not rise");
    ro_acknowledged = 1;
    ro_running = 0;
    wait (ro_idle);
  endtask

  task automatic ro_restart();
    int waited;
    ro_running = 1;
    wait (!ro_idle);
    @(posedge clk_ro);
    @(posedge clk_ahb);
    #1;
    nudge();
    ctl_ro_stop_req = 1'b0;
    ro_acknowledged = 0;
    waited = 0;
    while (ctl_ro_stop_ack !== 1'b0 && waited < 40) begin
      @(posedge clk_ahb);
      waited++;
    end
    check(ctl_ro_stop_ack === 1'b0, "ctl_ro_stop_ack did not fall");
    ro_gate_open = 1;
  endtask

  // START
  task automatic start_up();
    logic [31:0] id;
    #(reset_ns + real'($urandom_range(0, int'(2.0 * ahb_period))));
    nudge();
    rst_hist_n = 1'b1;
    rst_ro_n = 1'b1;
    ahb_hresetn = 1'b1;
    stream_on = 1;
    repeat (3) @(posedge clk_ahb);
    ahb_read(ADDR_ID, id);
    window_rows = id[7:0];
    check(id[31:8] == {16'h5343, VERSION} && window_rows >= 4 && window_rows <= 8, $sformatf("ID reads %h", id));
    if (window_rows < 4 || window_rows > 8)
      window_rows = 6;
    sb = new(window_rows);
    wait_clear();
  endtask

  // SWAP WITH COUNTS IN FLIGHT
  // Frames of 24 whole shots with ro_tready high are never extended, so frame n closes at the first column
  // of shot 24n + 24. The last columns before it fire in every row and are followed by gap idle cycles,
  // so the swap finds their counts gap + 1 stages down the column path, from the shifter to the writes
  // done. Pattern A ends the frame with four bright columns of one full shot, pattern B with four
  // single-column shots whose counts hit one word back to back.
  task automatic queue_frame_end(scr_scene scene, bit pattern_b, int gap, int bin);
    if (!pattern_b) begin
      for (int c = 0; c < 60; c++)
        columns.push_back(scene_column(scene, c, c == 0));
      for (int c = 60; c < 64; c++)
        columns.push_back(bright_column(0, (bin + c) % 64));
      shots_queued++;
    end else begin
      // The frame keeps the cycles of 24 whole shots, or its readout would still hold the other bank.
      queue_idle(4 * 64 - 4);
      for (int s = 0; s < 4; s++) begin
        columns.push_back(bright_column(1, bin));
        shots_queued++;
      end
    end
    queue_idle(gap);
  endtask

  // HIST FORWARDING
  // Single-column shots that count in one HIST word two and three cycles after the last count, with nothing
  // in between, for each macro of the bank. The RMW then takes the word from its write done and from the older
  // copy behind it, which the other shots reach only when a nearer count is in flight. Idle cycles keep the
  // time of whole shots, so that the frame is not extended.
  localparam int FORWARD_SHOTS = 6;

  task automatic queue_forwarding();
    int bin;
    for (int macro = 0; macro < 2; macro++) begin
      bin = ($urandom_range(0, 63) & ~2) | (2 * macro);
      columns.push_back(bright_column(1, bin));
      queue_idle(2);
      columns.push_back(bright_column(1, bin));
      queue_idle(1);
      columns.push_back(bright_column(1, bin));
      queue_idle(FORWARD_SHOTS * 32 - 6);
      shots_queued += 3;
    end
  endtask

  // SATURATED COUNTS
  // A full increment keeps every line row at 255, and a minimum sum of 600 needs three such rows, so a dark
  // column with a few background hits has no fit. Most PROF updates then leave their word as read and must not
  // write it back, and the dark columns count misses up to a search of 15. The lines are steady, and each half of
  // the columns is dark for one frame.
  localparam logic [31:0] TRK_SATURATED = {4'd0, 12'd600, 4'd15, 8'd255, 3'd1, 1'b1};

  task automatic saturate_counts(scr_scene scene);
    int lit_rows[64];
    int first;
    logic [31:0] status;
    ahb_write(ADDR_TRK_CTRL, TRK_SATURATED);
    ahb_write(ADDR_COMMIT, 32'h0);
    sb.commit(1, decode_config(16'(FRAME_SHOTS_USED), TRK_SATURATED));
    scene.line_percent = 100;
    lit_rows = scene.line_row;

    // The commit is taken at the first frame boundary, at least two shots on. The frame before it and the first
    // one after it end with the forwarding shots, one in each bank.
    first = (shots_queued + 2 + FRAME_SHOTS_USED - 1) / FRAME_SHOTS_USED * FRAME_SHOTS_USED;
    while (shots_queued < first + 2 * FRAME_SHOTS_USED + 1) begin
      while (columns.size() > 96)
        @(posedge clk_hist);
      scene.line_row = lit_rows;
      if (shots_queued >= first && shots_queued < first + FRAME_SHOTS_USED)
        scene.darken(0, 31);
      else if (shots_queued >= first + FRAME_SHOTS_USED && shots_queued < first + 2 * FRAME_SHOTS_USED)
        scene.darken(32, 63);
      if (shots_queued == first - FORWARD_SHOTS || shots_queued == first + FRAME_SHOTS_USED - FORWARD_SHOTS)
        queue_forwarding();
      else
        queue_shot(scene);
    end
    wait_frames(first / FRAME_SHOTS_USED + 2, 200.0);
    ahb_read(ADDR_STATUS, status);
    check(status[15:8] == 8'd1 && !status[4], $sformatf("STATUS %h after the saturating commit", status));
    check(scr_review_check_pkg::prof_writes > 0, "no PROF write-back was checked");
  endtask

  // EXTENSION EVENTS
  // The readout stalls for two and a half frames under sustained traffic, so boundaries extend the open frame,
  // each setting FRAME_EXTENDED once. Boundaries are a whole frame (over 12 us) apart, so a bit that reads 1
  // again right after its clear was not set by a new event. Every boundary that extended a frame is counted
  // from the shots of the frames that left.
  int          extension_events;

  task automatic watch_extensions();
    logic [31:0] status;
    forever begin
      wait (ctl_irq === 1'b1);
      ahb_read(ADDR_IRQ_STATUS, status);
      check(status[1] === 1'b1, $sformatf("ctl_irq high with IRQ_STATUS %h and only FRAME_EXTENDED enabled",
                                          status));
      ahb_write(ADDR_IRQ_STATUS, 32'h2);
      extension_events++;
      ahb_read(ADDR_IRQ_STATUS, status);
      check(status[1] === 1'b0, $sformatf("FRAME_EXTENDED reads 1 again right after its clear (IRQ_STATUS %h)",
                                          status));
      @(posedge clk_ahb);
      check(ctl_irq === 1'b0, "ctl_irq still high after FRAME_EXTENDED was cleared");
    end
  endtask

  task automatic extension_events_run(scr_scene scene);
    logic [31:0] status;
    int first_frame;
    int boundaries;
    real frame_ns;

    frame_ns = FRAME_SHOTS_USED * 64.0 * hist_period;
    ahb_read(ADDR_IRQ_STATUS, status);
    check(status[1] === 1'b0, $sformatf("FRAME_EXTENDED set with no frame extended (IRQ_STATUS %h)", status));
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    extension_events = 0;
    first_frame = frames_seen;
    fork
      watch_extensions();
    join_none

    // Stall and catch-up
    start_feed(scene);
    ready_percent = 0;
    #(2.5 * frame_ns);
    ready_percent = 100;
    wait_frames(first_frame + 6, 30.0 * frame_ns / 1000.0);
    stop_feed();
    #(2.0 * frame_ns);

    boundaries = 0;
    for (int i = first_frame; i < frames_seen; i++)
      boundaries += shots_of_frame[i] / FRAME_SHOTS_USED - 1;
    $display("EXTENSIONS %0d FRAME_EXTENDED events, %0d boundaries that extended a frame, %0d frames left",
             extension_events, boundaries, frames_seen - first_frame);
    check(boundaries >= 2, $sformatf("the stalled readout extended %0d frames at their boundaries", boundaries));
    check(extension_events == boundaries, $sformatf("%0d FRAME_EXTENDED events for %0d extending boundaries",
                                                    extension_events, boundaries));
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_swap_in_flight();
    scr_scene scene;
    int frames;
    int gap;
    int end_bin[$];
    bit pattern_b;
    realtime deadline;
    watchdog_us = 1000.0;
    start_up();
    scene = new();
    frames = 2 * SWAP_GAPS;

    // Frame n has gap n / 2, so every gap meets both banks. The swap column that opens frame n + 2 counts in
    // the word that ended frame n in pattern B, the first count of that bank after its readout.
    for (int n = 0; n < frames; n++) begin
      gap = n / 2;
      pattern_b = (gap % 2) == 1;
      end_bin.push_back($urandom_range(0, 63));
      for (int s = 0; s < FRAME_SHOTS_USED - (pattern_b ? 4 : 1); s++) begin
        while (columns.size() > 96)
          @(posedge clk_hist);
        if (s == 0 && n > 0)
          columns.push_back(bright_column(1, (n > 1) ? end_bin[n - 2] : $urandom_range(0, 63)));
        else
          columns.push_back(scene_column(scene, 0, 1));
        for (int c = 1; c < 64; c++)
          columns.push_back(scene_column(scene, c, 0));
        shots_queued++;
        scene.drift(8);
      end
      while (columns.size() > 96)
        @(posedge clk_hist);
      queue_frame_end(scene, pattern_b, gap, end_bin[n]);
    end
    check(shots_queued == frames * FRAME_SHOTS_USED, $sformatf("bench: %0d shots queued", shots_queued));

    // Two more frames close the last swaps, and the first of them is read out.
    for (int s = 0; s < 2 * FRAME_SHOTS_USED + 1; s++) begin
      while (columns.size() > 96)
        @(posedge clk_hist);
      if (s % FRAME_SHOTS_USED == 0)
        columns.push_back(bright_column(1, end_bin[frames - 2 + s / FRAME_SHOTS_USED]));
      else
        columns.push_back(scene_column(scene, 0, 1));
      for (int c = 1; c < 64; c++)
        columns.push_back(scene_column(scene, c, 0));
      shots_queued++;
    end
    deadline = $realtime + 100000.0;
    while (frames_seen < frames + 2 && $realtime < deadline)
      @(posedge clk_ahb);
    for (int i = 0; i < shots_of_frame.size(); i++)
      check(shots_of_frame[i] == FRAME_SHOTS_USED && !extended_of_frame[i],
            $sformatf("frame %0d has %0d shots (extended %b), so its swap did not land on the planned shot", i,
                      shots_of_frame[i], extended_of_frame[i]));
    check(frames_seen >= frames + 2, $sformatf("%0d frames expected, %0d arrived", frames + 2, frames_seen));
    check(sb.frames_aborted == 0, "a frame was aborted without a reset");
    saturate_counts(scene);
    extension_events_run(scene);
  endtask

  // FIRST FRAMES AFTER RESETS
  typedef enum int {
    HIST_PIN, HIST_RO_PINS, HIST_AHB_PINS, ALL_PINS, HIST_SOFT, HIST_RO_SOFT, HIST_PIN_RO_STOPPED,
    HIST_SOFT_RO_STOPPED, HIST_IN_CLEAR, RO_PIN, RO_SOFT, AHB_PIN, RO_AHB_PINS, RESET_KINDS
  } reset_kind_t;

  function automatic bit clears_hist(reset_kind_t kind);
    return kind <= HIST_IN_CLEAR;
  endfunction

  // Both banks hold counts when a frame is half read out, so a word left uncleared shows in one of the
  // next two frames.
  task automatic reset_case(reset_kind_t kind);
    real length;
    int open_first;
    int frames_before;
    bit aborting;

    wait_beat($urandom_range(20, 900));
    length = ($urandom_range(0, 1) != 0) ? reset_ns : reset_ns + real'($urandom_range(1, int'(7.0 * ahb_period)));
    open_first = sb.newest().next_first;
    frames_before = frames_seen;
    $display("%0.3f ns: %s during beat %0d of frame %0d, reset %0.1f ns", $realtime, kind.name(),
             sb.beat_index - 1, sb.info[63:48], length);

    case (kind)
      HIST_PIN: pulse_resets(1, 0, 0, length);
      HIST_RO_PINS: begin
        pulse_resets(1, 1, 0, length);
        sb.expect_after_ro_reset(0, 0, 0);
      end
      HIST_AHB_PINS: begin
        while (bus_busy)
          @(posedge clk_ahb);
        pulse_resets(1, 0, 1, length);
      end
      ALL_PINS: begin
        while (bus_busy)
          @(posedge clk_ahb);
        pulse_resets(1, 1, 1, length);
        sb.expect_after_ro_reset(0, 0, 0);
      end
      HIST_SOFT: soft_reset(1, 0);
      HIST_RO_SOFT: begin
        soft_reset(1, 1);
        sb.expect_after_ro_reset(0, 0, 0);
      end
      HIST_PIN_RO_STOPPED, HIST_SOFT_RO_STOPPED: begin
        ro_stop();
        aborting = sb.in_frame;
        if (kind == HIST_PIN_RO_STOPPED)
          pulse_resets(1, 0, 0, length);
        else
          soft_reset(1, 0);
      end
      HIST_IN_CLEAR: begin
        pulse_resets(1, 0, 0, length);
        repeat ($urandom_range(20, 1000))
          @(posedge clk_hist);
        pulse_resets(1, 0, 0, reset_ns);
      end
      RO_PIN: begin
        pulse_resets(0, 1, 0, length);
        sb.expect_after_ro_reset(0, 1, open_first);
      end
      RO_SOFT: begin
        soft_reset(0, 1);
        sb.expect_after_ro_reset(0, 1, open_first);
      end
      AHB_PIN: begin
        while (bus_busy)
          @(posedge clk_ahb);
        pulse_resets(0, 0, 1, length);
      end
      RO_AHB_PINS: begin
        while (bus_busy)
          @(posedge clk_ahb);
        pulse_resets(0, 1, 1, length);
        sb.expect_after_ro_reset(0, 1, open_first);
      end
      default: fail("bench: unknown reset kind");
    endcase

    if (clears_hist(kind))
      wait_clear();

    if (kind == HIST_PIN_RO_STOPPED || kind == HIST_SOFT_RO_STOPPED) begin
      repeat ($urandom_range(2000, 6000))
        @(posedge clk_hist);
      abort_next = aborting;
      ro_restart();
    end

    // The frames of the new epoch, or those after a reset of the other domains, all leave whole.
    if (clears_hist(kind)) begin
      wait_epoch_frames(2);
      check(sb.newest().next_frame >= 2 && sb.newest().expect_first < 0,
            $sformatf("%s: frames 0 and 1 of the new epoch were not the first two to leave", kind.name()));
    end else begin
      wait_frames(frames_before + 2);
      check(sb.newest().expect_first < 0, $sformatf("%s: the expected frame never left", kind.name()));
    end
    check(!abort_next, $sformatf("%s: no abort beat after the restart", kind.name()));
  endtask

  task automatic test_reset_frames();
    scr_scene scene;
    reset_kind_t order[$];
    watchdog_us = 2500.0;
    ready_percent = 90;
    start_up();
    scene = new();
    start_feed(scene);
    wait_frames(2);
    for (int k = 0; k < RESET_KINDS; k++)
      order.push_back(reset_kind_t'(k));
    if (seed != 1)
      order.shuffle();
    foreach (order[i])
      reset_case(order[i]);
    stop_feed();
  endtask

  // FRAME PAIRING
  // Frames of +frame_shots shots (28 in steady_frames, 27 in extended_frames) under sustained traffic, with
  // ro_tready high. A frame is extended when its boundary finds the readout bank busy, so at 125/75/50 MHz
  // a 28-shot frame (14.34 us) outlasts the readout of the one before and a 27-shot frame (13.82 us) does not.
  int          extensions;                 // FRAME_EXTENDED events taken
  int          misses;
  string       first_miss;

  // Only FRAME_EXTENDED is enabled, so every rise of ctl_irq is one of its events.
  task automatic take_extensions();
    logic [31:0] status;
    forever begin
      wait (ctl_irq === 1'b1);
      ahb_read(ADDR_IRQ_STATUS, status);
      check(status[1] === 1'b1, $sformatf("ctl_irq high with IRQ_STATUS %h", status));
      ahb_write(ADDR_IRQ_STATUS, 32'h2);
      extensions++;
      repeat (2)
        @(posedge clk_ahb);
    end
  endtask

  // Every pairing check is reported before the run fails, so that one bad setting shows them all.
  function automatic void pairing_check(bit condition, string text);
    checks++;
    if (!condition) begin
      misses++;
      if (first_miss == "")
        first_miss = text;
      $display("PAIRING MISS: %s", text);
    end
  endfunction

  task automatic test_frame_pairing(bit expect_extended);
    scr_scene scene;
    int length;
    int frames;
    int first;
    int shots;
    real shot_ns;
    real limit_us;
    realtime apart;
    realtime closest;
    realtime farthest;
    realtime longest;
    realtime margin;

    length = expect_extended ? 27 : 28;
    void'($value$plusargs("frame_shots=%d", length));
    shot_ns = 64.0 * hist_period;
    limit_us = (PAIRING_FRAMES + 3) * 2.0 * length * shot_ns / 1000.0 + 100.0;
    watchdog_us = limit_us + 100.0;
    misses = 0;
    first_miss = "";
    start_up();

    // The commit is taken when frame 0 opens with the first shot.
    ahb_write(ADDR_FRAME_SHOTS, 32'(length));
    ahb_write(ADDR_COMMIT, 32'h0);
    sb.commit(1, decode_config(16'(length), TRK_CTRL_RESET));
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    extensions = 0;
    fork
      take_extensions();
    join_none
    repeat (8)
      @(posedge clk_ahb);

    scene = new();
    start_feed(scene);
    wait_frames(PAIRING_FRAMES + 1, limit_us);
    frames = frames_seen;

    // An extended frame runs to the next boundary only, since one readout is shorter than two frames.
    for (int i = 0; i < frames; i++) begin
      if (!expect_extended || i == 0)
        pairing_check(shots_of_frame[i] == length && !extended_of_frame[i],
                      $sformatf("frame %0d has %0d shots (extended %b), %0d without extension expected", i,
                                shots_of_frame[i], extended_of_frame[i], length));
      else
        pairing_check(shots_of_frame[i] == 2 * length && extended_of_frame[i],
                      $sformatf("frame %0d has %0d shots (extended %b), extended once to %0d expected", i,
                                shots_of_frame[i], extended_of_frame[i], 2 * length));
    end

    // Each extended frame raised one event before its last beat, and the open frame may have raised its own.
    if (expect_extended)
      pairing_check(extensions >= frames - 1 && extensions <= frames,
                    $sformatf("%0d FRAME_EXTENDED events for %0d extended frames", extensions, frames - 1));
    else
      pairing_check(extensions == 0, $sformatf("%0d FRAME_EXTENDED events without an extended frame", extensions));

    // FRAME TIMING
    // A frame closes at the shot that opens the next one, and its readout starts there.
    closest = 1.0e12;
    farthest = 0;
    longest = 0;
    margin = 1.0e12;
    for (int i = 0; i < frames; i++) begin
      first = int'(info_words[i][47:32]);
      shots = int'(info_words[i][31:16]);
      if (i > 0) begin
        apart = info_times[i] - info_times[i - 1] - shots * shot_ns;
        if (apart < closest)
          closest = apart;
        if (apart > farthest)
          farthest = apart;
      end
      if (first + shots < shot_times.size() && last_times[i] - shot_times[first + shots] > longest)
        longest = last_times[i] - shot_times[first + shots];
      if (first + shots + length < shot_times.size() && shot_times[first + shots + length] - last_times[i] < margin)
        margin = shot_times[first + shots + length] - last_times[i];
    end
    $display("PAIRING %0d frames at FRAME_SHOTS %0d, %0d extended, %0d FRAME_EXTENDED events, %0d idle feed cycles",
             frames, length, sb.frames_extended, extensions, starved);
    $display("PAIRING a frame of %0d shots takes %0.3f us, info beats a frame's length apart plus %0.3f to %0.3f ns",
             length, length * shot_ns / 1000.0, closest, farthest);
    $display("PAIRING boundary to last beat %0.3f us at most, last beat to the next boundary %0.3f us at least",
             longest / 1000.0, margin / 1000.0);
    check(misses == 0, $sformatf("%0d pairing checks missed, the first: %s", misses, first_miss));
  endtask

  // MERGED EXTENSION EVENTS
  // FRAME_SHOTS of 1 makes every column with fe_first a frame boundary. clk_ro is stopped during frame 0's
  // readout, so the readout bank stays busy and each such column is refused and extends frame 1. Two
  // boundaries closer than the crossing can carry may give one event, so each repeat expects the bit and not
  // a count. The first column of a pair is placed in each fifth of the clk_ahb period in turn, which at 125
  // and 50 MHz meets each of the five phases of the two clocks once.
  localparam int MERGE_PHASES = 5;
  localparam int MERGE_SETTLE = 20;        // clk_ahb cycles for a later event of a pair to land

  int          merge_shots;                // shots presented while the readout bank was held busy

  // Time from the last clk_ahb rising edge to moment, which is not before that edge
  function automatic real ahb_phase(realtime moment);
    real phase;
    phase = moment - ahb_last_rise;
    while (phase >= ahb_period - 0.0005)
      phase -= ahb_period;
    return phase;
  endfunction

  // Fifth clk_ahb edge from the first one at or after edge 1 of a column sampled at edge 0, the latency bound
  // of SHOT_OVERRUN. Called in the cycle after edge 0.
  function automatic realtime event_deadline(realtime edge_zero);
    realtime ahb_edge;
    ahb_edge = ahb_last_rise;
    while (ahb_edge < edge_zero + hist_period - 0.0005)
      ahb_edge += ahb_period;
    return ahb_edge + 4.0 * ahb_period;
  endfunction

  task automatic refused_boundaries(scr_scene scene, int count, int spacing, int phase_index);
    string label;
    int taken;
    int waited;
    real phase;
    realtime edge_first;
    realtime edge_last;
    realtime deadline;
    realtime address_edge;
    string times;
    logic [31:0] status;

    if (count == 1)
      label = "one refused boundary";
    else
      label = $sformatf("two refused boundaries %0.3f ns apart, phase %0d", spacing * hist_period, phase_index);

    // Clear and re-arm
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    ahb_read(ADDR_IRQ_STATUS, status);
    check(status[1] === 1'b0, $sformatf("%s: IRQ_STATUS %h after the clear of FRAME_EXTENDED", label, status));
    @(posedge clk_ahb);
    #1;
    check(ctl_irq === 1'b0, $sformatf("%s: ctl_irq still high after the clear of FRAME_EXTENDED", label));

    // Columns at the phase
    waited = 0;
    do begin
      @(posedge clk_hist);
      phase = ahb_phase($realtime + hist_period);
      waited++;
    end while (int'($floor(phase * MERGE_PHASES / ahb_period)) != phase_index && waited < 1000);
    check(waited < 1000, $sformatf("bench: %s found no clk_hist edge at its phase", label));
    taken = shot_times.size();
    columns.push_back(scene_column(scene, 0, 1));
    if (count == 2) begin
      queue_idle(spacing - 1);
      columns.push_back(scene_column(scene, 0, 1));
    end
    shots_queued += count;
    merge_shots += count;
    repeat (1 + ((count == 2) ? spacing : 0))
      @(posedge clk_hist);
    #0.1;
    check(shot_times.size() == taken + count, $sformatf("bench: %s took %0d columns", label,
                                                        shot_times.size() - taken));
    edge_first = shot_times[taken];
    edge_last = shot_times[shot_times.size() - 1];
    deadline = event_deadline(edge_last);
    if (count == 1)
      times = $sformatf("column at %0.3f ns", edge_first);
    else
      times = $sformatf("columns at %0.3f and %0.3f ns", edge_first, edge_last);

    // FRAME_EXTENDED within the latency bound
    // The read's address phase is placed at the last edge of the bound, and its data phase shows the bit as set
    // at that edge.
    if (deadline - 2.0 * ahb_period + 1.0 > $realtime)
      #(deadline - 2.0 * ahb_period + 1.0 - $realtime);
    ahb_read(ADDR_IRQ_STATUS, status);
    address_edge = $realtime - ahb_period;
    check(address_edge > deadline - 0.5 * ahb_period && address_edge < deadline + 0.5 * ahb_period,
          $sformatf("bench: %s read IRQ_STATUS at %0.3f ns, the bound ends at %0.3f ns", label, address_edge,
                    deadline));
    check(status[1] === 1'b1,
          $sformatf("%s: FRAME_EXTENDED not set at %0.3f ns, the end of its latency bound (IRQ_STATUS %h, %s)", label,
                    address_edge, status, times));
    #1;
    check(ctl_irq === 1'b1, $sformatf("%s: ctl_irq low one cycle after FRAME_EXTENDED read 1", label));
    $display("MERGE %s: %s, the first %0.3f ns after a clk_ahb edge, FRAME_EXTENDED read at %0.3f ns", label,
             times, phase, address_edge);
    repeat (MERGE_SETTLE)
      @(posedge clk_ahb);
  endtask

  task automatic test_event_merge();
    scr_scene scene;
    logic [31:0] status;
    int frame_shots;
    watchdog_us = 300.0;
    start_up();
    scene = new();

    // FRAME_SHOTS of 1 from frame 0
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    ahb_write(ADDR_FRAME_SHOTS, 32'h1);
    ahb_write(ADDR_COMMIT, 32'h0);
    sb.commit(1, decode_config(16'd1, TRK_CTRL_RESET));
    repeat (8)
      @(posedge clk_ahb);

    // Frame 0 closes at shot 1 and is held in readout
    queue_shot(scene);
    queue_shot(scene);
    merge_shots = 1;
    wait_beat(0);
    ahb_read(ADDR_STATUS, status);
    check(status[4] === 1'b0 && status[15:8] === 8'd1, $sformatf("STATUS %h once frame 0 is in readout", status));
    ro_stop();
    ahb_read(ADDR_IRQ_STATUS, status);
    check(status[1] === 1'b0 && ctl_irq === 1'b0,
          $sformatf("IRQ_STATUS %h, ctl_irq %b before a boundary was refused", status, ctl_irq));

    // Refused boundaries
    refused_boundaries(scene, 1, 0, 0);
    for (int spacing = 1; spacing <= 2; spacing++)
      for (int phase_index = 0; phase_index < MERGE_PHASES; phase_index++)
        refused_boundaries(scene, 2, spacing, phase_index);

    // Frame 1 leaves extended once the readout runs again. Its last boundary may be refused once more, since
    // frame 0's position beats leave after the restart.
    ro_restart();
    wait_frames(1, 100.0);
    queue_shot(scene);
    queue_shot(scene);
    wait_frames(2, 100.0);
    check(shots_of_frame[0] == 1 && !extended_of_frame[0],
          $sformatf("frame 0 has %0d shots (extended %b), 1 expected", shots_of_frame[0], extended_of_frame[0]));
    frame_shots = shots_of_frame[1];
    $display("MERGE frame 1 has %0d shots (extended %b), %0d of them while the readout bank was busy", frame_shots,
             extended_of_frame[1], merge_shots);
    check(extended_of_frame[1] && frame_shots >= merge_shots && frame_shots <= merge_shots + 1,
          $sformatf("frame 1 has %0d shots (extended %b), %0d or %0d extended expected", frame_shots,
                    extended_of_frame[1], merge_shots, merge_shots + 1));
  endtask

  // ACCESSES AFTER THE AHB RESET
  // ahb_hresetn is held low for 3 to 5 clk_ahb periods and rises 1 ns after a clk_ahb rising edge, edge 0.
  // An address phase sampled at edge 1 or 2 is refused with the two-cycle ERROR and changes nothing, and one
  // at edge 3 is accepted. IDLE and unselected cycles get OKAY at once.
  typedef enum int {WRITE_ACCESS, READ_ACCESS, IDLE_ACCESS, UNSELECTED_ACCESS} access_kind_t;

  function automatic string access_name(access_kind_t kind);
    case (kind)
      WRITE_ACCESS: return "write";
      READ_ACCESS: return "read";
      IDLE_ACCESS: return "IDLE";
      default: return "unselected write";
    endcase
  endfunction

  // One access per AHB reset. The response is OKAY, ERROR, or what the port did instead.
  task automatic access_after_release(int position, access_kind_t kind, logic [11:0] address, logic [31:0] data,
                                      output string response, output logic [31:0] read_data);
    int periods;
    logic ready_at_address;

    while (bus_busy)
      @(posedge clk_ahb);
    bus_busy = 1;

    // AHB reset
    periods = $urandom_range(3, 5);
    @(posedge clk_ahb);
    #1;
    ahb_hresetn = 1'b0;
    repeat (periods)
      @(posedge clk_ahb);
    #1;
    ahb_hresetn = 1'b1;

    // Address phase at edge position
    repeat (position - 1)
      @(posedge clk_ahb);
    if (position > 1)
      #1;
    ahb_hsel = (kind != UNSELECTED_ACCESS);
    ahb_haddr = address;
    ahb_htrans = (kind == IDLE_ACCESS) ? 2'b00 : 2'b10;
    ahb_hwrite = (kind == WRITE_ACCESS || kind == UNSELECTED_ACCESS);
    ahb_hsize = 3'd2;
    @(posedge clk_ahb);
    ready_at_address = ahb_hreadyout;
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = ahb_hwrite ? data : 32'($urandom);

    // Data phase
    @(posedge clk_ahb);
    read_data = ahb_hrdata;
    if (ready_at_address !== 1'b1)
      response = $sformatf("ahb_hreadyout %b at the address edge", ready_at_address);
    else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
      response = "OKAY";
    else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      @(posedge clk_ahb);
      if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
        response = "ERROR";
      else
        response = $sformatf("ERROR with ahb_hreadyout %b ahb_hresp %b in its second cycle", ahb_hreadyout,
                             ahb_hresp);
    end else
      response = $sformatf("ahb_hreadyout %b ahb_hresp %b in the first data cycle", ahb_hreadyout, ahb_hresp);
    $display("RELEASE %0d ns reset, %s at %h with its address phase at edge %0d: %s", periods * int'(ahb_period),
             access_name(kind), address, position, response);
    bus_busy = 0;
  endtask

  task automatic test_ahb_release();
    string response;
    string expected;
    logic [31:0] data;
    logic [31:0] enable;
    watchdog_us = 100.0;
    start_up();

    // Writes of IRQ_ENABLE
    for (int position = 1; position <= 3; position++) begin
      expected = (position < 3) ? "ERROR" : "OKAY";
      access_after_release(position, WRITE_ACCESS, ADDR_IRQ_ENABLE, 32'h15, response, data);
      repeat (4)
        @(posedge clk_ahb);
      ahb_read(ADDR_IRQ_ENABLE, enable);
      $display("RELEASE IRQ_ENABLE reads %h after the write at edge %0d", enable, position);
      check(response == expected,
            $sformatf("write of 15 to IRQ_ENABLE at edge %0d after the AHB reset: %s, %s expected", position,
                      response, expected));
      check(enable === ((position < 3) ? 32'h0 : 32'h15),
            $sformatf("IRQ_ENABLE reads %h after its write at edge %0d got %s", enable, position, response));
    end

    // Reads of ID
    for (int position = 1; position <= 3; position++) begin
      expected = (position < 3) ? "ERROR" : "OKAY";
      access_after_release(position, READ_ACCESS, ADDR_ID, 32'h0, response, data);
      check(response == expected, $sformatf("read of ID at edge %0d after the AHB reset: %s, %s expected", position,
                                            response, expected));
      if (position == 3)
        check(data === {16'h5343, VERSION, 8'(window_rows)}, $sformatf("ID reads %h at edge 3", data));
    end

    // IDLE and unselected cycles
    for (int position = 1; position <= 2; position++) begin
      access_after_release(position, IDLE_ACCESS, ADDR_IRQ_ENABLE, 32'h0, response, data);
      check(response == "OKAY", $sformatf("IDLE at edge %0d after the AHB reset: %s, OKAY expected", position,
                                          response));
    end
    access_after_release(1, UNSELECTED_ACCESS, ADDR_IRQ_ENABLE, 32'h15, response, data);
    ahb_read(ADDR_IRQ_ENABLE, enable);
    check(response == "OKAY" && enable === 32'h0,
          $sformatf("unselected write at edge 1 after the AHB reset: %s, IRQ_ENABLE %h", response, enable));
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "swap_in_flight";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_periods();
    scr_review_check_pkg::hist_period_ns = hist_period;
    $display("PERIODS clk_hist %0.3f ns, clk_ro %0.3f ns, clk_ahb %0.3f ns", hist_period, ro_period, ahb_period);
    watchdog_us = 2000.0;
    failures = 0;
    checks = 0;
    ro_running = 1;
    rst_hist_n = 1'b0;
    rst_ro_n = 1'b0;
    ahb_hresetn = 1'b0;
    fe_valid = 1'b0;
    fe_first = 1'b0;
    fe_hit = '0;
    fe_bin = '0;
    ro_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ctl_hist_stop_req = 1'b0;
    ctl_ro_stop_req = 1'b0;
    bus_busy = 0;
    hist_live = 0;
    driven_live = 0;
    columns_accepted = 0;
    shots_queued = 0;
    starved = 0;
    feeding = 0;
    feeder_running = 0;
    stream_on = 0;
    ro_gate_open = 1;
    ro_acknowledged = 0;
    stalled = 0;
    stall_exempt_until = 0;
    ready_percent = 100;
    abort_next = 0;
    frames_seen = 0;
    epoch_frames = 0;

    fork
      begin
        while ($realtime < watchdog_us * 1000.0)
          #10000;
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
      end
    join_none

    case (test_name)
      "swap_in_flight": test_swap_in_flight();
      "reset_frames":   test_reset_frames();
      "steady_frames":  test_frame_pairing(0);
      "extended_frames": test_frame_pairing(1);
      "event_merge":    test_event_merge();
      "ahb_release":    test_ahb_release();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    scoreboard_status();
    $display("RESULT %s: %0d frames checked (%0d shots, %0d extended, %0d aborted), %0d columns, %0d checks",
             test_name, (sb == null) ? 0 : sb.frames_checked, (sb == null) ? 0 : sb.shots_checked,
             (sb == null) ? 0 : sb.frames_extended, (sb == null) ? 0 : sb.frames_aborted, columns_accepted, checks);
    $display("RESULT %0d PROF write-backs checked", scr_review_check_pkg::prof_writes);
    $display("RESULT %0d HIST reads checked for their write-back", scr_review_check_pkg::hist_reads);
    if (columns_accepted != 0)
      select_summary();
    else
      $display("RESULT read selection not checked: no columns in this run");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
