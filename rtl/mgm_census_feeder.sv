// Census feeder

module mgm_census_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_tick,

  input  logic        pixel_load,
  input  logic [15:0] in_tdata,

  input  logic        lb_enable_next,
  input  logic        lb_write_next,
  input  logic        lb_input_read_next,
  input  logic        lb_flush_read_next,
  input  logic [9:0]  lb_address_next,
  input  logic [1:0]  store_lane,

  input  logic        window_shift,
  input  logic        window_from_flush,
  input  logic [1:0]  window_rotate,

  input  logic        slot_compute,
  input  logic [9:0]  slot_cx,
  input  logic        slot_first_col,
  input  logic        slot_last_col,
  input  logic        slot_first_row,
  input  logic        slot_view_offset,
  input  logic [4:0]  slot_column_mask,
  input  logic [4:0]  slot_row_mask,
  input  logic [5:0]  slot_p1,
  input  logic [5:0]  slot_p2,

  output logic        census_load,
  output logic        census_valid,
  output logic [23:0] census_left,
  output logic [23:0] census_right,
  output logic [5:0]  census_cx,
  output logic        census_first_col,
  output logic        census_last_col,
  output logic        census_first_row,
  output logic [5:0]  census_p1,
  output logic [5:0]  census_p2
);

  // pixel and line buffer port
  logic        pixel_clk;
  logic [7:0]  pixel_left;
  logic [7:0]  pixel_right;
  logic        lb_enable;
  logic        lb_write;
  logic        lb_read;
  logic        lb_input_read;
  logic        lb_flush_read;
  logic [9:0]  lb_address;
  logic [31:0] write_left;
  logic [31:0] write_right;
  logic [31:0] read_left;
  logic [31:0] read_right;

  // capture
  logic        input_capture;
  logic        flush_capture;
  logic        input_capture_clk;
  logic        flush_capture_clk;
  logic [31:0] input_left;
  logic [31:0] input_right;
  logic [31:0] flush_left;
  logic [31:0] flush_right;

  // windows, indexed [column][row] from the top left
  logic        window_load;
  logic        window_clk;
  logic [31:0] source_left;
  logic [31:0] source_right;
  logic [4:0][7:0] column_left;
  logic [4:0][7:0] column_right;
  logic [4:0][4:0][7:0] window_left;
  logic [4:0][4:0][7:0] window_right;

  // window and census stages
  logic        stage_load;
  logic        stage_clk;
  logic        stage_valid;
  logic [4:0]  stage_column_mask;
  logic [4:0]  stage_row_mask;
  logic [5:0]  stage_cx;
  logic        stage_first_col;
  logic        stage_last_col;
  logic        stage_first_row;
  logic        stage_view_offset;
  logic [4:0][4:0][7:0] view_left;
  logic [4:0][4:0][7:0] view_right;
  logic [5:0]  stage_p1;
  logic [5:0]  stage_p2;
  logic        census_clk;

  function automatic logic [23:0] census_code(
    input logic [4:0][4:0][7:0] window,
    input logic [4:0]           column_mask,
    input logic [4:0]           row_mask
  );
    logic [7:0] center;
    int         position;

    center = window[2][2];
    position = 23;
    census_code = '0;
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        if (dx != 2 || dy != 2) begin
          census_code[position] = (column_mask[dx] || row_mask[dy]) ? 1'b0 : window[dx][dy] < center;
          position = position - 1;
        end
      end
    end
  endfunction

  function automatic logic [3:0][7:0] order_rows(
    input logic [31:0] word,
    input logic [1:0]  rotate
  );
    logic [1:0] lane;

    for (int row = 0; row < 4; row++) begin
      lane = 2'(row) + rotate;
      order_rows[row] = word[8*lane +: 8];
    end
  endfunction

  // Hold the accepted pixel pair
  mgm_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_load),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_left <= in_tdata[7:0];
    pixel_right <= in_tdata[15:8];
  end

  // Register the line buffer command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_enable <= 1'b0;
      lb_write <= 1'b0;
      lb_read <= 1'b0;
      lb_input_read <= 1'b0;
      lb_flush_read <= 1'b0;
      lb_address <= 10'd0;
      input_capture <= 1'b0;
      flush_capture <= 1'b0;
    end else begin
      lb_enable <= lb_enable_next;
      lb_write <= lb_write_next;
      lb_read <= lb_enable_next && !lb_write_next;
      lb_input_read <= lb_input_read_next;
      lb_flush_read <= lb_flush_read_next;
      lb_address <= lb_address_next;
      input_capture <= lb_input_read;
      flush_capture <= lb_flush_read;
    end
  end

  // Write the input column back with the new pixel in its row's lane
  // Row y of a frame lives in lane (base + y) mod 4, where the base carries
  // on from the last complete frame. A frame that starts during a flush then
  // overwrites only rows that the flush has finished with.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_left[8*lane +: 8] = (store_lane == 2'(lane)) ? pixel_left : input_left[8*lane +: 8];
      write_right[8*lane +: 8] = (store_lane == 2'(lane)) ? pixel_right : input_right[8*lane +: 8];
    end
  end

  mgm_sram_1024x32 u_line_left (
    .clk          (clk),
    .enable       (lb_enable),
    .write_enable (lb_write),
    .read_enable  (lb_read),
    .address      (lb_address),
    .write_data   (write_left),
    .read_data    (read_left)
  );

  mgm_sram_1024x32 u_line_right (
    .clk          (clk),
    .enable       (lb_enable),
    .write_enable (lb_write),
    .read_enable  (lb_read),
    .address      (lb_address),
    .write_data   (write_right),
    .read_data    (read_right)
  );

  // Capture the read data at the macro pins
  // The data arrives 7.3 ns after the clock at the slow corner, so nothing
  // may stand between the macro outputs and these flops.
  mgm_clock_gate u_input_capture_gate (
    .clk         (clk),
    .enable      (input_capture),
    .test_enable (scan_en),
    .gated_clk   (input_capture_clk)
  );

  always_ff @(posedge input_capture_clk) begin
    input_left <= read_left;
    input_right <= read_right;
  end

  mgm_clock_gate u_flush_capture_gate (
    .clk         (clk),
    .enable      (flush_capture),
    .test_enable (scan_en),
    .gated_clk   (flush_capture_clk)
  );

  always_ff @(posedge flush_capture_clk) begin
    flush_left <= read_left;
    flush_right <= read_right;
  end

  // Order the new column by row
  // Lane (rotate + i) holds row i of the window, oldest first, and the
  // pixel just taken is the bottom row.
  assign source_left = window_from_flush ? flush_left : input_left;
  assign source_right = window_from_flush ? flush_right : input_right;

  assign column_left = {pixel_left, order_rows(source_left, window_rotate)};
  assign column_right = {pixel_right, order_rows(source_right, window_rotate)};

  // Shift the windows at the end of the slot
  assign window_load = slot_tick && window_shift;

  mgm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_left <= {column_left, window_left[4:1]};
    window_right <= {column_right, window_right[4:1]};
  end

  // Carry the slot control beside the windows
  assign stage_load = slot_tick && slot_compute;

  mgm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_column_mask <= slot_column_mask;
    stage_row_mask <= slot_row_mask;
    stage_cx <= (slot_cx > 10'd63) ? 6'd63 : slot_cx[5:0];
    stage_first_col <= slot_first_col;
    stage_last_col <= slot_last_col;
    stage_first_row <= slot_first_row;
    stage_view_offset <= slot_view_offset;
    stage_p1 <= slot_p1;
    stage_p2 <= slot_p2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      census_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
      census_valid <= stage_valid;
    end
  end

  assign census_load = stage_valid;

  // Compare each window with its center
  // The offset view leaves a masked column in place of the newest one.
  assign view_left = stage_view_offset ? {window_left[4], window_left[4:1]} : window_left;
  assign view_right = stage_view_offset ? {window_right[4], window_right[4:1]} : window_right;

  mgm_clock_gate u_census_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (census_clk)
  );

  always_ff @(posedge census_clk) begin
    census_left <= census_code(view_left, stage_column_mask, stage_row_mask);
    census_right <= census_code(view_right, stage_column_mask, stage_row_mask);
    census_cx <= stage_cx;
    census_first_col <= stage_first_col;
    census_last_col <= stage_last_col;
    census_first_row <= stage_first_row;
    census_p1 <= stage_p1;
    census_p2 <= stage_p2;
  end

endmodule
