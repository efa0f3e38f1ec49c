// Formal stand-in for the clock gate cell, GCLK = CLK & the enable latched while CLK is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  (* gclk *) logic global_clock;

  // The latch is kept as a register of the global clock that loads in the low steps. GCLK shows the latch
  // only while CLK is high, and then both hold the enable of the last low step, so GCLK is the cell's.
  logic enable_latched;

  always_ff @(posedge global_clock) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
