// Configuration ring

module mgm_config_ring #(
  parameter logic [39:0] DEFAULT = 40'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic [39:0] held,
  output logic        toggle
);

  logic [39:0] shift_register;
  logic [39:0] shifted;
  logic        announce;

  // Shift in most significant bit first
  assign shifted = ring_shift ? {shift_register[38:0], ring_in} : shift_register;

  // Shift, hold and toggle
  // The first edge after a ring reset flips the toggle once, with or without
  // an update, so that the core takes the defaults whatever the toggle held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_register <= DEFAULT;
      held <= DEFAULT;
      toggle <= 1'b0;
      announce <= 1'b1;
    end else begin
      shift_register <= shifted;
      if (ring_update) begin
        held <= shifted;
      end
      if (ring_update || announce) begin
        toggle <= ~toggle;
      end
      announce <= 1'b0;
    end
  end

  assign ring_out = shift_register[39];

endmodule
