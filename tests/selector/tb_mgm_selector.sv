// Selector unit testbench

`timescale 1ns/1ps

module tb_mgm_selector;

  localparam int RING = 32;
  localparam int START_CYCLE = 8;
  localparam int LATENCY = 19;

  int seed = 1;
  int slots = 20000;
  int gaps = 0;
  int style = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        slot_valid = 1'b0;
  logic [7:0]  slot_threshold = 8'd0;
  logic        slot_sof = 1'b0;
  logic        slot_eol = 1'b0;
  logic        agg_valid = 1'b0;
  logic [95:0] agg_left = 96'd0;
  logic [95:0] agg_up = 96'd0;
  logic [95:0] agg_upleft = 96'd0;
  logic [95:0] agg_upright = 96'd0;
  logic [15:0] out_tdata;
  logic        out_tvalid;
  logic        out_tuser;
  logic        out_tlast;

  mgm_selector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_threshold (slot_threshold),
    .slot_sof       (slot_sof),
    .slot_eol       (slot_eol),
    .agg_valid      (agg_valid),
    .agg_left       (agg_left),
    .agg_up         (agg_up),
    .agg_upleft     (agg_upleft),
    .agg_upright    (agg_upright),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast)
  );

  always #5 clk = ~clk;

  // Hold the path costs in flight and the results due, by cycle
  logic         chunk_due [RING];
  logic [383:0] chunk_costs [RING];
  logic         result_due [RING];
  logic [15:0]  result_data [RING];
  logic         result_user [RING];
  logic         result_last [RING];
  string        result_note [RING];

  logic [63:0] random_state;
  int          cycle = 0;
  int          slots_sent = 0;
  int          wait_cycles = START_CYCLE;
  int          results_checked = 0;
  int          thresholded = 0;
  int          at_threshold = 0;
  int          below_threshold = 0;
  int          outside_rejected = 0;
  int          ties = 0;
  int          errors = 0;
  int          next_column = 0;

  // Draw from a xorshift generator
  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16] % range;
  endfunction

  // Draw one path vector of 48 six-bit costs
  // Narrow ranges make equal sums, so that the lowest disparity rule is
  // exercised across lanes, groups and chunks.
  function automatic logic [287:0] draw_vector(input int kind);
    logic [287:0] vector;
    int           base;
    base = int'(draw(60));
    for (int d = 0; d < 48; d++) begin
      case (kind)
        0: vector[6*d +: 6] = 6'(draw(64));
        1: vector[6*d +: 6] = 6'(base + int'(draw(2)));
        2: vector[6*d +: 6] = 6'(draw(4) == 0 ? 0 : 63);
        default: vector[6*d +: 6] = 6'd63;
      endcase
    end
    return vector;
  endfunction

  function automatic int entry(input logic [287:0] vector, input int d);
    return int'(vector[6*d +: 6]);
  endfunction

  // Report a mismatch, a few times at most
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Issue one slot with its reference result
  task automatic send_slot();
    logic [287:0] path [4];
    int           kind;
    int           threshold;
    int           best;
    int           best_d;
    int           total;
    int           count;
    int           column;
    logic         outside;
    logic         sof;
    logic         eol;
    string        note;

    kind = style != 0 ? style - 1 : int'(draw(5));
    for (int tile = 0; tile < 4; tile++) begin
      path[tile] = draw_vector(kind == 4 ? int'(draw(4)) : kind);
    end
    sof = draw(8) == 0;
    eol = draw(8) == 0;

    // Apply the selection rule
    best = 999;
    best_d = 0;
    count = 0;
    for (int d = 0; d < 48; d++) begin
      total = entry(path[0], d) + entry(path[1], d) + entry(path[2], d) + entry(path[3], d);
      if (total < best) begin
        best = total;
        best_d = d;
        count = 1;
      end else if (total == best) begin
        count++;
      end
    end
    if (count > 1) begin
      ties++;
    end

    // Put every third threshold on the minimum or one above it
    // A compare that fires one step late or one step early then changes a
    // result, which thresholds drawn from the whole range rarely do.
    case (draw(9))
      0: threshold = 0;
      1: threshold = 255;
      2, 3: threshold = best;
      4: threshold = best + 1;
      default: threshold = int'(draw(256));
    endcase

    // Follow the column of the row
    // It restarts on start of frame and after end of line, and stops at 63.
    column = sof ? 0 : next_column;
    next_column = eol ? 0 : (column < 63 ? column + 1 : column);
    outside = best_d > column;

    // Apply the threshold and the outside rule
    note = "";
    if (!outside && best == threshold) begin
      at_threshold++;
      note = $sformatf(", minimum %0d at the threshold", best);
    end else if (!outside && best + 1 == threshold) begin
      below_threshold++;
      note = $sformatf(", minimum %0d one below the threshold", best);
    end
    if (best >= threshold) begin
      thresholded++;
    end else if (outside) begin
      outside_rejected++;
    end
    if (best >= threshold || outside) begin
      best_d = 63;
    end

    slot_valid = 1'b1;
    slot_threshold = 8'(threshold);
    slot_sof = sof;
    slot_eol = eol;
    for (int chunk = 0; chunk < 3; chunk++) begin
      chunk_due[(cycle + 9 + chunk) % RING] = 1'b1;
      chunk_costs[(cycle + 9 + chunk) % RING] = {path[3][96*chunk +: 96], path[2][96*chunk +: 96],
                                                 path[1][96*chunk +: 96], path[0][96*chunk +: 96]};
    end
    result_due[(cycle + LATENCY) % RING] = 1'b1;
    result_data[(cycle + LATENCY) % RING] = {8'(best), 2'b00, 6'(best_d)};
    result_user[(cycle + LATENCY) % RING] = sof;
    result_last[(cycle + LATENCY) % RING] = eol;
    result_note[(cycle + LATENCY) % RING] = note;
    slots_sent++;
    if (slots_sent % 100000 == 0) begin
      $display("selector: %0d slots, %0d results checked", slots_sent, results_checked);
    end
  endtask

  // Draw the gap to the next slot
  function automatic int next_gap();
    if (gaps == 1) begin
      if (draw(32) == 0) begin
        return 3 + int'(draw(40));
      end
      return 3 + int'(draw(3));
    end
    return 3;
  endfunction

  // Check the outputs of this cycle
  task automatic check_outputs();
    int at;
    at = cycle % RING;
    if ($isunknown(out_tvalid) || $isunknown(out_tuser) || $isunknown(out_tlast)) begin
      fail("unknown stream control");
    end else if (out_tvalid !== result_due[at]) begin
      fail($sformatf("out_tvalid %b, expected %b", out_tvalid, result_due[at]));
    end else if (result_due[at]) begin
      results_checked++;
      if (out_tdata !== result_data[at] || out_tuser !== result_user[at] || out_tlast !== result_last[at]) begin
        fail($sformatf("result %h user %b last %b, expected %h user %b last %b%s",
                       out_tdata, out_tuser, out_tlast, result_data[at], result_user[at], result_last[at],
                       result_note[at]));
      end
    end else if (out_tdata !== 16'd0 || out_tuser !== 1'b0 || out_tlast !== 1'b0) begin
      fail($sformatf("stream not zero between results: %h %b %b", out_tdata, out_tuser, out_tlast));
    end
    result_due[at] = 1'b0;
  endtask

  // Drive the tile outputs of this cycle
  task automatic drive_tiles();
    int at;
    at = cycle % RING;
    if (chunk_due[at]) begin
      agg_valid = 1'b1;
      {agg_upright, agg_upleft, agg_up, agg_left} = chunk_costs[at];
    end else begin
      agg_valid = 1'b0;
      {agg_upright, agg_upleft, agg_up, agg_left} = 'x;
    end
    chunk_due[at] = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("style=%d", style));
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 24);
    for (int index = 0; index < RING; index++) begin
      chunk_due[index] = 1'b0;
      result_due[index] = 1'b0;
    end
    $display("selector: seed %0d, %0d slots, gaps %0d, style %0d", seed, slots, gaps, style);

    // Assert the reset just after time 0
    // A reset already low at time 0 gives the asynchronous resets no edge, so
    // the column count would keep its random start value.
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (slots_sent < slots) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_tiles();
      slot_valid = 1'b0;
      {slot_threshold, slot_sof, slot_eol} = 'x;
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else begin
        send_slot();
        wait_cycles = next_gap() - 1;
      end
    end

    // Drain the pipeline
    repeat (LATENCY + 4) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_tiles();
      slot_valid = 1'b0;
    end

    if (results_checked != slots) begin
      fail($sformatf("%0d results for %0d slots", results_checked, slots));
    end
    if (at_threshold == 0 || below_threshold == 0) begin
      fail($sformatf("%0d minimums at the threshold and %0d one below it, both must occur",
                     at_threshold, below_threshold));
    end
    if (errors == 0) begin
      $display("selector: PASS, %0d results, %0d with ties, %0d at or over the threshold (%0d at it, %0d one below it), %0d outside the right image, %0d cycles",
               results_checked, ties, thresholded, at_threshold, below_threshold, outside_rejected, cycle);
    end else begin
      $display("selector: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
