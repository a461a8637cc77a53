# =============================================================================
# setup.tcl   Threads, timing views and design of a layout stage
# =============================================================================

set_thread_count $::env(THREADS)
set ::flow_dir [file dirname [file normalize [info script]]]

# The slow corner, and the fast one for stages that repair hold
if {[info exists ::env(FAST_LIBERTY)]} {
    define_corners slow fast
    foreach liberty $::env(LIBERTY) {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::env(FAST_LIBERTY) {
        read_liberty -corner fast $liberty
    }
} else {
    foreach liberty $::env(LIBERTY) {
        read_liberty $liberty
    }
}

# Kit cells that no step may use, and flops without a scan twin
set_dont_use {
    *__probe_p_* *__probec_p_* *__lpflow_*
    *__df* *__edf* *__sdfbb* *__sdfrbp_* *__sdfsbp_* *__sdfxbp_* *__sdfrtn_* *__sedf*
    *__dlx* *__dlr* *__dlclkp_*
    *__and2_0
}

# The flow times shift and functional paths together: scan_en and the scan
# inputs are left free, and the inputs get the shift mode's early arrival,
# so that the scan paths get hold repair at the fast corner too
proc read_flow_constraints {} {
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports {scan_en scan_in[*]}]
    set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan
    set_input_delay {*}[at_mean_arrival clk_cfg]  -min 0.0 [get_ports {scan_in[8]}]
}

# Each stage starts from the database of the one before it
proc open_stage {} {
    read_db $::env(INPUT_DB)
    read_flow_constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::flow_dir/layer_rc.tcl
}

proc save_stage {name} {
    write_db  $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}
