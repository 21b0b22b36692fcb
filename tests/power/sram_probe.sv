// SRAM pin and row-buffer probes

module sram_pin_probe #(
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS    = 64
) (
  input logic                    clk,
  input logic                    enable,
  input logic                    write_enable,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    write_data
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned address_toggles = 0;
  longint unsigned address_idle_toggles = 0;
  longint unsigned data_toggles = 0;
  longint unsigned data_idle_toggles = 0;
  longint unsigned data_read_toggles = 0;
  longint unsigned control_idle_high = 0;
  logic [ADDRESS_BITS-1:0] last_address;
  logic [DATA_BITS-1:0]    last_data;
  logic                    primed = 1'b0;
  realtime                 first_edge;
  realtime                 last_edge;

  // Count the pins as the macro samples them
  // Toggles are charged to the edge that samples the new value, so an
  // idle toggle is one that reaches the pins of a macro that is not enabled.
  always @(posedge clk) begin
    if (!$isunknown({enable, write_enable, read_enable, address, write_data})) begin
      if (!primed) begin
        first_edge = $realtime;
      end
      if (primed) begin
        int address_changes;
        int data_changes;
        address_changes = $countones(address ^ last_address);
        data_changes = $countones(write_data ^ last_data);
        cycles++;
        address_toggles += address_changes;
        data_toggles += data_changes;
        if (!enable) begin
          address_idle_toggles += address_changes;
          data_idle_toggles += data_changes;
          if (write_enable || read_enable) begin
            control_idle_high++;
          end
        end else if (!write_enable) begin
          data_read_toggles += data_changes;
        end
        if (enable && write_enable) begin
          writes++;
        end
        if (enable && read_enable && !write_enable) begin
          reads++;
        end
      end
      primed = 1'b1;
      last_edge = $realtime;
      last_address = address;
      last_data = write_data;
    end
  end

  final begin
    $display("SRAMPROBE %m bits=%0d cycles=%0d reads=%0d writes=%0d address_toggles=%0d address_idle=%0d data_toggles=%0d data_idle=%0d data_read=%0d control_idle_high=%0d first_ns=%0.1f last_ns=%0.1f",
             DATA_BITS, cycles, reads, writes, address_toggles, address_idle_toggles, data_toggles,
             data_idle_toggles, data_read_toggles, control_idle_high, first_edge, last_edge);
  end

endmodule

module row_buffer_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       slot_valid,
  input logic       sram_read,
  input logic       capture,
  input logic       capture_pair,
  input logic       pop,
  input logic [1:0] pop_index,
  input logic       take_low,
  input logic       take_spill,
  input logic       move_spill
);

  longint unsigned slots = 0;
  longint unsigned reads = 0;
  longint unsigned captures = 0;
  longint unsigned pops = 0;
  longint unsigned words_never_popped = 0;
  longint unsigned chunks_never_popped = 0;
  longint unsigned low_loads = 0;
  longint unsigned spill_loads = 0;
  longint unsigned spill_moves = 0;
  logic [1:0] popped [2];
  logic       loaded [2];

  initial begin
    loaded[0] = 1'b0;
    loaded[1] = 1'b0;
  end

  // Follow each captured word until it is replaced
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (slot_valid === 1'b1) slots++;
      if (sram_read === 1'b1) reads++;
      if (take_low === 1'b1) low_loads++;
      if (take_spill === 1'b1) spill_loads++;
      if (move_spill === 1'b1) spill_moves++;
      if (pop === 1'b1 && !$isunknown(pop_index)) begin
        pops++;
        popped[pop_index[1]][pop_index[0]] = 1'b1;
      end
      if (capture === 1'b1 && !$isunknown(capture_pair)) begin
        captures++;
        if (loaded[capture_pair]) begin
          if (popped[capture_pair] == 2'b00) words_never_popped++;
          chunks_never_popped += 2 - $countones(popped[capture_pair]);
        end
        loaded[capture_pair] = 1'b1;
        popped[capture_pair] = 2'b00;
      end
    end
  end

  final begin
    $display("RBPROBE %m slots=%0d reads=%0d captures=%0d pops=%0d words_never_popped=%0d chunks_never_popped=%0d low_loads=%0d spill_loads=%0d spill_moves=%0d",
             slots, reads, captures, pops, words_never_popped, chunks_never_popped, low_loads, spill_loads,
             spill_moves);
  end

endmodule

module first_row_probe (
  input logic clk,
  input logic rst_n,
  input logic cost_valid,
  input logic ctl_first_row,
  input logic [1:0] ctl_chunk,
  input logic rb_valid
);

  longint unsigned slots = 0;
  longint unsigned first_row_slots = 0;
  longint unsigned first_row_chunks = 0;
  logic rb_valid_before = 1'b0;

  // Match each fill chunk to the cost chunk one cycle later
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (cost_valid === 1'b1 && ctl_chunk === 2'd0) begin
        slots++;
        if (ctl_first_row === 1'b1) first_row_slots++;
      end
      if (rb_valid_before && cost_valid === 1'b1 && ctl_first_row === 1'b1) first_row_chunks++;
    end
    rb_valid_before = (rb_valid === 1'b1);
  end

  final begin
    $display("ROWPROBE %m slots=%0d first_row_slots=%0d first_row_chunks=%0d",
             slots, first_row_slots, first_row_chunks);
  end

endmodule

bind mgm_sram_1024x64 sram_pin_probe #(.ADDRESS_BITS(10), .DATA_BITS(64)) u_pin_probe (.*);
bind mgm_sram_1024x32 sram_pin_probe #(.ADDRESS_BITS(10), .DATA_BITS(32)) u_pin_probe (.*);
bind mgm_row_buffer row_buffer_probe u_row_buffer_probe (.*);
bind hussar_mgm first_row_probe u_first_row_probe (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .cost_valid    (cost_valid),
  .ctl_first_row (ctl_first_row),
  .ctl_chunk     (ctl_chunk),
  .rb_valid      (rb_left_valid)
);
