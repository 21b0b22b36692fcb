// Tile unit testbench

`timescale 1ns/1ps

module tb_mgm_tile;

  localparam int MAX_SLOTS = 8192;
  localparam int START_CYCLE = 8;
  localparam logic [287:0] ZERO_VECTOR = '0;
  localparam logic [287:0] UNKNOWN_VECTOR = 'x;

  // Settings, each from the plusarg of the same name
  int width = 8;
  int height = 5;
  int frames = 3;
  int kind = 0;
  int gaps = 0;
  int feed = 0;
  int abandon = 0;
  int stress = 0;
  int seed = 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        path_kind = 1'b0;
  logic [79:0] cost_data;
  logic        cost_valid = 1'b0;
  logic [1:0]  ctl_chunk;
  logic        ctl_first_col;
  logic        ctl_last_col;
  logic        ctl_first_row;
  logic [5:0]  cfg_p1;
  logic [5:0]  cfg_p2;
  logic [95:0] rb_data;
  logic        rb_valid = 1'b0;
  logic [95:0] agg_data;
  logic        agg_valid;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;

  mgm_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .path_kind     (path_kind),
    .cost_data     (cost_data),
    .cost_valid    (cost_valid),
    .ctl_chunk     (ctl_chunk),
    .ctl_first_col (ctl_first_col),
    .ctl_last_col  (ctl_last_col),
    .ctl_first_row (ctl_first_row),
    .cfg_p1        (cfg_p1),
    .cfg_p2        (cfg_p2),
    .rb_data       (rb_data),
    .rb_valid      (rb_valid),
    .agg_data      (agg_data),
    .agg_valid     (agg_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // Slot schedule and reference state
  int           slot_count;
  int           slot_start [MAX_SLOTS];
  int           slot_x [MAX_SLOTS];
  int           slot_y [MAX_SLOTS];
  logic [5:0]   slot_p1 [MAX_SLOTS];
  logic [5:0]   slot_p2 [MAX_SLOTS];
  logic [239:0] slot_cost [MAX_SLOTS];
  logic         fill_used [MAX_SLOTS];
  logic [287:0] fill_sent [MAX_SLOTS];
  logic [287:0] random_vector [MAX_SLOTS];
  logic [287:0] expected [MAX_SLOTS];
  logic [287:0] captured [MAX_SLOTS];
  int           captured_chunks [MAX_SLOTS];

  logic [63:0]  random_state;
  int           cycle = 0;
  int           last_cycle;
  int           cost_slot = 0;
  int           fill_slot = 0;
  int           output_slot = 0;
  int           chunks_checked = 0;
  int           errors = 0;

  // Draw from a xorshift generator
  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16] % range;
  endfunction

  // Draw a value with extra weight on both ends
  function automatic int unsigned draw_edged(input int unsigned top);
    int unsigned choice;
    choice = draw(8);
    if (choice == 0) begin
      return 0;
    end
    if (choice == 1) begin
      return top;
    end
    return draw(top + 1);
  endfunction

  function automatic logic [287:0] draw_vector();
    logic [287:0] vector;
    int unsigned  base;
    int unsigned  value;
    base = draw(64);
    for (int d = 0; d < 48; d++) begin
      value = base + draw(4);
      if (draw(2) == 0) begin
        value = draw_edged(63);
      end
      if (stress != 0) begin
        value = draw(16) == 0 ? 0 : 63;
      end
      vector[6*d +: 6] = 6'(value > 63 ? 63 : value);
    end
    return vector;
  endfunction

  function automatic int entry(input logic [287:0] vector, input int d);
    return int'(vector[6*d +: 6]);
  endfunction

  // Apply T(d) = min(L(d), L(d-1) + P1, L(d+1) + P1, m + P2) - m
  function automatic int penalty(input logic [287:0] vector, input int d, input int m, input int p1, input int p2);
    int best;
    best = entry(vector, d);
    if (d > 0 && entry(vector, d - 1) + p1 < best) begin
      best = entry(vector, d - 1) + p1;
    end
    if (d < 47 && entry(vector, d + 1) + p1 < best) begin
      best = entry(vector, d + 1) + p1;
    end
    if (m + p2 < best) begin
      best = m + p2;
    end
    return best - m;
  endfunction

  function automatic int vector_minimum(input logic [287:0] vector);
    int m;
    m = 63;
    for (int d = 0; d < 48; d++) begin
      if (entry(vector, d) < m) begin
        m = entry(vector, d);
      end
    end
    return m;
  endfunction

  // Combine the two predecessors into L_r
  function automatic logic [287:0] path_cost(input logic [287:0] first, input logic [287:0] second, input logic [239:0] cost, input int p1, input int p2);
    logic [287:0] result;
    int           first_minimum;
    int           second_minimum;
    int           value;
    first_minimum = vector_minimum(first);
    second_minimum = vector_minimum(second);
    for (int d = 0; d < 48; d++) begin
      value = int'(cost[5*d +: 5]) + (penalty(first, d, first_minimum, p1, p2) + penalty(second, d, second_minimum, p1, p2)) / 2;
      if (value > 63) begin
        $error("reference overflow at d=%0d: %0d", d, value);
        errors = errors + 1;
      end
      result[6*d +: 6] = 6'(value);
    end
    return result;
  endfunction

  // Build the slot schedule
  task automatic build_schedule();
    int cursor;
    int length;
    int p1;
    int p2;
    cursor = START_CYCLE;
    slot_count = 0;
    for (int frame = 0; frame < frames; frame++) begin
      p1 = draw_edged(63);
      p2 = draw_edged(39);
      if (stress != 0) begin
        p1 = draw(2) == 0 ? 0 : 63;
        p2 = 39;
      end
      length = width * height;
      if (abandon != 0 && draw(3) == 0) begin
        length = 1 + draw(width * height - 1);
      end
      for (int pixel = 0; pixel < length; pixel++) begin
        if (slot_count >= MAX_SLOTS) begin
          $fatal(1, "schedule longer than %0d slots", MAX_SLOTS);
        end
        slot_start[slot_count] = cursor;
        slot_x[slot_count] = pixel % width;
        slot_y[slot_count] = pixel / width;
        slot_p1[slot_count] = 6'(p1);
        slot_p2[slot_count] = 6'(p2);
        for (int d = 0; d < 48; d++) begin
          slot_cost[slot_count][5*d +: 5] = 5'(stress != 0 && draw(4) != 0 ? 24 : draw_edged(24));
        end
        random_vector[slot_count] = draw_vector();
        cursor = cursor + 3;
        if (gaps != 0 && draw(4) == 0) begin
          cursor = cursor + 1 + draw(5);
        end
        if (gaps != 0 && pixel % width == width - 1) begin
          cursor = cursor + draw(10);
        end
        slot_count = slot_count + 1;
      end
      if (gaps != 0) begin
        cursor = cursor + draw(12);
      end
    end
    last_cycle = cursor + 12;
  endtask

  // Mark the fills that some slot reads
  task automatic mark_fills();
    for (int p = 0; p < slot_count; p++) begin
      fill_used[p] = 1'b0;
      fill_sent[p] = UNKNOWN_VECTOR;
      captured_chunks[p] = 0;
    end
    for (int p = 0; p < slot_count; p++) begin
      if (kind == 0 && slot_y[p] > 0) begin
        fill_used[p-1] = 1'b1;
      end
      if (kind == 1 && slot_y[p] > 0 && slot_x[p] < width - 1) begin
        fill_used[p] = 1'b1;
      end
      if (kind == 1 && slot_y[p] > 0 && slot_x[p] > 0) begin
        fill_used[p-2] = 1'b1;
      end
    end
  endtask

  // Form the fill that the row buffer would send for slot p
  function automatic logic [95:0] fill_chunk(input int p, input int k);
    int q;
    q = p + 1 - width;
    if (!fill_used[p]) begin
      return 'x;
    end
    if (q < 0) begin
      $error("fill %0d is read but position %0d does not exist", p, q);
      errors = errors + 1;
      return 'x;
    end
    if (feed != 0) begin
      return random_vector[q][96*k +: 96];
    end
    if (captured_chunks[q] <= k) begin
      $error("fill %0d chunk %0d needs output %0d, which has not left the tile", p, k, q);
      errors = errors + 1;
    end
    return captured[q][96*k +: 96];
  endfunction

  // Work out the reference result of slot p
  function automatic logic [287:0] reference(input int p);
    logic [287:0] first;
    logic [287:0] second;
    first = ZERO_VECTOR;
    second = ZERO_VECTOR;
    if (kind == 0) begin
      if (slot_x[p] > 0) begin
        first = expected[p-1];
      end
      if (slot_y[p] > 0) begin
        second = fill_sent[p-1];
      end
    end else begin
      if (slot_y[p] > 0 && slot_x[p] < width - 1) begin
        first = fill_sent[p];
      end
      if (slot_y[p] > 0 && slot_x[p] > 0) begin
        second = fill_sent[p-2];
      end
    end
    if ($isunknown(first) || $isunknown(second)) begin
      $error("slot %0d: reference reads an unknown predecessor", p);
      errors = errors + 1;
    end
    return path_cost(first, second, slot_cost[p], int'(slot_p1[p]), int'(slot_p2[p]));
  endfunction

  // Check the outputs and drive the next cycle
  always @(posedge clk) begin
    int due;
    int k;

    if (rst_n) begin
      if ($isunknown(agg_valid) || $isunknown(agg_data)) begin
        $error("cycle %0d: unknown on agg_valid or agg_data", cycle);
        errors = errors + 1;
      end
      due = 0;
      if (output_slot < slot_count && cycle >= slot_start[output_slot] + 4) begin
        due = 1;
        k = cycle - slot_start[output_slot] - 4;
        if (k == 0) begin
          expected[output_slot] = reference(output_slot);
        end
      end
      if (due != 0) begin
        if (agg_valid !== 1'b1 || agg_data !== expected[output_slot][96*k +: 96]) begin
          if (errors < 10) begin
            $error("cycle %0d: slot %0d (x=%0d, y=%0d) chunk %0d: got valid %b data %h, expected %h", cycle, output_slot, slot_x[output_slot], slot_y[output_slot], k, agg_valid, agg_data, expected[output_slot][96*k +: 96]);
          end
          errors = errors + 1;
        end
        captured[output_slot][96*k +: 96] = agg_data;
        captured_chunks[output_slot] = k + 1;
        chunks_checked = chunks_checked + 1;
        if (k == 2) begin
          output_slot = output_slot + 1;
          if (output_slot % 100 == 0) begin
            $display("tile: %0d of %0d slots checked", output_slot, slot_count);
          end
        end
      end else if (agg_valid !== 1'b0) begin
        $error("cycle %0d: agg_valid high with no result due", cycle);
        errors = errors + 1;
      end
    end

    cycle = cycle + 1;

    while (cost_slot < slot_count && cycle > slot_start[cost_slot] + 2) begin
      cost_slot = cost_slot + 1;
    end
    if (cost_slot < slot_count && cycle >= slot_start[cost_slot]) begin
      k = cycle - slot_start[cost_slot];
      cost_valid <= 1'b1;
      ctl_chunk <= 2'(k);
      ctl_first_col <= slot_x[cost_slot] == 0;
      ctl_last_col <= slot_x[cost_slot] == width - 1;
      ctl_first_row <= slot_y[cost_slot] == 0;
      cfg_p1 <= slot_p1[cost_slot];
      cfg_p2 <= slot_p2[cost_slot];
      cost_data <= slot_cost[cost_slot][80*k +: 80];
    end else begin
      cost_valid <= 1'b0;
      ctl_chunk <= 'x;
      ctl_first_col <= 1'bx;
      ctl_last_col <= 1'bx;
      ctl_first_row <= 1'bx;
      cfg_p1 <= 'x;
      cfg_p2 <= 'x;
      cost_data <= 'x;
    end

    while (fill_slot < slot_count && cycle > slot_start[fill_slot] + 1) begin
      fill_slot = fill_slot + 1;
    end
    if (fill_slot < slot_count && cycle >= slot_start[fill_slot] - 1) begin
      k = cycle - slot_start[fill_slot] + 1;
      fill_sent[fill_slot][96*k +: 96] = fill_chunk(fill_slot, k);
      rb_valid <= 1'b1;
      rb_data <= fill_sent[fill_slot][96*k +: 96];
    end else begin
      rb_valid <= 1'b0;
      rb_data <= 'x;
    end
  end

  // Run the schedule
  initial begin
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("kind=%d", kind));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("feed=%d", feed));
    void'($value$plusargs("abandon=%d", abandon));
    void'($value$plusargs("stress=%d", stress));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    path_kind = kind[0];

    build_schedule();
    mark_fills();
    $display("tile: kind %0d width %0d height %0d frames %0d gaps %0d feed %0d abandon %0d stress %0d seed %0d, %0d slots", kind, width, height, frames, gaps, feed, abandon, stress, seed, slot_count);

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    wait (cycle >= last_cycle);
    @(posedge clk);
    if (output_slot != slot_count) begin
      $error("only %0d of %0d slots produced a result", output_slot, slot_count);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("tile: PASS, %0d chunks checked", chunks_checked);
      $display("BENCH PASS");
    end else begin
      $display("tile: FAIL, %0d errors in %0d chunks", errors, chunks_checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
