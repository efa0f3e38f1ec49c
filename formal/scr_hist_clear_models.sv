// Formal stand-ins for the clock gate cell and the 512x32 histogram macro, the macro watching one free address.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  (* gclk *) logic global_clock;

  // The latch takes the enable of each low phase and holds it while the clock is high. It is kept as a
  // register of the last step, so that a gate whose enable comes from its own registers forms no loop.
  logic enable_latched;

  always_ff @(posedge global_clock) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Only the word at address watched is kept, from a free start value, since the macros power up unknown.
// Every other read returns free data, and so does a read of the word that port B writes at the same edge.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  (* gclk *) logic global_clock;

  // Undriven nets are free at every step. The watched address is a register that keeps its free start value.
  logic [8:0]  watched;
  logic [31:0] free_a;
  logic [31:0] free_b;

  always_ff @(posedge global_clock) begin
    watched <= watched;
  end

  logic [31:0] word;
  logic        a_write;
  logic        b_write;
  logic        a_read;
  logic        b_read;

  assign a_write = A_MEN & A_WEN;
  assign b_write = B_MEN & B_WEN;
  assign a_read = A_MEN & ~A_WEN & A_REN;
  assign b_read = B_MEN & ~B_WEN & B_REN;

  // The wrapper drives both clock pins from one gate, so one process serves both ports.
  always_ff @(posedge A_CLK) begin
    if (a_write && A_ADDR == watched) begin
      word <= (word & ~A_BM) | (A_DIN & A_BM);
    end else if (b_write && B_ADDR == watched) begin
      word <= (word & ~B_BM) | (B_DIN & B_BM);
    end
    if (a_read) begin
      A_DOUT <= (A_ADDR == watched && !(b_write && B_ADDR == watched)) ? word : free_a;
    end
  end

  always_ff @(posedge A_CLK) begin
    if (b_read) begin
      B_DOUT <= (B_ADDR == watched && !(a_write && A_ADDR == watched)) ? word : free_b;
    end
  end

  always_ff @(posedge global_clock) begin
    one_clock: assert (A_CLK == B_CLK);
  end

endmodule
