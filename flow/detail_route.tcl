# =============================================================================
# detail_route.tcl   Routing, antennas and fill after the clock tree
# =============================================================================

source [file dirname [info script]]/setup.tcl

# Port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
open_stage

set reports $::env(STAGE_DIR)

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Timing and limits of a stage
proc report_stage {name} {
    set reports $::env(STAGE_DIR)
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $reports/${name}_setup_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 > $reports/${name}_hold_fast.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_design_rules.rpt
    puts "stage $name"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

global_route {*}$::env(ROUTE_OPTIONS) \
    -congestion_report_file $reports/congestion_tree.rpt \
    -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

# Sign-off extracts with the kit's maximum RC, which reads long nets up to
# 0.8 ns slower than these estimates, so setup repair keeps 0.5 ns in hand
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.5 -skip_last_gasp
repair_timing -hold -hold_margin 0.02
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage repaired
save_stage repaired

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

check_antennas -report_file $reports/antennas_global.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement

# The repair's repeaters can leave slow edges on the long nets ahead of them,
# and a hold buffer placed at the far end of a long net drove 620 um with
# 2.2 ns of slew (run 52), so slew is repaired once more after hold
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0.5 -skip_last_gasp
repair_timing -hold -hold_margin 0.02
repair_design -slew_margin 10
repair_timing -hold -hold_margin 0.02
detailed_placement
global_route -end_incremental
check_placement
check_antennas -report_file $reports/antennas_repaired.rpt

estimate_parasitics -global_routing
report_stage antennas
write_guides $reports/antennas.guide
save_stage antennas

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $reports/route_drc.rpt -verbose 1 {*}$::env(DETAIL_ROUTE_OPTIONS)
check_antennas -report_file $reports/antennas_routed.rpt
save_stage detail_route

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                  sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# The scan output gates are made in the database by the stitch stage and
# have no supply nets, so the global connections are applied once more
global_connect
check_placement
report_design_area

save_stage final

# -----------------------------------------------------------------------------
# Checks of the routed design
# -----------------------------------------------------------------------------

# The extraction drops the router's patches, so it runs on the final DEF
# once the database is written, with the kit's rules at both corners
write_def $reports/final.def
exec env VIEW_DEF=$reports/final.def VIEW_DIR=$reports \
    openroad -no_splash -no_init -exit $::flow_dir/extraction.tcl >& $reports/extraction.log
read_spef -corner slow $reports/slow.spef
read_spef -corner fast $reports/fast.spef
report_stage routed
report_clock_skew -setup -corner slow -digits 3 > $reports/routed_skew.rpt
report_clock_skew -hold -corner fast -digits 3 >> $reports/routed_skew.rpt

drt::check_drc -output_file $reports/check_drc.rpt
