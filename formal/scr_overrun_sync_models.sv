// Formal stand-ins for the overrun crossing proof: a synchronizer whose first stage may resolve either way
// when its input moved since the last edge of its clock, and the clock gate cell.
module scr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* gclk *) logic global_clock;

  (* anyseq *) logic [WIDTH-1:0] resolve;

  logic             clk_past = 1'b0;
  logic [WIDTH-1:0] settled = '0;  // input at the last rising edge of clk
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge global_clock) begin
    clk_past <= clk;
    if (clk && !clk_past) begin
      settled <= d;
    end
  end

  // However long the clock was stopped, a bit that moved since its last edge may take one more edge.
  assign changed = d ^ settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      q <= '0;
    end else begin
      stage1 <= d ^ (changed & resolve);
      q <= stage1;
    end
  end

endmodule

// GCLK = CLK & the enable latched while CLK is low, the latch kept as a register of the last global step.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  (* gclk *) logic global_clock;

  logic enable_latched = 1'b0;

  always_ff @(posedge global_clock) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
