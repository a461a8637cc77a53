# =============================================================================
# synthesis.tcl   Synthesis of yurt_dls at the slow corner
# =============================================================================

set synth_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Cells first, since the first library sets the units, then the SRAMs
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_lef -tech $::env(TECH_LEF)

# Flops without a scan twin of the same pins, latches and the kit's odd cells
set_dont_use {
    *__probe_p_* *__probec_p_* *__lpflow_* *__dlygate* *__dlymetal*
    *__dfbbn_* *__dfbbp_* *__dfrbp_* *__dfsbp_* *__dfxbp_* *__dfrtn_*
    *__edfxbp_* *__edfxtp_* *__sdf* *__sedf* *__dlx* *__dlr* *__dlclkp_*
    *__and2_0
}

# Registers keep their names and values, for the proofs and the scan stitch
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -effort high -goal speed -stages $synth_dir/stages

report_results                    > $synth_dir/results.txt
report_estimate -path_count 20    > $synth_dir/estimate.txt
report_cell_usage                 > $synth_dir/cell_usage.txt
write_netlist $synth_dir/$::env(TOP).v
