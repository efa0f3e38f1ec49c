// Magelang-SCR: SPAD column router, line tracker and TDC histogrammer.
module magelang_scr #(
  parameter int WINDOW_ROWS = 6
) (
  // clocks and resets
  input  logic         clk_hist,
  input  logic         clk_ro,
  input  logic         clk_ahb,
  input  logic         rst_hist_n,
  input  logic         rst_ro_n,
  input  logic         ahb_hresetn,

  // front-end column bus
  input  logic         fe_valid,
  input  logic         fe_first,
  input  logic [63:0]  fe_hit,
  input  logic [383:0] fe_bin,

  // readout stream
  output logic [63:0]  ro_tdata,
  output logic         ro_tvalid,
  input  logic         ro_tready,
  output logic         ro_tlast,
  output logic [1:0]   ro_tuser,

  // register port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // stop handshakes and interrupt
  input  logic         ctl_hist_stop_req,
  output logic         ctl_hist_stop_ack,
  input  logic         ctl_ro_stop_req,
  output logic         ctl_ro_stop_ack,
  output logic         ctl_irq,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The drain counts 25 clk_hist edges, the closing edge included, from the one that takes the last
  // accepted column out of the ingress. The tracker writes that column's start row at the 24th, the
  // latest write of the column path. A longer drain would put the acknowledge past 40 clk_hist
  // cycles once the clk_ahb synchronizer is counted.
  localparam int HIST_DRAIN_CYCLES = 25;

  // RESETS
  logic        hist_soft_active;
  logic        ro_soft_active;
  logic        hist_reset_request_n;
  logic        ro_reset_request_n;
  logic        hist_rst_n;
  logic        ro_rst_n;
  logic        ahb_rst_n;
  logic        hist_rst_ahb_n;
  logic        ro_rst_ahb_n;
  logic        hist_rst_ro_n;
  logic        ro_rst_hist_n;
  logic        ahb_port_rst_n;
  logic        hist_reset_start;
  logic        ro_reset_start;

  // CLOCKS AND STOPS
  logic        clk_hist_g;
  logic        clk_ro_g;
  logic        hist_accept_en;
  logic        hist_restart_hold;
  logic        ro_restart_hold;
  logic        ro_beat_enable;
  logic        hist_stop;
  logic        ro_stop;
  logic        hist_stop_ack;
  logic        ro_stop_ack;
  logic        beat_pending;

  // COLUMN PATH AND TRACKER
  logic        prof_clear_done;
  logic        acc_valid;
  logic [5:0]  acc_col;
  logic [63:0] acc_hit;
  logic        acc_hdr;
  logic [5:0]  win_rd_col;
  logic [5:0]  win_rd_start;
  logic        hdr_we;
  logic [5:0]  hdr_col;
  logic [15:0] hdr_word;
  logic        trk_en;
  logic [2:0]  trk_leak;
  logic [7:0]  trk_inc;
  logic [3:0]  trk_search;
  logic [11:0] trk_min_sum;
  logic        trk_load;

  // CONFIGURATION AND EVENTS
  logic [15:0] cfg_frame_shots;
  logic [31:0] cfg_trk_ctrl;
  logic [7:0]  cfg_gen;
  logic        cfg_req;
  logic        cfg_ack;
  logic        evt_frame_extended;
  logic        frame_extended_ahb;
  logic        frame_sent;
  logic        frame_sent_ahb;
  logic        shot_overrun;
  logic        shot_overrun_ahb;

  // READOUT
  logic        push_valid;
  logic [63:0] push_data;
  logic        push_sof;
  logic        push_last;
  logic        push_ready;
  logic        pop;
  logic        pop_valid;
  logic [63:0] pop_data;
  logic        pop_sof;
  logic        pop_last;
  logic        fifo_flush;

  // SOFT RESETS
  scr_soft_reset u_hist_soft_reset (
    .clk          (clk_ahb),
    .ahb_hresetn  (ahb_hresetn),
    .domain_rst_n (rst_hist_n),
    .scan_mode    (scan_mode),
    .start        (hist_reset_start),
    .active       (hist_soft_active)
  );

  scr_soft_reset u_ro_soft_reset (
    .clk          (clk_ahb),
    .ahb_hresetn  (ahb_hresetn),
    .domain_rst_n (rst_ro_n),
    .scan_mode    (scan_mode),
    .start        (ro_reset_start),
    .active       (ro_soft_active)
  );

  assign hist_reset_request_n = rst_hist_n & ~(hist_soft_active & ~scan_mode);
  assign ro_reset_request_n = rst_ro_n & ~(ro_soft_active & ~scan_mode);

  // RESET SYNCHRONIZERS
  scr_reset_sync u_hist_reset_sync (
    .clk        (clk_hist),
    .rst_n      (hist_reset_request_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_rst_n)
  );

  scr_reset_sync u_ro_reset_sync (
    .clk        (clk_ro),
    .rst_n      (ro_reset_request_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ro_rst_n)
  );

  scr_reset_sync u_ahb_reset_sync (
    .clk        (clk_ahb),
    .rst_n      (ahb_hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (ahb_rst_n)
  );

  // The register port sees the hist and ro resets through its own clk_ahb copies.
  scr_reset_sync u_hist_reset_ahb_sync (
    .clk        (clk_ahb),
    .rst_n      (hist_reset_request_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_rst_ahb_n)
  );

  scr_reset_sync u_ro_reset_ahb_sync (
    .clk        (clk_ahb),
    .rst_n      (ro_reset_request_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ro_rst_ahb_n)
  );

  // The readout FIFO's link flags see the other side's reset through copies on their own clock.
  scr_reset_sync u_hist_reset_ro_sync (
    .clk        (clk_ro),
    .rst_n      (hist_reset_request_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hist_rst_ro_n)
  );

  scr_reset_sync u_ro_reset_hist_sync (
    .clk        (clk_hist),
    .rst_n      (ro_reset_request_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ro_rst_hist_n)
  );

  // The register port's transfer flops are released by the pin itself.
  assign ahb_port_rst_n = ahb_hresetn | scan_mode;

  // STOP CONTROLLERS AND ROOT GATES
  scr_clock_ctrl #(
    .DRAIN_CYCLES    (HIST_DRAIN_CYCLES),
    .ACK_HOLD_CYCLES (4),
    .COUNT_WIDTH     (5)
  ) u_hist_clock (
    .clk       (clk_hist),
    .rst_n     (hist_rst_n),
    .scan_mode (scan_mode),
    .stop_req  (ctl_hist_stop_req),
    .soft_stop (hist_stop),
    .idle      (1'b1),
    .gated_clk (clk_hist_g),
    .accept_en    (hist_accept_en),
    .stop_ack     (hist_stop_ack),
    .restart_hold (hist_restart_hold)
  );

  scr_clock_ctrl #(
    .DRAIN_CYCLES    (1),
    .ACK_HOLD_CYCLES (4),
    .COUNT_WIDTH     (2)
  ) u_ro_clock (
    .clk       (clk_ro),
    .rst_n     (ro_rst_n),
    .scan_mode (scan_mode),
    .stop_req  (ctl_ro_stop_req),
    .soft_stop (ro_stop),
    .idle      (~beat_pending),
    .gated_clk (clk_ro_g),
    .accept_en    (ro_beat_enable),
    .stop_ack     (ro_stop_ack),
    .restart_hold (ro_restart_hold)
  );

  // COLUMN PATH
  scr_hist_path #(
    .WINDOW_ROWS (WINDOW_ROWS)
  ) u_hist_path (
    .clk                (clk_hist_g),
    .rst_n              (hist_rst_n),
    .scan_mode          (scan_mode),
    .fe_valid           (fe_valid),
    .fe_first           (fe_first),
    .fe_hit             (fe_hit),
    .fe_bin             (fe_bin),
    .hist_accept_en     (hist_accept_en),
    .prof_clear_done    (prof_clear_done),
    .hist_clear_done    (),
    .acc_valid          (acc_valid),
    .acc_first          (),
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
    .trk_load           (trk_load),
    .cfg_frame_shots    (cfg_frame_shots),
    .cfg_trk_ctrl       (cfg_trk_ctrl),
    .cfg_gen            (cfg_gen),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .evt_frame_extended (evt_frame_extended),
    .shot_overrun       (shot_overrun),
    .push_valid         (push_valid),
    .push_data          (push_data),
    .push_sof           (push_sof),
    .push_last          (push_last),
    .push_ready         (push_ready)
  );

  // LINE TRACKER
  scr_tracker #(
    .WINDOW_ROWS (WINDOW_ROWS)
  ) u_tracker (
    .clk_hist_g      (clk_hist_g),
    .hist_rst_n      (hist_rst_n),
    .scan_mode       (scan_mode),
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
    .win_rd_col      (win_rd_col),
    .win_rd_start    (win_rd_start),
    .hdr_we          (hdr_we),
    .hdr_col         (hdr_col),
    .hdr_word        (hdr_word),
    .prof_clear_done (prof_clear_done)
  );

  // READOUT FIFO AND STREAM
  scr_ro_fifo u_ro_fifo (
    .write_clk        (clk_hist_g),
    .write_rst_n      (hist_rst_n),
    .read_rst_write_n (ro_rst_hist_n),
    .write_hold       (hist_restart_hold),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_sof         (push_sof),
    .push_last        (push_last),
    .push_ready       (push_ready),
    .read_clk         (clk_ro_g),
    .read_rst_n       (ro_rst_n),
    .write_rst_read_n (hist_rst_ro_n),
    .read_hold        (ro_restart_hold),
    .pop              (pop),
    .pop_valid        (pop_valid),
    .pop_data         (pop_data),
    .pop_sof          (pop_sof),
    .pop_last         (pop_last),
    .read_flush       (fifo_flush),
    .scan_mode        (scan_mode)
  );

  scr_ro_stream u_ro_stream (
    .clk          (clk_ro_g),
    .rst_n        (ro_rst_n),
    .beat_enable  (ro_beat_enable),
    .fifo_flush   (fifo_flush),
    .pop_valid    (pop_valid),
    .pop_data     (pop_data),
    .pop_sof      (pop_sof),
    .pop_last     (pop_last),
    .pop          (pop),
    .ro_tdata     (ro_tdata),
    .ro_tvalid    (ro_tvalid),
    .ro_tready    (ro_tready),
    .ro_tlast     (ro_tlast),
    .ro_tuser     (ro_tuser),
    .beat_pending (beat_pending),
    .frame_sent   (frame_sent)
  );

  // EVENTS INTO CLK_AHB
  scr_pulse_sync u_frame_extended_sync (
    .src_clk   (clk_hist_g),
    .src_rst_n (hist_rst_n),
    .src_pulse (evt_frame_extended),
    .dst_clk   (clk_ahb),
    .dst_rst_n (hist_rst_ahb_n),
    .dst_pulse (frame_extended_ahb)
  );

  scr_pulse_sync u_frame_sent_sync (
    .src_clk   (clk_ro_g),
    .src_rst_n (ro_rst_n),
    .src_pulse (frame_sent),
    .dst_clk   (clk_ahb),
    .dst_rst_n (ro_rst_ahb_n),
    .dst_pulse (frame_sent_ahb)
  );

  scr_pulse_sync u_shot_overrun_sync (
    .src_clk   (clk_hist_g),
    .src_rst_n (hist_rst_n),
    .src_pulse (shot_overrun),
    .dst_clk   (clk_ahb),
    .dst_rst_n (hist_rst_ahb_n),
    .dst_pulse (shot_overrun_ahb)
  );

  // REGISTER PORT
  scr_ahb_regs #(
    .WINDOW_ROWS (WINDOW_ROWS)
  ) u_ahb_regs (
    .clk               (clk_ahb),
    .port_rst_n        (ahb_port_rst_n),
    .rst_n             (ahb_rst_n),
    .hist_rst_n        (hist_rst_ahb_n),
    .ro_rst_n          (ro_rst_ahb_n),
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
    .hist_stop         (hist_stop),
    .ro_stop           (ro_stop),
    .hist_stop_ack     (hist_stop_ack),
    .ro_stop_ack       (ro_stop_ack),
    .ctl_hist_stop_ack (ctl_hist_stop_ack),
    .ctl_ro_stop_ack   (ctl_ro_stop_ack),
    .hist_reset_start  (hist_reset_start),
    .ro_reset_start    (ro_reset_start),
    .hist_reset_active (hist_soft_active),
    .ro_reset_active   (ro_soft_active),
    .frame_sent        (frame_sent_ahb),
    .frame_extended    (frame_extended_ahb),
    .shot_overrun      (shot_overrun_ahb),
    .ctl_irq           (ctl_irq),
    .cfg_frame_shots   (cfg_frame_shots),
    .cfg_trk_ctrl      (cfg_trk_ctrl),
    .cfg_gen           (cfg_gen),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL only ties the outputs.
  assign scan_out = 8'd0;

endmodule
