// Slot sequencer

module mgm_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_phase,
  input  logic        in_tvalid,
  input  logic        in_tuser,
  output logic        in_tready,

  input  logic        config_ready,
  input  logic [5:0]  pending_p1,
  input  logic [5:0]  pending_p2,
  input  logic [7:0]  pending_threshold,
  input  logic [9:0]  pending_width,
  input  logic [9:0]  pending_height,

  output logic        slot_tick,
  output logic        pixel_load,

  output logic        lb_enable_next,
  output logic        lb_write_next,
  output logic        lb_input_read_next,
  output logic        lb_flush_read_next,
  output logic [9:0]  lb_address_next,
  output logic [1:0]  store_lane,

  output logic        window_shift,
  output logic        window_from_flush,
  output logic [1:0]  window_rotate,

  output logic        slot_valid,
  output logic        slot_compute,
  output logic [9:0]  slot_cx,
  output logic        slot_first_col,
  output logic        slot_last_col,
  output logic        slot_first_row,
  output logic        slot_sof,
  output logic        slot_eol,
  output logic        slot_view_offset,
  output logic [4:0]  slot_column_mask,
  output logic [4:0]  slot_row_mask,
  output logic [5:0]  slot_p1,
  output logic [5:0]  slot_p2,
  output logic [7:0]  slot_threshold,
  output logic [9:0]  slot_width
);

  // Line periods are counted in slots and held at the counter's maximum,
  // 262,143 slots, which is far beyond any blanking of a 640 x 400 frame.
  localparam int PERIOD_BITS = 18;
  localparam logic [PERIOD_BITS-1:0] PERIOD_MAX = '1;

  // slot grid
  logic        locked;
  logic [1:0]  phase;
  logic        prepare;
  logic        update;
  logic        prepare_clk;
  logic        descriptor_load;
  logic        descriptor_clk;

  // current frame
  logic        frame_active;
  logic [9:0]  frame_width;
  logic [9:0]  frame_last_x;
  logic [9:0]  frame_last_y;
  logic [1:0]  frame_height_low;
  logic [5:0]  frame_p1;
  logic [5:0]  frame_p2;
  logic [7:0]  frame_threshold;
  logic [1:0]  frame_base;
  logic [9:0]  position_x;
  logic [9:0]  position_y;
  logic [PERIOD_BITS-1:0] row_slots;
  logic [PERIOD_BITS-1:0] line_period;
  logic [1:0]  next_base;

  // extra and flush slots
  logic [1:0]  extra_count;
  logic        extra_taken;
  logic        extra_first_row;
  logic [1:0]  extra_top_mask;
  logic [9:0]  aux_width;
  logic [5:0]  aux_p1;
  logic [5:0]  aux_p2;
  logic [7:0]  aux_threshold;
  logic        flush_active;
  logic        flush_waiting;
  logic [PERIOD_BITS-1:0] flush_wait;
  logic        first_active;
  logic        first_done;
  logic [9:0]  first_column;
  logic [PERIOD_BITS-1:0] second_wait;
  logic        second_active;
  logic [9:0]  second_column;

  // store of the accepted pixel
  logic        store_valid;
  logic [9:0]  store_column;

  // flush placement
  logic        fetch_first;
  logic        fetch_second;
  logic        flush_fetch;
  logic [9:0]  fetch_column;
  logic        compute_first;
  logic        compute_second;
  logic        extra_compute;
  logic        extra_first;
  logic        extra_second;
  logic        input_ready;

  // descriptor of the next slot
  logic [9:0]  column_next;
  logic [9:0]  width_next;
  logic        first_row_next;
  logic [1:0]  top_mask_next;
  logic [1:0]  bottom_mask_next;
  logic [5:0]  p1_next;
  logic [5:0]  p2_next;
  logic [7:0]  threshold_next;

  // prepared in slot cycle 2
  logic        ready_input;
  logic        ready_other;
  logic        ready_shift_input;
  logic        ready_shift_other;
  logic        ready_view;
  logic        ready_extra_first;
  logic        ready_fetch;
  logic        ready_row_first;
  logic        ready_row_last;
  logic        ready_frame_last;
  logic        ready_period;
  logic        ready_flush_now;
  logic [PERIOD_BITS-1:0] ready_flush_wait;
  logic        ready_fetch_second;
  logic [9:0]  ready_cx;
  logic        ready_first_col;
  logic        ready_last_col;
  logic        ready_first_row;
  logic [4:0]  ready_column_mask;
  logic [4:0]  ready_row_mask;
  logic [5:0]  ready_p1;
  logic [5:0]  ready_p2;
  logic [7:0]  ready_threshold;
  logic [9:0]  ready_width;

  // beat of the slot
  logic        accept;
  logic        start;
  logic        pixel;
  logic        store;
  logic        input_shift;
  logic        compute;
  logic        beat_start;
  logic        beat_pixel;

  // updates a cycle later
  logic        row_last;
  logic        frame_last;
  logic        pixel_shift;
  logic [9:0]  store_x;
  logic [1:0]  store_lane_next;
  logic        arming;

  // flush guard
  logic        last_read;
  logic        start_block;
  logic        pixel_block;
  logic        ready_next;

  // Lock the slot grid to in_phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      phase <= 2'd0;
    end else if (!locked) begin
      if (in_phase) begin
        locked <= 1'b1;
        phase <= 2'd1;
      end
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  assign slot_tick = locked && phase == 2'd0;
  assign update = locked && phase == 2'd1;
  assign prepare = locked && phase == 2'd2;

  // Place the flush rows
  // Columns W and W + 1 of each virtual row are the two extra slots of that
  // row, so the rows overlap when the line period is W or W + 1.
  assign fetch_first = first_active && first_column < aux_width;
  assign fetch_second = second_active && second_column < aux_width;
  assign flush_fetch = fetch_first || fetch_second;
  assign fetch_column = fetch_second ? second_column : first_column;

  assign compute_first = first_active && first_column >= 10'd2;
  assign compute_second = second_active && second_column >= 10'd2;
  assign extra_compute = extra_count != 2'd0;
  assign input_ready = frame_active && position_x >= 10'd2 && position_y >= 10'd2;

  // Find the extra slots of input rows and of flush rows
  // A column that enters in the first extra slot belongs to the next row. The
  // second extra slot then shifts only for a real column, and its census
  // reads the window one column on instead.
  assign extra_first = extra_count == 2'd2 || (first_active && first_column == aux_width) ||
                       (second_active && second_column == aux_width);
  assign extra_second = extra_count == 2'd1 || (first_active && first_column == aux_width + 10'd1) ||
                        (second_active && second_column == aux_width + 10'd1);

  // Select the descriptor source of the next slot
  // At most one source can compute in a slot, and an input pixel computes
  // only if it arrives.
  always_comb begin
    if (input_ready) begin
      column_next = position_x;
      width_next = frame_width;
      first_row_next = position_y == 10'd2;
      top_mask_next = {position_y == 10'd2, position_y < 10'd4};
      bottom_mask_next = 2'b00;
      p1_next = frame_p1;
      p2_next = frame_p2;
      threshold_next = frame_threshold;
    end else if (extra_compute) begin
      column_next = (extra_count == 2'd2) ? aux_width : aux_width + 10'd1;
      width_next = aux_width;
      first_row_next = extra_first_row;
      top_mask_next = extra_top_mask;
      bottom_mask_next = 2'b00;
      p1_next = aux_p1;
      p2_next = aux_p2;
      threshold_next = aux_threshold;
    end else begin
      column_next = compute_second ? second_column : first_column;
      width_next = aux_width;
      first_row_next = 1'b0;
      top_mask_next = 2'b00;
      bottom_mask_next = {1'b1, compute_second};
      p1_next = aux_p1;
      p2_next = aux_p2;
      threshold_next = aux_threshold;
    end
  end

  // Prepare the next slot a cycle ahead
  // Only the beat itself is left for slot cycle 0, where the west stream
  // arrives late in the cycle.
  mgm_clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_input <= 1'b0;
      ready_other <= 1'b0;
      ready_shift_input <= 1'b0;
      ready_shift_other <= 1'b0;
      ready_view <= 1'b0;
      ready_extra_first <= 1'b0;
      ready_fetch <= 1'b0;
      ready_row_first <= 1'b0;
      ready_row_last <= 1'b0;
      ready_frame_last <= 1'b0;
      ready_period <= 1'b0;
      ready_flush_now <= 1'b0;
      ready_flush_wait <= '0;
      ready_fetch_second <= 1'b0;
      ready_cx <= 10'd0;
      ready_first_col <= 1'b0;
      ready_last_col <= 1'b0;
      ready_first_row <= 1'b0;
      ready_column_mask <= 5'd0;
      ready_row_mask <= 5'd0;
      ready_p1 <= 6'd0;
      ready_p2 <= 6'd0;
      ready_threshold <= 8'd0;
      ready_width <= 10'd0;
    end else begin
      ready_input <= input_ready;
      ready_other <= extra_compute || compute_first || compute_second;
      ready_shift_input <= frame_active && position_y >= 10'd2;
      ready_shift_other <= flush_fetch || extra_first || (extra_second && !extra_taken);
      ready_view <= extra_second && extra_taken && !flush_fetch;
      ready_extra_first <= extra_first;
      ready_fetch <= flush_fetch;
      ready_row_first <= frame_active && position_x == 10'd0;
      ready_row_last <= position_x == frame_last_x;
      ready_frame_last <= position_x == frame_last_x && position_y == frame_last_y;
      ready_period <= position_x == 10'd0 && position_y == frame_last_y;
      ready_flush_now <= row_slots >= line_period - PERIOD_BITS'(1);
      ready_flush_wait <= line_period - row_slots - PERIOD_BITS'(1);
      ready_fetch_second <= fetch_second;
      ready_cx <= column_next - 10'd2;
      ready_first_col <= column_next == 10'd2;
      ready_last_col <= column_next == width_next + 10'd1;
      ready_first_row <= first_row_next;
      ready_column_mask <= {column_next >= width_next, column_next >= width_next + 10'd1, 1'b0,
                            column_next < 10'd3, column_next < 10'd4};
      ready_row_mask <= {bottom_mask_next, 1'b0, top_mask_next};
      ready_p1 <= p1_next;
      ready_p2 <= p2_next;
      ready_threshold <= threshold_next;
      ready_width <= width_next;
    end
  end

  // Classify the beat of this slot
  // in_tready is high only in slot cycle 0, so it needs no further qualifier.
  // Only the descriptor strobe, the pixel capture and the line buffer read
  // use the beat at once. The rest of the state follows in slot cycle 1,
  // to keep the west stream's fanout small.
  assign accept = in_tready && in_tvalid;
  assign start = accept && in_tuser;
  assign pixel = accept && !in_tuser && frame_active;
  assign store = start || pixel;
  assign pixel_load = store;
  assign input_shift = pixel && ready_shift_input;
  assign compute = (pixel && ready_input) || ready_other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_start <= 1'b0;
      beat_pixel <= 1'b0;
    end else if (slot_tick) begin
      beat_start <= start;
      beat_pixel <= pixel;
    end
  end

  assign row_last = beat_pixel && ready_row_last;
  assign frame_last = beat_pixel && ready_frame_last;
  assign pixel_shift = beat_pixel && ready_shift_input;
  assign store_x = beat_start ? 10'd0 : position_x;
  assign store_lane_next = beat_start ? next_base : frame_base + position_y[1:0];
  assign arming = update && !flush_active && frame_last && ready_flush_now;

  // Advance the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_width <= 10'd640;
      frame_last_x <= 10'd639;
      frame_last_y <= 10'd399;
      frame_height_low <= 2'd0;
      frame_p1 <= 6'd0;
      frame_p2 <= 6'd0;
      frame_threshold <= 8'd0;
      frame_base <= 2'd0;
      position_x <= 10'd0;
      position_y <= 10'd0;
      next_base <= 2'd0;
    end else if (update && beat_start) begin
      frame_active <= 1'b1;
      frame_width <= pending_width;
      frame_last_x <= pending_width - 10'd1;
      frame_last_y <= pending_height - 10'd1;
      frame_height_low <= pending_height[1:0];
      frame_p1 <= pending_p1;
      frame_p2 <= pending_p2;
      frame_threshold <= pending_threshold;
      frame_base <= next_base;
      position_x <= 10'd1;
      position_y <= 10'd0;
    end else if (update && beat_pixel) begin
      if (row_last) begin
        position_x <= 10'd0;
        position_y <= position_y + 10'd1;
      end else begin
        position_x <= position_x + 10'd1;
      end
      if (frame_last) begin
        frame_active <= 1'b0;
        next_base <= frame_base + frame_height_low;
      end
    end
  end

  // Measure the line period between rows H - 2 and H - 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_slots <= '0;
      line_period <= '0;
    end else if (update) begin
      if (beat_start || (beat_pixel && ready_row_first)) begin
        row_slots <= PERIOD_BITS'(1);
      end else if (row_slots != PERIOD_MAX) begin
        row_slots <= row_slots + PERIOD_BITS'(1);
      end
      if (beat_pixel && ready_period) begin
        line_period <= row_slots;
      end
    end
  end

  // Schedule the two extra slots after each computing row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_count <= 2'd0;
      extra_taken <= 1'b0;
      extra_first_row <= 1'b0;
      extra_top_mask <= 2'b00;
      aux_width <= 10'd640;
      aux_p1 <= 6'd0;
      aux_p2 <= 6'd0;
      aux_threshold <= 8'd0;
    end else if (slot_tick) begin
      extra_taken <= ready_extra_first && (input_shift || ready_fetch);
      if (extra_count != 2'd0) begin
        extra_count <= extra_count - 2'd1;
      end
    end else if (update && row_last && pixel_shift) begin
      extra_count <= 2'd2;
      extra_first_row <= position_y == 10'd2;
      extra_top_mask <= {position_y == 10'd2, position_y < 10'd4};
      aux_width <= frame_width;
      aux_p1 <= frame_p1;
      aux_p2 <= frame_p2;
      aux_threshold <= frame_threshold;
    end
  end

  // Run the flush of a complete frame
  // Row H starts one line period after the last row started, and row H + 1
  // one line period after row H. A last row that took longer than the line
  // period would put virtual pixels ahead of its own, so the flush then
  // starts in the next slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_waiting <= 1'b0;
      flush_wait <= '0;
      first_active <= 1'b0;
      first_done <= 1'b0;
      first_column <= 10'd0;
      second_wait <= '0;
      second_active <= 1'b0;
      second_column <= 10'd0;
    end else if (update && !flush_active) begin
      flush_active <= frame_last;
      flush_waiting <= frame_last && !ready_flush_now;
      first_active <= frame_last && ready_flush_now;
      flush_wait <= ready_flush_wait;
      first_done <= 1'b0;
      first_column <= 10'd0;
      second_wait <= line_period;
      second_active <= 1'b0;
      second_column <= 10'd0;
    end else if (slot_tick && flush_active) begin

      // wait for row H
      if (flush_waiting) begin
        flush_wait <= flush_wait - PERIOD_BITS'(1);
        if (flush_wait == PERIOD_BITS'(1)) begin
          flush_waiting <= 1'b0;
          first_active <= 1'b1;
        end
      end

      // step along row H
      if (first_active) begin
        if (first_column == aux_width + 10'd1) begin
          first_active <= 1'b0;
          first_done <= 1'b1;
        end else begin
          first_column <= first_column + 10'd1;
        end
      end

      // start row H + 1 a line period after row H
      if (first_active || first_done) begin
        if (second_wait != '0) begin
          second_wait <= second_wait - PERIOD_BITS'(1);
        end
        if (second_wait == PERIOD_BITS'(1)) begin
          second_active <= 1'b1;
        end
      end

      // step along row H + 1 and end the flush
      if (second_active) begin
        if (second_column == aux_width + 10'd1) begin
          second_active <= 1'b0;
          flush_active <= 1'b0;
        end else begin
          second_column <= second_column + 10'd1;
        end
      end
    end
  end

  // Register the store and the window shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_column <= 10'd0;
      store_lane <= 2'd0;
      window_shift <= 1'b0;
      window_from_flush <= 1'b0;
      window_rotate <= 2'd0;
      slot_compute <= 1'b0;
    end else if (update) begin
      store_valid <= beat_start || beat_pixel;
      store_column <= store_x;
      store_lane <= store_lane_next;
      window_shift <= pixel_shift || ready_shift_other;
      window_from_flush <= !pixel_shift;
      window_rotate <= pixel_shift ? store_lane_next : next_base + {1'b0, ready_fetch_second};
      slot_compute <= (beat_pixel && ready_input) || ready_other;
    end
  end

  // Strobe the descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_tick && compute;
    end
  end

  assign descriptor_load = slot_tick && compute;

  mgm_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cx <= 10'd0;
      slot_first_col <= 1'b0;
      slot_last_col <= 1'b0;
      slot_first_row <= 1'b0;
      slot_sof <= 1'b0;
      slot_eol <= 1'b0;
      slot_view_offset <= 1'b0;
      slot_column_mask <= 5'd0;
      slot_row_mask <= 5'd0;
      slot_p1 <= 6'd0;
      slot_p2 <= 6'd0;
      slot_threshold <= 8'd0;
      slot_width <= 10'd0;
    end else begin
      slot_cx <= ready_cx;
      slot_first_col <= ready_first_col;
      slot_last_col <= ready_last_col;
      slot_first_row <= ready_first_row;
      slot_sof <= ready_first_col && ready_first_row;
      slot_eol <= ready_last_col;
      slot_view_offset <= ready_view && !input_shift;
      slot_column_mask <= ready_column_mask;
      slot_row_mask <= ready_row_mask;
      slot_p1 <= ready_p1;
      slot_p2 <= ready_p2;
      slot_threshold <= ready_threshold;
      slot_width <= ready_width;
    end
  end

  // Command the line buffers one cycle ahead
  // Slot cycle 1 reads the input column, slot cycle 2 fetches the flush
  // column of the next slot, and slot cycle 0 writes the previous input
  // column back with its new pixel. The flush that is armed in this very
  // cycle fetches its column 0 at once.
  always_comb begin
    lb_enable_next = 1'b0;
    lb_write_next = 1'b0;
    lb_input_read_next = 1'b0;
    lb_flush_read_next = 1'b0;
    lb_address_next = 10'd0;
    if (slot_tick) begin
      lb_enable_next = store;
      lb_input_read_next = store;
      lb_address_next = in_tuser ? 10'd0 : position_x;
    end else if (update) begin
      lb_enable_next = flush_fetch || arming;
      lb_flush_read_next = flush_fetch || arming;
      lb_address_next = arming ? 10'd0 : fetch_column;
    end else if (prepare) begin
      lb_enable_next = store_valid;
      lb_write_next = store_valid;
      lb_address_next = store_column;
    end
  end

  // Hold back a beat that could overwrite rows the flush still needs
  // The next beat may be a start of frame at the pending width, so that case
  // is checked as well as the next pixel of a frame already started.
  assign last_read = second_active && second_column + 10'd1 >= aux_width;
  assign start_block = flush_active && ((pending_width != aux_width) ? !last_read : flush_waiting);

  always_comb begin
    pixel_block = 1'b0;
    if (flush_active && frame_active) begin
      if (frame_width != aux_width) begin
        pixel_block = !last_read;
      end else if (position_y == 10'd0) begin
        pixel_block = !first_done && !(first_active && first_column >= position_x);
      end else if (position_y == 10'd1) begin
        pixel_block = !(second_active && second_column >= position_x);
      end
    end
  end

  assign ready_next = prepare && config_ready && !start_block && !pixel_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= ready_next;
    end
  end

  // Check the slot schedule
  single_compute: assert property (@(posedge clk) disable iff (!rst_n)
    prepare |-> !(input_ready && (extra_compute || compute_first || compute_second)) &&
                !(extra_compute && (compute_first || compute_second)));

  compute_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    slot_valid |-> locked && phase == 2'd1);

  flush_column_free: assert property (@(posedge clk) disable iff (!rst_n)
    prepare |-> !(frame_active && position_y >= 10'd2 && flush_fetch));

  flush_single: assert property (@(posedge clk) disable iff (!rst_n)
    update && frame_last |-> !flush_active);

  flush_guard: assert property (@(posedge clk) disable iff (!rst_n)
    pixel && flush_active && frame_width == aux_width |->
      !(position_y == 10'd0 && !first_done && !(first_active && first_column >= position_x)) &&
      !(position_y == 10'd1 && !(second_active && second_column >= position_x)));

endmodule
