// Aggregation lane

module mgm_tile_lane (
  input  logic       clk,
  input  logic [4:0] cost,
  input  logic [5:0] second_below,
  input  logic [5:0] second_center,
  input  logic [5:0] second_above,
  input  logic [5:0] second_minimum,
  input  logic [6:0] second_ceiling,
  input  logic       second_keep,
  input  logic [5:0] stage_k_p1,
  input  logic [5:0] first_below,
  input  logic [5:0] first_center,
  input  logic [5:0] first_above,
  input  logic [5:0] stage_a_p1,
  input  logic [5:0] stage_a_p2,
  input  logic [5:0] minimum,
  output logic [6:0] k_term,
  output logic [7:0] v_term,
  output logic [5:0] path_cost
);

  logic [5:0] second_neighbour;
  logic [6:0] second_candidate;
  logic [6:0] second_base;
  logic [6:0] second_low;
  logic [6:0] offset;
  logic [6:0] k_next;
  logic [5:0] first_neighbour;
  logic [6:0] first_candidate;
  logic [5:0] first_low;
  logic [7:0] v_next;
  logic [6:0] w_next;
  logic [6:0] w_term;
  logic [7:0] excess;

  // Prepare K = 2C + min(A2, m2 + P2) - m2
  // The offset 2C - m2 is formed beside the read so that only one adder
  // follows the minimum. It wraps when negative, which is harmless because K
  // itself lies in 0..87. A missing predecessor is cleared here rather than
  // at the read, to keep the border flags off the read selects.
  assign second_neighbour = (second_above < second_below) ? second_above : second_below;
  assign second_candidate = {1'b0, second_neighbour} + {1'b0, stage_k_p1};
  assign second_base = ({1'b0, second_center} < second_ceiling) ? {1'b0, second_center} : second_ceiling;
  assign second_low = (second_candidate < second_base) ? second_candidate : second_base;
  assign offset = {1'b0, cost, 1'b0} - {1'b0, second_minimum};
  assign k_next = (second_low & {7{second_keep}}) + offset;

  always_ff @(posedge clk) begin
    k_term <= k_next;
  end

  // Form A, V = A + K and W = K + P2
  assign first_neighbour = (first_above < first_below) ? first_above : first_below;
  assign first_candidate = {1'b0, first_neighbour} + {1'b0, stage_a_p1};
  assign first_low = (first_candidate < {1'b0, first_center}) ? first_candidate[5:0] : first_center;
  assign v_next = {2'b00, first_low} + {1'b0, k_term};
  assign w_next = k_term + {1'b0, stage_a_p2};

  always_ff @(posedge clk) begin
    v_term <= v_next;
    w_term <= w_next;
  end

  // Halve min(V - m, W)
  assign excess = v_term - {2'b00, minimum};
  assign path_cost = (excess < {1'b0, w_term}) ? excess[6:1] : w_term[6:1];

endmodule
