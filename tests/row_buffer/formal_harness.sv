// Row buffer proof harness

module formal_row_buffer (
  input logic        clk,
  input logic        rst_n,
  input logic        slot_valid,
  input logic [9:0]  slot_width,
  input logic [95:0] agg_data,
  input logic        agg_valid
);

  logic [95:0] rb_data;
  logic        rb_valid;
  logic [1:0]  recent_slots;
  logic        started = 1'b0;

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Keep compute slots three cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_slots <= 2'b00;
    end else begin
      recent_slots <= {recent_slots[0], slot_valid};
    end
  end

  always_comb begin
    assume (!(slot_valid && recent_slots != 2'b00));
  end

  // Leave agg_valid and slot_width free
  mgm_row_buffer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .slot_valid (slot_valid),
    .slot_width (slot_width),
    .slot_cx    (10'd0),
    .slot_first_row (1'b0),
    .agg_data   (agg_data),
    .agg_valid  (agg_valid),
    .rb_data    (rb_data),
    .rb_valid   (rb_valid)
  );

endmodule
