// Hist-domain column and histogram path, from the column bus to the readout push port.
module scr_hist_path #(
  parameter int WINDOW_ROWS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         fe_valid,
  input  logic         fe_first,
  input  logic [63:0]  fe_hit,
  input  logic [383:0] fe_bin,
  input  logic         hist_accept_en,
  input  logic         prof_clear_done,
  output logic         hist_clear_done,
  output logic         acc_valid,
  output logic         acc_first,
  output logic [5:0]   acc_col,
  output logic [63:0]  acc_hit,
  output logic         acc_hdr,
  output logic [5:0]   win_rd_col,
  input  logic [5:0]   win_rd_start,
  input  logic         hdr_we,
  input  logic [5:0]   hdr_col,
  input  logic [15:0]  hdr_word,
  output logic         trk_en,
  output logic [2:0]   trk_leak,
  output logic [7:0]   trk_inc,
  output logic [3:0]   trk_search,
  output logic [11:0]  trk_min_sum,
  output logic         trk_load,
  input  logic [15:0]  cfg_frame_shots,
  input  logic [31:0]  cfg_trk_ctrl,
  input  logic [7:0]   cfg_gen,
  input  logic         cfg_req,
  output logic         cfg_ack,
  output logic         evt_frame_extended,
  output logic         shot_overrun,
  output logic         push_valid,
  output logic [63:0]  push_data,
  output logic         push_sof,
  output logic         push_last,
  input  logic         push_ready
);

  logic [383:0] acc_bin;
  logic         acc_bank;
  logic         hdr_clear;

  logic                     win_valid;
  logic                     win_bank;
  logic [5:0]               win_col;
  logic [WINDOW_ROWS-1:0]   win_hit;
  logic [6*WINDOW_ROWS-1:0] win_bin;

  logic       fp_valid;
  logic       fp_bank;
  logic [5:0] fp_col;
  logic [5:0] fp_bin;

  logic        ro_start;
  logic        ro_bank;
  logic [63:0] ro_info;
  logic        ro_done;
  logic        hdr_done;
  logic [3:0]  hdr_rd_beat;
  logic [63:0] hdr_rd_data;

  logic [3:0]       ext_rd_en;
  logic [9:0]       ext_rd_addr;
  logic [3:0]       ext_wr_en;
  logic [9:0]       ext_wr_addr;
  logic [3:0][31:0] macro_rd_data;

  // INGRESS
  scr_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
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

  assign win_rd_col = acc_col;

  // FRAME CONTROL
  scr_hist_ctrl #(
    .WINDOW_ROWS (WINDOW_ROWS)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .acc_valid          (acc_valid),
    .acc_first          (acc_first),
    .acc_bank           (acc_bank),
    .acc_hdr            (acc_hdr),
    .hdr_clear          (hdr_clear),
    .cfg_frame_shots    (cfg_frame_shots),
    .cfg_trk_ctrl       (cfg_trk_ctrl),
    .cfg_gen            (cfg_gen),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .trk_en             (trk_en),
    .trk_leak           (trk_leak),
    .trk_inc            (trk_inc),
    .trk_search         (trk_search),
    .trk_min_sum        (trk_min_sum),
    .trk_load           (trk_load),
    .evt_frame_extended (evt_frame_extended),
    .ro_start           (ro_start),
    .ro_bank            (ro_bank),
    .ro_info            (ro_info),
    .ro_done            (ro_done),
    .hdr_done           (hdr_done)
  );

  // WINDOW SHIFTER
  scr_window_shift #(
    .WINDOW_ROWS (WINDOW_ROWS)
  ) u_shift (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .acc_valid    (acc_valid),
    .acc_bank     (acc_bank),
    .acc_col      (acc_col),
    .acc_hit      (acc_hit),
    .acc_bin      (acc_bin),
    .win_rd_start (win_rd_start),
    .win_valid    (win_valid),
    .win_bank     (win_bank),
    .win_col      (win_col),
    .win_hit      (win_hit),
    .win_bin      (win_bin)
  );

  // FIRST PHOTON
  scr_first_photon #(
    .WINDOW_ROWS (WINDOW_ROWS)
  ) u_first (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_bank  (win_bank),
    .win_col   (win_col),
    .win_hit   (win_hit),
    .win_bin   (win_bin),
    .fp_valid  (fp_valid),
    .fp_bank   (fp_bank),
    .fp_col    (fp_col),
    .fp_bin    (fp_bin)
  );

  // HISTOGRAM MACROS, BANK = INDEX / 2, MACRO = INDEX MOD 2
  for (genvar i = 0; i < 4; i++) begin : g_rmw
    scr_hist_rmw #(
      .BANK  (i / 2),
      .MACRO (i % 2)
    ) u_rmw (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (scan_mode),
      .fp_valid    (fp_valid),
      .fp_bank     (fp_bank),
      .fp_col      (fp_col),
      .fp_bin      (fp_bin),
      .ext_rd_en   (ext_rd_en[i]),
      .ext_rd_addr (ext_rd_addr),
      .ext_wr_en   (ext_wr_en[i]),
      .ext_wr_addr (ext_wr_addr),
      .rd_data     (macro_rd_data[i])
    );
  end

  // HEADER BUFFER
  scr_header_buf u_header (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .hdr_clear (hdr_clear),
    .hdr_we    (hdr_we),
    .hdr_col   (hdr_col),
    .hdr_word  (hdr_word),
    .rd_beat   (hdr_rd_beat),
    .rd_data   (hdr_rd_data)
  );

  // READOUT
  scr_hist_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .ro_start        (ro_start),
    .ro_bank         (ro_bank),
    .ro_info         (ro_info),
    .ro_done         (ro_done),
    .hdr_done        (hdr_done),
    .hdr_rd_beat     (hdr_rd_beat),
    .hdr_rd_data     (hdr_rd_data),
    .ext_rd_en       (ext_rd_en),
    .ext_rd_addr     (ext_rd_addr),
    .ext_wr_en       (ext_wr_en),
    .ext_wr_addr     (ext_wr_addr),
    .macro_rd_data   (macro_rd_data),
    .hist_clear_done (hist_clear_done),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_sof        (push_sof),
    .push_last       (push_last),
    .push_ready      (push_ready)
  );

endmodule
