// Tile register file

module mgm_tile_register_file (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        path_kind,
  input  logic [3:0]  fill_vector,
  input  logic [2:0]  fill_chunk,
  input  logic [95:0] fill_data,
  input  logic [1:0]  lane_vector,
  input  logic [2:0]  lane_chunk,
  input  logic [95:0] lane_data,
  input  logic [11:0] second_select,
  output logic [95:0] second_center,
  output logic [5:0]  second_below,
  output logic [5:0]  second_above,
  input  logic [11:0] first_select,
  output logic [95:0] first_center,
  output logic [5:0]  first_below,
  output logic [5:0]  first_above,
  output logic [23:0] minimums
);

  logic [1151:0] vectors;
  logic [5:0]    previous_minimum;
  logic [5:0]    running_minimum;

  // Write each chunk under its own clock gate
  // A gate per chunk rather than per vector leaves the 1,152 storage flops
  // without load-enable multiplexers.
  for (genvar v = 0; v < 4; v++) begin : g_vector
    logic [95:0] write_data;

    if (v < 2) begin : g_shared
      assign write_data = path_kind ? fill_data : lane_data;
    end else begin : g_fill
      assign write_data = fill_data;
    end

    for (genvar c = 0; c < 3; c++) begin : g_chunk
      logic        write_enable;
      logic        write_clk;
      logic [95:0] entries;

      if (v < 2) begin : g_shared
        assign write_enable = (fill_vector[v] & fill_chunk[c]) | (lane_vector[v] & lane_chunk[c]);
      end else begin : g_fill
        assign write_enable = fill_vector[v] & fill_chunk[c];
      end

      mgm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        entries <= write_data;
      end

      assign vectors[96*(3*v+c) +: 96] = entries;
    end
  end

  // Track the minimum of the vector being filled
  // Chunk 0 enters 63 in place of the old minimum, which no entry exceeds.
  always_comb begin
    previous_minimum = {6{fill_chunk[0]}};
    for (int v = 0; v < 4; v++) begin
      previous_minimum = previous_minimum | (minimums[6*v +: 6] & {6{fill_vector[v]}});
    end
  end

  mgm_tile_minimum #(
    .WIDTH (6),
    .COUNT (17)
  ) u_fill_minimum (
    .values  ({previous_minimum, fill_data}),
    .minimum (running_minimum)
  );

  for (genvar v = 0; v < 4; v++) begin : g_minimum
    logic       minimum_clk;
    logic [5:0] minimum;

    mgm_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_vector[v]),
      .test_enable (scan_en),
      .gated_clk   (minimum_clk)
    );

    always_ff @(posedge minimum_clk) begin
      minimum <= running_minimum;
    end

    assign minimums[6*v +: 6] = minimum;
  end

  // Read the second predecessor for stage K
  mgm_tile_read_port u_second (
    .vectors (vectors),
    .select  (second_select),
    .center  (second_center),
    .below   (second_below),
    .above   (second_above)
  );

  // Read the first predecessor for stage A
  mgm_tile_read_port u_first (
    .vectors (vectors),
    .select  (first_select),
    .center  (first_center),
    .below   (first_below),
    .above   (first_above)
  );

endmodule
