# =============================================================================
# clock_tree.tcl   Clock trees and repair at both corners
# =============================================================================

source [file dirname [info script]]/setup.tcl
open_stage

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The clk_core tree has a root, hub and taps of its own (clock_trunk.tcl),
# and the tree builder works only below the taps, behind the clock gates and
# on clk_cfg, which has 88 sinks and gets its tree from its port
source [file dirname [info script]]/clock_trunk.tcl

set gated {}
foreach inst [$block getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tree_nets $gated clk_cfg] -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    {*}$::env(TREE_OPTIONS)

# The tree builder starts each tree with a root buffer of its own. Behind a
# clock gate it stays, since the gate is a weak driver. Behind a tap, which
# is a clkbuf_16 at the centre of its registers, it is one stage more than
# behind a gate, so it is taken out and its loads hang on the tap.
proc collapse_root {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} {
        return 0
    }
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} {
        return 0
    }
    set below [[$root findITerm X] getNet]
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    return 1
}

set collapsed 0
foreach name $tree_nets {
    incr collapsed [collapse_root $name]
}
puts "tree root buffers taken out behind taps: $collapsed"
detailed_placement

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree stands, so the constraints are read again
set ::clock_tree_built 1
read_flow_constraints

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.02
detailed_placement
check_placement

# The trunk's nets keep to the layers of their rule in every later route
source $::env(CLOCK_ROUTING)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/hold_fast.rpt
report_clock_skew -setup -corner slow -digits 3 > $reports/skew.rpt
report_clock_skew -hold -corner fast -digits 3 >> $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt

# The worst of both corners: setup binds at the slow one, hold at the fast one
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage clock_tree
