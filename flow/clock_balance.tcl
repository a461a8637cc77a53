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

# Each round reads the routed arrivals, puts a clock buffer in front of
# every tap or leaf whose sinks come early, and routes the change, so that
# the sinks close up below the latest one. Sinks are not moved and no leaf
# is rebuilt, so the later branches keep their timing.
#
# The arrivals come from the kit's extraction of the round's layout at the
# slow corner, which is sign-off's own.
set skew_target  0.22
set window       0.30
set least_delay  0.25
set least_resize 0.03
set longest_chain 4
set skew_floor   0.50
set least_floor  0.10
set reference_share 0.95

# Weaker cells of each stage, strongest first. Taking one of them slows a
# tap or gate by less than a buffer would, and adds no cell.
set weaker {
    sky130_fd_sc_hd__clkbuf_16 {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
    sky130_fd_sc_hd__sdlclkp_4 {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
}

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

# The tap of the trunk above a cell of the tree, or '-' above none
proc tap_of {inst} {
    for {set step 0} {$step < 12} {incr step} {
        if {[regexp {^clock_(tap|macro_tap)_\d+$} [$inst getName]]
            || [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return -
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return -
        }
        set inst [$driver getInst]
    }
    return -
}

# Clock pins of the sinks below each tap or gate
proc stage_pins {} {
    set pins [dict create]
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
            set tap [tap_of [$driver getInst]]
            if {$tap ne "-"} {
                dict lappend pins $tap [get_pins "[string map {\\ \\\\} [$inst getName]]/$name"]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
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
set highest $latest

# Early branches are brought up to the 95th percentile of the sinks, not to
# the latest one, so that a few late sinks do not send every other branch
# a step later. The 98th percentile raised the mean insertion by 0.11 ns
# (run 57), which the clock latency goal does not leave.
set ordered [lsort -real [concat {*}[dict values $leaves]]]
set latest  [lindex $ordered [expr {int($reference_share * ([llength $ordered] - 1))}]]
puts [format "balance reference %.3f ns" $latest]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The delay that a stage of these sink arrivals takes: its mean up to the
# window below the reference, and its earliest sink up to the skew floor
# below the latest sink of all, but its latest sink not past the reference.
# The window sets the mean insertion, and the floor the skew. A stage under
# the floor takes a buffer from 0.10 ns of delay on, since the weaker cells
# of a gate or tap that drives one SRAM clock pin add only a few tens of
# picoseconds: at a window of 0.30 ns, ten such stages stayed up to 0.3 ns
# under the rest after their resizing, and the spread came to 0.65 ns
# (run 73).
proc stage_delay {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set want [expr {max($::latest - $::window - $mean, $::highest - $::skew_floor - [tcl::mathfunc::min {*}$times])}]
    return [expr {min($want, $::latest - [tcl::mathfunc::max {*}$times])}]
}

set inserted 0
if {$skew > $skew_target && $::env(BALANCE_INSERT)} {
    remove_fillers
    global_route -start_incremental

    # The trunk's nets are held against repair, not against this stage
    unset_dont_touch [get_nets {clknet_trunk_* clknet_hub_*}]
    unset_dont_touch [get_cells {clock_root_* clock_hub_*}]

    # Each early tap is slowed as a whole by a buffer behind it, which takes
    # over the tap's loads, so the hub's line and its wide wires stay as
    # they are. Such a buffer adds about 0.3 ns, so a tap less early, or
    # one that the step would take past the latest sink, is left.
    set changed {}
    set prefix clock_delay_$::env(BALANCE_ROUND)

    # Taps and gates that come early by less than a buffer's delay take the
    # weakest cell that does not carry them past their target, measured by
    # the timer on the round's parasitics
    set resized 0
    set pins_of [stage_pins]
    dict for {tap pins} $pins_of {
        set inst [$block findInst $tap]
        set master [[$inst getMaster] getName]
        if {![dict exists $weaker $master]} {
            continue
        }
        set times [lmap pin $pins {get_property $pin arrival_max_rise}]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set delay [stage_delay $times]
        if {$delay < $least_resize || $delay >= $least_delay} {
            continue
        }
        set sample [lrange $pins 0 7]
        set before [mean_arrival $sample]
        set chosen $master
        foreach candidate [dict get $weaker $master] {
            replace_cell [get_cells [string map {\\ \\\\} $tap]] $candidate
            if {[mean_arrival $sample] - $before > $delay} {
                break
            }
            set chosen $candidate
        }
        replace_cell [get_cells [string map {\\ \\\\} $tap]] $chosen
        if {$chosen ne $master} {
            incr resized
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend changed [[$iterm getNet] getName]
                }
            }
        }
    }
    puts "clock stages resized: $resized"

    set leaves [leaf_arrivals]
    set tap_times [dict create]
    dict for {leaf times} $leaves {
        set tap [tap_of [$block findInst $leaf]]
        dict set tap_times $tap [concat [expr {[dict exists $tap_times $tap] ? [dict get $tap_times $tap] : {}}] $times]
    }
    dict for {tap times} $tap_times {
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set delay [stage_delay $times]
        set below [expr {[tcl::mathfunc::min {*}$times] < $highest - $skew_floor}]
        if {$tap eq "-" || ($delay < $least_delay && !($below && $delay >= $least_floor))} {
            continue
        }
        set inst [$block findInst $tap]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        set name [[$output getNet] getName]
        lassign [$inst getLocation] x y

        # A stage that is early by several buffers' delay takes a chain of
        # them in one round, each measured by the timer on a sample of its
        # pins: one buffer a round left a single SRAM clock pin 0.8 ns
        # early after the last round (run 73)
        set sample [lrange [expr {[dict exists $pins_of $tap] ? [dict get $pins_of $tap] : {}}] 0 7]
        set before [expr {[llength $sample] ? [mean_arrival $sample] : 0.0}]
        for {set count 0} {$count < $longest_chain} {incr count} {
            lappend changed $name ${prefix}_net_$inserted
            insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
            incr inserted
            if {![llength $sample] || $delay - ([mean_arrival $sample] - $before) < $least_delay} {
                break
            }
        }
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
