# Routing tracks of hussar_mgm

# Put every thin layer on the cell grid
# The platform's own tracks miss the 0.48 um site and the 0.42 um row pitch,
# which slows the router down by a factor of three.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space TopMetal1 at its width plus spacing
# The platform's 2.28 um tracks lie closer than the 1.64 um wire and 1.64 um
# space allow, so global routing counted about 40% more wires over the SRAMs
# and tiles than fit. The tile has no TopMetal1 and keeps the shared tracks.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
