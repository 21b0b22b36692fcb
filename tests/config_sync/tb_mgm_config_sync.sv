// Configuration crossing unit testbench

`timescale 1ns/100fs

module tb_mgm_config_sync;

  localparam logic [39:0] CONFIG_DEFAULT = {6'd8, 6'd32, 8'd200, 10'd640, 10'd400};
  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime RING_HALF = 20.0;
  localparam int SETTLE_PS = 4000;
  localparam int NEVER = 1 << 30;

  int    seed = 1;
  int    cases = 300;
  int    late_edges = 1;
  string mode = "random";

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic [39:0] ring_held = CONFIG_DEFAULT;
  logic        ring_toggle = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [5:0]  pending_p1;
  logic [5:0]  pending_p2;
  logic [7:0]  pending_threshold;
  logic [9:0]  pending_width;
  logic [9:0]  pending_height;
  logic        config_ready;

  mgm_config_sync #(
    .DEFAULT (CONFIG_DEFAULT)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_held         (ring_held),
    .ring_toggle       (ring_toggle),
    .ring_rst_n        (ring_rst_n),
    .pending_p1        (pending_p1),
    .pending_p2        (pending_p2),
    .pending_threshold (pending_threshold),
    .pending_width     (pending_width),
    .pending_height    (pending_height),
    .config_ready      (config_ready)
  );

  // Core clock, 8.333 ns
  // Core edges fall on whole multiples of 0.1 ps and every ring edge and
  // tear event half a picosecond off them, so that no event of the bench
  // shares a time step with a core edge.
  always begin
    #4.166 clk = 1'b1;
    #4.167 clk = 1'b0;
  end

  // Held register, bit by bit
  // ring_word is the word the held register is settling to, and bit_writer
  // names the update that may still write each bit (0 for none).
  logic [39:0] ring_word = CONFIG_DEFAULT;
  int          bit_writer [40];
  int          writes = 0;
  realtime     settle_time [$];
  int          settle_bit [$];
  logic        settle_value [$];
  int          settle_writer [$];
  int          settle_total = 0;
  int          settle_left = 0;
  event        settle_added;

  // Count core edges and the edges that an update straddles
  int      cycle = 0;
  realtime edge_time = 0.0;
  int      update_cycle = 0;
  int      previous_update = -NEVER;
  int      straddles = 0;
  int      commit_straddles = 0;

  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
    if (ring_rst_n && settle_left > 0 && settle_left < settle_total) begin
      straddles++;
      if (cycle == previous_update + 5) begin
        commit_straddles++;
      end
    end
  end

  function automatic realtime time_of_edge(input int edge_number);
    return edge_time + (edge_number - cycle) * CORE_PERIOD;
  endfunction

  // Draw from a xorshift generator
  logic [63:0] random_state;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16] % range;
  endfunction

  // Draw a time in whole picoseconds plus half a picosecond
  function automatic realtime draw_offset(input realtime low, input realtime high);
    int picoseconds;
    int drawn;
    picoseconds = int'((high - low) * 1000.0) - 1;
    if (picoseconds < 1) begin
      picoseconds = 1;
    end
    drawn = draw(picoseconds);
    return low + (drawn + 0.5) / 1000.0;
  endfunction

  // Clamp a word as the interface does
  function automatic logic [39:0] clamp(input logic [39:0] word);
    logic [5:0] p2;
    logic [9:0] width;
    logic [9:0] height;
    p2 = word[33:28] > 6'd39 ? 6'd39 : word[33:28];
    width = word[19:10] < 10'd64 ? 10'd64 : word[19:10] > 10'd640 ? 10'd640 : word[19:10];
    height = word[9:0] < 10'd8 ? 10'd8 : word[9:0];
    return {word[39:34], p2, word[27:20], width, height};
  endfunction

  function automatic string fields(input logic [39:0] word);
    return $sformatf("p1 %0d p2 %0d threshold %0d width %0d height %0d",
                     word[39:34], word[33:28], word[27:20], word[19:10], word[9:0]);
  endfunction

  // Words the pending configuration may hold in this case
  logic [39:0] words [$];
  string       word_names [$];
  string       case_name = "start";

  function automatic void add_word(input string name, input logic [39:0] word);
    foreach (words[index]) begin
      if (words[index] == word && word_names[index] == name) begin
        return;
      end
    end
    words.push_back(word);
    word_names.push_back(name);
  endfunction

  function automatic int find_word(input logic [39:0] seen);
    foreach (words[index]) begin
      if (clamp(words[index]) == seen) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Name the words that each field of a pending word could come from
  function automatic string field_sources(input logic [39:0] seen);
    string text;
    string sources;
    int    low [5] = '{34, 28, 20, 10, 0};
    int    size [5] = '{6, 6, 8, 10, 10};
    string label [5] = '{"p1", "p2", "threshold", "width", "height"};
    logic [39:0] mask;
    text = "";
    for (int field = 0; field < 5; field++) begin
      mask = ((40'd1 << size[field]) - 40'd1) << low[field];
      sources = "";
      foreach (words[index]) begin
        if ((clamp(words[index]) & mask) == (seen & mask)) begin
          sources = sources == "" ? word_names[index] : {sources, "/", word_names[index]};
        end
      end
      text = {text, field == 0 ? "" : ", ",
              $sformatf("%s %0d from %s", label[field], (seen & mask) >> low[field],
                        sources == "" ? "none" : sources)};
    end
    return text;
  endfunction

  function automatic string word_list();
    string text;
    text = "";
    foreach (words[index]) begin
      text = {text, index == 0 ? "" : "; ", word_names[index], " ", fields(clamp(words[index]))};
    end
    return text;
  endfunction

  // Report a mismatch, a few times at most
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d (%s): %s", cycle, case_name, message);
    end
  endfunction

  // Expected pending word from a given edge on
  logic        expect_active = 1'b0;
  logic [39:0] expect_word;
  string       expect_name;
  string       expect_rule;
  int          expect_from = NEVER;

  function automatic void expect_pending(input string rule, input string name, input logic [39:0] word,
                                         input int from);
    expect_active = 1'b1;
    expect_rule = rule;
    expect_name = name;
    expect_word = word;
    expect_from = from;
  endfunction

  // New words no earlier than edge 6 after their ring edge
  // The toggle reaches toggle_sync at edge 2, the copy is taken at edge 3 and
  // committed three cycles later, so edge 6 is the earliest.
  logic [39:0] early_word [$];
  string       early_name [$];
  int          early_ring [$];

  // Ready after a core reset
  logic ready_watch = 1'b0;
  int   release_cycle = 0;
  int   ready_due = NEVER;

  // Check the outputs once a cycle
  logic        checking = 1'b0;
  logic        unknown_at_start = 1'b0;
  int          ready_cycles = 0;
  int          rule_checks = 0;
  int          ready_rises = 0;
  int          torn_pending = 0;
  int          early_pending = 0;

  task automatic check_outputs();
    logic [39:0] seen;
    seen = {pending_p1, pending_p2, pending_threshold, pending_width, pending_height};
    if ($isunknown({seen, config_ready})) begin
      fail($sformatf("unknown output, pending %b ready %b", seen, config_ready));
      return;
    end

    // Take every ready cycle as the slot cycle 1 of a start of frame
    if (config_ready) begin
      ready_cycles++;
      if (find_word(seen) < 0) begin
        torn_pending++;
        fail($sformatf("torn pending word, %s; words are %s", field_sources(seen), word_list()));
      end
    end

    for (int index = early_word.size() - 1; index >= 0; index--) begin
      if (cycle >= early_ring[index] + 6) begin
        early_word.delete(index);
        early_name.delete(index);
        early_ring.delete(index);
      end else if (seen == clamp(early_word[index])) begin
        early_pending++;
        fail($sformatf("early pending word, %s (%s) at edge %0d after its ring edge, before edge 6",
                       early_name[index], fields(seen), cycle - early_ring[index]));
      end
    end

    if (expect_active && cycle >= expect_from) begin
      rule_checks++;
      if (seen != clamp(expect_word)) begin
        fail($sformatf("%s: pending %s, expected %s (%s)", expect_rule, fields(seen),
                       fields(clamp(expect_word)), expect_name));
      end
    end

    // Ready no earlier than edge 8 after a core reset
    // The top's reset synchronizer adds two edges and the sequencer's
    // registered in_tready one more, which gives the interface's edge 11.
    if (ready_watch) begin
      if (config_ready && cycle < release_cycle + 8) begin
        fail($sformatf("config_ready high at edge %0d after the core reset, before edge 8",
                       cycle - release_cycle));
      end else if (!config_ready && cycle >= ready_due) begin
        fail($sformatf("config_ready still low at edge %0d after the core reset, due at edge %0d",
                       cycle - release_cycle, ready_due - release_cycle));
        ready_watch = 1'b0;
      end
      if (config_ready) begin
        ready_rises++;
        ready_watch = 1'b0;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // Count torn copies and copies three cycles apart
  // These read the copy register and its enable inside the crossing. They
  // show that the tear met the copy edge, which the ports no longer show once
  // the crossing filters the copy, and they are not checks.
  logic [39:0] copy_seen = '0;
  int          last_copy = -NEVER;
  int          torn_copies = 0;
  int          torn_distinct = 0;
  int          second_copies = 0;

  always @(negedge clk) begin
    if (checking && !$isunknown(dut.config_copy) && dut.config_copy != copy_seen) begin
      copy_seen = dut.config_copy;
      if (find_word(clamp(copy_seen)) < 0) begin
        torn_distinct++;
      end
      torn_copies++;
      foreach (words[index]) begin
        if (words[index] == copy_seen) begin
          torn_copies--;
          break;
        end
      end
    end
    if (checking && dut.copy === 1'b1) begin
      if (cycle + 1 == last_copy + 3) begin
        second_copies++;
      end
      last_copy = cycle + 1;
    end
  end

  // Ring clock, 40 ns, at a drawn phase
  realtime ring_phase;

  initial begin
    #0;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF) ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // Ring side
  realtime update_time;
  int      fall_cycle;

  // Write the whole held register at once
  function automatic void hold_word(input logic [39:0] word);
    ring_held = word;
    ring_word = word;
    foreach (bit_writer[index]) begin
      bit_writer[index] = 0;
    end
  endfunction

  // Apply the settling bits in time order
  always begin
    while (settle_time.size() == 0) begin
      @(settle_added);
    end
    #(settle_time[0] - $realtime);
    if (bit_writer[settle_bit[0]] == settle_writer[0]) begin
      ring_held[settle_bit[0]] = settle_value[0];
      bit_writer[settle_bit[0]] = 0;
    end
    if (settle_writer[0] == writes) begin
      settle_left--;
    end
    void'(settle_time.pop_front());
    void'(settle_bit.pop_front());
    void'(settle_value.pop_front());
    void'(settle_writer.pop_front());
  end

  // Schedule the bits of a new word one at a time after the ring edge
  // Each bit that changes settles a drawn whole number of picoseconds up to
  // SETTLE_PS after the edge, so that it stays half a picosecond off the core
  // edges. With split 0 to 5, that many bits (none, one, half, all but one,
  // all or a drawn number) settle before the next core edge and the rest
  // after it, which needs that edge within SETTLE_PS of the ring edge.
  int update_bits_before;
  int update_bits;

  function automatic void settle_word(input logic [39:0] word, input int split);
    int      changed [$];
    int      gap;
    int      delay;
    int      bits_before;
    realtime settle_at;
    int      place;

    writes++;
    for (int index = 0; index < 40; index++) begin
      if (word[index] != ring_held[index]) begin
        changed.insert(draw(changed.size() + 1), index);
      end
    end
    gap = int'($floor((time_of_edge(cycle + 1) - $realtime) * 1000.0));
    if (split < 0 || gap < 1 || gap >= SETTLE_PS) begin
      bits_before = -1;
    end else begin
      case (split)
        0: bits_before = 0;
        1: bits_before = 1;
        2: bits_before = changed.size() / 2;
        3: bits_before = changed.size() - 1;
        4: bits_before = changed.size();
        default: bits_before = draw(changed.size() + 1);
      endcase
    end
    update_bits_before = bits_before;
    update_bits = changed.size();

    foreach (changed[index]) begin
      if (bits_before < 0) begin
        delay = 1 + draw(SETTLE_PS);
      end else if (index < bits_before) begin
        delay = 1 + draw(gap);
      end else begin
        delay = gap + 1 + draw(SETTLE_PS - gap);
      end
      settle_at = $realtime + delay / 1000.0;
      place = settle_time.size();
      while (place > 0 && settle_time[place - 1] > settle_at) begin
        place--;
      end
      settle_time.insert(place, settle_at);
      settle_bit.insert(place, changed[index]);
      settle_value.insert(place, word[changed[index]]);
      settle_writer.insert(place, writes);
      bit_writer[changed[index]] = writes;
    end
    settle_total = changed.size();
    settle_left = changed.size();
  endfunction

  function automatic void note_toggle();
    if (ready_watch && ready_due != NEVER) begin
      ready_due = cycle + 8 > ready_due ? cycle + 8 : ready_due;
    end
  endfunction

  // Update the held register at a ring edge
  task automatic ring_update(input string name, input logic [39:0] word, input int split = -1);
    @(posedge ring_clk);
    settle_word(word, split);
    -> settle_added;
    ring_word = word;
    ring_toggle = ~ring_toggle;
    previous_update = update_cycle;
    update_cycle = cycle;
    update_time = $realtime;
    if (find_word(clamp(word)) < 0) begin
      early_word.push_back(word);
      early_name.push_back(name);
      early_ring.push_back(update_cycle);
    end
    add_word(name, word);
    note_toggle();

    // Expect the new word from edge 6 after the ring edge
    // A start of frame accepted at edge 8 or later takes it. The sequencer's
    // width guard reads pending_width two cycles before the accept, and the
    // frame takes pending_* one cycle after it, so edge 6 is the latest.
    if (rst_n) begin
      expect_pending($sformatf("ring update at cycle %0d", update_cycle), name, word, update_cycle + 6);
    end
  endtask

  // Assert the ring reset
  function automatic void ring_reset_fall();
    ring_rst_n = 1'b0;
    ring_word = CONFIG_DEFAULT;
    fall_cycle = cycle;
    expect_pending($sformatf("ring reset at cycle %0d", fall_cycle), "defaults", CONFIG_DEFAULT, fall_cycle + 4);
    if (ready_watch) begin
      ready_due = NEVER;
    end
  endfunction

  // Release the ring reset at a ring edge and flip the toggle at the next
  // The ring's reset synchronizer releases at the second ring edge after the
  // pin at the earliest, so the reset is held for one more edge than asked.
  // The held register takes then_word with the flip when given.
  task automatic ring_release(input int ring_cycles, input logic then_update, input logic [39:0] then_word);
    repeat (ring_cycles + 1) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    hold_word(CONFIG_DEFAULT);
    ring_toggle = 1'b0;
    if (then_update) begin
      ring_update("Z", then_word);
    end else begin
      @(posedge ring_clk);
      ring_toggle = 1'b1;
    end
    if (ready_watch) begin
      ready_due = cycle + 8;
    end
  endtask

  // Wait for core cycles, at a falling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Assert the core reset for a few cycles and release it after a falling edge
  // With ring_gap of 1 or 2, the release waits for a falling edge after which
  // the next ring edge falls in core cycle ring_gap, counted from the release.
  task automatic core_reset(input int length, input int ring_gap);
    realtime ring_edge;
    @(negedge clk);
    #(draw_offset(0.0, 4.0));
    rst_n = 1'b0;
    expect_active = 1'b0;
    ready_watch = 1'b0;
    repeat (length) @(negedge clk);
    if (ring_gap > 0) begin
      do begin
        @(negedge clk);
        ring_edge = ring_phase + 2.0 * RING_HALF * $ceil(($realtime - ring_phase) / (2.0 * RING_HALF));
      end while (ring_edge - $realtime < 4.166 + (ring_gap - 1) * CORE_PERIOD
                 || ring_edge - $realtime > 4.166 + ring_gap * CORE_PERIOD);
    end
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_watch = 1'b1;
    ready_due = ring_rst_n ? release_cycle + 8 : NEVER;
    expect_pending($sformatf("core reset released at cycle %0d", release_cycle), "held",
                   ring_word, release_cycle + 8);
  endtask

  // Draw a word whose fields all differ from avoid after the clamps
  // A word that is to be torn must also differ from the defaults in every
  // field. Every fourth word has a field outside the range taken or on its
  // edge, for the clamps.
  function automatic logic [39:0] draw_word(input logic [39:0] avoid, input logic apart_from_defaults);
    logic [39:0] word;
    logic [39:0] clamped;
    logic        distinct;
    do begin
      word = {6'(draw(64)), 6'(draw(40)), 8'(draw(256)), 10'(64 + draw(577)), 10'(8 + draw(1016))};
      if (draw(4) == 0) begin
        case (draw(7))
          0: word[33:28] = 6'(40 + draw(24));
          1: word[33:28] = draw(2) ? 6'd39 : 6'd40;
          2: word[19:10] = 10'(draw(64));
          3: word[19:10] = 10'(63 + draw(3));
          4: word[19:10] = draw(2) ? 10'd641 : 10'd1023;
          5: word[9:0] = 10'(draw(8));
          default: word[9:0] = draw(2) ? 10'd7 : 10'd8;
        endcase
      end
      clamped = clamp(word);
      distinct = 1'b1;
      for (int field = 0; field < 5; field++) begin
        int low;
        int size;
        logic [39:0] mask;
        low = field == 0 ? 34 : field == 1 ? 28 : field == 2 ? 20 : field == 3 ? 10 : 0;
        size = field < 2 ? 6 : field == 2 ? 8 : 10;
        mask = ((40'd1 << size) - 40'd1) << low;
        if ((apart_from_defaults && (clamped & mask) == (clamp(CONFIG_DEFAULT) & mask))
            || (clamped & mask) == (clamp(avoid) & mask)) begin
          distinct = 1'b0;
        end
      end
    end while (!distinct);
    return word;
  endfunction

  // Start a case with the words that may stand as pending
  logic [39:0] settled = CONFIG_DEFAULT;

  function automatic void new_case(input string name);
    case_name = name;
    words.delete();
    word_names.delete();
    add_word("defaults", CONFIG_DEFAULT);
    if (settled != CONFIG_DEFAULT) begin
      add_word("previous", settled);
    end
  endfunction

  // Tear cases
  // X is held and pending when Y is written. The ring reset then clears the
  // held register bit by bit around edge copy + offset, where copy is the
  // edge that samples the held register. Of the bits that differ between Y
  // and the defaults, none, one, half, all but one, all or a drawn number
  // (split 0 to 5) settle before that edge and the rest after it, in a drawn
  // order. ring_rst_n falls just before the edge, or just after it (late),
  // which stands for a first stage that went metastable and kept the old
  // value. late_edges above 1 moves a late fall that many edges on. Toggle
  // mode 0 leaves the toggle low after Y, mode 1
  // drops it at a drawn time in the tear, and mode 2 drops it just before
  // copy + 1, which makes a second copy at copy + 3. Source 0 tears the copy
  // of an update, source 1 the copy that follows a core reset with Y held,
  // and sources 2 and 3 the copy of an update one or two cycles after the
  // copy that follows a core reset.
  int tears = 0;

  task automatic tear_case(input int offset, input int split, input logic late, input int toggle_mode,
                           input int ring_cycles, input logic then_update, input int source);
    logic [39:0] x_word;
    logic [39:0] y_word;
    logic [39:0] z_word;
    int          copy_edge;
    realtime     start;
    realtime     tear_time;
    realtime     event_time [$];
    int          event_kind [$];
    int          changed [$];
    int          count;
    int          bits_before;
    realtime     moved_time;
    int          moved_kind;

    new_case("tear");
    tears++;
    x_word = draw_word(settled, 1'b0);
    y_word = draw_word(x_word, 1'b1);
    z_word = draw_word(CONFIG_DEFAULT, 1'b0);

    // Hold X, and Y for a copy after a core reset
    if (source == 1) begin
      ring_update("X", x_word);
      wait_cycles(10 + draw(4));
      ring_update("Y", y_word);
      if (ring_toggle != (toggle_mode != 0)) begin
        ring_update("Y", y_word);
      end
      wait_cycles(10 + draw(4));
      core_reset(1 + draw(3), 0);
      start = $realtime;
      copy_edge = release_cycle + 3;
    end else if (source >= 2) begin
      ring_update("X", x_word);
      if (ring_toggle != (toggle_mode == 0)) begin
        wait_cycles(draw(3));
        ring_update("X", x_word);
      end
      wait_cycles(10 + draw(4));
      core_reset(1 + draw(3), source - 1);
      ring_update("Y", y_word);
      start = update_time;
      copy_edge = update_cycle + 3;
    end else begin
      ring_update("X", x_word);
      if (ring_toggle != (toggle_mode == 0)) begin
        wait_cycles(draw(3));
        ring_update("X", x_word);
      end
      wait_cycles(10 + draw(6));
      ring_update("Y", y_word);
      start = update_time;
      copy_edge = update_cycle + 3;
    end

    // Schedule the tear
    tear_time = time_of_edge(copy_edge + offset);
    for (int index = 0; index < 40; index++) begin
      if (y_word[index] != CONFIG_DEFAULT[index]) begin
        changed.insert(draw(changed.size() + 1), index);
      end
    end
    case (split)
      0: bits_before = 0;
      1: bits_before = 1;
      2: bits_before = changed.size() / 2;
      3: bits_before = changed.size() - 1;
      4: bits_before = changed.size();
      default: bits_before = draw(changed.size() + 1);
    endcase
    case_name = $sformatf("tear at copy %s%0d, %0d of %0d bits before, reset %s, toggle %0d, %0d ring cycles%s%s",
                          offset < 0 ? "" : "+", offset, bits_before, changed.size(), late ? "late" : "early",
                          toggle_mode, ring_cycles, then_update ? ", update on release" : "",
                          source == 1 ? ", after a core reset" : source >= 2 ? ", updated after a core reset" : "");
    foreach (changed[index]) begin
      if (index < bits_before) begin
        event_time.push_back(tear_time - draw_offset(0.0, tear_time - start < 4.0 ? tear_time - start : 4.0));
      end else begin
        event_time.push_back(tear_time + draw_offset(0.0, 4.0));
      end
      event_kind.push_back(changed[index]);
    end
    if (late) begin
      event_time.push_back(tear_time + (late_edges - 1) * CORE_PERIOD + draw_offset(0.0, 0.3));
    end else begin
      event_time.push_back(tear_time - draw_offset(0.0, tear_time - start < 0.3 ? tear_time - start : 0.3));
    end
    event_kind.push_back(-1);
    if (toggle_mode == 1) begin
      event_time.push_back(tear_time + draw_offset(-4.0, 4.0));
      if (event_time[$] <= start) begin
        event_time[$] = tear_time + 0.0005;
      end
      event_kind.push_back(-2);
    end else if (toggle_mode == 2) begin
      event_time.push_back(time_of_edge(copy_edge + 1) - draw_offset(0.0, 0.3));
      event_kind.push_back(-2);
    end

    // Apply the events in time order
    count = event_time.size();
    for (int outer = 1; outer < count; outer++) begin
      for (int inner = outer; inner > 0 && event_time[inner] < event_time[inner - 1]; inner--) begin
        moved_time = event_time[inner];
        moved_kind = event_kind[inner];
        event_time[inner] = event_time[inner - 1];
        event_kind[inner] = event_kind[inner - 1];
        event_time[inner - 1] = moved_time;
        event_kind[inner - 1] = moved_kind;
      end
    end
    for (int index = 0; index < count; index++) begin
      #(event_time[index] - $realtime);
      case (event_kind[index])
        -1: ring_reset_fall();
        -2: begin
          ring_toggle = 1'b0;
          note_toggle();
        end
        default: begin
          ring_held[event_kind[index]] = CONFIG_DEFAULT[event_kind[index]];
          bit_writer[event_kind[index]] = 0;
        end
      endcase
    end

    ring_release(ring_cycles, then_update, z_word);
    wait_cycles(12);
    settled = then_update ? z_word : CONFIG_DEFAULT;
  endtask

  // Update cases
  // Up to four words are written one to three ring cycles apart, and the
  // last one must stand from edge 6 after its ring edge.
  task automatic update_case(input int count, input int spacing);
    logic [39:0] word;
    new_case($sformatf("%0d updates %0d ring cycles apart", count, spacing));
    word = settled;
    for (int index = 0; index < count; index++) begin
      word = draw_word(word, 1'b0);
      ring_update($sformatf("W%0d", index + 1), word);
      repeat (spacing - 1) @(posedge ring_clk);
    end
    wait_cycles(10);
    settled = word;
  endtask

  // Back-to-back update cases
  // Two words are written spacing ring cycles apart, at the ring edge whose
  // successor falls lead_low to lead_high ns before a core edge, and split
  // bits of the second word settle before that edge. With one ring cycle and
  // a lead under 1.666 ns, the straddled edge is edge 5 after the first
  // update, which is two edges after its copy and one before its commit.
  int bursts = 0;

  task automatic burst_case(input int spacing, input realtime lead_low, input realtime lead_high, input int split);
    logic [39:0] first_word;
    logic [39:0] second_word;
    realtime     next_ring;
    realtime     second_edge;
    realtime     lead;
    int          wait_edges;
    int          first_cycle;

    new_case("burst");
    bursts++;
    first_word = draw_word(settled, 1'b0);
    second_word = draw_word(first_word, 1'b0);

    // Pick the first ring edge by the lead of the second
    next_ring = ring_phase + 2.0 * RING_HALF * $ceil(($realtime - ring_phase) / (2.0 * RING_HALF));
    wait_edges = 0;
    for (int candidate = 0; candidate < 12; candidate++) begin
      second_edge = next_ring + (candidate + spacing) * 2.0 * RING_HALF;
      lead = 4.166 + CORE_PERIOD * $ceil((second_edge - 4.166) / CORE_PERIOD) - second_edge;
      if (lead >= lead_low && lead <= lead_high) begin
        wait_edges = candidate;
        break;
      end
    end

    repeat (wait_edges) @(posedge ring_clk);
    ring_update("W1", first_word);
    first_cycle = update_cycle;
    repeat (spacing - 1) @(posedge ring_clk);
    ring_update("W2", second_word, split);
    case_name = $sformatf("2 updates %0d ring cycles apart, W2 %.3f ns before edge %0d, %0d of %0d bits before",
                          spacing, time_of_edge(update_cycle + 1) - $realtime, update_cycle + 1 - first_cycle,
                          update_bits_before, update_bits);
    wait_cycles(12);
    settled = second_word;
  endtask

  // Core reset cases
  // The held word must stand when config_ready rises, at edge 8 with the ring
  // quiet. With an update, the ring writes a new word at a drawn ring edge
  // near the release.
  task automatic core_reset_case(input int length, input logic with_update);
    logic [39:0] word;
    new_case($sformatf("core reset of %0d cycles%s", length, with_update ? " with an update" : ""));
    word = draw_word(settled, 1'b0);
    if (with_update) begin
      fork
        core_reset(length, 0);
        begin
          repeat (draw(3)) @(posedge ring_clk);
          ring_update("W", word);
        end
      join
      settled = word;
    end else begin
      core_reset(length, 0);
    end
    wait_cycles(16);
  endtask

  // Ring reset cases
  // The ring reset falls at a drawn time with the ring quiet, optionally with
  // a core reset while it is low.
  task automatic ring_reset_case(input logic with_core_reset);
    new_case($sformatf("ring reset%s", with_core_reset ? " with a core reset" : ""));
    @(negedge clk);
    #(draw_offset(0.0, 8.0));
    hold_word(CONFIG_DEFAULT);
    ring_toggle = 1'b0;
    ring_reset_fall();
    if (with_core_reset) begin
      core_reset(1 + draw(3), 0);
    end
    ring_release(1 + draw(3), 1'b0, '0);
    wait_cycles(12);
    settled = CONFIG_DEFAULT;
  endtask

  // Fixed list
  task automatic run_fixed();
    for (int offset = -2; offset <= 2; offset++) begin
      for (int late = 0; late < 2; late++) begin
        for (int split = 1; split <= 3; split++) begin
          tear_case(offset, split, late[0], split == 2 ? 1 : 0, split, split == 3, 0);
        end
      end
    end
    for (int offset = -1; offset <= 1; offset++) begin
      for (int late = 0; late < 2; late++) begin
        tear_case(offset, 2, late[0], 1, 2, 1'b0, 1);
      end
    end
    for (int source = 2; source <= 3; source++) begin
      for (int late = 0; late < 2; late++) begin
        tear_case(0, 1, late[0], 0, 1, 1'b0, source);
        tear_case(0, 2, late[0], 1, 2, 1'b1, source);
      end
    end
    for (int late = 0; late < 2; late++) begin
      tear_case(0, 0, late[0], 0, 1, 1'b0, 0);
      tear_case(0, 4, late[0], 0, 1, 1'b0, 0);
      tear_case(0, 2, late[0], 2, 2, 1'b0, 0);
      tear_case(1, 2, late[0], 2, 2, 1'b1, 0);
    end
    for (int spacing = 1; spacing <= 3; spacing++) begin
      update_case(4, spacing);
    end
    core_reset_case(1, 1'b0);
    core_reset_case(3, 1'b0);
    core_reset_case(2, 1'b1);
    ring_reset_case(1'b0);
    ring_reset_case(1'b1);
  endtask

  // Update list
  // Every lead window and split once for one and two ring cycles, then runs
  // of four updates.
  task automatic run_updates();
    for (int spacing = 1; spacing <= 2; spacing++) begin
      for (int split = 0; split <= 5; split++) begin
        burst_case(spacing, 0.002, 1.666, split);
        burst_case(spacing, 1.7, 3.9, split);
      end
    end
    for (int spacing = 1; spacing <= 3; spacing++) begin
      update_case(4, spacing);
    end
  endtask

  // Drawn cases
  task automatic run_random();
    int kind;
    int offset;
    for (int index = 0; index < cases; index++) begin
      kind = draw(24);
      if (kind >= 20) begin
        burst_case(1 + draw(2), 0.002, 3.9, draw(6));
        continue;
      end
      if (kind < 12) begin
        offset = int'(draw(5)) - 2;
        tear_case(offset, draw(6), draw(2), draw(offset <= 1 ? 3 : 2),
                  1 + draw(3), draw(3) == 0, draw(4) == 0 ? 1 + draw(3) : 0);
      end else if (kind < 15) begin
        update_case(1 + draw(4), 1 + draw(3));
      end else if (kind < 18) begin
        core_reset_case(1 + draw(3), draw(2));
      end else begin
        ring_reset_case(draw(2));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%d", cases));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("late_edges=%d", late_edges));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20);
    ring_phase = draw_offset(0.0, 40.0);
    $display("config_sync: %s cases, seed %0d, ring phase %.4f ns", mode, seed, ring_phase);

    // Assert both resets just after time 0
    // A reset already low at time 0 gives the asynchronous resets no edge.
    #1;
    unknown_at_start = $isunknown({pending_p1, pending_p2, pending_threshold, pending_width, pending_height,
                                   config_ready});
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    new_case("start");
    @(negedge clk);
    checking = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    ring_release(1, 1'b0, '0);
    wait_cycles(12);
    if (config_ready !== 1'b1) begin
      fail("config_ready low after the start");
    end

    if (mode == "fixed") begin
      run_fixed();
    end else if (mode == "updates") begin
      run_updates();
    end else begin
      run_random();
    end

    // Require tears that reached the copy
    if (tears > 0 && torn_distinct == 0) begin
      fail("no tear reached the copy register as a mixed word");
    end
    if (mode == "fixed" && second_copies == 0) begin
      fail("no second copy came three cycles after the first");
    end
    if (mode == "updates" && commit_straddles == 0) begin
      fail("no update straddled edge 5 after the update before it");
    end
    if (errors == 0) begin
      $display("config_sync: PASS, %0d tears, %0d torn copies (%0d mixed after the clamps), %0d second copies at 3 cycles, %0d bursts, %0d straddled edges (%0d at edge 5), %0d ready cycles, %0d rule checks, %0d ready rises, outputs unknown before reset: %s, %0d cycles",
               tears, torn_copies, torn_distinct, second_copies, bursts, straddles, commit_straddles,
               ready_cycles, rule_checks, ready_rises, unknown_at_start ? "yes" : "no", cycle);
    end else begin
      $display("config_sync: FAIL, %0d errors, %0d torn pending cycles, %0d early pending cycles", errors,
               torn_pending, early_pending);
    end
    $finish;
  end

endmodule
