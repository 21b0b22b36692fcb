# Release 1.3 rewiring of the threshold compare

# The compare is a chain of AND-OR gates whose lowest term, on net _02740_,
# is NOT(best_cost[0] > threshold[0] OR best_cost[1] > threshold[1]) at its
# own bit pair. A minimum at or above the threshold needs the bit-0 term to
# read best_cost[0] >= threshold[0], so the new term is the old one ANDed
# with (NOT best_cost[0] AND threshold[0]). _02738_ is NOT threshold[0].
# The mux's A0 stays on its tie-low net, which makes it an AND gate.
#
# Each line: spare cell, pin, net. A net that the layout lacks is made.
set eco_connections {
    spare_c01_nor2_1 A  {u_selector.best_cost\[0\]}
    spare_c01_nor2_1 B  _02738_
    spare_c01_nor2_1 Y  eco_threshold_low
    spare_c01_mux2_0 A1 _02740_
    spare_c01_mux2_0 S  eco_threshold_low
    spare_c01_mux2_0 X  eco_threshold_term
}

# Existing pins that move to a new net: cell, pin, net
set eco_moves {
    _15437_ C1 eco_threshold_term
}
