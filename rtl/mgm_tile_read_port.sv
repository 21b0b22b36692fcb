// Register file read port

module mgm_tile_read_port (
  input  logic [1151:0] vectors,
  input  logic [11:0]   select,
  output logic [95:0]   center,
  output logic [5:0]    below,
  output logic [5:0]    above
);

  // Select one chunk and its two outer neighbours
  // Bit 3v + c of select picks chunk c of vector v. Entries -1 and 48 read
  // as 63, so they never win a minimum.
  always_comb begin
    center = '0;
    below = {6{select[0] | select[3] | select[6] | select[9]}};
    above = {6{select[2] | select[5] | select[8] | select[11]}};
    for (int v = 0; v < 4; v++) begin
      for (int c = 0; c < 3; c++) begin
        center = center | (vectors[96*(3*v+c) +: 96] & {96{select[3*v+c]}});
      end
      for (int c = 0; c < 2; c++) begin
        below = below | (vectors[96*(3*v+c)+90 +: 6] & {6{select[3*v+c+1]}});
        above = above | (vectors[96*(3*v+c+1) +: 6] & {6{select[3*v+c]}});
      end
    end
  end

endmodule
