// Formal stand-in for scr_sync whose first stage resolves freely when its input has just changed.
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

  logic             clk_past;
  logic [WIDTH-1:0] settled = '0;  // input at the last edge of clk or the last long gap
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] stage1;

  // The harness marks the global steps after which more time passes than the resolution window.
  logic long_gap;

  assign long_gap = scr_ro_fifo_props.long_gap;

  always_ff @(posedge global_clock) begin
    clk_past <= clk;
    if ((clk && !clk_past) || long_gap) begin
      settled <= d;
    end
  end

  // A bit that moved since then may settle either way, one bit independent of the next.
  assign changed = (d ^ settled) & {WIDTH{!long_gap}};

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
