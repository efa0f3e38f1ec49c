// Frame control, configuration capture and header tagging of the hist domain.
module scr_hist_ctrl #(
  parameter int WINDOW_ROWS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        acc_valid,
  input  logic        acc_first,
  output logic        acc_bank,
  output logic        acc_hdr,
  output logic        hdr_clear,
  input  logic [15:0] cfg_frame_shots,
  input  logic [31:0] cfg_trk_ctrl,
  input  logic [7:0]  cfg_gen,
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic        trk_en,
  output logic [2:0]  trk_leak,
  output logic [7:0]  trk_inc,
  output logic [3:0]  trk_search,
  output logic [11:0] trk_min_sum,
  output logic        trk_load,
  output logic        evt_frame_extended,
  output logic        ro_start,
  output logic        ro_bank,
  output logic [63:0] ro_info,
  input  logic        ro_done,
  input  logic        hdr_done
);

  localparam logic [15:0] ShotsReset = 16'd24;
  localparam logic [27:0] TrackReset = 28'h080_4107;

  logic        shot_clk;
  logic        cfg_clk;
  logic        swap_clk;
  logic        req_sync;
  logic        frame_open;
  logic        accum_bank;
  logic        bank_busy;
  logic        hdr_busy;
  logic        shot_hdr;
  logic [4:0]  hdr_quiet;
  logic [15:0] shots_left;
  logic [15:0] shots_less_one;
  logic [27:0] track_active;
  logic [7:0]  gen_active;
  logic [15:0] shot_next;
  logic [15:0] frame_number;
  logic [15:0] frame_first_shot;
  logic [15:0] frame_shots;
  logic        frame_extended;

  logic        new_shot;
  logic        boundary;
  logic        swap_ready;
  logic        open_first;
  logic        swap;
  logic        extend;
  logic        frame_opens;
  logic        take_cfg;
  logic [15:0] cfg_less_one;
  logic [15:0] open_less_one;
  logic [15:0] left_next;
  logic [27:0] track_now;
  logic        tag_shot;

  // CONFIGURATION REQUEST
  scr_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // FRAME BOUNDARY
  assign new_shot = acc_valid & acc_first;
  assign boundary = frame_open & (shots_left == 16'd0);
  assign swap_ready = ~bank_busy & shot_hdr;
  assign open_first = new_shot & ~frame_open;
  assign swap = new_shot & boundary & swap_ready;
  assign extend = new_shot & boundary & ~swap_ready;
  assign frame_opens = open_first | swap;

  // CONFIGURATION CAPTURE
  // The hold values are stable while the request differs from the acknowledge.
  assign take_cfg = frame_opens & (req_sync != cfg_ack);
  assign cfg_less_one = (cfg_frame_shots == 16'd0) ? 16'd0 : cfg_frame_shots - 16'd1;
  assign open_less_one = take_cfg ? cfg_less_one : shots_less_one;

  // The tracker fields are valid for the column in its acceptance cycle, so the first column of a frame sees its own values.
  assign track_now = take_cfg ? cfg_trk_ctrl[27:0] : track_active;
  assign trk_en = track_now[0];
  assign trk_leak = track_now[3:1];
  assign trk_inc = track_now[11:4];
  assign trk_search = track_now[15:12];
  assign trk_min_sum = track_now[27:16];
  assign trk_load = take_cfg;

  // HEADER TAGGING
  // A header shot needs a free buffer and no tagged column in the last 32 cycles, so no late fit of an earlier shot lands after the clear.
  assign left_next = frame_opens ? open_less_one : ((shots_left == 16'd0) ? shots_less_one : shots_left - 16'd1);
  assign tag_shot = (left_next == 16'd0) & ~hdr_busy & ~swap & (hdr_quiet == 5'd0);
  assign hdr_clear = new_shot & tag_shot;
  assign acc_hdr = acc_valid & (acc_first ? tag_shot : shot_hdr);
  assign acc_bank = swap ? ~accum_bank : accum_bank;

  // SHOT AND FRAME COUNTERS
  // Each register group below loads under a single enable, so its gate opens in exactly those cycles.
  scr_icg u_shot_icg (
    .clk         (clk),
    .enable      (new_shot | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (shot_clk)
  );

  always_ff @(posedge shot_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      shot_next <= 16'd0;
      shots_left <= 16'd0;
      shot_hdr <= 1'b0;
      frame_first_shot <= 16'd0;
      frame_shots <= 16'd0;
      frame_extended <= 1'b0;
    end else begin
      shot_next <= shot_next + 16'd1;
      shots_left <= left_next;
      shot_hdr <= tag_shot;
      if (frame_opens) begin
        frame_open <= 1'b1;
        frame_first_shot <= shot_next;
        frame_shots <= 16'd1;
        frame_extended <= 1'b0;
      end else begin
        if (frame_shots != 16'hffff) begin
          frame_shots <= frame_shots + 16'd1;
        end
        if (extend) begin
          frame_extended <= 1'b1;
        end
      end
    end
  end

  // ACTIVE CONFIGURATION
  scr_icg u_cfg_icg (
    .clk         (clk),
    .enable      (take_cfg | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      shots_less_one <= ShotsReset - 16'd1;
      track_active <= TrackReset;
      gen_active <= 8'd0;
    end else begin
      cfg_ack <= ~cfg_ack;
      shots_less_one <= cfg_less_one;
      track_active <= cfg_trk_ctrl[27:0];
      gen_active <= cfg_gen;
    end
  end

  // BANK SWAP
  scr_icg u_swap_icg (
    .clk         (clk),
    .enable      (swap | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_bank <= 1'b0;
      ro_bank <= 1'b0;
      frame_number <= 16'd0;
      ro_info <= 64'd0;
    end else begin
      accum_bank <= ~accum_bank;
      ro_bank <= accum_bank;
      frame_number <= frame_number + 16'd1;
      ro_info <= {frame_number, frame_first_shot, frame_shots, gen_active, 4'(WINDOW_ROWS), 3'd0, frame_extended};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= 1'b0;
      hdr_busy <= 1'b0;
    end else if (swap) begin
      bank_busy <= 1'b1;
      hdr_busy <= 1'b1;
    end else begin
      if (ro_done) begin
        bank_busy <= 1'b0;
      end
      if (hdr_done) begin
        hdr_busy <= 1'b0;
      end
    end
  end

  // EVENTS AND HEADER QUIET TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_start <= 1'b0;
      evt_frame_extended <= 1'b0;
      hdr_quiet <= 5'd0;
    end else begin
      ro_start <= swap;
      evt_frame_extended <= extend;
      if (acc_hdr) begin
        hdr_quiet <= 5'd31;
      end else if (hdr_quiet != 5'd0) begin
        hdr_quiet <= hdr_quiet - 5'd1;
      end
    end
  end

endmodule
