// Four-state reset testbench

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CorePeriod = 8.333;
  localparam real RingPeriod = 40.0;
  localparam int Width = 64;
  localparam int Height = 8;
  localparam logic [39:0] Configuration = {6'd8, 6'd32, 8'd200, 10'(Width), 10'(Height)};
  localparam int Watched = 19;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_phase = 1'b0;
  logic [15:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tuser = 1'b0;
  logic        in_tlast = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  wire         in_tready;
  wire  [15:0] out_tdata;
  wire         out_tvalid;
  wire         out_tuser;
  wire         out_tlast;
  wire         ring_out;
  wire  [13:0] scan_out;

  bit          checking = 1'b0;
  int          unknown [Watched];
  realtime     first_unknown [Watched];
  string       names [Watched];
  int          accepted = 0;
  int          results = 0;
  int          unknown_data = 0;
  int          cycles = 1200;
  int          seed = 1;

  hussar_mgm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_phase    (in_phase),
    .in_tdata    (in_tdata),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tuser    (in_tuser),
    .in_tlast    (in_tlast),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tuser   (out_tuser),
    .out_tlast   (out_tlast),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (14'd0),
    .scan_out    (scan_out)
  );

  always #(CorePeriod / 2) clk = ~clk;

  // Offset the ring clock from the core clock
  initial begin
    #3.1;
    forever #(RingPeriod / 2) ring_clk = ~ring_clk;
  end

  // Pulse in_phase every third core cycle
  int phase_count = 0;
  always @(negedge clk) begin
    phase_count = (phase_count + 1) % 3;
    in_phase = phase_count == 0;
  end

  // Count unknown control outputs once reset has acted
  task automatic watch(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      watch(0, in_tready);
      watch(1, out_tvalid);
      watch(2, out_tuser);
      watch(3, out_tlast);
      for (int bit_index = 0; bit_index < 14; bit_index++) watch(5 + bit_index, scan_out[bit_index]);
      if (out_tvalid === 1'b1) begin
        results++;
        if ($isunknown(out_tdata)) unknown_data++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) watch(4, ring_out);
  end

  // Offer a pixel in every cycle and mark the start of each frame
  // in_tready is stable at the falling edge, so the pixel set up here is
  // counted as accepted when in_tready is already high.
  always @(negedge clk) begin
    if (rst_n) begin
      in_tvalid = 1'b1;
      in_tdata = 16'($urandom);
      in_tuser = accepted % (Width * Height) == 0;
      in_tlast = accepted % Width == Width - 1;
      if (in_tready === 1'b1) accepted++;
    end
  end

  initial begin
    names[0] = "in_tready";
    names[1] = "out_tvalid";
    names[2] = "out_tuser";
    names[3] = "out_tlast";
    names[4] = "ring_out";
    for (int bit_index = 0; bit_index < 14; bit_index++) names[5 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    foreach (names[index]) while (names[index].len() < 12) names[index] = {names[index], " "};
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    // Assert both resets from the start
    $display("fourstate: both resets asserted, outputs checked from the third core cycle");
    repeat (3) @(posedge clk);
    checking = 1'b1;

    // Release the ring reset and load a small frame size
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      ring_shift = 1'b1;
      ring_in = Configuration[bit_index];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    $display("fourstate: ring loaded with width %0d and height %0d at %0t", Width, Height, $realtime);

    // Release the core reset and stream pixels
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    $display("fourstate: core reset released at %0t, running %0d cycles", $realtime, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle % 400 == 399) $display("fourstate: %0d cycles, %0d pixels in, %0d results out", cycle + 1, accepted, results);
    end

    // Report and judge
    begin
      automatic int failures = 0;
      for (int index = 0; index < Watched; index++) begin
        if (unknown[index] != 0) begin
          failures++;
          $display("fourstate: %s unknown in %0d cycles, first at %0t, FAIL", names[index], unknown[index],
                   first_unknown[index]);
        end else begin
          $display("fourstate: %s never unknown", names[index]);
        end
      end
      $display("fourstate: %0d pixels accepted, %0d results, %0d results with unknown data bits", accepted,
               results, unknown_data);
      if (results == 0) begin
        failures++;
        $display("fourstate: no result came out, so the outputs were never exercised, FAIL");
      end
      // From release 1.4 every register that feeds a result is reset or
      // loaded before it is read, so the result data must be known too
      if (unknown_data != 0) begin
        failures++;
        $display("fourstate: %0d results with unknown data bits, FAIL", unknown_data);
      end
      if (failures == 0) begin
        $display("fourstate: PASS");
      end else begin
        $error("fourstate: FAIL, %0d problems", failures);
      end
    end
    $finish;
  end

endmodule
