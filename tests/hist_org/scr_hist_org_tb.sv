`timescale 1ns/1ps

module scr_hist_org_tb;

  // RUN SETTINGS
  int unsigned cycles;                     // +cycles, clk_hist cycles after the first reset
  int          seed;
  real         period;                     // +period_ns

  // INPUTS OF BOTH COPIES
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fe_valid = 1'b0;
  logic         fe_first = 1'b0;
  logic [63:0]  fe_hit = '0;
  logic [383:0] fe_bin = '0;
  logic         hist_accept_en = 1'b0;
  logic         prof_clear_done = 1'b0;
  logic [5:0]   win_rd_start = '0;
  logic         hdr_we = 1'b0;
  logic [5:0]   hdr_col = '0;
  logic [15:0]  hdr_word = '0;
  logic [15:0]  cfg_frame_shots = 16'd24;
  logic [31:0]  cfg_trk_ctrl = '0;
  logic [7:0]   cfg_gen = '0;
  logic         cfg_req = 1'b0;
  logic         push_ready = 1'b0;

  // OUTPUTS
  typedef struct packed {
    logic        hist_clear_done;
    logic        acc_valid;
    logic        acc_first;
    logic [5:0]  acc_col;
    logic [63:0] acc_hit;
    logic        acc_hdr;
    logic [5:0]  win_rd_col;
    logic        trk_en;
    logic [2:0]  trk_leak;
    logic [7:0]  trk_inc;
    logic [3:0]  trk_search;
    logic [11:0] trk_min_sum;
    logic        trk_load;
    logic        cfg_ack;
    logic        evt_frame_extended;
    logic        shot_overrun;
    logic        push_valid;
    logic [63:0] push_data;
    logic        push_sof;
    logic        push_last;
  } path_outputs_t;

  path_outputs_t current;                  // scr_hist_path as built from the file list
  path_outputs_t release30;                // release 3.0's organization

  // DESIGN UNDER TEST
  wire         c_hist_clear_done;
  wire         c_acc_valid;
  wire         c_acc_first;
  wire [5:0]   c_acc_col;
  wire [63:0]  c_acc_hit;
  wire         c_acc_hdr;
  wire [5:0]   c_win_rd_col;
  wire         c_trk_en;
  wire [2:0]   c_trk_leak;
  wire [7:0]   c_trk_inc;
  wire [3:0]   c_trk_search;
  wire [11:0]  c_trk_min_sum;
  wire         c_trk_load;
  wire         c_cfg_ack;
  wire         c_evt_frame_extended;
  wire         c_shot_overrun;
  wire         c_push_valid;
  wire [63:0]  c_push_data;
  wire         c_push_sof;
  wire         c_push_last;

  scr_hist_path #(
    .WINDOW_ROWS (6)
  ) u_current (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .fe_valid           (fe_valid),
    .fe_first           (fe_first),
    .fe_hit             (fe_hit),
    .fe_bin             (fe_bin),
    .hist_accept_en     (hist_accept_en),
    .prof_clear_done    (prof_clear_done),
    .hist_clear_done    (c_hist_clear_done),
    .acc_valid          (c_acc_valid),
    .acc_first          (c_acc_first),
    .acc_col            (c_acc_col),
    .acc_hit            (c_acc_hit),
    .acc_hdr            (c_acc_hdr),
    .win_rd_col         (c_win_rd_col),
    .win_rd_start       (win_rd_start),
    .hdr_we             (hdr_we),
    .hdr_col            (hdr_col),
    .hdr_word           (hdr_word),
    .trk_en             (c_trk_en),
    .trk_leak           (c_trk_leak),
    .trk_inc            (c_trk_inc),
    .trk_search         (c_trk_search),
    .trk_min_sum        (c_trk_min_sum),
    .trk_load           (c_trk_load),
    .cfg_frame_shots    (cfg_frame_shots),
    .cfg_trk_ctrl       (cfg_trk_ctrl),
    .cfg_gen            (cfg_gen),
    .cfg_req            (cfg_req),
    .cfg_ack            (c_cfg_ack),
    .evt_frame_extended (c_evt_frame_extended),
    .shot_overrun       (c_shot_overrun),
    .push_valid         (c_push_valid),
    .push_data          (c_push_data),
    .push_sof           (c_push_sof),
    .push_last          (c_push_last),
    .push_ready         (push_ready)
  );

  assign current = {c_hist_clear_done, c_acc_valid, c_acc_first, c_acc_col, c_acc_hit, c_acc_hdr, c_win_rd_col,
                    c_trk_en, c_trk_leak, c_trk_inc, c_trk_search, c_trk_min_sum, c_trk_load, c_cfg_ack,
                    c_evt_frame_extended, c_shot_overrun, c_push_valid, c_push_data, c_push_sof, c_push_last};

  // RELEASE 3.0 COPY
  wire         r_hist_clear_done;
  wire         r_acc_valid;
  wire         r_acc_first;
  wire [5:0]   r_acc_col;
  wire [63:0]  r_acc_hit;
  wire         r_acc_hdr;
  wire [5:0]   r_win_rd_col;
  wire         r_trk_en;
  wire [2:0]   r_trk_leak;
  wire [7:0]   r_trk_inc;
  wire [3:0]   r_trk_search;
  wire [11:0]  r_trk_min_sum;
  wire         r_trk_load;
  wire         r_cfg_ack;
  wire         r_evt_frame_extended;
  wire         r_shot_overrun;
  wire         r_push_valid;
  wire [63:0]  r_push_data;
  wire         r_push_sof;
  wire         r_push_last;

  scr_hist_path_r30 #(
    .WINDOW_ROWS (6)
  ) u_release30 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .fe_valid           (fe_valid),
    .fe_first           (fe_first),
    .fe_hit             (fe_hit),
    .fe_bin             (fe_bin),
    .hist_accept_en     (hist_accept_en),
    .prof_clear_done    (prof_clear_done),
    .hist_clear_done    (r_hist_clear_done),
    .acc_valid          (r_acc_valid),
    .acc_first          (r_acc_first),
    .acc_col            (r_acc_col),
    .acc_hit            (r_acc_hit),
    .acc_hdr            (r_acc_hdr),
    .win_rd_col         (r_win_rd_col),
    .win_rd_start       (win_rd_start),
    .hdr_we             (hdr_we),
    .hdr_col            (hdr_col),
    .hdr_word           (hdr_word),
    .trk_en             (r_trk_en),
    .trk_leak           (r_trk_leak),
    .trk_inc            (r_trk_inc),
    .trk_search         (r_trk_search),
    .trk_min_sum        (r_trk_min_sum),
    .trk_load           (r_trk_load),
    .cfg_frame_shots    (cfg_frame_shots),
    .cfg_trk_ctrl       (cfg_trk_ctrl),
    .cfg_gen            (cfg_gen),
    .cfg_req            (cfg_req),
    .cfg_ack            (r_cfg_ack),
    .evt_frame_extended (r_evt_frame_extended),
    .shot_overrun       (r_shot_overrun),
    .push_valid         (r_push_valid),
    .push_data          (r_push_data),
    .push_sof           (r_push_sof),
    .push_last          (r_push_last),
    .push_ready         (push_ready)
  );

  assign release30 = {r_hist_clear_done, r_acc_valid, r_acc_first, r_acc_col, r_acc_hit, r_acc_hdr, r_win_rd_col,
                      r_trk_en, r_trk_leak, r_trk_inc, r_trk_search, r_trk_min_sum, r_trk_load, r_cfg_ack,
                      r_evt_frame_extended, r_shot_overrun, r_push_valid, r_push_data, r_push_sof, r_push_last};

  // CLOCK
  always #(period / 2.0) clk = ~clk;

  // COMPARISON
  longint unsigned cycle;
  longint unsigned compared;

  function automatic string differences(path_outputs_t a, path_outputs_t b);
    string text = "";
    if (a.hist_clear_done !== b.hist_clear_done) text = {text, $sformatf(" hist_clear_done %b/%b", a.hist_clear_done, b.hist_clear_done)};
    if (a.acc_valid !== b.acc_valid) text = {text, $sformatf(" acc_valid %b/%b", a.acc_valid, b.acc_valid)};
    if (a.acc_first !== b.acc_first) text = {text, $sformatf(" acc_first %b/%b", a.acc_first, b.acc_first)};
    if (a.acc_col !== b.acc_col) text = {text, $sformatf(" acc_col %h/%h", a.acc_col, b.acc_col)};
    if (a.acc_hit !== b.acc_hit) text = {text, $sformatf(" acc_hit %h/%h", a.acc_hit, b.acc_hit)};
    if (a.acc_hdr !== b.acc_hdr) text = {text, $sformatf(" acc_hdr %b/%b", a.acc_hdr, b.acc_hdr)};
    if (a.win_rd_col !== b.win_rd_col) text = {text, $sformatf(" win_rd_col %h/%h", a.win_rd_col, b.win_rd_col)};
    if (a.trk_en !== b.trk_en) text = {text, $sformatf(" trk_en %b/%b", a.trk_en, b.trk_en)};
    if (a.trk_leak !== b.trk_leak) text = {text, $sformatf(" trk_leak %h/%h", a.trk_leak, b.trk_leak)};
    if (a.trk_inc !== b.trk_inc) text = {text, $sformatf(" trk_inc %h/%h", a.trk_inc, b.trk_inc)};
    if (a.trk_search !== b.trk_search) text = {text, $sformatf(" trk_search %h/%h", a.trk_search, b.trk_search)};
    if (a.trk_min_sum !== b.trk_min_sum) text = {text, $sformatf(" trk_min_sum %h/%h", a.trk_min_sum, b.trk_min_sum)};
    if (a.trk_load !== b.trk_load) text = {text, $sformatf(" trk_load %b/%b", a.trk_load, b.trk_load)};
    if (a.cfg_ack !== b.cfg_ack) text = {text, $sformatf(" cfg_ack %b/%b", a.cfg_ack, b.cfg_ack)};
    if (a.evt_frame_extended !== b.evt_frame_extended) text = {text, $sformatf(" evt_frame_extended %b/%b", a.evt_frame_extended, b.evt_frame_extended)};
    if (a.shot_overrun !== b.shot_overrun) text = {text, $sformatf(" shot_overrun %b/%b", a.shot_overrun, b.shot_overrun)};
    if (a.push_valid !== b.push_valid) text = {text, $sformatf(" push_valid %b/%b", a.push_valid, b.push_valid)};
    if (a.push_data !== b.push_data) text = {text, $sformatf(" push_data %h/%h", a.push_data, b.push_data)};
    if (a.push_sof !== b.push_sof) text = {text, $sformatf(" push_sof %b/%b", a.push_sof, b.push_sof)};
    if (a.push_last !== b.push_last) text = {text, $sformatf(" push_last %b/%b", a.push_last, b.push_last)};
    return text;
  endfunction

  // Data outputs are unknown until their registers first load (acc_hit before the first column, header
  // beats before the first header clear), and only there, so unknowns are judged on the controls every
  // cycle, on acc_hit with acc_valid and on the count beats of the stream. A read of the word that the
  // other port writes at the same edge is X in the macro model, so such data reaching a count beat fails.
  int unsigned beat_in_frame;              // beats popped since the info beat

  function automatic string unknowns(path_outputs_t a);
    string text = "";
    if ($isunknown({a.hist_clear_done, a.acc_valid, a.acc_first, a.acc_col, a.acc_hdr, a.win_rd_col, a.trk_en,
                    a.trk_leak, a.trk_inc, a.trk_search, a.trk_min_sum, a.trk_load, a.cfg_ack,
                    a.evt_frame_extended, a.shot_overrun, a.push_valid}))
      text = {text, " control"};
    if (a.acc_valid === 1'b1 && $isunknown(a.acc_hit))
      text = {text, " acc_hit"};
    if (a.push_valid === 1'b1 && $isunknown({a.push_sof, a.push_last}))
      text = {text, " push_sof/push_last"};
    if (a.push_valid === 1'b1 && a.push_sof === 1'b0 && beat_in_frame >= 16 && $isunknown(a.push_data))
      text = {text, " push_data of a count beat"};
    return text;
  endfunction

  task automatic compare(string when);
    string text;
    compared++;
    text = differences(current, release30);
    if (text != "") begin
      $display("HIST ORG MISMATCH at cycle %0d (%s), %0t, current/3.0:%s", cycle, when, $realtime, text);
      $fatal(1, "HIST ORG FAIL: outputs differ from release 3.0's organization");
    end
    text = unknowns(current);
    if (text != "") begin
      $display("HIST ORG UNKNOWN at cycle %0d (%s), %0t:%s", cycle, when, $realtime, text);
      $fatal(1, "HIST ORG FAIL: unknown outputs");
    end
  endtask

  // COUNTS
  // Counted on release 3.0's copy, which sees the same stimulus and whose names do not change with the
  // organization under test.
  longint unsigned resets;
  longint unsigned configs;
  longint unsigned columns;
  longint unsigned shots;
  longint unsigned overruns;
  longint unsigned extended;
  longint unsigned beats;
  longint unsigned stalled_beats;
  longint unsigned frames;
  longint unsigned count_reads [4];
  longint unsigned readout_reads [4];
  longint unsigned writes [4];
  longint unsigned bypasses [4];
  longint unsigned same_word [4];
  longint unsigned upper_reads [4];
  longint unsigned held_other_half [4];

  // STIMULUS SETTINGS
  // Each episode draws its own traffic, so the run passes through full shots, single-column shots that
  // hit one histogram word in consecutive cycles, overruns, idle stretches, light and heavy back-pressure.
  int unsigned episode_left;
  int          shot_min;
  int          shot_max;
  int          gap_max;
  int          drop_percent;               // columns without fe_valid inside a shot
  int          hit_percent;
  int          bin_values;                 // distinct bins per episode, 0 for any
  logic [5:0]  bin_set [4];
  int          start_mode;                 // 0 random every cycle, 1 held, 2 slow walk
  int          ready_percent;
  int          ready_burst;
  int          header_percent;
  int          config_per_mille;

  // Shot and gap state
  int          columns_left;
  int          gap_left;
  int          accept_off_left;
  int          clear_wait_left;
  int          reset_left;
  int          ready_left;
  logic        ready_state;

  // Resets in mid-run are drawn at these cycles.
  longint unsigned reset_at [$];

  function automatic void new_episode();
    int kind;
    episode_left = $urandom_range(1500, 12000);
    kind = $urandom_range(0, 5);
    case (kind)
      0: begin shot_min = 64; shot_max = 64; gap_max = 8; end
      1: begin shot_min = 1; shot_max = 1; gap_max = 2; end
      2: begin shot_min = 1; shot_max = 4; gap_max = 3; end
      3: begin shot_min = 1; shot_max = 70; gap_max = 4; end
      4: begin shot_min = 60; shot_max = 68; gap_max = 1; end
      default: begin shot_min = 2; shot_max = 8; gap_max = 0; end
    endcase
    drop_percent = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 20) : 0;
    hit_percent = $urandom_range(0, 4) == 0 ? $urandom_range(1, 10) : $urandom_range(30, 100);
    bin_values = $urandom_range(0, 4);
    foreach (bin_set[k])
      bin_set[k] = 6'($urandom);
    start_mode = $urandom_range(0, 2);
    case ($urandom_range(0, 4))
      0: ready_percent = 100;
      1: ready_percent = 90;
      2: ready_percent = 50;
      3: ready_percent = 10;
      default: ready_percent = -1;         // bursts
    endcase
    header_percent = $urandom_range(0, 20);
    config_per_mille = $urandom_range(0, 10);
  endfunction

  function automatic logic [5:0] draw_bin();
    if (bin_values == 0)
      return 6'($urandom);
    return bin_set[$urandom_range(0, bin_values - 1)];
  endfunction

  function automatic logic [15:0] draw_frame_shots();
    case ($urandom_range(0, 9))
      0: return 16'd0;
      1, 2: return 16'd1;
      3: return 16'd2;
      4: return 16'd3;
      5: return 16'd5;
      6: return 16'd24;
      default: return 16'($urandom_range(1, 40));
    endcase
  endfunction

  // DRIVE ONE CYCLE
  // Inputs change at the falling edge, away from every rising edge of the gated clocks.
  task automatic drive();
    logic column;

    // reset in mid-run, released at a falling edge as the reset synchronizer's output would be
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        clear_wait_left = $urandom_range(0, 400);
      end
    end else if (reset_at.size() != 0 && cycle >= reset_at[0]) begin
      void'(reset_at.pop_front());
      rst_n <= 1'b0;
      reset_left = $urandom_range(1, 6);
      resets++;
    end

    if (episode_left == 0)
      new_episode();
    episode_left--;

    // the profile clear after a reset, and rarely in the run
    if (clear_wait_left > 0) begin
      clear_wait_left--;
      prof_clear_done <= 1'b0;
    end else begin
      prof_clear_done <= ($urandom_range(0, 19999) != 0);
    end

    // acceptance off for a while
    if (accept_off_left > 0) begin
      accept_off_left--;
      hist_accept_en <= 1'b0;
    end else if ($urandom_range(0, 2999) == 0) begin
      accept_off_left = $urandom_range(1, 300);
      hist_accept_en <= 1'b0;
    end else begin
      hist_accept_en <= 1'b1;
    end

    // column bus
    column = 1'b0;
    fe_first <= 1'b0;
    if (gap_left > 0) begin
      gap_left--;
    end else if (columns_left > 0) begin
      column = ($urandom_range(0, 99) >= drop_percent);
      if (column)
        columns_left--;
      if (columns_left == 0)
        gap_left = $urandom_range(0, gap_max);
    end else begin
      columns_left = $urandom_range(shot_min, shot_max) - 1;
      column = 1'b1;
      fe_first <= 1'b1;
      if (columns_left == 0)
        gap_left = $urandom_range(0, gap_max);
    end
    fe_valid <= column;
    if (column || $urandom_range(0, 3) == 0) begin
      for (int r = 0; r < 64; r++) begin
        fe_hit[r] <= ($urandom_range(0, 99) < hit_percent);
        fe_bin[6*r +: 6] <= draw_bin();
      end
    end

    // window start
    case (start_mode)
      0: win_rd_start <= 6'($urandom);
      1: ;
      default: if ($urandom_range(0, 15) == 0) win_rd_start <= win_rd_start + 6'($urandom_range(0, 2)) - 6'd1;
    endcase

    // header writes
    hdr_we <= ($urandom_range(0, 99) < header_percent);
    hdr_col <= 6'($urandom);
    hdr_word <= 16'($urandom);

    // Configuration: the hold values change only while the request equals the acknowledge.
    if (cfg_req === current.cfg_ack && $urandom_range(0, 999) < config_per_mille) begin
      cfg_frame_shots <= draw_frame_shots();
      cfg_trk_ctrl <= $urandom;
      cfg_gen <= 8'($urandom);
      cfg_req <= ~cfg_req;
      configs++;
    end

    // push back-pressure
    if (ready_percent >= 0) begin
      push_ready <= ($urandom_range(0, 99) < ready_percent);
    end else begin
      if (ready_left == 0) begin
        ready_state = ~ready_state;
        ready_left = ready_state ? $urandom_range(1, 60) : $urandom_range(1, 200);
      end
      ready_left--;
      push_ready <= ready_state;
    end
  endtask

  // COUNTERS
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      columns += r_acc_valid;
      shots += r_acc_first;
      overruns += r_shot_overrun;
      extended += r_evt_frame_extended;
      if (r_push_valid === 1'b1 && push_ready === 1'b1) begin
        beats++;
        beat_in_frame = r_push_sof ? 0 : beat_in_frame + 1;
        frames += r_push_last;
      end else if (r_push_valid === 1'b1) begin
        stalled_beats++;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_count
    logic last_read_upper = 1'b0;

    always @(posedge clk) begin
      if (rst_n === 1'b1) begin
        if (u_release30.g_rmw[i].u_rmw.a_men) begin
          if (u_release30.g_rmw[i].u_rmw.read_valid)
            count_reads[i]++;
          else
            readout_reads[i]++;
          upper_reads[i] += u_release30.g_rmw[i].u_rmw.a_addr[9];
          last_read_upper = u_release30.g_rmw[i].u_rmw.a_addr[9];
        end else if (u_release30.g_rmw[i].u_rmw.a_addr[9] != last_read_upper) begin
          held_other_half[i]++;
        end
        if (u_release30.g_rmw[i].u_rmw.b_men) begin
          writes[i]++;
          if (u_release30.g_rmw[i].u_rmw.a_men && u_release30.g_rmw[i].u_rmw.a_addr == u_release30.g_rmw[i].u_rmw.b_addr)
            same_word[i]++;
        end
        if (u_release30.g_rmw[i].u_rmw.inc_valid &&
            |{u_release30.g_rmw[i].u_rmw.use_write, u_release30.g_rmw[i].u_rmw.use_done,
              u_release30.g_rmw[i].u_rmw.use_older})
          bypasses[i]++;
      end
    end
  end

  function automatic longint unsigned total(longint unsigned counts [4]);
    return counts[0] + counts[1] + counts[2] + counts[3];
  endfunction

  // RUN
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200000;
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.0;
    void'($urandom(seed));
    $display("HIST ORG seed %0d, %0d cycles at %.3f ns", seed, cycles, period);

    // three or more resets in mid-run, at least one in the first frames' readout
    reset_at.push_back($urandom_range(6000, 12000));
    for (int k = 0; k < cycles / 40000 + 2; k++)
      reset_at.push_back($urandom_range(15000, cycles - 5000));
    reset_at.sort();

    new_episode();
    ready_state = 1'b1;
    ready_left = 10;

    // first reset, from power-up
    #(period / 4.0);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clear_wait_left = 300;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare("outputs after the rising edge");
      drive();
      #(period / 8.0);
      compare("outputs with the new inputs");
    end

    // The run must have reached what it compares.
    $display("HIST ORG COUNTS compared %0d times, resets %0d, configurations %0d", compared, resets, configs);
    $display("HIST ORG COUNTS columns %0d, shots %0d, overruns %0d, extended frames %0d", columns, shots, overruns,
             extended);
    $display("HIST ORG COUNTS frames read out %0d, beats %0d, beats held by push_ready %0d", frames, beats,
             stalled_beats);
    for (int i = 0; i < 4; i++)
      $display("HIST ORG COUNTS memory %0d: count reads %0d, readout reads %0d, writes %0d, bypasses %0d, same-word read and write %0d, upper-half reads %0d, cycles without a read on the other half %0d",
               i, count_reads[i], readout_reads[i], writes[i], bypasses[i], same_word[i], upper_reads[i],
               held_other_half[i]);
    if (resets < 3 || frames < 4 || extended == 0 || overruns == 0 || configs < 4 || stalled_beats < 1000 ||
        total(count_reads) < 10000 || total(readout_reads) < 4096 || total(bypasses) < 1000 ||
        total(same_word) < 100 || total(upper_reads) < 1000 || total(held_other_half) < 1000)
      $fatal(1, "HIST ORG FAIL: the run fell short of the counts that it needs");
    $display("HIST ORG PASS: outputs equal to release 3.0's organization in %0d cycles", cycles);
    $finish;
  end

endmodule
