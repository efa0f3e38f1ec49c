// Front-end column register, column numbering and acceptance.
module scr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         fe_valid,
  input  logic         fe_first,
  input  logic [63:0]  fe_hit,
  input  logic [383:0] fe_bin,
  input  logic         hist_accept_en,
  input  logic         hist_clear_done,
  input  logic         prof_clear_done,
  output logic         acc_valid,
  output logic         acc_first,
  output logic [5:0]   acc_col,
  output logic [63:0]  acc_hit,
  output logic [383:0] acc_bin,
  output logic         shot_overrun
);

  logic       in_valid;
  logic       in_first;
  logic       data_clk;
  logic       accept_open;
  logic       seen_first;
  logic [5:0] last_col;

  // PIN REGISTERS
  // Acceptance is taken at the edge that captures the column. A column captured at the last edge
  // before the root gate closes must not be judged again with the enable of the restart.
  assign accept_open = hist_accept_en & hist_clear_done & prof_clear_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= fe_valid & accept_open;
      in_first <= fe_first;
    end
  end

  // The column data is clocked only when fe_valid is high, so an idle bus costs no flop power.
  scr_icg u_data_icg (
    .clk         (clk),
    .enable      (fe_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    acc_hit <= fe_hit;
    acc_bin <= fe_bin;
  end

  // ACCEPTANCE
  assign acc_valid = in_valid & (in_first | seen_first);
  assign acc_first = acc_valid & in_first;
  assign acc_col = in_first ? 6'd0 : last_col + 6'd1;

  // A column without fe_first after column 63 wraps to 0 inside the same shot.
  assign shot_overrun = acc_valid & ~in_first & (last_col == 6'd63);

  // Leaving the run state forgets fe_first, so a restart waits for the next shot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_first <= 1'b0;
      last_col <= 6'd0;
    end else begin
      if (!hist_accept_en) begin
        seen_first <= 1'b0;
      end else if (acc_first) begin
        seen_first <= 1'b1;
      end
      if (acc_valid) begin
        last_col <= acc_col;
      end
    end
  end

endmodule
