# =============================================================================
# eco_reports.tcl   Timing views and reports of the ECO stages
# =============================================================================

# The flow's own view, as in the balance stage, or the kit's view at both
# corners
set ::eco_folder [file dirname [info script]]

proc extract {view} {
    set reports $::env(STAGE_DIR)
    if {$view eq "flow"} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
        return
    }
    write_def $reports/view.def
    file delete $reports/slow.spef $reports/fast.spef
    exec env VIEW_DEF=$reports/view.def VIEW_DIR=$reports \
        openroad -no_splash -no_init -threads $::env(THREADS) -exit $::eco_folder/extraction.tcl \
        >& $reports/view_extraction.log
    read_spef -corner slow $reports/slow.spef
    read_spef -corner fast $reports/fast.spef
}

# Worst slew over every pin and port off the clock network, at the slow
# corner, which limits it
proc worst_data_slew {} {
    set worst 0.0
    set where -
    foreach pin [concat [get_pins *] [lmap port [get_ports *] { sta::get_port_pin $port }]] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}

# Setup at ss, hold at ff with the B0 and the A0 hold uncertainty, and the
# slew, capacitance and fanout limits; returns setup, hold and data slew
proc report_revision {label} {
    set reports $::env(STAGE_DIR)
    set name [string map {" " _} $label]
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $reports/${name}_setup_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 > $reports/${name}_hold_fast.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_design_rules.rpt

    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set_clock_uncertainty -hold 0.04 [all_clocks]
    set hold_a0 [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set_clock_uncertainty -hold 0.06 [all_clocks]
    lassign [worst_data_slew] slew where
    set stream [open $reports/${name}_design_rules.rpt]
    set over [llength [regexp -all -inline {VIOLATED} [read $stream]]]
    close $stream

    puts [format "%-10s setup %.3f ns, hold %.3f ns at 60 ps and %.3f ns at 40 ps, data slew %.3f ns at %s, %d limit violations" \
        $label $setup $hold $hold_a0 $slew $where $over]
    return [list $setup $hold $slew]
}
