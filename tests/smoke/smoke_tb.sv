`timescale 1ns/1ps

// Top-level smoke test

module smoke_tb;

  localparam int WIDTH = 64;
  localparam int HEIGHT = 8;
  localparam int FRAMES = 2;
  localparam int PIXELS = FRAMES * WIDTH * HEIGHT;
  localparam int LATENCY = 20;
  localparam int DELAY = 3 * (2 * WIDTH + 2) + LATENCY;
  localparam real PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_phase;
  logic [15:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tuser = 1'b0;
  logic        in_tlast = 1'b0;
  wire         in_tready;
  wire  [15:0] out_tdata;
  wire         out_tvalid;
  wire         out_tuser;
  wire         out_tlast;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  wire         ring_out;
  wire  [13:0] scan_out;

  logic [15:0] pixels [PIXELS];
  logic [15:0] expected [PIXELS];
  logic [39:0] config_word [1];
  int          accept_cycle [PIXELS];
  int          cycle = 0;
  int          divider = 0;
  int          sent = 0;
  int          seen = 0;
  int          errors = 0;
  bit          check_data = 1'b0;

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

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Run the clocks and the pixel clock divider
  always #(PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    divider <= (divider == 2) ? 0 : divider + 1;
  end

  assign in_phase = divider == 0;

  // Offer the pixels back to back
  always @(posedge clk) begin
    if (in_tvalid && in_tready) begin
      accept_cycle[sent] = cycle;
      if (sent > 0 && cycle - accept_cycle[sent - 1] != 3)
        fail($sformatf("pixel %0d accepted %0d cycles after the one before",
                       sent, cycle - accept_cycle[sent - 1]));
      sent = sent + 1;
    end
  end

  always @(negedge clk) begin
    in_tvalid = sent < PIXELS && rst_n;
    in_tdata = (sent < PIXELS) ? pixels[sent] : '0;
    in_tuser = sent % (WIDTH * HEIGHT) == 0;
    in_tlast = sent % WIDTH == WIDTH - 1;
  end

  // Check each result against its pixel
  always @(negedge clk) begin
    int expected_cycle;

    if (out_tvalid) begin
      if (seen >= PIXELS) begin
        fail($sformatf("unexpected result %04h", out_tdata));
      end else begin
        expected_cycle = accept_cycle[seen] + DELAY;
        if (cycle != expected_cycle)
          fail($sformatf("result %0d in cycle %0d, expected %0d", seen, cycle, expected_cycle));
        if (out_tuser !== (seen % (WIDTH * HEIGHT) == 0))
          fail($sformatf("result %0d has tuser %b", seen, out_tuser));
        if (out_tlast !== (seen % WIDTH == WIDTH - 1))
          fail($sformatf("result %0d has tlast %b", seen, out_tlast));
        if (check_data && out_tdata !== expected[seen])
          fail($sformatf("result %0d is %04h, expected %04h", seen, out_tdata, expected[seen]));
      end
      seen = seen + 1;
    end else if ({out_tdata, out_tuser, out_tlast} !== '0) begin
      fail("idle east stream not zero");
    end
  end

  // Shift a configuration word into the ring
  task automatic write_ring(input logic [39:0] value);
    @(negedge ring_clk);
    for (int index = 39; index >= 0; index--) begin
      ring_shift = 1'b1;
      ring_in = value[index];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  initial begin
    string folder;
    int    file;

    if (!$value$plusargs("data=%s", folder))
      folder = ".";
    $readmemh({folder, "/pixels.hex"}, pixels);
    $readmemh({folder, "/config.hex"}, config_word);
    file = $fopen({folder, "/expect.hex"}, "r");
    check_data = file != 0;
    if (check_data) begin
      $fclose(file);
      $readmemh({folder, "/expect.hex"}, expected);
    end
    $display("smoke: %0d pixels in %0d frames of %0d x %0d", PIXELS, FRAMES, WIDTH, HEIGHT);
    if (check_data)
      $display("smoke: results are compared with %s/expect.hex", folder);

    // Release the ring, then write the frame size
    #(3 * RING_PERIOD);
    ring_rst_n = 1'b1;
    write_ring(config_word[0]);
    $display("smoke: cycle %0d ring written with %010h", cycle, config_word[0]);

    // Release the core and wait for the results
    #(PERIOD * 4.3);
    rst_n = 1'b1;
    $display("smoke: cycle %0d core reset released", cycle);
    wait (sent == PIXELS);
    $display("smoke: cycle %0d all pixels accepted", cycle);
    wait (seen == PIXELS);
    repeat (100) @(posedge clk);

    if (seen != PIXELS)
      fail($sformatf("%0d of %0d results seen", seen, PIXELS));
    $display("smoke: %0d results, first in cycle %0d, last in cycle %0d",
             seen, accept_cycle[0] + DELAY, accept_cycle[PIXELS - 1] + DELAY);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 20000);
    $display("SMOKE FAIL, watchdog at cycle %0d with %0d results", cycle, seen);
    $finish;
  end

endmodule
