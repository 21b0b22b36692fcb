// Row buffer

module mgm_row_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_valid,
  input  logic [9:0]  slot_width,
  input  logic [9:0]  slot_cx,
  input  logic        slot_first_row,
  input  logic [95:0] agg_data,
  input  logic        agg_valid,
  output logic [95:0] rb_data,
  output logic        rb_valid
);

  logic         read_turn;
  logic [10:0]  slot_position;
  logic [10:0]  width_triple;
  logic [10:0]  claim_next;
  logic [10:0]  claim_position;
  logic signed [3:0] lead;
  logic signed [3:0] lead_step;
  logic         fetch;
  logic         read_needed;
  logic         phantom;
  logic [10:0]  fetch_position;
  logic [5:1]   slot_delay;
  logic [5:1]   first_row_delay;
  logic         pop;
  logic         pop_used;
  logic         slot_fill_used;
  logic [1:0]   pop_index;
  logic         capture;
  logic         capture_pair;
  logic         pair_clock_0;
  logic         pair_clock_1;
  logic [191:0] entry_0;
  logic [191:0] entry_1;
  logic [191:0] pair_word;
  logic [95:0]  chunk_out;
  logic         output_clock;
  logic         chunk_odd;
  logic         even_chunk;
  logic         odd_chunk;
  logic         word_full;
  logic [1:0]   low_count;
  logic         fill_pointer;
  logic         write_pointer;
  logic         take_low_0;
  logic         take_low_1;
  logic         write_issue;
  logic [9:0]   write_word;
  logic         low_clock_0;
  logic         low_clock_1;
  logic         high_clock;
  logic [95:0]  low_0;
  logic [95:0]  low_1;
  logic [95:0]  write_low;
  logic [95:0]  write_high;
  logic         sram_enable;
  logic         sram_write;
  logic         sram_read;
  logic [9:0]   sram_address;
  logic [191:0] sram_write_data;
  logic [191:0] read_word;

  // Alternate read and write turns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_turn <= 1'b1;
    end else begin
      read_turn <= !read_turn;
    end
  end

  // Claim the chunks of raster position p + 1 - W
  // They start at 3p + 3 - 3W, and claim_position moves three chunks past
  // them.
  assign width_triple = {slot_width, 1'b0} + {1'b0, slot_width};
  assign claim_next = slot_position + 11'd6 - width_triple;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_position <= 11'd0;
      claim_position <= 11'd0;
    end else if (slot_valid) begin
      slot_position <= slot_position + 11'd3;
      claim_position <= claim_next;
    end
  end

  // Fetch while fewer than two chunks lie ahead
  assign fetch_position = claim_position + {{7{lead[3]}}, lead};
  assign fetch = read_turn && lead < 4'sd2;
  assign lead_step = lead + (fetch ? 4'sd2 : 4'sd0) - (slot_valid ? 4'sd3 : 4'sd0);

  // Leave out the reads that no slot uses
  // A slot of a frame's first row has no row above, and the tiles clear what
  // it reads. A read serves at most the slot after the last one claimed, so
  // reads are left out while at least two more slots of the first row follow.
  // The fetch is still counted, and the stale entries go to the tiles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_needed <= 1'b1;
    end else if (slot_valid) begin
      read_needed <= slot_fill_used;
    end
  end

  // A jump of the read position to an odd fetch position counts one stale
  // chunk more, so that every read stays aligned to a word.
  assign phantom = slot_valid && (claim_next[0] ^ lead_step[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 4'sd0;
    end else begin
      lead <= lead_step + (phantom ? 4'sd1 : 4'sd0);
    end
  end

  // Time the three chunks of a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay <= 5'd0;
      first_row_delay <= 5'd0;
    end else begin
      slot_delay <= {slot_delay[4:1], slot_valid};
      first_row_delay <= {first_row_delay[4:1], slot_valid && !slot_fill_used};
    end
  end

  assign pop = slot_delay[3] || slot_delay[4] || slot_delay[5];

  // Hold the chunk toward the tile still for first-row slots
  // The tiles clear the fill of a first-row slot, but the last slots of the
  // row deliver fill that the next row takes, so those chunks still move.
  // Slots lie at least three cycles apart, so one stage matches each pop.
  assign slot_fill_used = !slot_first_row || ({1'b0, slot_cx} + 11'd3 >= {1'b0, slot_width});
  assign pop_used = (slot_delay[3] && !first_row_delay[3]) || (slot_delay[4] && !first_row_delay[4])
                 || (slot_delay[5] && !first_row_delay[5]);

  // Start at the slot's first chunk, three before claim_position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_index <= 2'd0;
    end else if (slot_delay[2]) begin
      pop_index <= claim_position[1:0] + 2'd1;
    end else if (pop) begin
      pop_index <= pop_index + 2'd1;
    end
  end

  // Follow each read to the SRAM outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      capture_pair <= 1'b0;
    end else begin
      capture <= sram_read;
      capture_pair <= sram_address[0];
    end
  end

  // Capture words straight from the SRAM outputs
  // The macro data arrives 7.3 ns after the clock at the slow corner, so no
  // logic may sit in front of these flops. Entries are placed by chunk
  // position modulo four, which puts every word into a fixed pair.
  mgm_clock_gate u_pair_gate_0 (
    .clk         (clk),
    .enable      (capture && !capture_pair),
    .test_enable (scan_en),
    .gated_clk   (pair_clock_0)
  );

  mgm_clock_gate u_pair_gate_1 (
    .clk         (clk),
    .enable      (capture && capture_pair),
    .test_enable (scan_en),
    .gated_clk   (pair_clock_1)
  );

  always_ff @(posedge pair_clock_0) begin
    entry_0 <= read_word;
  end

  always_ff @(posedge pair_clock_1) begin
    entry_1 <= read_word;
  end

  // Select the chunk by position
  // The pair is selected first, bit by bit, in kit multiplexers that
  // synthesis keeps, so that this level takes both of its data inputs from
  // one SRAM's capture flops and sits beside them at that SRAM's pins. Only
  // one wire per bit then leaves each SRAM, and the lower SRAM's bits cross
  // the tile once. Written as a plain select, synthesis merged this level
  // with the next into gates that mix two SRAMs' bits.
  for (genvar bit_index = 0; bit_index < 192; bit_index++) begin : g_pair
    sg13g2_mux2_1 u_pair (
      .A0 (entry_0[bit_index]),
      .A1 (entry_1[bit_index]),
      .S  (pop_index[1]),
      .X  (pair_word[bit_index])
    );
  end

  assign chunk_out = pop_index[0] ? pair_word[191:96] : pair_word[95:0];

  // Register the chunk toward the tile
  mgm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop_used),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rb_data <= chunk_out;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= pop;
    end
  end

  // Pair the tile chunks into words
  // Even chunks alternate between two low registers, and each write takes
  // the older one through a multiplexer. A chunk that arrives while the
  // previous word still waits for its write turn is thus stored once, where a
  // single low register would need a spill register and a second load.
  assign even_chunk = agg_valid && !chunk_odd;
  assign odd_chunk = agg_valid && chunk_odd;
  assign take_low_0 = even_chunk && !fill_pointer;
  assign take_low_1 = even_chunk && fill_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_odd <= 1'b0;
      word_full <= 1'b0;
      low_count <= 2'd0;
      fill_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      chunk_odd <= chunk_odd ^ agg_valid;
      word_full <= odd_chunk || (word_full && !sram_write);
      low_count <= low_count + 2'(even_chunk) - 2'(sram_write);
      fill_pointer <= fill_pointer ^ even_chunk;
      write_pointer <= write_pointer ^ sram_write;
    end
  end

  mgm_clock_gate u_low_gate_0 (
    .clk         (clk),
    .enable      (take_low_0),
    .test_enable (scan_en),
    .gated_clk   (low_clock_0)
  );

  mgm_clock_gate u_low_gate_1 (
    .clk         (clk),
    .enable      (take_low_1),
    .test_enable (scan_en),
    .gated_clk   (low_clock_1)
  );

  mgm_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (odd_chunk),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock_0) begin
    low_0 <= agg_data;
  end

  always_ff @(posedge low_clock_1) begin
    low_1 <= agg_data;
  end

  always_ff @(posedge high_clock) begin
    write_high <= agg_data;
  end

  assign write_low = write_pointer ? low_1 : low_0;

  // Drive the SRAM pins from flops
  assign write_issue = !read_turn && (word_full || odd_chunk);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 10'd0;
    end else if (write_issue) begin
      write_word <= write_word + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
      sram_address <= 10'd0;
    end else if (read_turn) begin
      sram_enable <= fetch && read_needed;
      sram_write <= 1'b0;
      sram_read <= fetch && read_needed;
      sram_address <= fetch_position[10:1];
    end else begin
      sram_enable <= write_issue;
      sram_write <= write_issue;
      sram_read <= 1'b0;
      sram_address <= write_word;
    end
  end

  // Split the word over three macros
  assign sram_write_data = {write_high, write_low};

  mgm_sram_1024x64 u_sram_0 (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .read_enable  (sram_read),
    .address      (sram_address),
    .write_data   (sram_write_data[63:0]),
    .read_data    (read_word[63:0])
  );

  mgm_sram_1024x64 u_sram_1 (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .read_enable  (sram_read),
    .address      (sram_address),
    .write_data   (sram_write_data[127:64]),
    .read_data    (read_word[127:64])
  );

  mgm_sram_1024x64 u_sram_2 (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .read_enable  (sram_read),
    .address      (sram_address),
    .write_data   (sram_write_data[191:128]),
    .read_data    (read_word[191:128])
  );

  // Check the queue invariants
  fetch_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch_position[0]);
  lead_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    lead >= -4'sd2);
  slot_covered: assert property (@(posedge clk) disable iff (!rst_n)
    !slot_valid || lead >= 4'sd0);
  low_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    low_count + 2'(even_chunk) - 2'(sram_write) <= 2'd2);
  low_written: assert property (@(posedge clk) disable iff (!rst_n)
    !sram_write || low_count != 2'd0);
  word_written: assert property (@(posedge clk) disable iff (!rst_n)
    !odd_chunk || !word_full || sram_write);
  word_paired: assert property (@(posedge clk) disable iff (!rst_n)
    !odd_chunk || (low_count != 2'd0 && (!word_full || sram_write)));

endmodule
