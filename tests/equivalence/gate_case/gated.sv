// Clock gate case, gated registers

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

  logic value_clk;
  logic follow_clk;

  mgm_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (load || clear),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 8'd0;
    end else begin
      value <= clear ? 8'd0 : data;
    end
  end

  // Clock the copy only when the input changes
  mgm_clock_gate u_follow_gate (
    .clk         (clk),
    .enable      (data != follow),
    .test_enable (scan_en),
    .gated_clk   (follow_clk)
  );

  always_ff @(posedge follow_clk) begin
    follow <= data;
  end

endmodule
