// Clock gate stand-in for the proof

// The gated clock is held low, so the data registers never load. The
// properties concern only the control registers on clk.
module mgm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = 1'b0;

endmodule
