// Single-cycle event carried from one clock domain to another as an acknowledged toggle.
module scr_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,                // source domain reset, seen in dst_clk
  output logic dst_pulse
);

  logic src_toggle;
  logic src_pending;
  logic src_seen;
  logic src_busy;
  logic src_event;
  logic dst_toggle;
  logic dst_toggle_last;

  // SOURCE
  // A toggle flips only once the destination has shown the last flip back, since two flips inside one
  // destination period would cancel. Events in the meantime merge into one pending flip.
  scr_sync #(
    .WIDTH (1)
  ) u_seen_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_toggle),
    .q     (src_seen)
  );

  assign src_busy = src_toggle ^ src_seen;
  assign src_event = src_pulse | src_pending;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
      src_pending <= 1'b0;
    end else begin
      src_pending <= src_event & src_busy;
      if (src_event & ~src_busy) begin
        src_toggle <= ~src_toggle;
      end
    end
  end

  // DESTINATION
  // The destination side is reset with the source, so a reset toggle is never taken for an event.
  scr_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle),
    .q     (dst_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_toggle_last <= 1'b0;
    end else begin
      dst_toggle_last <= dst_toggle;
    end
  end

  assign dst_pulse = dst_toggle ^ dst_toggle_last;

endmodule
