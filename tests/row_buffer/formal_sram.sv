// SRAM stand-in for the proof

module mgm_sram_1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  assign read_data = 64'd0;

endmodule
