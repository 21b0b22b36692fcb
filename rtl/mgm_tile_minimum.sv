// Minimum tree

module mgm_tile_minimum #(
  parameter int WIDTH = 8,
  parameter int COUNT = 16
) (
  input  logic [COUNT*WIDTH-1:0] values,
  output logic [WIDTH-1:0]       minimum
);

  localparam int GROUPS = (COUNT + 3) / 4;

  logic [GROUPS*WIDTH-1:0] group_minimums;
  logic                    member_wins;
  logic                    group_wins;

  // Reduce each group of four in one step
  // All pairs of a group are compared at once and the winner is selected
  // by an AND-OR, so a level costs one comparator and one select instead of
  // two of each. Ties go to the lower index.
  always_comb begin
    group_minimums = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 4*g; i < 4*g + 4 && i < COUNT; i++) begin
        member_wins = 1'b1;
        for (int j = 4*g; j < 4*g + 4 && j < COUNT; j++) begin
          if (j < i) begin
            member_wins = member_wins & (values[i*WIDTH +: WIDTH] < values[j*WIDTH +: WIDTH]);
          end
          if (j > i) begin
            member_wins = member_wins & (values[i*WIDTH +: WIDTH] <= values[j*WIDTH +: WIDTH]);
          end
        end
        group_minimums[g*WIDTH +: WIDTH] = group_minimums[g*WIDTH +: WIDTH] | (values[i*WIDTH +: WIDTH] & {WIDTH{member_wins}});
      end
    end
  end

  // Reduce the group minima the same way
  always_comb begin
    minimum = '0;
    for (int i = 0; i < GROUPS; i++) begin
      group_wins = 1'b1;
      for (int j = 0; j < GROUPS; j++) begin
        if (j < i) begin
          group_wins = group_wins & (group_minimums[i*WIDTH +: WIDTH] < group_minimums[j*WIDTH +: WIDTH]);
        end
        if (j > i) begin
          group_wins = group_wins & (group_minimums[i*WIDTH +: WIDTH] <= group_minimums[j*WIDTH +: WIDTH]);
        end
      end
      minimum = minimum | (group_minimums[i*WIDTH +: WIDTH] & {WIDTH{group_wins}});
    end
  end

endmodule
