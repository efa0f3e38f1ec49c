// Line tracker: leaky row profiles, centroid fit and the start row of each column's next window.
module scr_tracker #(
  parameter int WINDOW_ROWS = 6
) (
  input  logic        clk_hist_g,
  input  logic        hist_rst_n,
  input  logic        scan_mode,

  // accepted column, cycle t
  input  logic        acc_valid,
  input  logic [5:0]  acc_col,
  input  logic [63:0] acc_hit,
  input  logic        acc_hdr,

  // active configuration, cycle t
  input  logic        trk_en,
  input  logic [2:0]  trk_leak,
  input  logic [7:0]  trk_inc,
  input  logic [3:0]  trk_search,
  input  logic [11:0] trk_min_sum,
  input  logic        trk_load,         // the fields above change in this cycle

  // window read port
  input  logic [5:0]  win_rd_col,
  output logic [5:0]  win_rd_start,

  // header write, cycle t + 16
  output logic        hdr_we,
  output logic [5:0]  hdr_col,
  output logic [15:0] hdr_word,

  output logic        prof_clear_done
);

  localparam int HALF = WINDOW_ROWS / 2;
  localparam logic [5:0] START_MAX = 6'(64 - WINDOW_ROWS);
  localparam int LAST_STAGE = 24;

  // An update is at stage k in cycle t + k. Its start row is written at the edge that ends stage 23,
  // and stages 2 to 24 hold every update that a column accepted now must not repeat.
  logic [LAST_STAGE:2]       stage_valid;
  logic [LAST_STAGE:2][5:0]  stage_col;
  logic [15:2]               stage_hdr;
  logic [15:2][3:0]          stage_group;
  logic [3:2][15:0]          stage_hits;
  logic [2:0]                stage_leak;     // stage 2
  logic [3:0][2:0]           lane_leak;      // stage 3, one copy a lane
  logic [3:2][7:0]           stage_inc;
  logic [7:2][11:0]          stage_min_sum;
  logic [23:2][3:0]          stage_search;
  logic [23:8]               stage_nofit;
  logic [23:16][9:0]         stage_pos;

  // INPUT REGISTER (stage 1)
  logic        in_valid;
  logic [3:0][5:0]  in_col;            // copies 0 to 2 for the repeat check, 3 for addresses
  logic [63:0] in_sel;
  logic [63:0] in_hit;
  logic        in_hdr;
  logic        in_en;
  logic [2:0]  in_leak;
  logic [7:0]  in_inc;
  logic [3:0]  in_search;
  logic [11:0] in_min_sum;

  always_ff @(posedge clk_hist_g or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      in_valid <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        in_col[k] <= 6'd0;
      end
      in_sel <= 64'd0;
      in_hit <= 64'd0;
      in_hdr <= 1'b0;
    end else begin
      in_valid <= acc_valid;
      for (int k = 0; k < 4; k++) begin
        in_col[k] <= acc_col;
      end
      in_sel <= acc_valid ? (64'd1 << acc_col) : 64'd0;
      in_hit <= acc_hit;
      in_hdr <= acc_hdr;
    end
  end

  // CONFIGURATION COPIES
  // The tracker fields change only with trk_load or a reset, and every copy holds the new value 23 edges
  // later. The copies are therefore clocked only for 24 cycles after a change, since loading an equal
  // value is the same as holding it.
  logic       config_clk;
  logic [4:0] settle_count;

  always_ff @(posedge clk_hist_g or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      settle_count <= 5'd0;
    end else if (trk_load) begin
      settle_count <= 5'd0;
    end else if (settle_count != 5'(LAST_STAGE)) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  scr_icg u_config_icg (
    .clk         (clk_hist_g),
    .enable      (trk_load | (settle_count != 5'(LAST_STAGE)) | ~hist_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      in_en <= 1'b0;
      in_leak <= 3'd0;
      in_inc <= 8'd0;
      in_search <= 4'd0;
      in_min_sum <= 12'd0;
      stage_leak <= 3'd0;
      for (int n = 0; n < 4; n++) begin
        lane_leak[n] <= 3'd0;
      end
      for (int k = 2; k <= 3; k++) begin
        stage_inc[k] <= 8'd0;
      end
      for (int k = 2; k <= 7; k++) begin
        stage_min_sum[k] <= 12'd0;
      end
      for (int k = 2; k <= 23; k++) begin
        stage_search[k] <= 4'd0;
      end
    end else begin
      in_en <= trk_en;
      in_leak <= trk_leak;
      in_inc <= trk_inc;
      in_search <= trk_search;
      in_min_sum <= trk_min_sum;
      stage_leak <= in_leak;
      for (int n = 0; n < 4; n++) begin
        lane_leak[n] <= stage_leak;
      end
      stage_inc[2] <= in_inc;
      stage_inc[3] <= stage_inc[2];
      stage_min_sum[2] <= in_min_sum;
      for (int k = 3; k <= 7; k++) begin
        stage_min_sum[k] <= stage_min_sum[k - 1];
      end
      stage_search[2] <= in_search;
      for (int k = 3; k <= 23; k++) begin
        stage_search[k] <= stage_search[k - 1];
      end
    end
  end

  // REPEAT CHECK
  logic busy;
  logic clear_done;
  logic start;

  always_comb begin
    busy = 1'b0;
    for (int k = 2; k <= LAST_STAGE; k++) begin
      busy = busy | (stage_valid[k] & (stage_col[k] == in_col[(k - 2) / 8]));
    end
  end

  assign start = in_valid & in_en & clear_done & ~busy;

  // WINDOW REGISTER FILE
  logic [5:0]  span_start;
  logic [63:0] write_sel;
  logic [5:0]  old_start;
  logic [3:0]  old_miss;
  logic [5:0]  new_start;
  logic [3:0]  new_miss;

  scr_trk_window_file #(
    .WINDOW_ROWS (WINDOW_ROWS)
  ) u_window (
    .clk        (clk_hist_g),
    .rst_n      (hist_rst_n),
    .scan_mode  (scan_mode),
    .rd_col     (win_rd_col),
    .rd_start   (win_rd_start),
    .span_sel   (in_sel),
    .span_start (span_start),
    .wr_sel     (write_sel),
    .old_start  (old_start),
    .old_miss   (old_miss),
    .new_start  (new_start),
    .new_miss   (new_miss),
    .clear      (~clear_done)
  );

  // SPAN (stage 1)
  logic [6:0]  span_centre;
  logic [4:0]  span_quarter;
  logic [3:0]  span_group;
  logic [1:0]  read_word [4];
  logic [3:0]  read_hits [4];
  logic [7:0]  read_addr [4];

  assign span_centre = 7'(span_start) + 7'(HALF);
  assign span_quarter = (span_centre > 7'd6) ? 5'((span_centre - 7'd6) >> 2) : 5'd0;
  assign span_group = (span_quarter > 5'd12) ? 4'd12 : span_quarter[3:0];

  // Lane k holds row groups k, k + 4, k + 8 and k + 12 at word offsets 0 to 3 of a column, and the
  // span's group in lane k is the first of these at or above the span's first group.
  for (genvar k = 0; k < 4; k++) begin : g_read
    assign read_word[k] = 2'((span_group + 4'(3 - k)) >> 2);
    assign read_addr[k] = {in_col[3], read_word[k]};
    assign read_hits[k] = in_hit[{read_word[k], 2'(k), 2'b00} +: 4];
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk_hist_g or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      for (int k = 2; k <= LAST_STAGE; k++) begin
        stage_valid[k] <= 1'b0;
        stage_col[k] <= 6'd0;
      end
      for (int k = 2; k <= 15; k++) begin
        stage_hdr[k] <= 1'b0;
        stage_group[k] <= 4'd0;
      end
      for (int k = 2; k <= 3; k++) begin
        stage_hits[k] <= 16'd0;
      end
    end else begin
      stage_valid[2] <= start;
      stage_col[2] <= in_col[3];
      stage_hdr[2] <= in_hdr;
      stage_group[2] <= span_group;
      stage_hits[2] <= {read_hits[3], read_hits[2], read_hits[1], read_hits[0]};
      for (int k = 3; k <= LAST_STAGE; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
        stage_col[k] <= stage_col[k - 1];
      end
      for (int k = 3; k <= 15; k++) begin
        stage_hdr[k] <= stage_hdr[k - 1];
        stage_group[k] <= stage_group[k - 1];
      end
      stage_hits[3] <= stage_hits[2];
    end
  end

  // PROFILE LANES (stages 2 to 5)
  logic [7:0]  clear_addr;
  logic [31:0] lane_counts [4];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [1:0] update_word;

    assign update_word = 2'((stage_group[3] + 4'(3 - k)) >> 2);

    scr_trk_prof_lane u_lane (
      .clk         (clk_hist_g),
      .rst_n       (hist_rst_n),
      .scan_mode   (scan_mode),
      .read_en     (start),
      .read_addr   (read_addr[k]),
      .update_en   (stage_valid[3]),
      .update_addr ({stage_col[3], update_word}),
      .update_hits (stage_hits[3][4*k +: 4]),
      .update_leak (lane_leak[k]),
      .update_inc  (stage_inc[3]),
      .clear       (~clear_done),
      .clear_addr  (clear_addr),
      .counts      (lane_counts[k])
    );
  end

  // PROFILE CLEAR
  logic clear_clk;

  scr_icg u_clear_icg (
    .clk         (clk_hist_g),
    .enable      (~clear_done | ~hist_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      clear_addr <= 8'd0;
      clear_done <= 1'b0;
    end else begin
      clear_addr <= clear_addr + 8'd1;
      clear_done <= (clear_addr == 8'hFF);
    end
  end

  assign prof_clear_done = clear_done;

  // FIT (stages 5 to 15)
  logic [11:0] fit_sum;
  logic [14:0] fit_moment;
  logic [11:0] min_sum;
  logic [7:0]  quotient;
  logic [9:0]  position;
  logic [9:0]  fit_pos;

  scr_trk_adder_tree u_tree (
    .clk         (clk_hist_g),
    .rst_n       (hist_rst_n),
    .lane_counts (lane_counts),
    .first_lane  (stage_group[5][1:0]),
    .sum         (fit_sum),
    .moment      (fit_moment)
  );

  scr_trk_divider u_divider (
    .clk      (clk_hist_g),
    .rst_n    (hist_rst_n),
    .moment   (fit_moment),
    .sum      (fit_sum),
    .quotient (quotient)
  );

  assign min_sum = (stage_min_sum[7] == 12'd0) ? 12'd1 : stage_min_sum[7];
  assign position = {stage_group[15], 6'd0} + 10'(quotient);
  assign fit_pos = stage_nofit[15] ? 10'd0 : position;

  always_ff @(posedge clk_hist_g or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      for (int k = 8; k <= 23; k++) begin
        stage_nofit[k] <= 1'b0;
      end
      for (int k = 16; k <= 23; k++) begin
        stage_pos[k] <= 10'd0;
      end
    end else begin
      stage_nofit[8] <= fit_sum < min_sum;
      for (int k = 9; k <= 23; k++) begin
        stage_nofit[k] <= stage_nofit[k - 1];
      end
      stage_pos[16] <= fit_pos;
      for (int k = 17; k <= 23; k++) begin
        stage_pos[k] <= stage_pos[k - 1];
      end
    end
  end

  // START ROW AND MISS COUNT (stage 23)
  logic [5:0]  round_row;
  logic [5:0]  fit_row;
  logic [5:0]  fit_start;
  logic [5:0]  step_start;
  logic [3:0]  miss_next;
  logic        search_move;

  always_ff @(posedge clk_hist_g or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      write_sel <= 64'd0;
    end else begin
      write_sel <= stage_valid[22] ? (64'd1 << stage_col[22]) : 64'd0;
    end
  end

  assign round_row = 6'((stage_pos[23] + 10'd8) >> 4);
  assign fit_row = round_row - 6'(HALF);
  assign fit_start = (round_row < 6'(HALF)) ? 6'd0 : ((fit_row > START_MAX) ? START_MAX : fit_row);
  assign step_start = (old_start <= START_MAX - 6'd8) ? old_start + 6'd8 : 6'd0;

  // The miss count saturates at 15. Since TRK_SEARCH is at most 15, this gives the same moves as an
  // unbounded count, also after TRK_SEARCH changes from 0.
  assign miss_next = (old_miss == 4'd15) ? 4'd15 : old_miss + 4'd1;
  assign search_move = stage_nofit[23] & (stage_search[23] != 4'd0) & (miss_next >= stage_search[23]);

  always_comb begin
    if (!stage_nofit[23]) begin
      new_start = fit_start;
      new_miss = 4'd0;
    end else if (search_move) begin
      new_start = step_start;
      new_miss = 4'd0;
    end else begin
      new_start = old_start;
      new_miss = miss_next;
    end
  end

  // HEADER WRITE (stage 16)
  // The position word is final once the quotient is known, so it retires here, eight cycles ahead of
  // the start row, to let the readout send the last shot's positions sooner.
  always_ff @(posedge clk_hist_g or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      hdr_we <= 1'b0;
      hdr_word <= 16'd0;
    end else begin
      hdr_we <= stage_valid[15] & stage_hdr[15];
      hdr_word <= {1'b1, stage_nofit[15], 4'd0, fit_pos};
    end
  end

  assign hdr_col = stage_col[16];

endmodule
