// Matching cost unit

module mgm_cost_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        census_load,
  input  logic        census_valid,
  input  logic [23:0] census_left,
  input  logic [23:0] census_right,
  input  logic [5:0]  census_cx,
  input  logic        census_first_col,
  input  logic        census_last_col,
  input  logic        census_first_row,
  input  logic [5:0]  census_p1,
  input  logic [5:0]  census_p2,

  output logic [79:0] cost_data,
  output logic        cost_valid,
  output logic [1:0]  ctl_chunk,
  output logic        ctl_first_col,
  output logic        ctl_last_col,
  output logic        ctl_first_row,
  output logic [5:0]  cfg_p1,
  output logic [5:0]  cfg_p2
);

  localparam int LANES = 16;
  localparam int DEPTH = 48;

  logic [1:0]  step;
  logic        chunk_active;
  logic [1:0]  chunk;
  logic        history_load;
  logic        history_clk;
  logic [DEPTH-1:1][23:0] history;
  logic [DEPTH-1:0][23:0] right_codes;
  logic [LANES-1:0][2:0] lane_chunk;
  logic [LANES-1:0][4:0] costs;

  function automatic logic [4:0] ones(input logic [23:0] value);
    ones = '0;
    for (int index = 0; index < 24; index++) begin
      ones = ones + 5'(value[index]);
    end
  endfunction

  // Step through the three chunks of the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 2'd0;
    end else if (census_valid) begin
      step <= 2'd1;
    end else if (step == 2'd1) begin
      step <= 2'd2;
    end else begin
      step <= 2'd0;
    end
  end

  assign chunk_active = census_valid || step != 2'd0;
  assign chunk = census_valid ? 2'd0 : step;

  // Select the chunk in every lane
  // Each lane has its own one-hot select flops, loaded with the census
  // registers, because one select would drive 768 multiplexer inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_chunk <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_chunk[lane] <= {lane_chunk[lane][1:0], census_load};
      end
    end
  end

  // Shift the right codes once per compute slot
  // Entry d holds the right code of column cx - d of the same row, and entry
  // 0 is the census register itself.
  assign history_load = step == 2'd2;

  mgm_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {history[DEPTH-2:1], census_right};
  end

  assign right_codes = {history, census_right};

  // Count differing bits for disparities 16k to 16k + 15
  // Columns left of disparity d have no match in the right image and cost
  // 24, which also keeps unwritten history entries out of the result.
  always_comb begin
    logic [23:0] right;
    logic        beyond;

    for (int lane = 0; lane < LANES; lane++) begin
      right = ({24{lane_chunk[lane][0]}} & right_codes[lane]) |
              ({24{lane_chunk[lane][1]}} & right_codes[LANES + lane]) |
              ({24{lane_chunk[lane][2]}} & right_codes[2 * LANES + lane]);
      beyond = (lane_chunk[lane][0] && census_cx < 6'(lane)) ||
               (lane_chunk[lane][1] && census_cx < 6'(LANES + lane)) ||
               (lane_chunk[lane][2] && census_cx < 6'(2 * LANES + lane));
      costs[lane] = beyond ? 5'd24 : ones(census_left ^ right);
    end
  end

  // Broadcast to the four tiles from one register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      ctl_chunk <= 2'd0;
      ctl_first_col <= 1'b0;
      ctl_last_col <= 1'b0;
      ctl_first_row <= 1'b0;
    end else begin
      cost_valid <= chunk_active;
      if (chunk_active) begin
        ctl_chunk <= chunk;
        ctl_first_col <= census_first_col;
        ctl_last_col <= census_last_col;
        ctl_first_row <= census_first_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_active) begin
      cost_data <= costs;
    end
  end

  // Reset the penalties that go to the tiles, because each tile's penalty
  // gate compares them with its own reset registers, and an unknown penalty
  // would keep that gate's enable unknown in four-state simulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_p1 <= 6'd0;
      cfg_p2 <= 6'd0;
    end else if (chunk_active) begin
      cfg_p1 <= census_p1;
      cfg_p2 <= census_p2;
    end
  end

endmodule
