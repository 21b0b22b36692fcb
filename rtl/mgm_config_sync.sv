// Configuration crossing

module mgm_config_sync #(
  parameter logic [39:0] DEFAULT = 40'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] ring_held,
  input  logic        ring_toggle,
  input  logic        ring_rst_n,
  output logic [5:0]  pending_p1,
  output logic [5:0]  pending_p2,
  output logic [7:0]  pending_threshold,
  output logic [9:0]  pending_width,
  output logic [9:0]  pending_height,
  output logic        config_ready
);

  logic        toggle_sync;
  logic        ring_running;
  logic [1:0]  sample_valid;
  logic        primed;
  logic        toggle_seen;
  logic        copy;
  logic [39:0] config_copy;
  logic [2:0]  copy_age;
  logic        commit;
  logic [39:0] config_pending;
  logic [2:0]  settle_count;

  logic [5:0]  copy_p2;
  logic [9:0]  copy_width;
  logic [9:0]  copy_height;

  // Synchronize the toggle and the ring reset
  mgm_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_toggle),
    .q     (toggle_sync)
  );

  mgm_sync #(
    .RESET_VALUE (1'b1)
  ) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  // Track when the synchronizer holds a real sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 2'b00;
    end else begin
      sample_valid <= {sample_valid[0], 1'b1};
    end
  end

  // Copy on a toggle change
  // The first real sample after a core reset counts as a change, so the held
  // register is taken again through the synchronizer.
  assign copy = sample_valid[1] && (!primed || toggle_sync != toggle_seen);

  // Copy the held register
  // A ring update changes the held register with the toggle, at least two
  // core cycles before the copy, but a ring reset clears it at any time, so a
  // copy can catch a mixture of two words. The copy is bounded by one core
  // period and is not yet the pending configuration.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_copy <= DEFAULT;
      toggle_seen <= 1'b0;
      primed <= 1'b0;
    end else begin
      if (!ring_running) begin
        config_copy <= DEFAULT;
      end else if (copy) begin
        config_copy <= ring_held;
      end
      if (copy) begin
        toggle_seen <= toggle_sync;
        primed <= 1'b1;
      end
    end
  end

  // Pass the copy on three cycles later
  // A ring reset that tore the copy reaches the first stage of its
  // synchronizer by the next edge, so ring_running is low before the third
  // edge after the copy and the defaults are taken instead. A newer copy in
  // between restarts the wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_age <= 3'b000;
    end else begin
      copy_age <= {copy_age[1:0], copy};
    end
  end

  assign commit = copy_age == 3'b100;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= DEFAULT;
    end else if (!ring_running) begin
      config_pending <= DEFAULT;
    end else if (commit) begin
      config_pending <= config_copy;
    end
  end

  // Wait four quiet cycles after the last copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
      config_ready <= 1'b0;
    end else begin
      if (copy || !ring_running) begin
        settle_count <= 3'd0;
      end else if (primed && settle_count != 3'd4) begin
        settle_count <= settle_count + 3'd1;
      end
      if (settle_count == 3'd4) begin
        config_ready <= 1'b1;
      end
    end
  end

  // Clamp the fields
  assign copy_p2 = config_pending[33:28];
  assign copy_width = config_pending[19:10];
  assign copy_height = config_pending[9:0];

  assign pending_p1 = config_pending[39:34];
  assign pending_p2 = (copy_p2 > 6'd39) ? 6'd39 : copy_p2;
  assign pending_threshold = config_pending[27:20];
  assign pending_width = (copy_width < 10'd64) ? 10'd64 : (copy_width > 10'd640) ? 10'd640 : copy_width;
  assign pending_height = (copy_height < 10'd8) ? 10'd8 : copy_height;

endmodule
