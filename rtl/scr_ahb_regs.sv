// AHB-Lite register port with the configuration staging and its crossing to the hist domain.
module scr_ahb_regs #(
  parameter int WINDOW_ROWS = 6
) (
  input  logic        clk,
  input  logic        port_rst_n,            // ahb_hresetn, released at the pin
  input  logic        rst_n,
  input  logic        hist_rst_n,            // hist reset, seen in clk_ahb
  input  logic        ro_rst_n,              // ro reset, seen in clk_ahb

  // AHB-Lite subordinate
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // stops and soft resets
  output logic        hist_stop,
  output logic        ro_stop,
  input  logic        hist_stop_ack,         // clk_hist controller
  input  logic        ro_stop_ack,           // clk_ro controller
  output logic        ctl_hist_stop_ack,
  output logic        ctl_ro_stop_ack,
  output logic        hist_reset_start,
  output logic        ro_reset_start,
  input  logic        hist_reset_active,
  input  logic        ro_reset_active,

  // events, one clk_ahb cycle each
  input  logic        frame_sent,
  input  logic        frame_extended,
  input  logic        shot_overrun,
  output logic        ctl_irq,

  // configuration hold registers and request toggle
  output logic [15:0] cfg_frame_shots,
  output logic [31:0] cfg_trk_ctrl,
  output logic [7:0]  cfg_gen,
  output logic        cfg_req,
  input  logic        cfg_ack                // hist domain
);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_FRAME_SHOTS = 10'h008;
  localparam logic [9:0] ADDR_TRK_CTRL = 10'h009;
  localparam logic [9:0] ADDR_COMMIT = 10'h00A;

  // Every flop resets to 0, since the scan flop has no set. Registers with another reset value
  // therefore hold their contents XORed with it.
  localparam logic [15:0] FRAME_SHOTS_RESET = 16'd24;
  localparam logic [27:0] TRK_CTRL_RESET = 28'h080_4107;

  localparam logic [31:0] ID_VALUE = {16'h5343, 8'h07, 8'(WINDOW_ROWS)};

  logic [9:0]  address_word;
  logic        access;
  logic        hist_register;
  logic        commit_in_data;
  logic        commit_blocked;
  logic        access_error;

  logic        data_valid;
  logic        data_write;
  logic [9:0]  data_word;
  logic        error_first;
  logic        error_second;
  logic        write_enable;

  logic        hist_ack_seen;
  logic        ro_ack_seen;
  logic        cfg_ack_seen;
  logic        cfg_pending;
  logic        hist_ack_delay;
  logic        ro_ack_delay;
  logic        hist_stopped;
  logic        ro_stopped;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_events;
  logic [15:0] frame_shots_stage;         // XORed with FRAME_SHOTS_RESET
  logic [27:0] trk_ctrl_stage;            // XORed with TRK_CTRL_RESET
  logic [15:0] frame_shots_hold;          // XORed with FRAME_SHOTS_RESET
  logic [27:0] trk_ctrl_hold;             // XORed with TRK_CTRL_RESET

  logic [31:0] read_data;
  logic [31:0] status_word;
  logic [31:0] ctrl_word;

  // CLOCK CROSSINGS IN
  // The acknowledge copies are reset by their own domain, so an AHB reset leaves the stop handshakes
  // alone.
  scr_sync #(
    .WIDTH (1)
  ) u_hist_ack_sync (
    .clk   (clk),
    .rst_n (hist_rst_n),
    .d     (hist_stop_ack),
    .q     (hist_ack_seen)
  );

  scr_sync #(
    .WIDTH (1)
  ) u_ro_ack_sync (
    .clk   (clk),
    .rst_n (ro_rst_n),
    .d     (ro_stop_ack),
    .q     (ro_ack_seen)
  );

  scr_sync #(
    .WIDTH (1)
  ) u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (hist_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  assign ctl_hist_stop_ack = hist_ack_seen;
  assign ctl_ro_stop_ack = ro_ack_seen;
  assign cfg_pending = cfg_req ^ cfg_ack_seen;

  // ADDRESS PHASE
  assign address_word = ahb_haddr[11:2];
  assign access = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign hist_register = (address_word == ADDR_FRAME_SHOTS) | (address_word == ADDR_TRK_CTRL) | (address_word == ADDR_COMMIT);

  // A COMMIT still in its data phase has not toggled the request yet, but counts as pending.
  assign commit_in_data = data_valid & data_write & (data_word == ADDR_COMMIT);
  assign commit_blocked = ahb_hwrite & (address_word == ADDR_COMMIT) & (cfg_pending | commit_in_data);
  assign access_error = (ahb_hsize != 3'd2) | ~rst_n | (hist_register & ~hist_rst_n) | commit_blocked;

  // TRANSFER STATE
  // These flops follow ahb_hresetn itself, which the bus releases after a clk_ahb edge, so the address
  // phases that a manager presents while the register reset is still in its synchronizer are refused.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_word <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= access & ~access_error;
      error_first <= access & access_error;
      error_second <= error_first;
      if (access) begin
        data_write <= ahb_hwrite;
        data_word <= address_word;
      end
    end
  end

  // Two-cycle ERROR: HREADYOUT low with HRESP high, then both high.
  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // DATA PHASE WRITES
  assign write_enable = data_valid & data_write;
  assign hist_reset_start = write_enable & (data_word == ADDR_CTRL) & ahb_hwdata[4];
  assign ro_reset_start = write_enable & (data_word == ADDR_CTRL) & ahb_hwdata[5];

  // Each soft stop is cleared and held by its own domain's reset, never by the AHB reset.
  always_ff @(posedge clk or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      hist_stop <= 1'b0;
    end else if (write_enable & (data_word == ADDR_CTRL)) begin
      hist_stop <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge clk or negedge ro_rst_n) begin
    if (!ro_rst_n) begin
      ro_stop <= 1'b0;
    end else if (write_enable & (data_word == ADDR_CTRL)) begin
      ro_stop <= ahb_hwdata[1];
    end
  end

  // STOP ACKNOWLEDGE EDGES
  // Each delay flop is reset with its acknowledge copy, so an AHB reset while a domain is stopped
  // sees no new edge, and a domain reset takes both copies low without an event.
  always_ff @(posedge clk or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      hist_ack_delay <= 1'b0;
    end else begin
      hist_ack_delay <= hist_ack_seen;
    end
  end

  always_ff @(posedge clk or negedge ro_rst_n) begin
    if (!ro_rst_n) begin
      ro_ack_delay <= 1'b0;
    end else begin
      ro_ack_delay <= ro_ack_seen;
    end
  end

  assign hist_stopped = hist_ack_seen & ~hist_ack_delay;
  assign ro_stopped = ro_ack_seen & ~ro_ack_delay;

  // IRQ
  // Each event is closed by the reset that clears its two flops. Their outputs fall apart by tens of
  // picoseconds as that reset asserts, and a clock edge in the gap would set a bit that only the AHB reset
  // clears.
  scr_event_gate u_frame_sent_gate (
    .event_in  (frame_sent),
    .rst_n     (ro_rst_n),
    .event_out (irq_events[0])
  );

  scr_event_gate u_frame_extended_gate (
    .event_in  (frame_extended),
    .rst_n     (hist_rst_n),
    .event_out (irq_events[1])
  );

  scr_event_gate u_hist_stopped_gate (
    .event_in  (hist_stopped),
    .rst_n     (hist_rst_n),
    .event_out (irq_events[2])
  );

  scr_event_gate u_ro_stopped_gate (
    .event_in  (ro_stopped),
    .rst_n     (ro_rst_n),
    .event_out (irq_events[3])
  );

  scr_event_gate u_shot_overrun_gate (
    .event_in  (shot_overrun),
    .rst_n     (hist_rst_n),
    .event_out (irq_events[4])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'b00000;
      irq_enable <= 5'b00000;
      ctl_irq <= 1'b0;
    end else begin
      if (write_enable & (data_word == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~ahb_hwdata[4:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_enable & (data_word == ADDR_IRQ_ENABLE)) begin
        irq_enable <= ahb_hwdata[4:0];
      end
      ctl_irq <= |(irq_status & irq_enable);
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge hist_rst_n) begin
    if (!hist_rst_n) begin
      frame_shots_stage <= '0;
      trk_ctrl_stage <= '0;
      frame_shots_hold <= '0;
      trk_ctrl_hold <= '0;
      cfg_gen <= 8'd0;
      cfg_req <= 1'b0;
    end else begin
      if (write_enable & (data_word == ADDR_FRAME_SHOTS)) begin
        frame_shots_stage <= ahb_hwdata[15:0] ^ FRAME_SHOTS_RESET;
      end
      if (write_enable & (data_word == ADDR_TRK_CTRL)) begin
        trk_ctrl_stage <= ahb_hwdata[27:0] ^ TRK_CTRL_RESET;
      end
      if (write_enable & (data_word == ADDR_COMMIT)) begin
        frame_shots_hold <= frame_shots_stage;
        trk_ctrl_hold <= trk_ctrl_stage;
        cfg_gen <= cfg_gen + 8'd1;
        cfg_req <= ~cfg_req;
      end
    end
  end

  assign cfg_frame_shots = frame_shots_hold ^ FRAME_SHOTS_RESET;
  assign cfg_trk_ctrl = {4'd0, trk_ctrl_hold ^ TRK_CTRL_RESET};

  // READ DATA
  assign ctrl_word = {26'd0, ro_reset_active, hist_reset_active, 2'b00, ro_stop, hist_stop};
  assign status_word = {16'd0, cfg_gen, 3'd0, cfg_pending, ~ro_rst_n, ~hist_rst_n, ro_ack_seen, hist_ack_seen};

  always_comb begin
    case (data_word)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = ctrl_word;
      ADDR_STATUS: read_data = status_word;
      ADDR_IRQ_STATUS: read_data = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_data = {27'd0, irq_enable};
      ADDR_FRAME_SHOTS: read_data = {16'd0, frame_shots_stage ^ FRAME_SHOTS_RESET};
      ADDR_TRK_CTRL: read_data = {4'd0, trk_ctrl_stage ^ TRK_CTRL_RESET};
      default: read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = (data_valid & ~data_write) ? read_data : 32'd0;

endmodule
