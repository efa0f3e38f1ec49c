`timescale 1ns/1ps

module magelang_scr_tb;
  import scr_model_pkg::*;
  import scr_scoreboard_pkg::*;
  import scr_scene_pkg::*;

  localparam int CLEAR_CYCLES = 1040;      // columns from this edge after rst_hist_n rises are not cleared away
  localparam int RESTART_EDGE = 6;         // first accepted edge after a stop request falls
  localparam int ACK_CYCLES = 40;          // stop acknowledge bound in clk_hist cycles
  localparam int RO_ACK_SLOTS = 64;        // bench bound for the ro acknowledge, in ready clk_ro edges
  localparam int RESET_CYCLES = 3;         // minimum reset length in clk_ahb periods
  localparam int FLAG_SETTLE_CYCLES = 10;  // clk_ahb periods before STATUS reset flags are compared

  typedef class steps;
  typedef enum int {GATE_OPEN, GATE_CLOSING, GATE_CLOSED, GATE_OPENING} gate_t;
  typedef enum int {DISCARD, ACCEPT, UNSURE} verdict_t;

  // RUN SETTINGS
  string       test_name;
  int          seed;
  int          min_frames;
  real         hist_period;                // +period_ns, 9.708 (103 MHz)
  real         ro_period;                  // +ro_period_ns, 13.333 (75 MHz)
  real         ahb_period;                 // +ahb_period_ns, 20.0 (50 MHz)
  real         reset_ns;                   // minimum reset length
  real         watchdog_us;

  // CLOCKS
  logic        clk_hist;
  logic        clk_ro;
  logic        clk_ahb;
  bit          hist_running;
  bit          ro_running;
  bit          hist_idle;
  bit          ro_idle;
  longint      hist_edges;
  longint      ro_edges;
  longint      ahb_edges;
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
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        ctl_hist_stop_req;
  logic        ctl_ro_stop_req;
  wire         ctl_hist_stop_ack;
  wire         ctl_ro_stop_ack;
  wire         ctl_irq;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  // A transfer to another subordinate drives hready through the bus multiplexer.
  bit          foreign_phase;
  int          foreign_wait;
  assign ahb_hready = foreign_phase ? (foreign_wait == 0) : ahb_hreadyout;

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
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ctl_hist_stop_req (ctl_hist_stop_req),
    .ctl_hist_stop_ack (ctl_hist_stop_ack),
    .ctl_ro_stop_req   (ctl_ro_stop_req),
    .ctl_ro_stop_ack   (ctl_ro_stop_ack),
    .ctl_irq           (ctl_irq),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CHECKING
  scr_scoreboard sb;
  scr_register_model regs;
  int          window_rows;
  int          bench_failures;
  int          checks;

  function automatic void fail(string text);
    bench_failures++;
    $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, test_name, text);
    $error("%s", text);
    $finish;
  endfunction

  bit          verbose;

  function automatic void note(string text);
    if (verbose)
      $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  function automatic void scoreboard_status();
    if (sb != null && sb.failures != 0 && bench_failures == 0)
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
    real phase;
    read_periods();
    hist_edges = 0;
    hist_last_rise = 0;
    hist_idle = 0;
    clk_hist = 1'b0;
    phase = random_phase(hist_period);
    #(phase + 0.1);
    forever begin
      if (!hist_running) begin
        hist_idle = 1;
        wait (hist_running);
        hist_idle = 0;
      end
      hist_edges++;
      hist_last_rise = $realtime;
      clk_hist = 1'b1;
      #(high_time(hist_period));
      clk_hist = 1'b0;
      #(hist_period - high_time(hist_period));
    end
  end

  initial begin : ro_clock
    real phase;
    read_periods();
    ro_edges = 0;
    ro_last_rise = 0;
    ro_idle = 0;
    clk_ro = 1'b0;
    phase = random_phase(ro_period);
    #(phase + 0.1);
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
    real phase;
    read_periods();
    ahb_edges = 0;
    ahb_last_rise = 0;
    clk_ahb = 1'b0;
    phase = random_phase(ahb_period);
    #(phase + 0.1);
    forever begin
      ahb_edges++;
      ahb_last_rise = $realtime;
      clk_ahb = 1'b1;
      #(high_time(ahb_period));
      clk_ahb = 1'b0;
      #(ahb_period - high_time(ahb_period));
    end
  end

  function automatic bit near_rise(realtime last, real period, bit running);
    realtime now;
    now = $realtime;
    return (now - last < 0.3) || (running && last + period - now < 0.3);
  endfunction

  // clk_hist edges at or before now, counting one that rises in this very time step.
  function automatic longint hist_edges_now();
    if (hist_running && !hist_idle && hist_last_rise != $realtime &&
        hist_last_rise + hist_period - $realtime < 0.0005)
      return hist_edges + 1;
    return hist_edges;
  endfunction

  // AHB MANAGER
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [1:0]  trans;
    bit          select;
    int          foreign_waits;            // wait states of a transfer to another subordinate
    logic [31:0] read_data;
    bit          error;
    longint      address_edge;
    realtime     done_time;
    longint      done_hist_edges;          // clk_hist edges at or before the edge that ended it
  } transfer_t;

  transfer_t   bus[$];
  bit          bus_busy;
  longint      bus_start_edge;             // first address phase at this clk_ahb edge, 0 for the next one

  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [31:0] data = 0,
                                         logic [2:0] size = 3'd2);
    transfer_t item;
    item = '{write: write, address: address, size: size, data: data, trans: 2'b10, select: 1'b1,
             foreign_waits: -1, read_data: 0, error: 0, address_edge: 0, done_time: 0, done_hist_edges: 0};
    return item;
  endfunction

  // One process runs every transfer list, so that the simulator builds the bus sequencer once.
  bit          bus_go;

  initial begin : bus_server
    bus_go = 0;
    forever begin
      wait (bus_go);
      steps::bus_run();
      bus_go = 0;
    end
  end

  // COLUMN FRONT END
  typedef struct {
    bit          valid;
    bit          first;
    logic [63:0] hit;
    logic [383:0] bin;
  } column_item_t;

  column_item_t columns[$];
  gate_t       hist_gate;
  longint      hist_opening_edge;
  bit          hist_reset_sure;
  bit          hist_reset_unsure;
  bit          hist_blank;                 // the driver holds back columns ahead of a soft reset
  realtime     hist_release_time;
  realtime     ro_release_time;
  longint      clear_edges;                // running clk_hist edges since the hist reset released
  bit          seen_first;
  longint      hold_until;                 // junk is presented before this edge
  longint      quiet_until;                // and no column at all before this one
  longint      hist_closing_edge;          // last clk_hist edge before the stop request rose
  bit          closing_junk;               // junk follows a stop request from its sixth edge
  bit          junk_first;
  bit          scramble;                   // random inputs while the start-up resets are asserted
  longint      restart_edge;
  int          restarts_checked;
  int          columns_dropped;
  longint      columns_accepted;
  longint      overrun_column_edge;        // clk_hist edge that sampled an overrun column, -1 once it toggled
  realtime     overrun_column_time;
  longint      overrun_set_edge;           // clk_ahb edge at which the last overrun event sets IRQ_STATUS[4]
  int          overrun_columns;

  // The driver predicts one edge ahead with ahead set, when a reset may still release before the edge.
  function automatic verdict_t classify(bit valid, bit first, longint at_edge, bit ahead = 0);
    if (!valid || (!first && !seen_first))
      return DISCARD;
    if ((hist_reset_sure || hist_blank) && ahead)
      return UNSURE;
    if (hist_reset_sure || hist_gate == GATE_CLOSED)
      return DISCARD;
    if (hist_gate == GATE_CLOSING && at_edge - hist_closing_edge >= RESTART_EDGE && !ahead)
      return DISCARD;
    if (hist_reset_unsure || clear_edges + (ahead ? 1 : 0) < CLEAR_CYCLES || hist_gate == GATE_CLOSING)
      return UNSURE;
    if (hist_gate == GATE_OPENING && at_edge - hist_opening_edge < RESTART_EDGE)
      return UNSURE;
    return ACCEPT;
  endfunction

  function automatic column_item_t junk_column(bit may_be_first);
    column_item_t item;
    item.valid = 1'b1;
    item.first = may_be_first && ($urandom_range(0, 3) == 0);
    item.hit = {$urandom, $urandom};
    for (int r = 0; r < 64; r++)
      item.bin[6*r +: 6] = 6'($urandom);
    return item;
  endfunction

  always @(posedge clk_hist) begin : column_driver
    column_item_t item;
    longint edge_number;
    #1;
    edge_number = hist_edges + 1;
    if (scramble) begin
      item = junk_column(1);
      item.valid = 1'($urandom);
    end else if (edge_number < quiet_until) begin
      item = idle_column();
    end else if (edge_number < hold_until) begin
      item = junk_column(junk_first);
    end else if (columns.size() == 0) begin
      item = junk_column(0);
      item.valid = 1'b0;
      item.first = 1'($urandom);
    end else begin
      item = columns.pop_front();
      if (classify(item.valid, item.first, edge_number, 1) == UNSURE) begin
        columns_dropped++;
        item.valid = 1'b0;
      end
    end
    fe_valid = item.valid;
    fe_first = item.first;
    fe_hit = item.hit;
    fe_bin = item.bin;
  end

  // The event of an overrun column toggles at the next clk_hist edge, at toggle_time. Counted from the first
  // clk_ahb edge at or after it, the third sets IRQ_STATUS[4], or the fourth when the two edges fall together.
  function automatic longint overrun_edge_at(realtime toggle_time);
    longint first;
    realtime first_time;
    first = ahb_edges;
    first_time = ahb_last_rise;
    while (first_time < toggle_time - 0.0005) begin
      first++;
      first_time += ahb_period;
    end
    return first + ((first_time - toggle_time < 0.0005) ? 3 : 2);
  endfunction

  always @(posedge clk_hist) begin : column_monitor
    longint edge_number;
    verdict_t verdict;
    edge_number = hist_edges;
    if (overrun_column_edge >= 0 && edge_number == overrun_column_edge + 1) begin
      overrun_set_edge = overrun_edge_at($realtime);
      irq_model.overrun_event(overrun_set_edge);
      overrun_column_edge = -1;
    end
    if (!hist_reset_sure && !hist_reset_unsure && hist_gate == GATE_OPEN && clear_edges < CLEAR_CYCLES)
      clear_edges++;
    if (hist_gate == GATE_OPENING && edge_number - hist_opening_edge >= RESTART_EDGE)
      hist_gate = GATE_OPEN;
    verdict = classify(fe_valid, fe_first, edge_number);
    if (edge_number == restart_edge) begin
      check(fe_valid && fe_first && verdict == ACCEPT,
            $sformatf("bench: no first column at the restart edge (valid %b first %b)", fe_valid, fe_first));
      restarts_checked++;
    end
    if (verdict == UNSURE)
      fail($sformatf("bench: column at clk_hist edge %0d presented while its acceptance is undetermined",
                     edge_number));
    if (verdict == ACCEPT) begin
      if (sb == null) begin
        fail("bench: column accepted before the scoreboard exists");
      end else begin
        if (fe_first)
          seen_first = 1;
        sb.accept(edge_number, fe_first, fe_hit, fe_bin);
        columns_accepted++;
        if (sb.newest().model.overrun) begin
          overrun_column_edge = edge_number;
          overrun_column_time = $realtime;
          overrun_columns++;
        end
      end
    end
  end

  function automatic column_item_t scene_column(scr_scene scene, int c, bit first);
    column_item_t item;
    item.valid = 1'b1;
    item.first = first;
    scene.column(c, item.hit, item.bin);
    return item;
  endfunction

  function automatic column_item_t idle_column();
    column_item_t item;
    item = junk_column(0);
    item.valid = 1'b0;
    item.first = 1'($urandom);
    return item;
  endfunction

  // READOUT SINK
  int          ready_percent;              // 100: ro_tready always high
  bit          ready_hold;                 // ro_tready held low
  bit          stream_on;
  gate_t       ro_gate;
  bit          stalled;
  logic [63:0] held_data;
  logic [1:0]  held_user;
  logic        held_last;
  longint      ro_ready_edges;
  longint      stall_exempt_until;         // clk_ro edge up to which a soft ro reset may drop a beat
  bit          abort_next;                 // the next beat to move must be the abort beat
  realtime     frame_end_time[$];
  int          frame_end_shots[$];
  realtime     frame_info_time;            // the last info beat moved
  realtime     frame_readout_time[$];      // from the info beat to the last beat
  int          frames_seen;

  always @(posedge clk_ro) begin : ready_driver
    #1;
    ro_tready = !ready_hold && ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge clk_ro) begin : stream_monitor
    int frames_before;
    int aborts_before;
    if (stream_on && sb != null) begin
      if (rst_ro_n !== 1'b1) begin
        check(ro_tvalid === 1'b0, "ro_tvalid is not low during the ro reset");
        stalled = 0;
      end else begin
        if ($isunknown({ro_tvalid, ro_tlast, ro_tuser}) || (ro_tvalid && $isunknown(ro_tdata)))
          fail("stream outputs are unknown after the ro reset");
        if (stalled && ro_edges > stall_exempt_until)
          check(ro_tvalid === 1'b1 && ro_tdata === held_data && ro_tuser === held_user && ro_tlast === held_last,
                "stream beat changed or dropped before ro_tready took it");
        stalled = 0;
        if (ro_tvalid && ro_tready) begin
          if (ro_gate == GATE_CLOSED)
            fail("a beat moved while the clk_ro stop was acknowledged");
          if (abort_next)
            check(ro_tuser === 2'b10, $sformatf("a beat with tuser %b moved ahead of the abort beat", ro_tuser));
          abort_next = 0;
          if (ro_tuser === 2'b01)
            frame_info_time = $realtime;
          frames_before = sb.frames_checked;
          aborts_before = sb.frames_aborted;
          sb.beat(ro_tdata, ro_tuser, ro_tlast);
          scoreboard_status();
          if (sb.frames_checked != frames_before) begin
            frames_seen++;
            frame_end_time.push_back($realtime);
            frame_end_shots.push_back(sb.last_shots);
            frame_readout_time.push_back($realtime - frame_info_time);
          end
        end else if (ro_tvalid === 1'b1) begin
          stalled = 1;
          held_data = ro_tdata;
          held_user = ro_tuser;
          held_last = ro_tlast;
        end
        if (ro_tready)
          ro_ready_edges++;
        if (ro_tready && ro_gate == GATE_OPEN) begin
          sb.transfer_slot();
          scoreboard_status();
        end
      end
    end
  end

  // RESETS
  longint      hist_rise_ahb_edge;

  // INTERRUPT MONITOR
  // Follows the bus at the pins. STATUS reads must show the acknowledge pins of their last cycle, and
  // IRQ_STATUS reads and ctl_irq in every clk_ahb cycle must match the interrupt model.
  scr_irq_model irq_model;
  int          ahb_live_edges;             // clk_ahb edges since ahb_hresetn rose, up to 3
  bit          irq_phase_valid;            // a 32-bit access is in its data phase
  bit          irq_phase_write;
  logic [9:0]  irq_phase_word;
  bit          hist_ack_sampled;
  bit          ro_ack_sampled;
  bit          irq_sampled;
  longint      hist_ack_rise_edge;         // clk_ahb edge that first sampled the acknowledge high
  longint      ro_ack_rise_edge;
  longint      ro_ack_fall_edge;           // clk_ahb edge that first sampled it low again
  longint      irq_rise_edge;
  int          irq_rises;
  int          hist_handshakes;
  int          ro_handshakes;

  always @(posedge clk_ahb) begin : irq_monitor
    bit live;
    bit hist_ack;
    bit ro_ack;
    logic [4:0] clear;
    bit enable_write;
    logic [4:0] enable_data;

    hist_ack = (ctl_hist_stop_ack === 1'b1);
    ro_ack = (ctl_ro_stop_ack === 1'b1);
    if (ahb_hresetn !== 1'b1)
      ahb_live_edges = 0;
    else if (ahb_live_edges < 3)
      ahb_live_edges++;
    live = (ahb_live_edges == 3);

    // Outputs as the last edge left them
    if (ahb_hresetn === 1'b1) begin
      if (irq_model.irq_exact && ctl_irq !== irq_model.irq_predicted)
        fail($sformatf("ctl_irq %b, %b expected from bits 4:2 and their enables before the last clk_ahb edge",
                       ctl_irq, irq_model.irq_predicted));
      if (!irq_model.irq_exact && irq_model.irq_predicted && ctl_irq !== 1'b1)
        fail($sformatf("ctl_irq %b, 1 expected from an enabled bit 4:2 before the last clk_ahb edge", ctl_irq));
      if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_STATUS[11:2])
        check(ahb_hrdata[1:0] == {ro_ack, hist_ack}, $sformatf("STATUS reads %h, acknowledge pins ro %b hist %b",
                                                              ahb_hrdata, ro_ack, hist_ack));
      if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_IRQ_STATUS[11:2])
        check(ahb_hrdata[31:5] == 27'd0 && ahb_hrdata[4] == irq_model.overrun && ahb_hrdata[3:2] == irq_model.stopped,
              $sformatf("IRQ_STATUS reads %h, SHOT_OVERRUN %b and stop bits %b expected", ahb_hrdata,
                        irq_model.overrun, irq_model.stopped));
      if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_IRQ_ENABLE[11:2])
        check(ahb_hrdata == {27'd0, irq_model.enable}, $sformatf("IRQ_ENABLE reads %h, %h expected", ahb_hrdata,
                                                                 irq_model.enable));
    end

    if (hist_ack && !hist_ack_sampled)
      hist_ack_rise_edge = ahb_edges;
    if (ro_ack && !ro_ack_sampled)
      ro_ack_rise_edge = ahb_edges;
    if (!ro_ack && ro_ack_sampled)
      ro_ack_fall_edge = ahb_edges;
    if (ctl_irq === 1'b1 && !irq_sampled) begin
      irq_rise_edge = ahb_edges;
      irq_rises++;
    end
    hist_ack_sampled = hist_ack;
    ro_ack_sampled = ro_ack;
    irq_sampled = (ctl_irq === 1'b1);

    // Writes whose data phase ends here
    clear = 5'b00000;
    enable_write = 0;
    enable_data = 5'b00000;
    if (live && irq_phase_valid && irq_phase_write) begin
      if (irq_phase_word == ADDR_IRQ_STATUS[11:2])
        clear = ahb_hwdata[4:0];
      if (irq_phase_word == ADDR_IRQ_ENABLE[11:2]) begin
        enable_write = 1;
        enable_data = ahb_hwdata[4:0];
      end
    end
    irq_model.clock(ahb_edges, live, hist_ack, ro_ack, clear, enable_write, enable_data);

    // Address phase at this edge
    irq_phase_valid = live && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1 &&
                      ahb_hsize === 3'd2;
    irq_phase_write = (ahb_hwrite === 1'b1);
    irq_phase_word = ahb_haddr[11:2];
  end

  // STOPS
  realtime     hist_request_time;

  function automatic logic [31:0] trk_word(bit enable, int leak, int increment, int search, int min_sum);
    return {4'd0, 12'(min_sum), 4'(search), 8'(increment), 3'(leak), enable};
  endfunction

  // TEST STATE
  bit          feeding;
  bit          feeder_running;
  scr_scene    feed_scene;
  int          feed_gap_percent;
  int          feed_drift;
  bit          random_done;
  bit          hist_busy;
  int          hist_pin_stops;
  int          ro_pin_stops;
  bit          stopper_done;
  bit          hist_stopping;              // a hist stop has been requested and its bit is not yet read
  bit          ahb_resetting;
  bit          overrun_polling;
  bit          overrun_poller_running;
  int          overruns_taken;             // SHOT_OVERRUN read 1 and cleared by the poller


  // Tasks live in a class so that the simulator builds each of them once instead of at every call.
  class steps;
`include "scr_steps.svh"
`include "scr_tests.svh"
  endclass

  initial begin : main
    scr_scene scene;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_periods();
    hist_running = 1;
    ro_running = 1;
    bench_failures = 0;
    checks = 0;
    min_frames = 1;
    watchdog_us = 3000.0;

    rst_hist_n = 1'b0;
    rst_ro_n = 1'b0;
    ahb_hresetn = 1'b0;
    hist_rise_ahb_edge = 0;
    irq_model = new();
    ahb_live_edges = 0;
    irq_phase_valid = 0;
    irq_phase_write = 0;
    irq_phase_word = '0;
    hist_ack_sampled = 0;
    ro_ack_sampled = 0;
    irq_sampled = 0;
    hist_ack_rise_edge = 0;
    ro_ack_rise_edge = 0;
    ro_ack_fall_edge = 0;
    irq_rise_edge = 0;
    irq_rises = 0;
    hist_handshakes = 0;
    ro_handshakes = 0;
    hist_stopping = 0;
    ahb_resetting = 0;
    overrun_polling = 0;
    overrun_poller_running = 0;
    overruns_taken = 0;
    fe_valid = 1'b0;
    fe_first = 1'b0;
    fe_hit = '0;
    fe_bin = '0;
    ro_tready = 1'b0;
    ready_percent = 100;
    ready_hold = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    foreign_phase = 0;
    foreign_wait = 0;
    bus_busy = 0;
    bus_start_edge = 0;
    ctl_hist_stop_req = 1'b0;
    ctl_ro_stop_req = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hist_gate = GATE_OPEN;
    ro_gate = GATE_OPEN;
    hist_opening_edge = 0;
    hist_reset_sure = 1;
    hist_reset_unsure = 0;
    hist_blank = 0;
    hist_release_time = 0;
    ro_release_time = 0;
    clear_edges = 0;
    seen_first = 0;
    hold_until = 0;
    quiet_until = 0;
    hist_closing_edge = 0;
    closing_junk = 0;
    junk_first = 0;
    scramble = 0;
    restart_edge = -1;
    restarts_checked = 0;
    columns_dropped = 0;
    columns_accepted = 0;
    overrun_column_edge = -1;
    overrun_column_time = 0;
    overrun_set_edge = 0;
    overrun_columns = 0;
    stream_on = 0;
    stalled = 0;
    held_data = '0;
    held_user = '0;
    held_last = 1'b0;
    ro_ready_edges = 0;
    stall_exempt_until = 0;
    abort_next = 0;
    frames_seen = 0;
    frame_info_time = 0;
    window_rows = 6;
    feed_drift = 8;
    feeding = 0;
    feeder_running = 0;
    feed_gap_percent = 0;
    stopper_done = 0;
    random_done = 0;
    hist_busy = 0;
    hist_pin_stops = 0;
    ro_pin_stops = 0;

    fork
      begin
        while ($realtime < watchdog_us * 1000.0)
          #10000;
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
      end
    join_none

    case (test_name)
      "workload":     steps::test_workload();
      "stop_restart": steps::test_stop_restart();
      "resets":       steps::test_resets();
      "registers":    steps::test_registers();
      "window":       steps::test_window();
      "saturation":   steps::test_saturation();
      "overrun":      steps::test_overrun();
      "shortshots":   steps::test_short_shots();
      "commit":       steps::test_commit();
      "random":       steps::test_random();
      "stop_irq":     steps::test_stop_irq();
      "shot_overrun": steps::test_shot_overrun();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    scoreboard_status();
    check(sb != null && sb.frames_checked >= min_frames, $sformatf("%0d frames checked, at least %0d needed",
                                                                  (sb == null) ? 0 : sb.frames_checked, min_frames));
    $display("RESULT %s: %0d frames checked (%0d shots, %0d extended, %0d aborted), %0d columns (%0d held back), %0d restarts, %0d checks",
             test_name, (sb == null) ? 0 : sb.frames_checked, (sb == null) ? 0 : sb.shots_checked,
             (sb == null) ? 0 : sb.frames_extended, (sb == null) ? 0 : sb.frames_aborted, columns_accepted,
             columns_dropped, restarts_checked, checks);
    if (bench_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
