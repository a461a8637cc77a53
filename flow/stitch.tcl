# =============================================================================
# stitch.tcl   Scan chains by location, repair and legal placement
# =============================================================================

source [file dirname [info script]]/setup.tcl
open_stage

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

set domains {clk_core {} clk_cfg {}}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# A synchronizer's first stage is followed by its second stage, whose data
# pin it already drives, so no chain adds a load to it or ends on it.
proc second_stage {inst} {
    if {![string match *stage1* [$inst getName]]} {
        return ""
    }
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"
        || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "stitch: [$inst getName] does not drive one data pin alone"
    }
    return [[lindex $loads 0] getInst]
}

# Units of one flop, or of both synchronizer stages, in serpentine order:
# bands of 40 um from north to south, alternately west and east
set band [ord::microns_to_dbu 40]
proc serpentine {insts band} {
    set followers {}
    set pairs {}
    foreach inst $insts {
        set next [second_stage $inst]
        if {$next ne ""} {
            dict set followers [$next getName] 1
            dict set pairs [$inst getName] $next
        }
    }
    set keyed {}
    foreach inst $insts {
        if {[dict exists $followers [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {-($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        set unit [list $inst]
        if {[dict exists $pairs [$inst getName]]} {
            lappend unit [dict get $pairs [$inst getName]]
        }
        lappend keyed [list $row $along $unit]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Cuts a list of units into parts of nearly equal flop counts
proc split_units {units parts} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set done 0
    set index 1
    foreach unit $units {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {$index < $parts && $done >= $total * $index / $parts} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
    lappend chains $chain
    return $chains
}

set core_chains [split_units [serpentine [dict get $domains clk_core] $band] 8]
set cfg_chains  [split_units [serpentine [dict get $domains clk_cfg] $band] 1]
set chains [concat $core_chains $cfg_chains]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $q connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    # The scan output was tied low in the netlist, and stays low while scan_en
    # is low: an AND gate with scan_en drives it, so it keeps the RTL's value
    # in functional mode and carries no functional path
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[llength [lsearch -all -not -exact [lmap iterm [$tie getITerms] {$iterm getNet}] NULL]] <= 3} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$index"]
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $out_net
    $scan_out connect $out_net
    puts [format "scan chain %d: %d flops, %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Port buffers
buffer_ports -inputs -outputs

# The test ports are held by case analysis in both modes, and the scan
# outputs are driven by their gates, so those ports get a buffer by hand
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL" || [string match clk_* [$port getName]]} {
        continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 0} {
        continue
    }
    if {[llength $pins] == 1 && [string match *__buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_2 \
        -buffer_name port_buffer_$name -net_name port_net_$name]

    # Setup repair removes buffers that it did not place
    set_dont_touch $buffer
}

# scan_en is held by case analysis, so its net is buffered only on request.
# The margin keeps slews under the limit once routed wires replace the
# estimates.
estimate_parasitics -placement
repair_design -slew_margin 20 {*}$::env(REPAIR_OPTIONS)
detailed_placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area

write_verilog $reports/placed.v
save_stage placed
