// Profile lane: read, leaky update and write-back of the row counts held in one PROF macro.
module scr_trk_prof_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        read_en,         // stage 1
  input  logic [7:0]  read_addr,
  input  logic        update_en,       // stage 3
  input  logic [7:0]  update_addr,
  input  logic [3:0]  update_hits,
  input  logic [2:0]  update_leak,
  input  logic [7:0]  update_inc,
  input  logic        clear,
  input  logic [7:0]  clear_addr,
  output logic [31:0] counts           // stage 5
);

  logic        port_read_en;
  logic [7:0]  port_read_addr;
  logic [31:0] read_data;
  logic        capture_clk;
  logic        held_en;
  logic [31:0] held_counts;
  logic [7:0]  held_addr;
  logic [3:0]  held_hits;
  logic [3:0][2:0] held_leak;          // one copy a row
  logic [7:0]  held_inc;
  logic [31:0] new_counts;
  logic [3:0]  row_changed;
  logic        counts_changed;
  logic        port_write_en;
  logic [7:0]  port_write_addr;
  logic [31:0] port_write_data;

  // READ PORT REGISTERS (stage 2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_read_en <= 1'b0;
      port_read_addr <= 8'd0;
    end else begin
      port_read_en <= read_en;
      port_read_addr <= read_addr;
    end
  end

  // MACRO
  scr_sram_prof u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rd_en     (port_read_en),
    .rd_addr   (port_read_addr),
    .rd_data   (read_data),
    .wr_en     (port_write_en),
    .wr_addr   (port_write_addr),
    .wr_data   (port_write_data)
  );

  // CAPTURE AT THE MACRO PINS (stage 3)
  scr_icg u_capture_icg (
    .clk         (clk),
    .enable      (update_en),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_counts <= 32'd0;
      held_addr <= 8'd0;
      held_hits <= 4'd0;
      for (int j = 0; j < 4; j++) begin
        held_leak[j] <= 3'd0;
      end
      held_inc <= 8'd0;
    end else begin
      held_counts <= read_data;
      held_addr <= update_addr;
      held_hits <= update_hits;
      for (int j = 0; j < 4; j++) begin
        held_leak[j] <= update_leak;
      end
      held_inc <= update_inc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_en <= 1'b0;
    end else begin
      held_en <= update_en;
    end
  end

  // LEAKY UPDATE (stage 4)
  // The leak rounds up, so that a row without hits decays to zero instead of resting below 2^leak, where
  // its residue would still read as a fit. Every leak's share is formed at once and the held leak picks
  // one, which keeps the variable shift off the long path.
  for (genvar j = 0; j < 4; j++) begin : g_row
    logic [7:0] count;
    logic [7:0][7:0] leaked_by;
    logic [7:0] leaked;
    logic [7:0] kept;
    logic [7:0] added;
    logic [8:0] raised;

    assign count = held_counts[8*j +: 8];
    for (genvar shift = 0; shift < 8; shift++) begin : g_shift
      assign leaked_by[shift] = (count >> shift) + 8'(|(count & 8'((9'd1 << shift) - 9'd1)));
    end
    assign leaked = leaked_by[held_leak[j]];
    assign kept = count - leaked;
    assign added = held_hits[j] ? held_inc : 8'd0;
    assign raised = {1'b0, kept} + {1'b0, added};
    assign new_counts[8*j +: 8] = raised[8] ? 8'hFF : raised[7:0];

    // A row keeps its count when the hits add back what leaked, or when it saturates at 255 already.
    assign row_changed[j] = raised[8] ? (count != 8'hFF) : (leaked != added);
  end

  // WRITE PORT REGISTERS (stage 5)
  // A word whose four counts come out unchanged is not written back, since it already holds them. No other
  // write reaches the word between its read and here, because a column has one update in flight at most.
  assign counts_changed = |row_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_write_en <= 1'b0;
      port_write_addr <= 8'd0;
      port_write_data <= 32'd0;
    end else begin
      port_write_en <= clear | (held_en & counts_changed);
      port_write_addr <= clear ? clear_addr : held_addr;
      port_write_data <= clear ? 32'd0 : new_counts;
    end
  end

  assign counts = port_write_data;

endmodule
