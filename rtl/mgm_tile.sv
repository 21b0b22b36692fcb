// Aggregation tile

module mgm_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_kind,
  input  logic [79:0] cost_data,
  input  logic        cost_valid,
  input  logic [1:0]  ctl_chunk,
  input  logic        ctl_first_col,
  input  logic        ctl_last_col,
  input  logic        ctl_first_row,
  input  logic [5:0]  cfg_p1,
  input  logic [5:0]  cfg_p2,
  input  logic [95:0] rb_data,
  input  logic        rb_valid,
  output logic [95:0] agg_data,
  output logic        agg_valid,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int LANES = 16;

  logic               kind;
  logic               cost_valid_in;
  logic [1:0]         chunk_in;
  logic               first_col_in;
  logic               last_col_in;
  logic               first_row_in;
  logic               fill_valid_in;
  logic [79:0]        cost_in;
  logic [5:0]         p1_in;
  logic [5:0]         p2_in;
  logic [95:0]        fill_in;

  logic [1:0]         fill_chunk;
  logic [1:0]         fill_number;
  logic [1:0]         slot_number;

  logic [1:0]         fill_index;
  logic [3:0]         fill_vector;
  logic [2:0]         fill_chunk_select;

  logic [1:0]         next_slot;
  logic [1:0]         second_index;
  logic [3:0]         second_select;
  logic [5:0]         second_stored;
  logic               second_zero;
  logic [11:0]        second_chunks;
  logic [11:0]        first_chunks;
  logic [2:0]         stage_k_chunk;
  logic [95:0]        second_center;
  logic [5:0]         second_below;
  logic [5:0]         second_above;
  logic [107:0]       second_window;
  logic [5:0]         second_minimum;
  logic [6:0]         second_ceiling;

  logic [1:0]         first_index;
  logic               first_zero;
  logic [3:0]         first_vector;

  logic               stage_a_valid;
  logic [2:0]         stage_a_chunk;
  logic [11:0]        stage_a_select;
  logic               stage_a_parity;
  logic [3:0]         stage_a_fill_select;
  logic               stage_a_use_formed;
  logic               stage_a_use_register;
  logic [5:0]         stage_a_p1;
  logic [5:0]         stage_a_p2;
  logic [95:0]        first_center;
  logic [5:0]         first_below;
  logic [5:0]         first_above;
  logic [107:0]       first_window;

  logic               stage_b_valid;
  logic [2:0]         stage_b_chunk;
  logic               stage_b_parity;
  logic [3:0]         stage_b_fill_select;
  logic               stage_b_use_formed;
  logic               stage_b_use_register;
  logic [5:0]         stage_b_p2;
  logic               penalty_change;
  logic               penalty_clk;
  logic [3:0]         second_select_next;
  logic [5:0]         second_stored_next;
  logic [3:0]         fill_select_next;
  logic               select_change;
  logic               select_clk;
  logic [23:0]        minimums;
  logic [5:0]         selected_minimum;
  logic [1:0]         lane_vector;

  logic [LANES*7-1:0] k_terms;
  logic [LANES*8-1:0] v_terms;
  logic [LANES*6-1:0] path_costs;

  logic [6:0]         chunk_k_minimum;
  logic [6:0]         k_minimum;
  logic [7:0]         v_carry;
  logic [7:0]         running_v_minimum;
  logic [6:0]         chunk_w_minimum;
  logic [7:0]         v_minimum;
  logic [6:0]         w_minimum;
  logic [7:0]         v_excess;
  logic [5:0]         formed_m;
  logic [5:0]         m_register;
  logic [5:0]         stage_b_m;
  logic               m_load;
  logic               m_clk;

  // Register the control inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= 1'b0;
      cost_valid_in <= 1'b0;
      chunk_in <= 2'd0;
      first_col_in <= 1'b0;
      last_col_in <= 1'b0;
      first_row_in <= 1'b0;
      fill_valid_in <= 1'b0;
    end else begin
      kind <= path_kind;
      cost_valid_in <= cost_valid;
      chunk_in <= ctl_chunk;
      first_col_in <= ctl_first_col;
      last_col_in <= ctl_last_col;
      first_row_in <= ctl_first_row;
      fill_valid_in <= rb_valid;
    end
  end

  // Register the data inputs
  always_ff @(posedge clk) begin
    cost_in <= cost_data;
    fill_in <= rb_data;
  end

  // Clock the penalty registers only when one of them would change
  // The penalties are static for a frame, and all three stages load through
  // one gate, so each register still takes its input at every edge that
  // could change it.
  assign penalty_change = (cfg_p1 != p1_in) || (cfg_p2 != p2_in)
                       || (p1_in != stage_a_p1) || (p2_in != stage_a_p2)
                       || (stage_a_p2 != stage_b_p2);

  mgm_clock_gate u_penalty_gate (
    .clk         (clk),
    .enable      (penalty_change),
    .test_enable (scan_en),
    .gated_clk   (penalty_clk)
  );

  // Reset the penalty registers, because an enable that compares unknown
  // registers stays unknown in four-state simulation and never loads them.
  always_ff @(posedge penalty_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_in <= 6'd0;
      p2_in <= 6'd0;
      stage_a_p1 <= 6'd0;
      stage_a_p2 <= 6'd0;
      stage_b_p2 <= 6'd0;
    end else begin
      p1_in <= cfg_p1;
      p2_in <= cfg_p2;
      stage_a_p1 <= p1_in;
      stage_a_p2 <= p2_in;
      stage_b_p2 <= stage_a_p2;
    end
  end

  // Count fill chunks, fills and compute slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_chunk <= 2'd0;
      fill_number <= 2'd0;
      slot_number <= 2'd0;
    end else begin
      if (fill_valid_in) begin
        fill_chunk <= (fill_chunk == 2'd2) ? 2'd0 : fill_chunk + 2'd1;
        if (fill_chunk == 2'd2) begin
          fill_number <= fill_number + 2'd1;
        end
      end
      if (cost_valid_in && chunk_in == 2'd2) begin
        slot_number <= slot_number + 2'd1;
      end
    end
  end

  // Place fill p in its vector
  assign fill_index = kind ? fill_number : {1'b1, fill_number[0]};
  assign fill_vector = fill_valid_in ? 4'b0001 << fill_index : 4'b0000;
  assign fill_chunk_select = 3'b001 << fill_chunk;

  // Look up the second predecessor a cycle ahead
  // Its vector and minimum register are final before stage K of chunk 0,
  // so both are selected from the next slot number and registered.
  assign next_slot = (cost_valid_in && chunk_in == 2'd2) ? slot_number + 2'd1 : slot_number;
  assign second_index = kind ? next_slot - 2'd2 : {1'b1, ~next_slot[0]};

  assign second_select_next = 4'b0001 << second_index;
  assign second_stored_next = minimums[6*second_index +: 6];
  assign fill_select_next = kind ? first_vector : 4'b0000;

  // Clock the predecessor selects only when one of them would change
  // They change about once a slot, and path kind 0 never sets its fill
  // selects.
  assign select_change = (second_select_next != second_select)
                      || (fill_select_next != stage_a_fill_select)
                      || (stage_a_fill_select != stage_b_fill_select);

  mgm_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_change),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_select <= 4'b0000;
      stage_a_fill_select <= 4'b0000;
      stage_b_fill_select <= 4'b0000;
    end else begin
      second_select <= second_select_next;
      stage_a_fill_select <= fill_select_next;
      stage_b_fill_select <= stage_a_fill_select;
    end
  end

  // Clock the stored minimum on every edge
  // A minimum is unknown in four-state simulation until its vector is filled,
  // so comparing it in the select gate's enable would leave the selects
  // unknown.
  always_ff @(posedge clk) begin
    second_stored <= second_stored_next;
  end

  // Mask the second predecessor at the borders
  assign second_zero = first_row_in | (kind & first_col_in);
  assign second_minimum = second_stored & {6{!second_zero}};

  // Select the first predecessor
  assign first_index = kind ? slot_number : {1'b0, ~slot_number[0]};
  assign first_zero = kind ? (last_col_in | first_row_in) : first_col_in;
  assign first_vector = first_zero ? 4'b0000 : 4'b0001 << first_index;

  // Combine vectors and chunks into read selects
  assign stage_k_chunk = 3'b001 << chunk_in;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      for (int c = 0; c < 3; c++) begin
        second_chunks[3*v+c] = second_select[v] & stage_k_chunk[c];
        first_chunks[3*v+c] = first_vector[v] & stage_k_chunk[c];
      end
    end
  end

  // Write stage B results for path kind 0
  assign lane_vector = (stage_b_valid && !kind) ? (stage_b_parity ? 2'b10 : 2'b01) : 2'b00;

  mgm_tile_register_file u_register_file (
    .clk              (clk),
    .scan_en          (scan_en),
    .path_kind        (kind),
    .fill_vector      (fill_vector),
    .fill_chunk       (fill_chunk_select),
    .fill_data        (fill_in),
    .lane_vector      (lane_vector),
    .lane_chunk       (stage_b_chunk),
    .lane_data        (path_costs),
    .second_select    (second_chunks),
    .second_center    (second_center),
    .second_below     (second_below),
    .second_above     (second_above),
    .first_select     (stage_a_select),
    .first_center     (first_center),
    .first_below      (first_below),
    .first_above      (first_above),
    .minimums         (minimums)
  );

  // Pass the slot to stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_a_chunk <= 3'b000;
      stage_a_select <= 12'd0;
      stage_a_parity <= 1'b0;
      stage_a_use_formed <= 1'b0;
      stage_a_use_register <= 1'b0;
    end else begin
      stage_a_valid <= cost_valid_in;
      stage_a_chunk <= stage_k_chunk;
      stage_a_select <= first_chunks;
      stage_a_parity <= slot_number[0];
      stage_a_use_formed <= !kind && chunk_in == 2'd0 && !first_col_in;
      stage_a_use_register <= !kind && chunk_in != 2'd0;
    end
  end

  // Pass the slot to stage B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_valid <= 1'b0;
      stage_b_chunk <= 3'b000;
      stage_b_parity <= 1'b0;
      stage_b_use_formed <= 1'b0;
      stage_b_use_register <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid;
      stage_b_chunk <= stage_a_chunk;
      stage_b_parity <= stage_a_parity;
      stage_b_use_formed <= stage_a_use_formed;
      stage_b_use_register <= stage_a_use_register;
    end
  end

  // Build the lanes
  assign second_ceiling = {1'b0, second_minimum} + {1'b0, p2_in};
  assign second_window = {second_above, second_center, second_below};
  assign first_window = {first_above, first_center, first_below};

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mgm_tile_lane u_lane (
      .clk            (clk),
      .cost           (cost_in[5*i +: 5]),
      .second_below   (second_window[6*i +: 6]),
      .second_center  (second_window[6*i+6 +: 6]),
      .second_above   (second_window[6*i+12 +: 6]),
      .second_minimum (second_minimum),
      .second_ceiling (second_ceiling),
      .second_keep    (!second_zero),
      .stage_k_p1     (p1_in),
      .first_below    (first_window[6*i +: 6]),
      .first_center   (first_window[6*i+6 +: 6]),
      .first_above    (first_window[6*i+12 +: 6]),
      .stage_a_p1     (stage_a_p1),
      .stage_a_p2     (stage_a_p2),
      .minimum        (stage_b_m),
      .k_term         (k_terms[7*i +: 7]),
      .v_term         (v_terms[8*i +: 8]),
      .path_cost      (path_costs[6*i +: 6])
    );
  end

  // Take the chunk minimum of K in stage A
  mgm_tile_minimum #(
    .WIDTH (7),
    .COUNT (LANES)
  ) u_k_minimum (
    .values  (k_terms),
    .minimum (chunk_k_minimum)
  );

  always_ff @(posedge clk) begin
    k_minimum <= chunk_k_minimum;
  end

  // Accumulate the minima of V and W over the slot
  // The running minimum of V enters the tree as a seventeenth value, which
  // chunk 0 replaces by the largest code.
  assign v_carry = stage_b_chunk[0] ? 8'hff : v_minimum;

  mgm_tile_minimum #(
    .WIDTH (8),
    .COUNT (LANES + 1)
  ) u_v_minimum (
    .values  ({v_carry, v_terms}),
    .minimum (running_v_minimum)
  );

  assign chunk_w_minimum = k_minimum + {1'b0, stage_b_p2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_minimum <= 8'd0;
      w_minimum <= 7'd0;
    end else if (stage_b_valid) begin
      v_minimum <= running_v_minimum;
      if (stage_b_chunk[0] || chunk_w_minimum < w_minimum) begin
        w_minimum <= chunk_w_minimum;
      end
    end
  end

  // Select m of fill p for path kind 1
  always_comb begin
    selected_minimum = '0;
    for (int v = 0; v < 4; v++) begin
      selected_minimum = selected_minimum | (minimums[6*v +: 6] & {6{stage_b_fill_select[v]}});
    end
  end

  // Form m of the previous pixel
  assign v_excess = v_minimum - {2'b00, m_register};
  assign formed_m = (v_excess < {1'b0, w_minimum}) ? v_excess[6:1] : w_minimum[6:1];

  assign stage_b_m = (formed_m & {6{stage_b_use_formed}})
                   | (m_register & {6{stage_b_use_register}})
                   | selected_minimum;

  // Hold m for chunks 1 and 2
  assign m_load = stage_b_valid & !kind & stage_b_chunk[0];

  mgm_clock_gate u_m_gate (
    .clk         (clk),
    .enable      (m_load),
    .test_enable (scan_en),
    .gated_clk   (m_clk)
  );

  always_ff @(posedge m_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_register <= 6'd0;
    end else begin
      m_register <= formed_m & {6{stage_b_use_formed}};
    end
  end

  // Register the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agg_valid <= 1'b0;
      agg_data <= '0;
    end else begin
      agg_valid <= stage_b_valid;
      agg_data <= path_costs & {96{stage_b_valid}};
    end
  end

  assign scan_out = 2'b00;

endmodule
