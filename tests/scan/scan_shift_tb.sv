// Scan shift testbench

`timescale 1ns / 1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 2
`endif

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int MaxCycles = 8192;
  localparam real Period = 40.0;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = 'x;
  wire  [Chains-1:0] scan_out;

  bit   stimulus [Chains][MaxCycles];
  logic response [Chains][MaxCycles];
  int   expected [Chains];
  bit   inverted [Chains];
  int   cycles;
  int   failures = 0;

  always #(Period / 2) clk = ~clk;

`ifdef SCAN_TOP
  wire ring_clk = clk;

  hussar_mgm dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_phase    (1'b0),
    .in_tdata    (16'd0),
    .in_tvalid   (1'b0),
    .in_tready   (),
    .in_tuser    (1'b0),
    .in_tlast    (1'b0),
    .out_tdata   (),
    .out_tvalid  (),
    .out_tuser   (),
    .out_tlast   (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  mgm_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .path_kind     (1'b0),
    .cost_data     (80'd0),
    .cost_valid    (1'b0),
    .ctl_chunk     (2'd0),
    .ctl_first_col (1'b0),
    .ctl_last_col  (1'b0),
    .ctl_first_row (1'b0),
    .cfg_p1        (6'd0),
    .cfg_p2        (6'd0),
    .rb_data       (96'd0),
    .rb_valid      (1'b0),
    .agg_data      (),
    .agg_valid     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Find the shift at which a chain's output repeats its input
  function automatic int measure(int chain, bit invert);
    for (int delay = 1; delay + 64 < cycles; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = response[chain][cycle] === (stimulus[chain][cycle - delay] ^ invert);
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    automatic int longest = 0;
    int unsigned state;

    // Read the expected lengths
    for (int chain = 0; chain < Chains; chain++) begin
      automatic int invert = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $error("scan: no +length%0d given", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), invert));
      inverted[chain] = invert != 0;
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = longest + 256;
    if (cycles > MaxCycles) begin
      $error("scan: chains of %0d flops need more than %0d cycles", longest, MaxCycles);
      $finish;
    end

    // Draw a pseudo-random pattern for each chain
    for (int chain = 0; chain < Chains; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[0];
      end
    end
    $display("scan: shifting %0d bits through %0d chains with scan_en high", cycles, Chains);

    // Shift on the falling edges, away from the capturing edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
      if (cycle % 512 == 511) $display("scan: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Compare each chain with its expected length
    for (int chain = 0; chain < Chains; chain++) begin
      automatic int measured = measure(chain, inverted[chain]);
      automatic int unknown = 0;
      automatic int first_known = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(response[chain][cycle]) && first_known < 0) first_known = cycle;
        if ($isunknown(response[chain][cycle]) && cycle >= expected[chain]) unknown++;
      end

      // The flops start unknown, so the first known output also shows the length.
      if (measured == expected[chain] && unknown == 0) begin
        $display("scan: chain %2d length %4d, measured %4d, first known bit %4d, pass",
                 chain, expected[chain], measured, first_known);
      end else begin
        failures++;
        $display("scan: chain %2d length %4d, measured %4d, first known bit %4d, %0d unknown after, FAIL",
                 chain, expected[chain], measured, first_known, unknown);
      end
    end

    if (failures == 0) begin
      $display("scan: PASS");
    end else begin
      $error("scan: FAIL, %0d of %0d chains", failures, Chains);
    end
    $finish;
  end

endmodule
