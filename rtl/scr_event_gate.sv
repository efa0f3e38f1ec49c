// Interrupt event closed by the reset that clears its two flops.
module scr_event_gate (
  input  logic event_in,
  input  logic rst_n,
  output logic event_out
);

  // Kept as a module of its own in synthesis, so the layout finds one AND cell and takes its reset input
  // from the leaf that clears the event's flops.
  assign event_out = event_in & rst_n;

endmodule
