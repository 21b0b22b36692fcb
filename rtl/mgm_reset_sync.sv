// Reset synchronizer

module mgm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Pass the pin through in test mode
  // A kit mux keeps the bypass to one cell, so synthesis cannot build it from
  // gates that might glitch on the reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_sync_n)
  );

endmodule
