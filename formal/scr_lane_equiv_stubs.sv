// The macro wrapper and the clock gate are compared at their pins, so both lanes see them as black boxes.
(* blackbox *)
module scr_sram_prof (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);
endmodule

(* blackbox *)
module scr_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
