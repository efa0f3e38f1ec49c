module scr_sram_2p #(
  parameter int ADDR_BITS = 10
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [31:0]          A_DIN,
  input  logic                 A_DLY,
  output logic [31:0]          A_DOUT,
  input  logic [31:0]          A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [31:0]          A_BIST_DIN,
  input  logic [31:0]          A_BIST_BM,
  input  logic                 B_CLK,
  input  logic                 B_MEN,
  input  logic                 B_WEN,
  input  logic                 B_REN,
  input  logic [ADDR_BITS-1:0] B_ADDR,
  input  logic [31:0]          B_DIN,
  input  logic                 B_DLY,
  output logic [31:0]          B_DOUT,
  input  logic [31:0]          B_BM,
  input  logic                 B_BIST_CLK,
  input  logic                 B_BIST_EN,
  input  logic                 B_BIST_MEN,
  input  logic                 B_BIST_WEN,
  input  logic                 B_BIST_REN,
  input  logic [ADDR_BITS-1:0] B_BIST_ADDR,
  input  logic [31:0]          B_BIST_DIN,
  input  logic [31:0]          B_BIST_BM
);

  logic [31:0] words [1 << ADDR_BITS];

  // PORT CONFLICTS
  // The macro has no conflict handling, so a read of the word that the other port writes at the same
  // edge is undefined. Whichever port's block runs second at that edge replaces the read data, which is
  // X in a four-state simulator and in Verilator differs in every byte from the old and the new word.
  realtime              a_read_time = -1.0;
  realtime              a_write_time = -1.0;
  realtime              b_read_time = -1.0;
  realtime              b_write_time = -1.0;
  logic [ADDR_BITS-1:0] a_read_addr;
  logic [ADDR_BITS-1:0] a_write_addr;
  logic [ADDR_BITS-1:0] b_read_addr;
  logic [ADDR_BITS-1:0] b_write_addr;
  logic [31:0]          a_write_word;
  logic [31:0]          b_write_word;

  function automatic logic [31:0] conflict_word(logic [31:0] old_word, logic [31:0] new_word,
                                                logic [ADDR_BITS-1:0] addr);
`ifdef VERILATOR
    logic [7:0]  pattern;
    logic [31:0] word;
    pattern = {1'b1, 6'(addr), 1'b0};
    for (int k = 0; k < 4; k++) begin
      word[8*k +: 8] = old_word[8*k +: 8] ^ pattern;
      if (word[8*k +: 8] == new_word[8*k +: 8])
        word[8*k +: 8] = old_word[8*k +: 8] ^ ~pattern;
    end
    return word;
`else
    return 'x;
`endif
  endfunction

  // PORT A
  logic                 a_clk;
  logic                 a_men;
  logic                 a_wen;
  logic                 a_ren;
  logic [ADDR_BITS-1:0] a_addr;
  logic [31:0]          a_din;
  logic [31:0]          a_bm;
  logic [31:0]          a_merged;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign a_merged = (words[a_addr] & ~a_bm) | (a_din & a_bm);

  // A write with REN also high returns the merged word.
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      words[a_addr] <= a_merged;
      if (a_ren)
        A_DOUT <= a_merged;
      a_write_time = $realtime;
      a_write_addr = a_addr;
      a_write_word = a_merged;
      if (b_read_time == $realtime && b_read_addr == a_addr)
        B_DOUT <= conflict_word(words[a_addr], a_merged, a_addr);
    end else if (a_men && a_ren) begin
      A_DOUT <= words[a_addr];
      a_read_time = $realtime;
      a_read_addr = a_addr;
      if (b_write_time == $realtime && b_write_addr == a_addr)
        A_DOUT <= conflict_word(words[a_addr], b_write_word, a_addr);
    end
  end

  // PORT B
  logic                 b_clk;
  logic                 b_men;
  logic                 b_wen;
  logic                 b_ren;
  logic [ADDR_BITS-1:0] b_addr;
  logic [31:0]          b_din;
  logic [31:0]          b_bm;
  logic [31:0]          b_merged;

  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;
  assign b_merged = (words[b_addr] & ~b_bm) | (b_din & b_bm);

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      words[b_addr] <= b_merged;
      if (b_ren)
        B_DOUT <= b_merged;
      b_write_time = $realtime;
      b_write_addr = b_addr;
      b_write_word = b_merged;
      if (a_read_time == $realtime && a_read_addr == b_addr)
        A_DOUT <= conflict_word(words[b_addr], b_merged, b_addr);
    end else if (b_men && b_ren) begin
      B_DOUT <= words[b_addr];
      b_read_time = $realtime;
      b_read_addr = b_addr;
      if (a_write_time == $realtime && a_write_addr == b_addr)
        B_DOUT <= conflict_word(words[b_addr], a_write_word, b_addr);
    end
  end

  // PIN CHECKS
  // Only a clean 0 to 1 change counts as an edge, so an unknown clock before the first reset is not judged.
  // The clock pins start low, which makes the first rise count too.
  bit a_clk_low = 1'b1;
  bit b_clk_low = 1'b1;

  always @(A_CLK) begin
    if (A_CLK === 1'b1 && a_clk_low)
      check_edge("A", A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DLY, A_BIST_EN, B_CLK === 1'b1 && B_MEN === 1'b1);
    a_clk_low = (A_CLK === 1'b0);
  end

  always @(B_CLK) begin
    if (B_CLK === 1'b1 && b_clk_low)
      check_edge("B", B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM, B_DLY, B_BIST_EN, A_CLK === 1'b1 && A_MEN === 1'b1);
    b_clk_low = (B_CLK === 1'b0);
  end

  // The macro clock is gated by the two memory enables, so a rising clock with neither port
  // enabled is a gating fault, even though the array would ignore it.
  function automatic void check_edge(string port, logic men, logic wen, logic ren, logic [ADDR_BITS-1:0] addr,
                                     logic [31:0] din, logic [31:0] bm, logic dly, logic bist_en,
                                     logic other_access);
    if (dly !== 1'b1 || bist_en !== 1'b0)
      $error("%m: %s_DLY %b and %s_BIST_EN %b at a rising %s_CLK", port, dly, port, bist_en, port);
    if ($isunknown(men))
      $error("%m: %s_MEN unknown at a rising %s_CLK", port, port);
    else if (men && $isunknown({wen, ren, addr}))
      $error("%m: port %s access with unknown controls (WEN %b REN %b ADDR %h)", port, wen, ren, addr);
    else if (men && wen && $isunknown({bm, din & bm}))
      $error("%m: port %s write with unknown mask or data (BM %h DIN %h)", port, bm, din);
    if (men !== 1'b1 && !other_access)
      $error("%m: %s_CLK rose with no access on either port", port);
  endfunction

endmodule

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  scr_sram_2p #(
    .ADDR_BITS (10)
  ) u_array (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  scr_sram_2p #(
    .ADDR_BITS (8)
  ) u_array (.*);

endmodule
