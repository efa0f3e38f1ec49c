// Shot-overrun crossing into clk_ahb: every overrun event finds the crossing idle.
//
// The ingress raises shot_overrun at most once in 64 accepted columns, whatever its inputs, and the crossing's
// round trip (the toggle into clk_ahb and back) takes a few clk_ahb periods. So an overrun event never finds
// the crossing busy, and the condition 'src_event & ~src_busy', under which the toggle flips, always equals
// src_event. Clocks are free and stop at any step; the one bound between them is that clk_hist rises at most
// HIST_EDGES_PER_AHB times between two rising edges of clk_ahb (2.5 at 125/50 MHz, 2.67 at 133/50 MHz).
module scr_overrun_sync_props #(
  parameter int HIST_EDGES_PER_AHB = 4,
  parameter int RELEASE_EDGES = 3
) (
  input logic         hist_run,               // clk_hist toggles at this step
  input logic         ahb_run,                // clk_ahb toggles at this step
  input logic         gate_open,              // root gate enable, taken while clk_hist is low
  input logic         hist_reset_request_n,   // ahead of both synchronizers
  input logic         hist_rst_n,             // released in clk_hist
  input logic         hist_rst_ahb_n,         // released in clk_ahb
  input logic         fe_valid,
  input logic         fe_first,
  input logic [63:0]  fe_hit,
  input logic [383:0] fe_bin,
  input logic         hist_accept_en,
  input logic         hist_clear_done,
  input logic         prof_clear_done
);

  (* gclk *) logic global_clock;

  // CLOCKS
  logic clk_hist = 1'b0;
  logic clk_ahb = 1'b0;
  logic clk_hist_past = 1'b0;
  logic clk_ahb_past = 1'b0;
  logic gate_latched = 1'b0;
  logic clk_hist_g;
  logic hist_edge;
  logic ahb_edge;

  always_ff @(posedge global_clock) begin
    if (hist_run) begin
      clk_hist <= !clk_hist;
    end
    if (ahb_run) begin
      clk_ahb <= !clk_ahb;
    end
    clk_hist_past <= clk_hist;
    clk_ahb_past <= clk_ahb;
    if (!clk_hist) begin
      gate_latched <= gate_open;
    end
  end

  assign clk_hist_g = clk_hist & gate_latched;
  assign hist_edge = clk_hist & ~clk_hist_past;
  assign ahb_edge = clk_ahb & ~clk_ahb_past;

  // Ungated clk_hist edges since the last clk_ahb edge, an edge in the same step counted after it. The count
  // stops at 7, so a bound of 7 would bind nothing: HIST_EDGES_PER_AHB stays at 6 or below.
  logic [2:0] hist_edges_since_ahb = 3'd0;

  always_ff @(posedge global_clock) begin
    if (ahb_edge) begin
      hist_edges_since_ahb <= {2'd0, hist_edge};
    end else if (hist_edge && hist_edges_since_ahb != 3'd7) begin
      hist_edges_since_ahb <= hist_edges_since_ahb + 3'd1;
    end
  end

  // RESETS
  // The request asserts both resets at once, and neither asserts at any other time. Each is released while
  // the request is released, never in the step of its own clock's rising edge, since its synchronizer
  // releases it after one. The hist reset may be released at any such step; the clk_ahb copy at the latest
  // after the RELEASE_EDGES-th clk_ahb edge after the request's release (the synchronizer's two stages and
  // one edge of resolution).
  logic       first_step = 1'b1;
  logic       request_past = 1'b0;
  logic       hist_rst_n_past = 1'b0;
  logic       hist_rst_ahb_n_past = 1'b0;
  logic [1:0] ahb_edges_since_release = 2'd0;

  always_ff @(posedge global_clock) begin
    first_step <= 1'b0;
    request_past <= hist_reset_request_n;
    hist_rst_n_past <= hist_rst_n;
    hist_rst_ahb_n_past <= hist_rst_ahb_n;
    if (!hist_reset_request_n) begin
      ahb_edges_since_release <= 2'd0;
    end else if (ahb_edge && ahb_edges_since_release != 2'd3) begin
      ahb_edges_since_release <= ahb_edges_since_release + 2'd1;
    end
  end

  if (HIST_EDGES_PER_AHB > 6) begin : g_ratio_unbounded
    $error("HIST_EDGES_PER_AHB above 6 binds nothing");
  end

  always_comb begin
    clock_ratio: assume (hist_edges_since_ahb <= 3'(HIST_EDGES_PER_AHB));
    if (first_step) begin
      reset_at_start: assume (!hist_reset_request_n);
    end
    if (!hist_reset_request_n) begin
      reset_with_request: assume (!hist_rst_n && !hist_rst_ahb_n);
    end
    if (!first_step) begin
      if (!hist_rst_n && hist_rst_n_past || !hist_rst_ahb_n && hist_rst_ahb_n_past) begin
        assert_only_by_request: assume (!hist_reset_request_n);
      end
      if (hist_rst_n && !hist_rst_n_past) begin
        hist_release_off_edge: assume (request_past && !hist_edge);
      end
      if (hist_rst_ahb_n && !hist_rst_ahb_n_past) begin
        ahb_release_off_edge: assume (request_past && !ahb_edge);
      end
      if (hist_reset_request_n && !ahb_edge && ahb_edges_since_release >= 2'(RELEASE_EDGES)) begin
        ahb_release_bound: assume (hist_rst_ahb_n);
      end
    end
  end

  // DESIGN
  // The ingress and the overrun crossing as the top connects them, with scan mode off. Everything that
  // drives the ingress is free.
  logic         acc_valid;
  logic         acc_first;
  logic [5:0]   acc_col;
  logic [63:0]  acc_hit;
  logic [383:0] acc_bin;
  logic         shot_overrun;
  logic         shot_overrun_ahb;

  scr_ingress u_ingress (
    .clk             (clk_hist_g),
    .rst_n           (hist_rst_n),
    .scan_mode       (1'b0),
    .fe_valid        (fe_valid),
    .fe_first        (fe_first),
    .fe_hit          (fe_hit),
    .fe_bin          (fe_bin),
    .hist_accept_en  (hist_accept_en),
    .hist_clear_done (hist_clear_done),
    .prof_clear_done (prof_clear_done),
    .acc_valid       (acc_valid),
    .acc_first       (acc_first),
    .acc_col         (acc_col),
    .acc_hit         (acc_hit),
    .acc_bin         (acc_bin),
    .shot_overrun    (shot_overrun)
  );

  scr_pulse_sync u_shot_overrun_sync (
    .src_clk   (clk_hist_g),
    .src_rst_n (hist_rst_n),
    .src_pulse (shot_overrun),
    .dst_clk   (clk_ahb),
    .dst_rst_n (hist_rst_ahb_n),
    .dst_pulse (shot_overrun_ahb)
  );

  // PROPERTIES
  always_comb begin
`ifndef WITNESS
    // The toggle's flip condition equals the event at every step, so it equals it at every edge.
    same_flip_condition: assert (!(u_shot_overrun_sync.src_event && u_shot_overrun_sync.src_busy));
`else
    // An overrun event after an earlier one has come back through the crossing, so the proof's
    // assumptions leave room for two events and the round trip between them.
    witness_second_overrun: assert (!(shot_overrun && hist_rst_n && u_shot_overrun_sync.src_toggle
                                      && u_shot_overrun_sync.src_seen));
`endif
  end

endmodule
