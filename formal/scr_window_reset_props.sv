// Window file of scr_tracker: a copy with one entry left without reset, fed the same inputs, gives the same outputs.
module scr_window_reset_props (
  input logic        rst_request_n,
  input logic        clock_run,
  input logic        fe_valid,
  input logic        fe_first,
  input logic [63:0] fe_hit,
  input logic        hist_accept_en,
  input logic        hist_clear_done,
  input logic        acc_hdr,
  input logic        trk_en,
  input logic [2:0]  trk_leak,
  input logic [7:0]  trk_inc,
  input logic [3:0]  trk_search,
  input logic [11:0] trk_min_sum,
  input logic        trk_load
);

  (* gclk *) logic global_clock;

  logic clk = 1'b0;
  logic clk_past = 1'b0;
  logic first_step = 1'b1;
  logic rst_n;
  logic rst_n_past;

  // CLOCK AND RESET
  // clk_hist stops in either phase while clock_run is low. The hist reset asserts at any step, so also while
  // the clock is stopped, and holds at the first step. It never releases in the step of a rising edge,
  // since its synchronizer releases it after one.
  always_ff @(posedge global_clock) begin
    if (clock_run) begin
      clk <= !clk;
    end
    clk_past <= clk;
    first_step <= 1'b0;
    rst_n_past <= rst_n;
  end

  assign rst_n = rst_request_n;

  always_comb begin
    if (first_step) begin
      reset_at_start: assume (!rst_n);
    end else if (rst_n && !rst_n_past) begin
      release_off_edge: assume (!(clk && !clk_past));
    end
  end

  // DESIGN
  // The ingress and the tracker as the column path connects them, with scan mode off. Everything else that
  // drives them is free.
  logic        prof_clear_done;
  logic        acc_valid;
  logic        acc_first;
  logic [5:0]  acc_col;
  logic [63:0] acc_hit;
  logic [5:0]  win_rd_start;

  scr_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .fe_valid        (fe_valid),
    .fe_first        (fe_first),
    .fe_hit          (fe_hit),
    .fe_bin          (384'd0),
    .hist_accept_en  (hist_accept_en),
    .hist_clear_done (hist_clear_done),
    .prof_clear_done (prof_clear_done),
    .acc_valid       (acc_valid),
    .acc_first       (acc_first),
    .acc_col         (acc_col),
    .acc_hit         (acc_hit),
    .acc_bin         ()
  );

  scr_tracker #(
    .WINDOW_ROWS (6)
  ) u_tracker (
    .clk_hist_g      (clk),
    .hist_rst_n      (rst_n),
    .scan_mode       (1'b0),
    .acc_valid       (acc_valid),
    .acc_col         (acc_col),
    .acc_hit         (acc_hit),
    .acc_hdr         (acc_hdr),
    .trk_en          (trk_en),
    .trk_leak        (trk_leak),
    .trk_inc         (trk_inc),
    .trk_search      (trk_search),
    .trk_min_sum     (trk_min_sum),
    .trk_load        (trk_load),
    .win_rd_col      (acc_col),
    .win_rd_start    (win_rd_start),
    .hdr_we          (),
    .hdr_col         (),
    .hdr_word        (),
    .prof_clear_done (prof_clear_done)
  );

  // MUTANT COPY
  // It takes every input of the tracker's own window file, so in a design that holds it instead every other
  // register follows the same values for as long as the outputs below agree.
  logic [5:0]  span_start;
  logic [5:0]  old_start;
  logic [3:0]  old_miss;
  logic [5:0]  mutant_rd_start;
  logic [5:0]  mutant_span_start;
  logic [5:0]  mutant_old_start;
  logic [3:0]  mutant_old_miss;
  logic [63:0] span_sel;
  logic [63:0] wr_sel;
  logic [5:0]  new_start;
  logic [3:0]  new_miss;
  logic        clear;

  assign span_start = u_tracker.u_window.span_start;
  assign old_start = u_tracker.u_window.old_start;
  assign old_miss = u_tracker.u_window.old_miss;
  assign span_sel = u_tracker.u_window.span_sel;
  assign wr_sel = u_tracker.u_window.wr_sel;
  assign new_start = u_tracker.u_window.new_start;
  assign new_miss = u_tracker.u_window.new_miss;
  assign clear = u_tracker.u_window.clear;

  scr_trk_window_file_mutant #(
    .WINDOW_ROWS (6)
  ) u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .rd_col     (acc_col),
    .rd_start   (mutant_rd_start),
    .span_sel   (span_sel),
    .span_start (mutant_span_start),
    .wr_sel     (wr_sel),
    .old_start  (mutant_old_start),
    .old_miss   (mutant_old_miss),
    .new_start  (new_start),
    .new_miss   (new_miss),
    .clear      (clear)
  );

  // LEMMAS
  // These invariants make the rule inductive. Every entry but the mutant's start row agrees in both files.
  // That one can differ only from a hist reset to the first entry clock after it, which the clear enables,
  // and until the clear ends no column is taken, so the read and write selects stay at their reset values.
  logic        clear_done;
  logic        entry_differs;

  assign clear_done = u_tracker.clear_done;
  assign entry_differs = u_mutant.g_entry[17].code_q != u_tracker.u_window.g_entry[17].code_q;

  for (genvar c = 0; c < 64; c++) begin : g_lemma
    if (c != 17) begin : g_code
      always_comb begin
        lemma_same_code: assert (u_mutant.g_entry[c].code_q == u_tracker.u_window.g_entry[c].code_q);
      end
    end

    always_comb begin
      lemma_same_miss: assert (u_mutant.g_entry[c].miss_q == u_tracker.u_window.g_entry[c].miss_q);
    end
  end

  always_comb begin
    lemma_differs_in_clear: assert (!entry_differs || !clear_done);
    if (!clear_done) begin
      lemma_clear_takes_nothing: assert (!u_ingress.in_valid && u_ingress.last_col == 6'd0 &&
                                         u_tracker.in_sel == 64'd0 && u_tracker.stage_valid == '0 &&
                                         u_tracker.write_sel == 64'd0);
    end
  end

  // OUTPUTS AGREE AT EVERY STEP
  always_comb begin
    same_rd_start: assert (mutant_rd_start == win_rd_start);
    same_span_start: assert (mutant_span_start == span_start);
    same_old_start: assert (mutant_old_start == old_start);
    same_old_miss: assert (mutant_old_miss == old_miss);
  end

`ifdef WITNESS
  // A trace in which the mutant's entry holds a value from before a hist reset, and column 17 is read after
  // that reset, shows that the proof covers the case in which the missing reset would matter.
  logic stale_seen = 1'b0;

  always_ff @(posedge global_clock) begin
    stale_seen <= stale_seen | (entry_differs && !first_step);
  end

  always_comb begin
    witness_column_17_after_stale_entry: assert (!(stale_seen && clear_done && acc_col == 6'd17));
  end
`endif

endmodule
