// Disparity selector

module mgm_selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_valid,
  input  logic [7:0]  slot_threshold,
  input  logic        slot_sof,
  input  logic        slot_eol,
  input  logic        agg_valid,
  input  logic [95:0] agg_left,
  input  logic [95:0] agg_up,
  input  logic [95:0] agg_upleft,
  input  logic [95:0] agg_upright,
  output logic [15:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tuser,
  output logic        out_tlast
);

  logic [18:1] slot_delay;
  logic        input_clock;
  logic [95:0] cost_left;
  logic [95:0] cost_up;
  logic [95:0] cost_upleft;
  logic [95:0] cost_upright;
  logic [7:0]  sum [16];
  logic [3:0][9:0] group_minimum;
  logic        group_clock;
  logic [3:0][9:0] group_best;
  logic [9:0]  chunk_pick;
  logic [1:0]  chunk_lane;
  logic [1:0]  chunk_number;
  logic        best_clock;
  logic [7:0]  best_cost;
  logic [5:0]  best_disparity;
  logic        take_chunk;
  logic        hop_enable [5];
  logic [5:0]  disparity;
  logic        first_clock;
  logic [15:0] first_result;
  logic        second_clock;
  logic [15:0] second_result;
  logic [5:0]  column;
  logic [5:0]  next_column;
  logic        outside;

  // Pick the lower of four costs, the first one on ties
  function automatic logic [9:0] minimum_of_four(
    input logic [7:0] cost_0,
    input logic [7:0] cost_1,
    input logic [7:0] cost_2,
    input logic [7:0] cost_3
  );
    logic [9:0] lower_a;
    logic [9:0] lower_b;
    lower_a = (cost_1 < cost_0) ? {2'd1, cost_1} : {2'd0, cost_0};
    lower_b = (cost_3 < cost_2) ? {2'd3, cost_3} : {2'd2, cost_2};
    minimum_of_four = (lower_b[7:0] < lower_a[7:0]) ? lower_b : lower_a;
  endfunction

  // Time the slot through the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay <= 18'd0;
    end else begin
      slot_delay <= {slot_delay[17:1], slot_valid};
    end
  end

  // Register the path costs from the tiles
  mgm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (agg_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    cost_left <= agg_left;
    cost_up <= agg_up;
    cost_upleft <= agg_upleft;
    cost_upright <= agg_upright;
  end

  // Sum the four paths per disparity
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      sum[lane] = {2'b00, cost_left[6*lane +: 6]} + {2'b00, cost_up[6*lane +: 6]}
                + {2'b00, cost_upleft[6*lane +: 6]} + {2'b00, cost_upright[6*lane +: 6]};
    end
  end

  // Reduce each group of four lanes
  // The 16-way minimum is split over two stages, because the sums and four
  // levels of compares do not fit one 9.8 ns cycle at the slow corner.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_minimum[group] = minimum_of_four(sum[4*group], sum[4*group+1], sum[4*group+2], sum[4*group+3]);
    end
  end

  mgm_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (slot_delay[10] || slot_delay[11] || slot_delay[12]),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_best <= group_minimum;
  end

  // Reduce the chunk to one cost and lane
  assign chunk_pick = minimum_of_four(group_best[0][7:0], group_best[1][7:0], group_best[2][7:0], group_best[3][7:0]);

  always_comb begin
    case (chunk_pick[9:8])
      2'd0:    chunk_lane = group_best[0][9:8];
      2'd1:    chunk_lane = group_best[1][9:8];
      2'd2:    chunk_lane = group_best[2][9:8];
      default: chunk_lane = group_best[3][9:8];
    endcase
  end

  // Merge the chunks, the earlier one on ties
  assign chunk_number = slot_delay[13] ? 2'd2 : (slot_delay[12] ? 2'd1 : 2'd0);
  assign take_chunk = slot_delay[11] || chunk_pick[7:0] < best_cost;

  mgm_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (slot_delay[11] || slot_delay[12] || slot_delay[13]),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (take_chunk) begin
      best_cost <= chunk_pick[7:0];
      best_disparity <= {chunk_number, chunk_pick[9:8], chunk_lane};
    end
  end

  // Carry threshold and flags along with the slot
  // Each hop loads three cycles after the one before, the closest spacing of
  // slots, so no hop is overwritten before it is passed on.
  assign hop_enable[0] = slot_valid;
  assign hop_enable[1] = slot_delay[3];
  assign hop_enable[2] = slot_delay[6];
  assign hop_enable[3] = slot_delay[9];
  assign hop_enable[4] = slot_delay[12];

  for (genvar hop = 0; hop < 5; hop++) begin : g_hop
    logic       hop_clock;
    logic [9:0] field;

    mgm_clock_gate u_hop_gate (
      .clk         (clk),
      .enable      (hop_enable[hop]),
      .test_enable (scan_en),
      .gated_clk   (hop_clock)
    );

    if (hop == 0) begin : g_first
      always_ff @(posedge hop_clock) begin
        field <= {slot_threshold, slot_sof, slot_eol};
      end
    end else begin : g_next
      always_ff @(posedge hop_clock) begin
        field <= g_hop[hop-1].field;
      end
    end
  end

  // Count the results of the row
  // The count stops at 63, because no disparity exceeds 47, and restarts on
  // start of frame and after end of line.
  assign column = g_hop[4].field[1] ? 6'd0 : next_column;

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= 6'd0;
    end else if (g_hop[4].field[0]) begin
      next_column <= 6'd0;
    end else if (column != 6'd63) begin
      next_column <= column + 6'd1;
    end else begin
      next_column <= column;
    end
  end

  // Apply the threshold and reject matches outside the right image
  assign outside = best_disparity > column;
  assign disparity = (best_cost >= g_hop[4].field[9:2] || outside) ? 6'd63 : best_disparity;

  // Hold the result until its output cycle
  // Two holding registers keep it for two cycles each, from s + 15 to the
  // output register at s + 19.
  mgm_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (slot_delay[14]),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_result <= {best_cost, g_hop[4].field[1:0], disparity};
  end

  mgm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (slot_delay[16]),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_result <= first_result;
  end

  // Send the result, zero between results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tdata <= 16'd0;
      out_tvalid <= 1'b0;
      out_tuser <= 1'b0;
      out_tlast <= 1'b0;
    end else begin
      out_tdata <= slot_delay[18] ? {second_result[15:8], 2'b00, second_result[5:0]} : 16'd0;
      out_tvalid <= slot_delay[18];
      out_tuser <= slot_delay[18] && second_result[7];
      out_tlast <= slot_delay[18] && second_result[6];
    end
  end

endmodule
