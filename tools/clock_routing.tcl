# =============================================================================
# clock_routing.tcl   Routing layers of the clk_core trunk, for laypnr
# =============================================================================

# Sourced by the clock-tree stage once the trunk stands. The long nets of
# the trunk are held to met3 and met4, where their rule of twice the width
# and spacing applies: the roots, trunks, spines and channel feeds, of 1 to
# 2.4 mm, and the channel lines, of up to 1.6 mm. Ways into pins may leave
# the range. It is kept in the database, so every later stage and ECO
# routes these nets on it. The band lines, of up to 0.8 mm, are left free.
set clock_routing_nets [lmap net [get_nets {clknet_root* clknet_trunk_* clknet_hub_spine_* clknet_hub_east_*}] {get_name $net}]
set_net_routing -layers met3-met4 $clock_routing_nets
puts "clock routing: [llength $clock_routing_nets] trunk nets held to met3 and met4"
