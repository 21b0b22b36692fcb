// hussar_mgm top-level testbench

`timescale 1ns/1ps

module hussar_mgm_tb;

  localparam int MAX_EVENTS = 1 << 18;
  localparam int MAX_RESULTS = 1 << 18;
  localparam int LATENCY = 20;
  localparam int MAX_REPORTS = 10;
  localparam int DRAIN_CYCLES = 64;
  localparam int CYCLE_CAP = 2_000_000;
  localparam int WIDEST_WINDOW_CYCLES = 3 * (2 * 640 + 2);
  localparam logic [39:0] RING_DEFAULT = {6'd8, 6'd32, 8'd200, 10'd640, 10'd400};
  localparam real RING_HALF_NS = 20.0;
  localparam real RING_START_NS = 13.7;
  localparam int READY_DELAY = 11;
  localparam real TEST_RESET_FRACTION = 0.4;

  localparam logic [3:0] OP_PIXEL = 4'd0;
  localparam logic [3:0] OP_RING = 4'd1;
  localparam logic [3:0] OP_CORE_RESET = 4'd2;
  localparam logic [3:0] OP_RING_RESET = 4'd3;
  localparam logic [3:0] OP_WAIT = 4'd4;
  localparam logic [3:0] OP_END = 4'd15;

  // declare the ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_phase = 1'b0;
  logic [15:0] in_tdata = '0;
  logic in_tvalid = 1'b0;
  logic in_tuser = 1'b0;
  logic in_tlast = 1'b0;
  wire in_tready;
  wire [15:0] out_tdata;
  wire out_tvalid;
  wire out_tuser;
  wire out_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [13:0] scan_in = '0;
  wire [13:0] scan_out;

  hussar_mgm dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_phase(in_phase),
    .in_tdata(in_tdata),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tuser(out_tuser),
    .out_tlast(out_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // keep the run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 9.8;
  real hold_ns = 0.49;
  int unsigned cycle_limit = CYCLE_CAP;
  int unsigned quiet_limit = WIDEST_WINDOW_CYCLES + 200;

  // store the case
  logic [63:0] stimulus [MAX_EVENTS];
  logic [63:0] expected [MAX_RESULTS];
  logic [63:0] outside_plan [2];
  int unsigned accept_cycle [MAX_EVENTS];
  int event_count = 0;
  int result_count = 0;

  // track clocks and slots
  int unsigned cycle = 0;
  int divider_count = 0;
  int phase_select = 0;
  logic phase_seen = 1'b0;
  logic transfer_seen = 1'b0;
  logic checks_on = 1'b0;
  logic [39:0] ring_shadow = RING_DEFAULT;
  logic ring_announce = 1'b0;
  int unsigned ring_busy_cycle = 0;
  int unsigned release_cycle = 0;
  logic awaiting_ready = 1'b0;
  int ready_timed = 0;

  // track beats and results
  int segment = 0;
  int next_result = 0;
  int beat_count = 0;
  int first_accept = 0;
  int last_accept = 0;
  int dropped_count = 0;
  int error_count = 0;
  int unsigned last_result_cycle = 0;
  int timed_results = 0;
  int latency_max = 0;
  int latency_min = 0;
  bit finished = 1'b0;

  // count the results that the outside rule sends as code 63
  int outside_changed = 0;
  int outside_both = 0;
  int outside_limit = 0;
  int outside_dropped = 0;
  int both_dropped = 0;
  int frame_number = 0;
  int frame_results = 0;
  int frame_changed = 0;
  int frame_both = 0;
  int frame_limit = 0;
  string reset_seen = "initial";
  int first_results = 0;

  // count the results that release 1.3's threshold rule sends as code 63
  int threshold_changed = 0;
  int threshold_dropped = 0;
  int frame_threshold = 0;
  int first_at_threshold = 0;

  // follow the column of each result
  int out_column = 0;
  logic row_ended = 1'b1;

  function automatic string describe(input logic [15:0] data, input logic user, input logic last);
    return $sformatf("tdata %04h (disparity %0d, cost %0d) tuser %b tlast %b",
                     data, data[5:0], data[15:8], user, last);
  endfunction

  task automatic print_figures();
    real cycles_per_pixel;

    if (timed_results == 0)
      return;
    cycles_per_pixel = 0.0;
    if (beat_count > 1)
      cycles_per_pixel = real'(last_accept - first_accept) / real'(beat_count - 1);
    $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  task automatic report_frame();
    if (frame_results == 0)
      return;
    $display("%s: frame %0d, %0d results, the outside rule changed %0d, both rules held on %0d, %0d at d = x, the threshold rule changed %0d",
             test_name, frame_number, frame_results, frame_changed, frame_both, frame_limit,
             frame_threshold);
    frame_results = 0;
    frame_threshold = 0;
    frame_changed = 0;
    frame_both = 0;
    frame_limit = 0;
  endtask

  // Compare the rule's counts with the case's plan. Results that a core reset
  // drops are counted from their expected words, so the totals match exactly.
  task automatic check_outside();
    int planned_changed;
    int planned_both;

    planned_changed = int'(outside_plan[0][23:0]);
    planned_both = int'(outside_plan[0][47:24]);
    report_frame();
    $display("%s: outside rule changed %0d results (%0d more dropped by core resets, %0d planned), both rules held on %0d (%0d dropped, %0d planned), %0d first results after resets unchanged",
             test_name, outside_changed, outside_dropped, planned_changed, outside_both,
             both_dropped, planned_both, first_results);
    $display("FIGURE outside_changed %0d", outside_changed);
    $display("FIGURE outside_both %0d", outside_both);
    $display("FIGURE outside_limit %0d", outside_limit);
    if (outside_changed + outside_dropped != planned_changed
        || outside_both + both_dropped != planned_both) begin
      error_count++;
      $display("ERROR %s: the outside rule counts differ from the case's plan", test_name);
    end
    if (outside_plan[0][63] && outside_changed == 0) begin
      error_count++;
      $display("ERROR %s: the case is built to fire the outside rule, and no result was changed",
               test_name);
    end
  endtask

  // The plan's second word holds the threshold rule's count. A plan without
  // it keeps the fill value, so a stale case file fails here.
  task automatic check_threshold();
    int planned;

    planned = int'(outside_plan[1][23:0]);
    $display("%s: threshold rule changed %0d results (%0d more dropped by core resets, %0d planned), %0d first results after resets at the threshold",
             test_name, threshold_changed, threshold_dropped, planned, first_at_threshold);
    $display("FIGURE threshold_changed %0d", threshold_changed);
    if (outside_plan[1][63:24] !== '0) begin
      error_count++;
      $display("ERROR %s: the case's plan has no threshold word", test_name);
      return;
    end
    if (threshold_changed + threshold_dropped != planned) begin
      error_count++;
      $display("ERROR %s: the threshold rule counts differ from the case's plan", test_name);
    end
    if (planned > 0 && threshold_changed == 0) begin
      error_count++;
      $display("ERROR %s: the case plans %0d results changed by the threshold rule, and none was changed",
               test_name, planned);
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d results checked, %0d dropped by core resets, %0d beats accepted, %0d cycles",
             test_name, next_result - dropped_count, dropped_count, beat_count, cycle);
    $display("%s: %0d first in_tready rises timed after core resets", test_name, ready_timed);
    check_outside();
    check_threshold();
    print_figures();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%s: %0d errors", test_name, error_count);
    end
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTS)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (error_count >= MAX_REPORTS)
      finish_run();
  endtask

  task automatic load_case();
    string stimulus_path;
    string expected_path;
    string plan_path;
    int file;
    longint estimate;
    logic [63:0] word;
    int pixel_idle [640];
    int pixels;
    int line_idle;

    stimulus_path = {cases_dir, "/", test_name, "/stim.hex"};
    expected_path = {cases_dir, "/", test_name, "/expect.hex"};
    plan_path = {cases_dir, "/", test_name, "/outside.hex"};
    foreach (stimulus[index])
      stimulus[index] = {OP_END, 60'h0};
    foreach (expected[index])
      expected[index] = '1;
    outside_plan[0] = '0;
    outside_plan[1] = '1;

    // check the files first to fail with a plain message
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      fail({"cannot open ", stimulus_path});
      finish_run();
    end
    $fclose(file);
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      fail({"cannot open ", expected_path});
      finish_run();
    end
    $fclose(file);
    file = $fopen(plan_path, "r");
    if (file == 0) begin
      fail({"cannot open ", plan_path});
      finish_run();
    end
    $fclose(file);

    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);
    $readmemh(plan_path, outside_plan);

    // count events up to END and results up to the fill value
    while (event_count < MAX_EVENTS && stimulus[event_count][63:60] !== OP_END)
      event_count++;
    if (event_count == MAX_EVENTS)
      fail("stimulus has no END event within the bench's array");
    while (result_count < MAX_RESULTS && expected[result_count] !== '1)
      result_count++;
    if (result_count == MAX_RESULTS)
      fail("expected results do not fit the bench's array");

    // Size the watchdogs from the events, so a hang fails quickly. The
    // allowance for each start of frame covers a stall behind a flush. The
    // flush repeats the last line period twice, and a line period can hold
    // the idle slots of up to 640 pixels, so the quiet limit covers twice
    // the most idle slots found among 640 consecutive pixels.
    estimate = 1000 + 2 * WIDEST_WINDOW_CYCLES + DRAIN_CYCLES;
    pixels = 0;
    line_idle = 0;
    for (int index = 0; index < event_count; index++) begin
      word = stimulus[index];
      case (word[63:60])
        OP_PIXEL: begin
          estimate += 3 * (longint'(word[59:48]) + 1);
          if (word[17])
            estimate += WIDEST_WINDOW_CYCLES + 100;
          line_idle += int'(word[59:48]);
          if (pixels >= 640)
            line_idle -= pixel_idle[pixels % 640];
          pixel_idle[pixels % 640] = int'(word[59:48]);
          pixels++;
          if (6 * line_idle + WIDEST_WINDOW_CYCLES + 200 > quiet_limit)
            quiet_limit = 6 * line_idle + WIDEST_WINDOW_CYCLES + 200;
        end
        OP_RING: estimate += longint'(46.0 * 2.0 * RING_HALF_NS / period_ns) + 10;
        OP_CORE_RESET: estimate += longint'(word[15:0]) + 100;
        OP_WAIT: estimate += longint'(word[31:0]);
        default: ;
      endcase
    end
    estimate = 2 * (estimate + quiet_limit);
    cycle_limit = (estimate > CYCLE_CAP) ? CYCLE_CAP : int'(estimate);
    $display("%s: %0d events, %0d expected results, watchdog at %0d cycles, cases from %s",
             test_name, event_count, result_count, cycle_limit, cases_dir);
    if (outside_plan[0][63])
      $display("%s: built to fire the outside rule on %0d results", test_name,
               int'(outside_plan[0][23:0]));
    if (outside_plan[1][63:24] === '0 && outside_plan[1][23:0] != 0)
      $display("%s: the threshold rule is planned to change %0d results", test_name,
               int'(outside_plan[1][23:0]));
  endtask

  // generate the clocks
  task automatic run_clock();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  endtask

  // Every input changes hold_ns after a rising clk edge, and the bench samples
  // the ports on the falling edge, so the sampled values are free of races
  // with the DUT's own clock edge.
  task automatic next_cycle();
    @(posedge clk);
    #(hold_ns);
  endtask

  // count cycles and divide by three
  always @(posedge clk) begin
    cycle++;
    if (cycle >= cycle_limit && !finished) begin
      fail($sformatf("watchdog: %0d of %0d results seen, %0d beats accepted",
                     next_result, result_count, beat_count));
      finish_run();
    end
    #(hold_ns);
    divider_count = (divider_count == 2) ? 0 : divider_count + 1;
    in_phase = (divider_count == phase_select);
  end

  // check the ports and results
  always @(negedge clk) begin
    logic [63:0] word;
    int reference;
    int offset;
    int latency;
    string note;

    phase_seen = in_phase;
    transfer_seen = (in_tvalid === 1'b1) && (in_tready === 1'b1);

    if (checks_on) begin
      if (in_tready === 1'b1 && in_phase !== 1'b1)
        fail("in_tready high outside slot cycle 0 (in_phase low)");
      if (rst_n === 1'b0 && in_tready !== 1'b0)
        fail($sformatf("in_tready is %b during reset", in_tready));
      if (rst_n === 1'b1 && $isunknown(in_tready))
        fail("in_tready is unknown");
      if (rst_n === 1'b0 && out_tvalid !== 1'b0)
        fail($sformatf("out_tvalid is %b during reset", out_tvalid));
      if ($isunknown(out_tvalid))
        fail("out_tvalid is unknown");
      if (out_tvalid === 1'b0 && {out_tdata, out_tuser, out_tlast} !== '0)
        fail($sformatf("idle east stream not zero: %s",
                       describe(out_tdata, out_tuser, out_tlast)));
    end

    // Time the first in_tready after a core reset, in clk edges from the last
    // edge that samples rst_n low. Only slot cycle 0 can carry in_tready, so
    // the three-cycle window leaves exactly one legal cycle. A ring edge that
    // flips the toggle near the release moves the rise, so that release is
    // not timed.
    if (checks_on && awaiting_ready && in_tready === 1'b1) begin
      awaiting_ready = 1'b0;
      if (ring_busy_cycle < release_cycle) begin
        ready_timed++;
        $display("%s: cycle %0d first in_tready, %0d cycles after the reset release", test_name,
                 cycle, cycle - release_cycle);
        if (cycle - release_cycle < READY_DELAY || cycle - release_cycle > READY_DELAY + 2)
          fail($sformatf("in_tready first rose %0d cycles after the reset release, expected %0d to %0d",
                         cycle - release_cycle, READY_DELAY, READY_DELAY + 2));
      end else begin
        $display("%s: cycle %0d first in_tready after a ring toggle, not timed", test_name, cycle);
      end
    end

    // record accepted beats
    if (transfer_seen) begin
      if (beat_count < MAX_EVENTS)
        accept_cycle[beat_count] = cycle;
      if (beat_count == 0)
        first_accept = cycle;
      last_accept = cycle;
      beat_count++;
    end

    // compare results in order
    if (checks_on && out_tvalid === 1'b1 && rst_n === 1'b1) begin
      if (out_tdata[7:6] !== 2'b00)
        fail($sformatf("out_tdata[7:6] not zero: %s", describe(out_tdata, out_tuser, out_tlast)));
      if (next_result >= result_count || int'(expected[next_result][63:56]) != segment) begin
        fail($sformatf("unexpected result: %s", describe(out_tdata, out_tuser, out_tlast)));
      end else begin
        word = expected[next_result];
        if ({out_tdata, out_tuser, out_tlast} !== {word[15:0], word[17], word[16]})
          fail($sformatf("result %0d: got %s, expected %s", next_result,
                         describe(out_tdata, out_tuser, out_tlast),
                         describe(word[15:0], word[17], word[16])));

        // Follow the column from the stream itself, so that the rule is
        // checked without the model: a match may not lie outside the right image.
        if (out_tuser === 1'b1 || row_ended)
          out_column = 0;
        else
          out_column++;
        row_ended = out_tlast;
        if (out_tdata[5:0] !== 6'd63 && int'(out_tdata[5:0]) > out_column)
          fail($sformatf("result %0d: disparity %0d in column %0d is outside the right image",
                         next_result, out_tdata[5:0], out_column));

        // count the rule per frame
        if (out_tuser === 1'b1) begin
          report_frame();
          frame_number++;
        end
        frame_results++;
        if (out_column > 0 && out_tdata[5:0] !== 6'd63 && int'(out_tdata[5:0]) == out_column) begin
          outside_limit++;
          frame_limit++;
        end
        if (word[18] && out_tdata[5:0] === 6'd63) begin
          outside_changed++;
          frame_changed++;
        end
        if (word[19] && out_tdata[5:0] === 6'd63) begin
          outside_both++;
          frame_both++;
        end
        if (word[55] && out_tdata[5:0] === 6'd63) begin
          threshold_changed++;
          frame_threshold++;
        end

        // Pixel (0, 0) has only outside predecessors, so no rule but the
        // threshold can reject its match.
        if (out_tuser === 1'b1 && reset_seen != "") begin
          first_results++;
          note = "";
          if (word[55]) begin
            first_at_threshold++;
            note = ", minimum at the threshold";
          end
          $display("%s: cycle %0d first result after the %s reset, pixel (0, 0) %s%s", test_name,
                   cycle, reset_seen, describe(out_tdata, out_tuser, out_tlast), note);
          if (word[19:18] != 2'b00)
            fail($sformatf("result %0d: the case expects the outside rule at pixel (0, 0)",
                           next_result));
          reset_seen = "";
        end
        reference = int'(word[54:36]);
        offset = int'(word[35:20]);
        if (offset != 0) begin
          if (reference >= beat_count) begin
            fail($sformatf("result %0d came before its beat %0d was accepted",
                           next_result, reference));
          end else begin
            latency = int'(cycle - accept_cycle[reference]) - offset;
            if (timed_results == 0 || latency > latency_max)
              latency_max = latency;
            if (timed_results == 0 || latency < latency_min)
              latency_min = latency;
            timed_results++;
            if (latency != LATENCY)
              fail($sformatf("result %0d: latency %0d cycles, expected %0d (beat %0d)",
                             next_result, latency, LATENCY, reference));
          end
        end
        next_result++;
      end
      last_result_cycle = cycle;
    end
  end

  // follow the ring shift register
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_shadow <= RING_DEFAULT;
    else if (ring_shift)
      ring_shadow <= {ring_shadow[38:0], ring_in};
  end

  // note ring edges that flip the update toggle
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_announce <= 1'b1;
      ring_busy_cycle = cycle;
    end else begin
      if (ring_update || ring_announce)
        ring_busy_cycle = cycle;
      ring_announce <= 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    if (checks_on && ring_rst_n && ring_out !== ring_shadow[39])
      fail($sformatf("ring_out is %b, bit 39 of the shift register is %b", ring_out,
                     ring_shadow[39]));
  end

  // drive the stimulus events
  task automatic send_pixel(input logic [63:0] word);
    int idle;

    idle = int'(word[59:48]);
    while (idle > 0) begin
      next_cycle();
      if (phase_seen)
        idle--;
    end
    in_tdata = word[15:0];
    in_tuser = word[17];
    in_tlast = word[16];
    in_tvalid = 1'b1;
    do
      next_cycle();
    while (!transfer_seen);
    in_tvalid = 1'b0;
    in_tuser = 1'b0;
    in_tlast = 1'b0;
    in_tdata = '0;
  endtask

  task automatic write_ring(input logic [39:0] value);
    $display("%s: cycle %0d ring update %010h", test_name, cycle, value);
    @(negedge ring_clk);
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      ring_shift = 1'b1;
      ring_in = value[bit_index];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (4) @(negedge ring_clk);
    next_cycle();
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    release_cycle = cycle;
    awaiting_ready = 1'b1;
  endtask

  task automatic reset_core(input int cycles, input int phase, input bit test_mode);
    if (test_mode)
      $display("%s: cycle %0d core reset in test mode, scan_mode high for %0d cycles, phase %0d",
               test_name, cycle, cycles, (phase == 3) ? phase_select : phase);
    else
      $display("%s: cycle %0d core reset for %0d cycles, phase %0d", test_name, cycle, cycles,
               (phase == 3) ? phase_select : phase);
    scan_mode = test_mode;
    rst_n = 1'b0;
    if (phase != 3)
      phase_select = phase;

    // drop what the reset loses
    segment++;
    while (next_result < result_count && int'(expected[next_result][63:56]) < segment) begin
      outside_dropped += int'(expected[next_result][18]);
      both_dropped += int'(expected[next_result][19]);
      threshold_dropped += int'(expected[next_result][55]);
      next_result++;
      dropped_count++;
    end
    reset_seen = "core";

    // In test mode the synchronizers pass rst_n straight through, so release
    // it before the next clock edge. No edge then samples the reset low, and
    // the first in_tready after it is not timed.
    if (test_mode) begin
      #(period_ns * TEST_RESET_FRACTION);
      rst_n = 1'b1;
      awaiting_ready = 1'b0;
      repeat (cycles) next_cycle();
      scan_mode = 1'b0;
    end else begin
      repeat (cycles) next_cycle();
      release_core();
    end
  endtask

  task automatic reset_ring(input int cycles);
    $display("%s: cycle %0d ring reset for %0d ring cycles", test_name, cycle, cycles);
    ring_rst_n = 1'b0;
    reset_seen = "ring";
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic run_events();
    logic [63:0] word;
    int pixels;

    pixels = 0;
    for (int index = 0; index < event_count; index++) begin
      word = stimulus[index];
      case (word[63:60])
        OP_PIXEL: begin
          send_pixel(word);
          pixels++;
        end
        OP_RING: write_ring(word[39:0]);
        OP_CORE_RESET: reset_core(int'(word[15:0]), int'(word[21:20]), word[24]);
        // Copy the count before forking, because the forked call reads its
        // arguments only after this loop has moved on to the next event.
        OP_RING_RESET: begin
          fork
            automatic int ring_cycles = int'(word[15:0]);
            reset_ring(ring_cycles);
          join_none
        end
        OP_WAIT: repeat (word[31:0]) next_cycle();
        default: fail($sformatf("event %0d has unknown opcode %0d", index, word[63:60]));
      endcase
    end

    // Wait for the results still in flight. The flush of the last frame
    // can leave a gap of up to two line periods between results.
    $display("%s: cycle %0d all %0d pixels sent", test_name, cycle, pixels);
    last_result_cycle = cycle;
    while (next_result < result_count && cycle - last_result_cycle < quiet_limit)
      next_cycle();
    if (next_result < result_count)
      fail($sformatf("%0d results missing after %0d quiet cycles, next is result %0d (%s)",
                     result_count - next_result, quiet_limit, next_result,
                     describe(expected[next_result][15:0], expected[next_result][17],
                              expected[next_result][16])));
    repeat (DRAIN_CYCLES) next_cycle();
  endtask

  initial begin
    int phase;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.8;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    hold_ns = period_ns * 0.05;
    if ($value$plusargs("phase=%d", phase))
      phase_select = phase % 3;
    load_case();

    fork
      run_clock();
      run_ring_clock();
    join_none

    // Assert both resets shortly after time 0, because a reset already low
    // at time 0 gives the DUT's asynchronous resets no edge.
    #(hold_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    next_cycle();
    checks_on = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) next_cycle();
    release_core();
    $display("%s: cycle %0d reset released, in_phase on divider cycle %0d",
             test_name, cycle, phase_select);

    run_events();
    finish_run();
  end

endmodule
