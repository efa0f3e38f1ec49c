// Stop controller and root clock gate of one stoppable clock, on the raw clock.
module scr_clock_ctrl #(
  parameter int DRAIN_CYCLES = 1,
  parameter int ACK_HOLD_CYCLES = 4,
  parameter int COUNT_WIDTH = 5          // holds the larger of the two counts less one
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic stop_req,                 // pin, asynchronous
  input  logic soft_stop,                // CTRL bit, clk_ahb
  input  logic idle,                     // nothing left in flight
  output logic gated_clk,
  output logic accept_en,
  output logic stop_ack,
  output logic restart_hold              // gated clock's first two edges after the gate opens
);

  typedef enum logic [1:0] {
    START,
    RUN,
    DRAIN,
    STOPPED
  } state_t;

  state_t                 state;
  logic                   gate_closed;           // resets open, so the domain sees its clock in reset
  logic                   closed_delay;
  logic                   pin_stop;
  logic                   soft_stop_sync;
  logic                   stop_seen;
  logic                   counted;
  logic                   drained;
  logic                   held;
  logic [COUNT_WIDTH-1:0] count;

  // REQUEST SYNCHRONIZERS
  // The pin and the soft bit have their own synchronizers and meet only after the last stage, so a
  // change of one can never glitch the other's request.
  scr_sync #(
    .WIDTH (1)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (pin_stop)
  );

  scr_sync #(
    .WIDTH (1)
  ) u_soft_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (soft_stop),
    .q     (soft_stop_sync)
  );

  assign stop_seen = pin_stop | soft_stop_sync;

  // HANDSHAKE
  if (DRAIN_CYCLES > 1) begin : g_drain_count
    assign counted = count == COUNT_WIDTH'(DRAIN_CYCLES - 1);
  end else begin : g_drain_idle
    assign counted = 1'b1;
  end

  assign drained = counted & idle;
  assign held = count == COUNT_WIDTH'(ACK_HOLD_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      gate_closed <= 1'b0;
      accept_en <= 1'b0;
      stop_ack <= 1'b0;
      count <= '0;
    end else begin
      case (state)
        START: begin
          state <= RUN;
          accept_en <= 1'b1;
        end
        RUN: begin
          if (stop_seen) begin
            state <= DRAIN;
            accept_en <= 1'b0;
            count <= '0;
          end
        end
        DRAIN: begin
          // The gate closes at the edge that the acknowledge rises on. The acknowledge reaches the pin
          // only through the clk_ahb synchronizer, long after the gate latch has taken the low enable.
          if (drained) begin
            state <= STOPPED;
            gate_closed <= 1'b1;
            stop_ack <= 1'b1;
            count <= '0;
          end else if (!counted) begin
            count <= count + 1'b1;
          end
        end
        STOPPED: begin
          // A request that fell during the drain still gets an acknowledge long enough for clk_ahb
          // to see it.
          if (!held) begin
            count <= count + 1'b1;
          end else if (!stop_seen) begin
            state <= RUN;
            gate_closed <= 1'b0;
            accept_en <= 1'b1;
            stop_ack <= 1'b0;
          end
        end
        default: begin
          state <= START;
        end
      endcase
    end
  end

  // RESTART HOLD
  // While the gate is closed, the domain's synchronizers keep the values that they sampled before the stop,
  // so in the first two gated edges after a restart a crossing can still act on a stale copy. The hold
  // covers those two edges, after which every synchronizer output has been sampled since the restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_delay <= 1'b0;
      restart_hold <= 1'b0;
    end else begin
      closed_delay <= gate_closed;
      restart_hold <= closed_delay;
    end
  end

  // ROOT GATE
  scr_icg u_root_gate (
    .clk         (clk),
    .enable      (~gate_closed),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

endmodule
