// Histogram clear of scr_hist_path: a word that a readout or the hist reset leaves behind is zero at its next count.
module scr_hist_clear_props (
  input logic         rst_request_n,
  input logic         fe_valid,
  input logic         fe_first,
  input logic [63:0]  fe_hit,
  input logic [383:0] fe_bin,
  input logic         hist_accept_en,
  input logic         prof_clear_done,
  input logic [5:0]   win_rd_start,
  input logic         hdr_we,
  input logic [5:0]   hdr_col,
  input logic [15:0]  hdr_word,
  input logic [15:0]  cfg_frame_shots,
  input logic [31:0]  cfg_trk_ctrl,
  input logic [7:0]   cfg_gen,
  input logic         cfg_req,
  input logic         push_ready
);

  (* gclk *) logic global_clock;

  logic        clk = 1'b0;
  logic        first_step = 1'b1;
  logic        rst_n;
  logic        rst_n_past;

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
  logic        cfg_ack;
  logic        evt_frame_extended;
  logic        push_valid;
  logic [63:0] push_data;
  logic        push_sof;
  logic        push_last;

  // CLOCK AND RESET
  // clk_hist has an edge every second step. The synchronized hist reset asserts and releases between
  // edges, at any low phase, and holds at the first step.
  always_ff @(posedge global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
    rst_n_past <= rst_n;
  end

  assign rst_n = rst_request_n;

  always_comb begin
    if (first_step) begin
      reset_at_start: assume (!rst_n);
    end else if (rst_n != rst_n_past) begin
      reset_between_edges: assume (!clk);
    end
  end

  // DESIGN
  // Columns, stops, configurations and the push port are free. The script cuts the window rows, so bins,
  // columns and hits are free too.
  scr_hist_path #(
    .WINDOW_ROWS (6)
  ) u_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .fe_valid           (fe_valid),
    .fe_first           (fe_first),
    .fe_hit             (fe_hit),
    .fe_bin             (fe_bin),
    .hist_accept_en     (hist_accept_en),
    .prof_clear_done    (prof_clear_done),
    .hist_clear_done    (hist_clear_done),
    .acc_valid          (acc_valid),
    .acc_first          (acc_first),
    .acc_col            (acc_col),
    .acc_hit            (acc_hit),
    .acc_hdr            (acc_hdr),
    .win_rd_col         (win_rd_col),
    .win_rd_start       (win_rd_start),
    .hdr_we             (hdr_we),
    .hdr_col            (hdr_col),
    .hdr_word           (hdr_word),
    .trk_en             (trk_en),
    .trk_leak           (trk_leak),
    .trk_inc            (trk_inc),
    .trk_search         (trk_search),
    .trk_min_sum        (trk_min_sum),
    .cfg_frame_shots    (cfg_frame_shots),
    .cfg_trk_ctrl       (cfg_trk_ctrl),
    .cfg_gen            (cfg_gen),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .evt_frame_extended (evt_frame_extended),
    .push_valid         (push_valid),
    .push_data          (push_data),
    .push_sof           (push_sof),
    .push_last          (push_last),
    .push_ready         (push_ready)
  );

  // LEMMAS
  // These invariants make the rule inductive. They follow a column's bank through the pipeline, the readout
  // of a bank from its start to its last zero write, and the clear after the hist reset.
  localparam int Unit = `CHECK_UNIT;
  localparam logic Bank = 1'(Unit / 2);

  logic       busy;
  logic       accumulating_other;
  logic [7:0] bank_stage;                  // stage2, stage3, window, first photon, then the unit's RMW stages
  logic [7:0] stage_allowed;
  logic       pipeline_empty;
  logic [9:0] watched;
  logic [31:0] word;
  logic       fresh;
  logic       read_out;
  logic [1:0] age;

  assign busy = u_path.u_ctrl.bank_busy;
  assign accumulating_other = u_path.u_ctrl.accum_bank != u_path.u_ctrl.ro_bank;
  assign watched = u_path.g_rmw[Unit].u_rmw.u_clear_check.watched;
  assign word = u_path.g_rmw[Unit].u_rmw.u_clear_check.word;
  assign fresh = u_path.g_rmw[Unit].u_rmw.u_clear_check.fresh;
  assign read_out = u_path.g_rmw[Unit].u_rmw.u_clear_check.read_out;
  assign age = u_path.g_rmw[Unit].u_rmw.u_clear_check.age;

  assign bank_stage = {u_path.g_rmw[Unit].u_rmw.write_valid,
                       u_path.g_rmw[Unit].u_rmw.inc_valid,
                       u_path.g_rmw[Unit].u_rmw.dout_valid,
                       u_path.g_rmw[Unit].u_rmw.read_valid,
                       u_path.u_first.fp_valid & (u_path.u_first.fp_bank == Bank),
                       u_path.win_valid & (u_path.win_bank == Bank),
                       u_path.u_shift.stage3_valid & (u_path.u_shift.stage3_bank == Bank),
                       u_path.u_shift.stage2_valid & (u_path.u_shift.stage2_bank == Bank)};

  // After the swap the old bank's columns leave one stage a cycle, so the wait counter bounds how far
  // behind the last one can be.
  for (genvar k = 0; k < 8; k++) begin : g_allowed
    assign stage_allowed[k] = u_path.u_readout.ro_start |
                              (u_path.u_readout.waiting & (u_path.u_readout.wait_count < 5'(k)));
  end

  // The readout read of the watched word at descriptor stages 1 and 2, and whether the data that its zero test
  // takes is the word's.
  logic [2:1] at_stage;
  logic [2:1] read_in_flight;

  for (genvar k = 1; k < 3; k++) begin : g_in_flight
    assign at_stage[k] = u_path.u_readout.desc_valid[k] && u_path.u_readout.desc_count[k] &&
                         u_path.u_readout.desc_addr[k] == watched && u_path.u_ctrl.ro_bank == Bank && busy;
    assign read_in_flight[k] = at_stage[k] &&
                               (k == 1 ? u_path.g_rmw[Unit].u_rmw.u_sram.a_dout == word
                                       : u_path.g_rmw[Unit].u_rmw.rd_data == word);
  end

  assign pipeline_empty = !u_path.u_ingress.in_valid && !u_path.u_shift.stage1_valid &&
                          !u_path.u_shift.stage2_valid && !u_path.u_shift.stage3_valid && !u_path.win_valid &&
                          !u_path.u_first.fp_valid && !u_path.g_rmw[Unit].u_rmw.a_men &&
                          !u_path.g_rmw[Unit].u_rmw.read_valid && !u_path.g_rmw[Unit].u_rmw.dout_valid &&
                          !u_path.g_rmw[Unit].u_rmw.inc_valid && !u_path.g_rmw[Unit].u_rmw.write_valid;

  // Readout addresses rise with the beat, one beat a descriptor.
  for (genvar k = 0; k < 3; k++) begin : g_descriptor
    always_comb begin
      if (u_path.u_readout.desc_valid[k] && u_path.u_readout.desc_count[k] && u_path.u_readout.running) begin
        lemma_behind_beat: assert ({1'b0, u_path.u_readout.desc_addr[k]} + 11'd17 < u_path.u_readout.beat);
      end
    end
    for (genvar j = 0; j < k; j++) begin : g_younger
      always_comb begin
        if (u_path.u_readout.desc_valid[k] && u_path.u_readout.desc_count[k] && u_path.u_readout.desc_valid[j] &&
            u_path.u_readout.desc_count[j]) begin
          lemma_order: assert (u_path.u_readout.desc_addr[j] > u_path.u_readout.desc_addr[k]);
        end
      end
    end
  end

`ifdef SHORT_CLEAR
  // Only the first reset is taken, since a later one would need the full clear again.
  logic released = 1'b0;

  always_ff @(posedge global_clock) begin
    released <= released | rst_n;
  end

  always_comb begin
    if (first_step) begin
      word_cleared_at_start: assume (word == 32'd0);
    end
    if (released) begin
      single_reset: assume (rst_n);
    end
  end
`endif

  // SKIPPED ZERO WRITES
  // The zero test of the watched word at descriptor stage 2 may skip its write only where the word holds zero.
  always_comb begin
    if (u_path.u_readout.clear_done && u_path.u_readout.desc_valid[2] && u_path.u_readout.desc_count[2] &&
        u_path.u_ctrl.ro_bank == Bank && u_path.u_readout.desc_addr[2] == watched &&
        !u_path.u_readout.word_nonzero[Unit]) begin
      skipped_zero_write_finds_zero: assert (word == 32'd0);
    end
  end

  always_comb begin
    // readout sequence
    lemma_start_busy: assert (!u_path.u_readout.ro_start || (busy && !u_path.u_readout.waiting &&
                              !u_path.u_readout.running && u_path.u_readout.desc_valid == 3'd0));
    lemma_waiting_busy: assert (!u_path.u_readout.waiting || (busy && !u_path.u_readout.running &&
                                u_path.u_readout.desc_valid == 3'd0));
    lemma_running_busy: assert (!u_path.u_readout.running || busy);
    lemma_descriptors_busy: assert (u_path.u_readout.desc_valid == 3'd0 || busy);
    lemma_busy_banks_differ: assert (!busy || accumulating_other);
    lemma_last_descriptor_0: assert (!(u_path.u_readout.desc_valid[0] && u_path.u_readout.desc_last[0]) ||
                                     !u_path.u_readout.running);
    lemma_last_descriptor_1: assert (!(u_path.u_readout.desc_valid[1] && u_path.u_readout.desc_last[1]) ||
                                     (!u_path.u_readout.running && !u_path.u_readout.desc_valid[0]));
    lemma_last_descriptor_2: assert (!(u_path.u_readout.desc_valid[2] && u_path.u_readout.desc_last[2]) ||
                                     (!u_path.u_readout.running && u_path.u_readout.desc_valid[1:0] == 2'd0));

    // no column of the bank in readout behind the swap's drain
    if (busy && u_path.u_ctrl.ro_bank == Bank) begin
      lemma_no_new_column: assert (!(u_path.acc_valid && u_path.acc_bank == Bank) &&
                                   !(u_path.u_shift.stage1_valid && u_path.u_shift.stage1_bank == Bank));
      lemma_old_columns_drained: assert ((bank_stage & ~stage_allowed) == 8'd0);
    end

    // the unit's port A read of the readout and its zero write
    if (u_path.g_rmw[Unit].u_rmw.a_men && !u_path.g_rmw[Unit].u_rmw.read_valid) begin
      lemma_readout_read: assert (u_path.u_readout.desc_valid[0] && u_path.u_readout.desc_count[0] &&
                                  u_path.u_readout.desc_addr[0] == u_path.g_rmw[Unit].u_rmw.a_addr &&
                                  u_path.u_ctrl.ro_bank == Bank && busy);
      if (u_path.g_rmw[Unit].u_rmw.b_men && !u_path.g_rmw[Unit].u_rmw.write_valid &&
          u_path.u_readout.clear_done) begin
        lemma_zero_write_behind_read: assert (u_path.g_rmw[Unit].u_rmw.b_addr < u_path.g_rmw[Unit].u_rmw.a_addr);
      end
    end

    lemma_waiting_beat: assert (!u_path.u_readout.waiting || u_path.u_readout.beat == 11'd0);
    lemma_running_beat: assert (!u_path.u_readout.running || u_path.u_readout.beat <= 11'd1040);
    lemma_idle_write_word: assert (u_path.g_rmw[Unit].u_rmw.write_valid || u_path.g_rmw[Unit].u_rmw.write_word == 32'd0);
    lemma_count_write: assert (!u_path.g_rmw[Unit].u_rmw.write_valid || u_path.g_rmw[Unit].u_rmw.b_men);
    lemma_zero_write_alone: assert (!(u_path.g_rmw[Unit].u_rmw.b_men && !u_path.g_rmw[Unit].u_rmw.write_valid) ||
                                    !u_path.g_rmw[Unit].u_rmw.read_valid);

    // the clear after the hist reset
    if (!u_path.u_readout.clear_done) begin
      lemma_clear_quiet: assert (pipeline_empty && !busy && !u_path.u_readout.ro_start && fresh && !read_out);
      lemma_clear_write: assert (u_path.u_readout.clear_addr == 10'd0 ||
                                 (u_path.g_rmw[Unit].u_rmw.b_men &&
                                  u_path.g_rmw[Unit].u_rmw.b_addr == u_path.u_readout.clear_addr - 10'd1));
      lemma_clear_behind: assert (watched >= u_path.u_readout.clear_addr || word == 32'd0 ||
                                  (u_path.g_rmw[Unit].u_rmw.b_men && u_path.g_rmw[Unit].u_rmw.b_addr == watched));
    end

    // edges since the readout read of the watched word
    if (at_stage[1]) begin
      lemma_age_stage_1: assert (read_out && age == 2'd0 && fresh && read_in_flight[1]);
    end
    if (at_stage[2]) begin
      lemma_age_stage_2: assert (read_out && age == 2'd1 && fresh && read_in_flight[2]);
    end
    if (u_path.u_readout.clear_done && read_out && u_path.g_rmw[Unit].u_rmw.b_men &&
        !u_path.g_rmw[Unit].u_rmw.write_valid && u_path.g_rmw[Unit].u_rmw.b_addr == watched) begin
      lemma_age_zero_write: assert (age == 2'd2);
    end

    // the watched word while fresh
    if (fresh) begin
      lemma_fresh_no_count: assert (!(u_path.g_rmw[Unit].u_rmw.dout_valid &&
                                      u_path.g_rmw[Unit].u_rmw.dout_addr == watched) &&
                                    !(u_path.g_rmw[Unit].u_rmw.inc_valid &&
                                      u_path.g_rmw[Unit].u_rmw.inc_addr == watched) &&
                                    !(u_path.g_rmw[Unit].u_rmw.write_valid &&
                                      u_path.g_rmw[Unit].u_rmw.b_addr == watched));
      if (u_path.u_readout.clear_done) begin
        lemma_fresh_zero: assert (word == 32'd0 || read_in_flight[1] || read_in_flight[2] ||
                                  (u_path.g_rmw[Unit].u_rmw.b_men && !u_path.g_rmw[Unit].u_rmw.write_valid &&
                                   u_path.g_rmw[Unit].u_rmw.b_addr == watched));
      end
    end
  end

endmodule

// Watches one word of one RMW unit's logical memory. The word is fresh from the hist reset and from every
// readout read of it until the next count reads it, and that count must find it zero. A skipped clear that left
// a count behind, a clear lost behind a closed gate or a reset clear that missed the word all fail here.
module scr_hist_clear_check #(
  parameter int BANK  = 0,
  parameter int MACRO = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        a_men,
  input logic        read_valid,
  input logic [9:0]  a_addr,
  input logic        b_men,
  input logic [9:0]  b_addr,
  input logic [8:0]  lo_watched,
  input logic [31:0] lo_word,
  input logic [8:0]  hi_watched,
  input logic [31:0] hi_word
);

  (* gclk *) logic global_clock;

  // WATCHED WORD
  // Each macro of the pair watches its own free address. A free bit that keeps its start value picks the
  // macro, so the logical address covers both halves.
  logic        watched_high;
  logic [9:0]  watched;
  logic [31:0] word;

  always_ff @(posedge global_clock) begin
    watched_high <= watched_high;
  end

  assign watched = {watched_high, watched_high ? hi_watched : lo_watched};
  assign word = watched_high ? hi_word : lo_word;


  logic fresh;
  logic count_read;

  assign count_read = a_men & read_valid & (a_addr == watched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (a_men && a_addr == watched) begin
      fresh <= !read_valid;
    end
  end

  // Edges since the last readout read of the watched word, up to 3. Its zero write lands at the third.
  logic       read_out;
  logic [1:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out <= 1'b0;
      age <= 2'd3;
    end else if (a_men && !read_valid && a_addr == watched) begin
      read_out <= 1'b1;
      age <= 2'd0;
    end else if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  if (2 * BANK + MACRO == `CHECK_UNIT) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && fresh && count_read) begin
        first_count_reads_zero: assert (word == 32'd0);
        first_count_meets_no_write: assert (!(b_men && b_addr == watched));
      end
      if (rst_n && fresh && read_out && age == 2'd3) begin
        zero_three_edges_after_read: assert (word == 32'd0);
      end
`ifdef WITNESS_READ_OUT
      // The search must reach a readout read of a counted word, so the rules above are not met vacuously.
      if (rst_n) begin
        witness_counted_word_read_out: assert (!(a_men && !read_valid && a_addr == watched && word != 32'd0));
      end
`endif
`ifdef WITNESS_UPPER
      // A readout reaches the upper macro only after 529 beats, too deep for the search, so the upper
      // macro's witness is the first count of its watched word.
      if (rst_n) begin
        witness_upper_half_counted: assert (!(watched_high && fresh && count_read));
      end
`endif
    end
  end

endmodule

bind scr_hist_rmw scr_hist_clear_check #(
  .BANK  (BANK),
  .MACRO (MACRO)
) u_clear_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .a_men      (a_men),
  .read_valid (read_valid),
  .a_addr     (a_addr),
  .b_men      (b_men),
  .b_addr     (b_addr),
  .lo_watched (u_sram.u_lo.u_macro.watched),
  .lo_word    (u_sram.u_lo.u_macro.word),
  .hi_watched (u_sram.u_hi.u_macro.watched),
  .hi_word    (u_sram.u_hi.u_macro.word)
);
