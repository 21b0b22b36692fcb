// Row buffer unit testbench

`timescale 1ns/1ps

module tb_mgm_row_buffer;

  localparam int RING = 16;
  localparam int CHUNKS = 2048;
  localparam int START_CYCLE = 24;

  int seed = 1;
  int slots = 20000;
  int width = 64;
  int mixed = 0;
  int segment = 0;
  int settle = 1;
  int gaps = 0;
  int resets = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        slot_valid = 1'b0;
  logic [9:0]  slot_width = 10'd0;
  logic [95:0] agg_data = 96'd0;
  logic        agg_valid = 1'b0;
  logic [95:0] rb_data;
  logic        rb_valid;

  mgm_row_buffer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_width (slot_width),
    .slot_cx    (10'd0),
    .slot_first_row (1'b0),
    .agg_data   (agg_data),
    .agg_valid  (agg_valid),
    .rb_data    (rb_data),
    .rb_valid   (rb_valid)
  );

  always #5 clk = ~clk;

  // Hold the reference chunks and the cycles in which chunks are due
  logic [95:0] reference [CHUNKS];
  logic        agg_due [RING];
  int          agg_position [RING];
  logic        rb_due [RING];
  int          rb_position [RING];
  logic        rb_checked [RING];

  logic [63:0] random_state;
  int          cycle = 0;
  int          slot_number = 0;
  int          slots_sent = 0;
  int          segment_start = 0;
  int          segment_left = 0;
  int          current_width = 64;
  int          wait_cycles = START_CYCLE;
  int          burst_left = 0;
  int          reset_left = 0;
  int          next_reset = 0;
  int          entry_tag [4];
  int          read_address = 0;
  int          lead_lowest = 99;
  int          chunks_checked = 0;
  int          chunks_delivered = 0;
  int          errors = 0;

  // Draw from a xorshift generator
  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16] % range;
  endfunction

  function automatic logic [95:0] draw_chunk();
    return {draw(32'hffff_ffff), draw(32'hffff_ffff), draw(32'hffff_ffff)};
  endfunction

  function automatic int pick_width();
    int choice;
    choice = int'(draw(4));
    case (choice)
      0: return 64;
      1: return 65;
      2: return 639;
      default: return 640;
    endcase
  endfunction

  function automatic int wrap(input int position);
    return ((position % CHUNKS) + CHUNKS) % CHUNKS;
  endfunction

  // Report a mismatch, a few times at most
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Forget everything in flight after a core reset
  task automatic clear_schedule();
    for (int index = 0; index < RING; index++) begin
      agg_due[index] = 1'b0;
      rb_due[index] = 1'b0;
    end
    slot_number = 0;
    segment_start = 0;
  endtask

  // Draw the gap to the next compute slot
  function automatic int next_gap();
    if (gaps == 1) begin
      if (draw(64) == 0) begin
        return 3 + int'(draw(400));
      end
      return draw(3) == 0 ? 3 + int'(draw(8)) : 3;
    end
    if (gaps == 2) begin
      if (burst_left > 0) begin
        burst_left--;
        return 3;
      end
      burst_left = int'(draw(4000));
      return 4 + int'(draw(40));
    end
    return 3;
  endfunction

  // Issue one compute slot and schedule its chunks
  task automatic send_slot();
    int read_from;
    read_from = slot_number + 1 - current_width;
    slot_valid = 1'b1;
    slot_width = 10'(current_width);
    for (int chunk = 0; chunk < 3; chunk++) begin
      agg_due[(cycle + 9 + chunk) % RING] = 1'b1;
      agg_position[(cycle + 9 + chunk) % RING] = wrap(3 * slot_number + chunk);
      rb_due[(cycle + 4 + chunk) % RING] = 1'b1;
      rb_position[(cycle + 4 + chunk) % RING] = wrap(3 * read_from + chunk);
      rb_checked[(cycle + 4 + chunk) % RING] = read_from >= segment_start;
    end
    slot_number++;
    slots_sent++;
    segment_left--;
    wait_cycles = next_gap() - 1;
    if (slots_sent % 100000 == 0) begin
      $display("row buffer: %0d slots, %0d chunks checked", slots_sent, chunks_checked);
    end
  endtask

  // Start a new segment, possibly at another width
  task automatic start_segment();
    int new_width;
    new_width = mixed != 0 ? pick_width() : width;
    if (settle != 0 && new_width != current_width) begin
      wait_cycles = 3 * (2 * new_width + 2);
    end
    current_width = new_width;
    segment_start = slot_number;
    segment_left = segment > 0 ? segment : slots;
  endtask

  // Check the outputs of this cycle
  task automatic check_outputs();
    int at;
    at = cycle % RING;
    if ($isunknown(rb_valid)) begin
      fail("rb_valid unknown");
    end else if (rb_valid !== rb_due[at]) begin
      fail($sformatf("rb_valid %b, expected %b", rb_valid, rb_due[at]));
    end else if (rb_due[at]) begin
      chunks_delivered++;
      if (rb_checked[at]) begin
        chunks_checked++;
        if (rb_data !== reference[rb_position[at]]) begin
          fail($sformatf("chunk at position %0d: got %h, expected %h", rb_position[at], rb_data, reference[rb_position[at]]));
        end
      end
    end
    rb_due[at] = 1'b0;
  endtask

  // Follow the prefetch queue through its landings and pops
  // Each entry is tagged with the position that the SRAM read for it. A
  // checked chunk must find its own position in the entry it is taken from,
  // which fails if the chunk has not landed yet or was overwritten. Sampled
  // at the rising edge, so that every signal belongs to the cycle that ends
  // there.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        entry_tag[index] = -1;
      end
    end else begin
      check_queue();
    end
  end

  task automatic check_queue();
    int due;
    due = (cycle + 1) % RING;
    if (dut.pop && rb_checked[due] && entry_tag[dut.pop_index] != rb_position[due]) begin
      fail($sformatf("prefetch queue lacks position %0d when due (entry %0d holds %0d)",
                     rb_position[due], dut.pop_index, entry_tag[dut.pop_index]));
    end
    if (dut.capture) begin
      entry_tag[2 * dut.capture_pair] = 2 * read_address;
      entry_tag[2 * dut.capture_pair + 1] = 2 * read_address + 1;
    end
    if (dut.sram_read) begin
      read_address = int'(dut.sram_address);
    end
    if (dut.slot_valid && 32'(signed'(dut.lead)) < lead_lowest) begin
      lead_lowest = 32'(signed'(dut.lead));
    end
  endtask

  // Drive the tile chunks of this cycle
  task automatic drive_tile();
    int at;
    at = cycle % RING;
    if (agg_due[at]) begin
      agg_valid = 1'b1;
      agg_data = draw_chunk();
      reference[agg_position[at]] = agg_data;
    end else begin
      agg_valid = 1'b0;
      agg_data = 'x;
    end
    agg_due[at] = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("mixed=%d", mixed));
    void'($value$plusargs("segment=%d", segment));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("resets=%d", resets));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20);
    current_width = width;
    clear_schedule();
    for (int position = 0; position < CHUNKS; position++) begin
      reference[position] = 'x;
    end
    if (resets > 0) begin
      next_reset = 1000 + int'(draw(200000));
    end
    $display("row buffer: seed %0d, %0d slots, width %0d, mixed %0d, segment %0d, settle %0d, gaps %0d, resets %0d",
             seed, slots, width, mixed, segment, settle, gaps, resets);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    start_segment();
    wait_cycles = START_CYCLE;

    while (slots_sent < slots) begin
      @(negedge clk);
      cycle++;
      if (rst_n) begin
        check_outputs();
      end

      // Pulse a core reset now and then
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
          clear_schedule();
          start_segment();
          wait_cycles = START_CYCLE;
        end
      end else if (resets > 0 && cycle == next_reset) begin
        rst_n = 1'b0;
        reset_left = 3;
        next_reset = cycle + 1000 + int'(draw(200000));
        $display("row buffer: core reset at cycle %0d", cycle);
      end

      drive_tile();
      if (!rst_n) begin
        agg_valid = 1'b0;
      end

      // Issue the next slot when its gap has passed
      slot_valid = 1'b0;
      slot_width = 'x;
      if (rst_n && reset_left == 0) begin
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else begin
          if (segment_left <= 0) begin
            start_segment();
          end
          if (wait_cycles == 0) begin
            send_slot();
          end
        end
      end
    end

    // Drain the last slots
    repeat (16) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_tile();
      slot_valid = 1'b0;
    end

    if (chunks_checked < slots) begin
      fail($sformatf("only %0d chunks checked", chunks_checked));
    end
    $display("row buffer: lowest lead at a slot %0d", lead_lowest);
    if (errors == 0) begin
      $display("row buffer: PASS, %0d slots, %0d chunks delivered, %0d checked, %0d cycles",
               slots_sent, chunks_delivered, chunks_checked, cycle);
    end else begin
      $display("row buffer: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
