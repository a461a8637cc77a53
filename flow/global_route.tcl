# =============================================================================
# global_route.tcl   Global route and congestion of the placed design
# =============================================================================

source [file dirname [info script]]/setup.tcl
open_stage

# Signals stay on met1 to met4, since met5 carries the chip's power straps
set_routing_layers -signal met1-met4 -clock met3-met4

# Overflow against the real tracks, with no capacity held back
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}
global_route {*}$::env(ROUTE_OPTIONS) -congestion_report_file $::env(STAGE_DIR)/congestion_tracks.rpt \
    -allow_congestion -verbose

# Capacity held back for pin access and the detailed router
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Capacity stays the real tracks, so that overflow compares from run to run
global_route {*}$::env(ROUTE_OPTIONS) -guide_file $::env(STAGE_DIR)/routed.guide \
    -congestion_report_file $::env(STAGE_DIR)/congestion_placed.rpt \
    -allow_congestion -verbose

# Repair on the routes' own parasitics, then route what it changed
estimate_parasitics -global_routing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $::env(STAGE_DIR)/setup_paths.rpt
report_wns -digits 3
report_tns -digits 3

save_stage routed
