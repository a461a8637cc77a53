# =============================================================================
# leaf_slew.tcl   Clock leaf nets routed again where their sinks' edges are slow
# =============================================================================

# The tree builder aims the leaves at 0.22 ns of slew at ss, which gives
# about 140 ps at tt against the 150 ps limit on clock pins. A leaf net
# whose route lands on other layers than the rest can pass it: in run 73
# one leaf of 28 registers, routed on met3 and met4, reached 0.243 ns at
# ss and 154 ps at tt. Every register or SRAM clock pin of clk_core or
# clk_cfg over LEAF_SLEW at ss, by the kit's extraction of the stage's
# start, marks its net, and each marked net is routed again on the layers
# that the leaf hook gives. With LEAF_CHECK set the stage only counts the
# pins over the limit and fails on any.

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
open_stage

set reports $::env(STAGE_DIR)
set block   [ord::get_db_block]
set limit   $::env(LEAF_SLEW)

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_spef -corner slow $::env(LEAF_SPEF)

set leaf_nets {}
set worst 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram* $master]} {
        set names {clk0 clk1}
    } elseif {[string match *__sdf* $master]} {
        set names {CLK}
    } else {
        continue
    }
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set pin  [get_pins "[string map {\\ \\\\} [$inst getName]]/$name"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
            lappend leaf_nets [[$iterm getNet] getName]
        }
    }
}
set leaf_nets [lsort -unique $leaf_nets]
puts [format "leaf nets over %.3f ns at ss: %d (worst clock pin %.3f ns) %s" $limit [llength $leaf_nets] $worst $leaf_nets]

if {[info exists ::env(LEAF_CHECK)]} {
    if {[llength $leaf_nets]} {
        puts "FAIL  clock pins over $limit ns of slew at ss remain"
        exit 1
    }
    exit 0
}

if {[llength $leaf_nets]} {
    remove_fillers
    global_route -start_incremental
    source $::env(LEAF_ROUTING)
    foreach name $leaf_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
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
check_placement
write_db $::env(OUTPUT_DB)
