# =============================================================================
# leaf_routing.tcl   Routing layers of clock leaf nets routed again, for laypnr
# =============================================================================

# Sourced by the leaf stage (flow/leaf_slew.tcl) with the names of the
# clock leaf nets to route again in leaf_nets. Each is held to met1 and
# met2, on which the router laid such nets of run 70, whose register pins
# came to 138 ps of slew at tt; the same kind of net routed on met3 and
# met4 in run 73 came to 154 ps against the 150 ps limit. Ways into pins
# may leave the range, which the database keeps.
set_net_routing -layers met1-met2 $leaf_nets
puts "leaf routing: [llength $leaf_nets] clock leaf nets held to met1 and met2"
