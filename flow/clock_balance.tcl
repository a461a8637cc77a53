# =============================================================================
# clock_balance.tcl   Clock skew balance by ECO on the routed design
# =============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
open_stage

set reports $::env(STAGE_DIR)
set block   [ord::get_db_block]

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder leaves the capture registers in the channels and the
# leaves near the clock port up to 0.5 ns ahead of the latest clk_core sinks
# once routed. Each round reads the routed arrivals, puts a clock buffer in
# front of every leaf whose sinks come early, and routes the change, so
# that the sinks close up below the latest one. Sinks are not moved and no
# leaf is rebuilt, so the later leaves keep their timing.
#
# The arrivals come from sign-off's own extraction of the round's layout at
# the slow corner, because the flow's extraction reads the trunk lighter and
# the skew 0.25 ns smaller than sign-off does on the same layout (run 41).
set skew_target  0.22
set window       0.12
set least_delay  0.10

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Late arrival at every clk_core register and SRAM clock pin, by the leaf
# cell that drives it
proc leaf_arrivals {} {
    set leaves [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sky130_sram* $master]} {
            set names {clk0 clk1}
        } elseif {[string match *__sdf* $master]} {
            set names {CLK}
        } else {
            continue
        }
        foreach name $names {
            set driver [[[$inst findITerm $name] getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set pin [get_pins "[string map {\\ \\\\} [$inst getName]]/$name"]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} {
                continue
            }
            dict lappend leaves [[$driver getInst] getName] [get_property $pin arrival_max_rise]
        }
    }
    return $leaves
}

proc report_arrivals {label leaves} {
    set arrivals {}
    dict for {leaf times} $leaves {
        lappend arrivals {*}$times
    }
    set arrivals [lsort -real $arrivals]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts [format "%-8s clk_core sinks %d, earliest %.3f ns, latest %.3f ns, skew %.3f ns" \
        $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $skew]
    return [list [lindex $arrivals end] $skew]
}

# -----------------------------------------------------------------------------
# Round
# -----------------------------------------------------------------------------

read_spef -corner slow $::env(BALANCE_SPEF)
set leaves [leaf_arrivals]
lassign [report_arrivals "round $::env(BALANCE_ROUND)" $leaves] latest skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set inserted 0
if {$skew > $skew_target && $::env(BALANCE_INSERT)} {
    remove_fillers
    global_route -start_incremental

    # A leaf far ahead gets the weaker, slower buffer
    set changed {}
    set prefix clock_delay_$::env(BALANCE_ROUND)
    dict for {leaf times} $leaves {
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set delay [expr {$latest - $window - $mean}]
        if {$delay < $least_delay} {
            continue
        }
        set inst [$block findInst $leaf]
        if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
            puts "leaf $leaf is no clock buffer and is left"
            continue
        }
        set cell sky130_fd_sc_hd__clkbuf_2
        if {$delay > 0.30} {
            set cell sky130_fd_sc_hd__clkbuf_1
        }
        lassign [$inst getLocation] x y
        lappend changed [[[$inst findITerm A] getNet] getName] ${prefix}_net_$inserted
        insert_buffer -load_pins [list $leaf/A] -buffer_cell $cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
        incr inserted
    }
    detailed_placement

    # The nets whose pins changed or moved are routed again
    foreach name [lsort -unique $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $reports/route_drc.rpt -verbose 0
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                      sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect
}
puts "clock delay buffers inserted: $inserted"
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/hold_fast.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db $::env(ROUND_DB)
drt::check_drc -output_file $reports/check_drc.rpt

# The flow's own extraction stands for the route checks
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/balanced.spef
