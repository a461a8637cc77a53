# =============================================================================
# hold_eco.tcl   Setup and hold repair by ECO on the balanced layout
# =============================================================================

source [file dirname [info script]]/setup.tcl

# The balance stage moves branches of the tree later after the flow's hold
# repair, so a register whose branch it delayed can lose hold on a path
# from an input port, whose budget counts from the mean arrival (run 58:
# 8 ps at ff on one port path). This stage reads the kit's extraction of
# the balanced layout at both corners, repairs slew and then setup at ss by
# sizing and buffers and hold at ff to the flow's margins where a path or a
# pin misses, and routes only the nets of the added and resized cells. A
# long net that the repair before routing buffered on estimates can miss
# the slew limit and setup by a few tenths once routed (run 69). The clock
# tree is not touched.
set ::clock_tree_built 1
open_stage

set reports $::env(STAGE_DIR)
set block   [ord::get_db_block]
set slew_margin  10
set setup_margin 0.10
set hold_margin  0.02

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

read_spef -corner slow $::env(HOLD_SPEF_DIR)/slow.spef
read_spef -corner fast $::env(HOLD_SPEF_DIR)/fast.spef

# Every cell whose output is a clock pin and every clock net is held
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
        continue
    }
    set pin [get_pins -quiet "[string map {\\ \\\\} [$inst getName]]/[[$output getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
        set_dont_touch [$inst getName]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set_dont_touch [$net getName]
    }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "balanced setup slack %.3f ns" $setup]
puts [format "balanced hold slack %.3f ns" $hold]
set slew_violations [sta::max_slew_violation_count]
puts "balanced slew violations: $slew_violations"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/balanced_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/balanced_hold_fast.rpt

set added   {}
set resized {}
if {$setup < 0 || $hold < 0 || $slew_violations > 0} {
    remove_fillers
    global_route -start_incremental

    set before [dict create]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getPlacementStatus]
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $inst
        } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
            lappend resized $inst
            dict set before $name RESIZED
        }
    }

    # Only the added and resized cells look for legal sites
    dict for {name status} $before {
        set inst [$block findInst $name]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $before {
        set inst [$block findInst $name]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    # The nets of the added and resized cells, the split nets among them, are
    # routed again
    set rerouted [dict create]
    foreach inst [concat $added $resized] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "nets routed again: [dict size $rerouted]"

    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $reports/route_drc.rpt -verbose 0
    check_antennas -report_file $reports/antennas.rpt
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                      sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect
    check_placement
}
puts "cells added: [llength $added]"
puts "cells resized: [llength $resized]"
puts "slew violations: [sta::max_slew_violation_count]"
set stream [open $reports/added_cells.txt w]
puts $stream [join [lmap inst $added {$inst getName}] "\n"]
close $stream

report_design_area
write_db $::env(OUTPUT_DB)
drt::check_drc -output_file $reports/check_drc.rpt
