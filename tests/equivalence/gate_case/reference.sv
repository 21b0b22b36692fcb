// Clock gate case, enabled registers

module gate_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       load,
  input  logic       clear,
  input  logic [7:0] data,
  output logic [7:0] value,
  output logic [7:0] follow
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 8'd0;
    end else if (load || clear) begin
      value <= clear ? 8'd0 : data;
    end
  end

  always_ff @(posedge clk) begin
    follow <= data;
  end

endmodule
