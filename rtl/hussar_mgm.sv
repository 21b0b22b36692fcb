// hussar-mgm top level

module hussar_mgm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_phase,
  input  logic [15:0] in_tdata,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic        in_tuser,
  input  logic        in_tlast,
  output logic [15:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tuser,
  output logic        out_tlast,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out
);

  // P1 8, P2 32, threshold 200, width 640, height 400
  localparam logic [39:0] CONFIG_DEFAULT = {6'd8, 6'd32, 8'd200, 10'd640, 10'd400};

  // resets
  logic        core_rst_n;
  logic        ring_reset_n;

  // configuration
  logic [39:0] ring_held;
  logic        ring_toggle;
  logic        config_ready;
  logic [5:0]  pending_p1;
  logic [5:0]  pending_p2;
  logic [7:0]  pending_threshold;
  logic [9:0]  pending_width;
  logic [9:0]  pending_height;

  // sequencer to census feeder
  logic        slot_tick;
  logic        pixel_load;
  logic        lb_enable_next;
  logic        lb_write_next;
  logic        lb_input_read_next;
  logic        lb_flush_read_next;
  logic [9:0]  lb_address_next;
  logic [1:0]  store_lane;
  logic        window_shift;
  logic        window_from_flush;
  logic [1:0]  window_rotate;

  // slot descriptor
  logic        slot_valid;
  logic        slot_compute;
  logic [9:0]  slot_cx;
  logic        slot_first_col;
  logic        slot_last_col;
  logic        slot_first_row;
  logic        slot_sof;
  logic        slot_eol;
  logic        slot_view_offset;
  logic [4:0]  slot_column_mask;
  logic [4:0]  slot_row_mask;
  logic [5:0]  slot_p1;
  logic [5:0]  slot_p2;
  logic [7:0]  slot_threshold;
  logic [9:0]  slot_width;

  // census codes
  logic        census_load;
  logic        census_valid;
  logic [23:0] census_left;
  logic [23:0] census_right;
  logic [5:0]  census_cx;
  logic        census_first_col;
  logic        census_last_col;
  logic        census_first_row;
  logic [5:0]  census_p1;
  logic [5:0]  census_p2;

  // cost broadcast
  logic [79:0] cost_data;
  logic        cost_valid;
  logic [1:0]  ctl_chunk;
  logic        ctl_first_col;
  logic        ctl_last_col;
  logic        ctl_first_row;
  logic [5:0]  cfg_p1;
  logic [5:0]  cfg_p2;

  // tiles and row buffers
  logic [95:0] rb_left;
  logic [95:0] rb_up;
  logic [95:0] rb_upleft;
  logic [95:0] rb_upright;
  logic        rb_left_valid;
  logic        rb_up_valid;
  logic        rb_upleft_valid;
  logic        rb_upright_valid;
  logic [95:0] agg_left;
  logic [95:0] agg_up;
  logic [95:0] agg_upleft;
  logic [95:0] agg_upright;
  logic        agg_left_valid;
  logic        agg_up_valid;
  logic        agg_upleft_valid;
  logic        agg_upright_valid;

  // Release the resets
  mgm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  mgm_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_reset_n)
  );

  // Configuration ring and its crossing
  mgm_config_ring #(
    .DEFAULT (CONFIG_DEFAULT)
  ) u_config_ring (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .held        (ring_held),
    .toggle      (ring_toggle)
  );

  mgm_config_sync #(
    .DEFAULT (CONFIG_DEFAULT)
  ) u_config_sync (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_held         (ring_held),
    .ring_toggle       (ring_toggle),
    .ring_rst_n        (ring_reset_n),
    .pending_p1        (pending_p1),
    .pending_p2        (pending_p2),
    .pending_threshold (pending_threshold),
    .pending_width     (pending_width),
    .pending_height    (pending_height),
    .config_ready      (config_ready)
  );

  // Slot grid, framing and descriptors
  mgm_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .in_phase           (in_phase),
    .in_tvalid          (in_tvalid),
    .in_tuser           (in_tuser),
    .in_tready          (in_tready),
    .config_ready       (config_ready),
    .pending_p1         (pending_p1),
    .pending_p2         (pending_p2),
    .pending_threshold  (pending_threshold),
    .pending_width      (pending_width),
    .pending_height     (pending_height),
    .slot_tick          (slot_tick),
    .pixel_load         (pixel_load),
    .lb_enable_next     (lb_enable_next),
    .lb_write_next      (lb_write_next),
    .lb_input_read_next (lb_input_read_next),
    .lb_flush_read_next (lb_flush_read_next),
    .lb_address_next    (lb_address_next),
    .store_lane         (store_lane),
    .window_shift       (window_shift),
    .window_from_flush  (window_from_flush),
    .window_rotate      (window_rotate),
    .slot_valid         (slot_valid),
    .slot_compute       (slot_compute),
    .slot_cx            (slot_cx),
    .slot_first_col     (slot_first_col),
    .slot_last_col      (slot_last_col),
    .slot_first_row     (slot_first_row),
    .slot_sof           (slot_sof),
    .slot_eol           (slot_eol),
    .slot_view_offset   (slot_view_offset),
    .slot_column_mask   (slot_column_mask),
    .slot_row_mask      (slot_row_mask),
    .slot_p1            (slot_p1),
    .slot_p2            (slot_p2),
    .slot_threshold     (slot_threshold),
    .slot_width         (slot_width)
  );

  // Line buffers, windows and census codes
  mgm_census_feeder u_census_feeder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .slot_tick          (slot_tick),
    .pixel_load         (pixel_load),
    .in_tdata           (in_tdata),
    .lb_enable_next     (lb_enable_next),
    .lb_write_next      (lb_write_next),
    .lb_input_read_next (lb_input_read_next),
    .lb_flush_read_next (lb_flush_read_next),
    .lb_address_next    (lb_address_next),
    .store_lane         (store_lane),
    .window_shift       (window_shift),
    .window_from_flush  (window_from_flush),
    .window_rotate      (window_rotate),
    .slot_compute       (slot_compute),
    .slot_cx            (slot_cx),
    .slot_first_col     (slot_first_col),
    .slot_last_col      (slot_last_col),
    .slot_first_row     (slot_first_row),
    .slot_view_offset   (slot_view_offset),
    .slot_column_mask   (slot_column_mask),
    .slot_row_mask      (slot_row_mask),
    .slot_p1            (slot_p1),
    .slot_p2            (slot_p2),
    .census_load        (census_load),
    .census_valid       (census_valid),
    .census_left        (census_left),
    .census_right       (census_right),
    .census_cx          (census_cx),
    .census_first_col   (census_first_col),
    .census_last_col    (census_last_col),
    .census_first_row   (census_first_row),
    .census_p1          (census_p1),
    .census_p2          (census_p2)
  );

  // Matching costs and the tile broadcast
  mgm_cost_unit u_cost_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .census_load      (census_load),
    .census_valid     (census_valid),
    .census_left      (census_left),
    .census_right     (census_right),
    .census_cx        (census_cx),
    .census_first_col (census_first_col),
    .census_last_col  (census_last_col),
    .census_first_row (census_first_row),
    .census_p1        (census_p1),
    .census_p2        (census_p2),
    .cost_data        (cost_data),
    .cost_valid       (cost_valid),
    .ctl_chunk        (ctl_chunk),
    .ctl_first_col    (ctl_first_col),
    .ctl_last_col     (ctl_last_col),
    .ctl_first_row    (ctl_first_row),
    .cfg_p1           (cfg_p1),
    .cfg_p2           (cfg_p2)
  );

  // Aggregation tiles, west to east
  mgm_tile u_tile_left (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .path_kind     (1'b0),
    .cost_data     (cost_data),
    .cost_valid    (cost_valid),
    .ctl_chunk     (ctl_chunk),
    .ctl_first_col (ctl_first_col),
    .ctl_last_col  (ctl_last_col),
    .ctl_first_row (ctl_first_row),
    .cfg_p1        (cfg_p1),
    .cfg_p2        (cfg_p2),
    .rb_data       (rb_left),
    .rb_valid      (rb_left_valid),
    .agg_data      (agg_left),
    .agg_valid     (agg_left_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  mgm_tile u_tile_up (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .path_kind     (1'b0),
    .cost_data     (cost_data),
    .cost_valid    (cost_valid),
    .ctl_chunk     (ctl_chunk),
    .ctl_first_col (ctl_first_col),
    .ctl_last_col  (ctl_last_col),
    .ctl_first_row (ctl_first_row),
    .cfg_p1        (cfg_p1),
    .cfg_p2        (cfg_p2),
    .rb_data       (rb_up),
    .rb_valid      (rb_up_valid),
    .agg_data      (agg_up),
    .agg_valid     (agg_up_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  mgm_tile u_tile_upleft (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .path_kind     (1'b1),
    .cost_data     (cost_data),
    .cost_valid    (cost_valid),
    .ctl_chunk     (ctl_chunk),
    .ctl_first_col (ctl_first_col),
    .ctl_last_col  (ctl_last_col),
    .ctl_first_row (ctl_first_row),
    .cfg_p1        (cfg_p1),
    .cfg_p2        (cfg_p2),
    .rb_data       (rb_upleft),
    .rb_valid      (rb_upleft_valid),
    .agg_data      (agg_upleft),
    .agg_valid     (agg_upleft_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  mgm_tile u_tile_upright (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .path_kind     (1'b1),
    .cost_data     (cost_data),
    .cost_valid    (cost_valid),
    .ctl_chunk     (ctl_chunk),
    .ctl_first_col (ctl_first_col),
    .ctl_last_col  (ctl_last_col),
    .ctl_first_row (ctl_first_row),
    .cfg_p1        (cfg_p1),
    .cfg_p2        (cfg_p2),
    .rb_data       (rb_upright),
    .rb_valid      (rb_upright_valid),
    .agg_data      (agg_upright),
    .agg_valid     (agg_upright_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // Row buffers, one per path
  mgm_row_buffer u_rb_left (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_width (slot_width),
    .slot_cx    (slot_cx),
    .slot_first_row (slot_first_row),
    .agg_data   (agg_left),
    .agg_valid  (agg_left_valid),
    .rb_data    (rb_left),
    .rb_valid   (rb_left_valid)
  );

  mgm_row_buffer u_rb_up (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_width (slot_width),
    .slot_cx    (slot_cx),
    .slot_first_row (slot_first_row),
    .agg_data   (agg_up),
    .agg_valid  (agg_up_valid),
    .rb_data    (rb_up),
    .rb_valid   (rb_up_valid)
  );

  mgm_row_buffer u_rb_upleft (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_width (slot_width),
    .slot_cx    (slot_cx),
    .slot_first_row (slot_first_row),
    .agg_data   (agg_upleft),
    .agg_valid  (agg_upleft_valid),
    .rb_data    (rb_upleft),
    .rb_valid   (rb_upleft_valid)
  );

  mgm_row_buffer u_rb_upright (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_width (slot_width),
    .slot_cx    (slot_cx),
    .slot_first_row (slot_first_row),
    .agg_data   (agg_upright),
    .agg_valid  (agg_upright_valid),
    .rb_data    (rb_upright),
    .rb_valid   (rb_upright_valid)
  );

  // Disparity selection
  mgm_selector u_selector (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_threshold (slot_threshold),
    .slot_sof       (slot_sof),
    .slot_eol       (slot_eol),
    .agg_valid      (agg_left_valid),
    .agg_left       (agg_left),
    .agg_up         (agg_up),
    .agg_upleft     (agg_upleft),
    .agg_upright    (agg_upright),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast)
  );

  // Top chains are stitched after placement
  assign scan_out[13:8] = 6'd0;

endmodule
