# =============================================================================
# route_checks.tcl   Constraint, layout and timing checks after routing
# =============================================================================

source [file dirname [info script]]/setup.tcl

set reports $::env(REPORT_DIR)
set summary [open $reports/summary.rpt w]

# One line of the summary
proc record {args} {
    puts $::summary [join $args " "]
    flush $::summary
}

# Lines of a report that the session wrote
proc read_lines {path} {
    set channel [open $path r]
    set text [read -nonewline $channel]
    close $channel
    if {$text eq ""} {
        return {}
    }
    return [split $text "\n"]
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
record design [$block getName] $::env(INPUT_DB)

# -----------------------------------------------------------------------------
# Constraints and timing of one mode
# -----------------------------------------------------------------------------

# read_sdc prints nothing on a clean file, so every line that it prints while
# the constraints are read is kept and counted
proc read_constraints {mode path} {
    set log $::reports/sdc_$mode.log
    if {[catch {tee -file $log -quiet [list read_sdc $path]} message]} {
        record sdc $mode error [string map {"\n" " "} $message]
        return
    }
    record sdc $mode [llength [read_lines $log]] $path
}

proc check_mode {mode} {
    # Worst slacks, in ns
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold  [sta::worst_slack_scene [sta::find_scene fast] min]
    record setup_slack $mode slow [format %.3f [expr {$setup * 1e9}]]
    record hold_slack  $mode fast [format %.3f [expr {$hold * 1e9}]]
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 > $::reports/setup_${mode}_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
        -digits 3 > $::reports/hold_${mode}_fast.rpt

    # Gaps in the constraints
    set setup_report $::reports/check_setup_$mode.rpt
    tee -file $setup_report -quiet {check_setup -verbose}
    set lines [read_lines $setup_report]
    record check_setup $mode [llength $lines]

    # Inputs without an input delay pass only when a path from them is timed
    set listing 0
    foreach line $lines {
        if {[string match "Warning:*" $line]} {
            set listing [string match "*input ports missing set_input_delay*" $line]
        } elseif {$listing} {
            set port [string trim $line]
            sta::redirect_string_begin
            report_checks -from [get_ports $port] -path_delay min_max -format end
            set paths [sta::redirect_string_end]
            set timed [regexp {\((MET|VIOLATED)\)} $paths]
            record input_timed $mode $port [expr {$timed ? "yes" : "no"}]
        }
    }
}

# -----------------------------------------------------------------------------
# Functional mode
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints func $::env(FUNC_SDC)
read_spef $::env(ROUTE_SPEF)
check_mode func

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The placement grid is the site grid of the bottom row
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    list $row [lindex [$row getOrigin] 1]
}]]
set bottom_row  [lindex $rows 0 0]
set grid_x      [lindex [$bottom_row getOrigin] 0]
set grid_y      [lindex [$bottom_row getOrigin] 1]
set site_width  [[$bottom_row getSite] getWidth]
set row_height  [[$bottom_row getSite] getHeight]
set core        [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set macro_report [open $reports/macros.rpt w]
set macro_faults 0
foreach inst $macros {
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    lassign [$inst getLocation] x y
    puts $macro_report [format "macro %-32s %-34s %-6s %-3s %10d %10d" \
        $name [[$inst getMaster] getName] $status $orient $x $y]

    set faults {}
    if {$status ni {FIRM LOCKED}} {
        lappend faults "status $status"
    }
    if {$orient ni {R0 MX}} {
        lappend faults "orientation $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside core"
    }
    if {($x - $grid_x) % $site_width != 0 || ($y - $grid_y) % $row_height != 0} {
        lappend faults "off grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    foreach fault $faults {
        puts $macro_report "fault $name $fault"
        incr macro_faults
    }
}
close $macro_report
record macros [llength $macros] $macro_faults

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------

set supply_nets [dict create POWER {} GROUND {}]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        dict lappend supply_nets $type $net
    }
}

# The special nets are checked for wiring and a block pin
set supply_report [open $reports/supply.rpt w]
foreach type {POWER GROUND} {
    foreach net [dict get $supply_nets $type] {
        set boxes 0
        foreach wire [$net getSWires] {
            incr boxes [llength [$wire getWires]]
        }
        set pins [llength [$net getBTerms]]
        puts $supply_report [format "net %-8s %-6s special %d boxes %d pins %d" \
            [$net getName] $type [$net isSpecial] $boxes $pins]
        record supply_net $type [$net getName] [$net isSpecial] $boxes $pins
    }
}

# Every supply pin sits on the one net of its type
set supply_pins   0
set supply_faults 0
set macro_pins    0
foreach inst [$block getInsts] {
    set is_macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set where "no net"
        } elseif {[llength [dict get $supply_nets $type]] != 1 || $net ne [dict get $supply_nets $type]} {
            set where "net [$net getName]"
        } else {
            if {$is_macro} {
                incr macro_pins
            }
            continue
        }
        puts $supply_report "fault [$inst getName] [[$iterm getMTerm] getName] $type on $where"
        incr supply_faults
    }
}
close $supply_report
record supply_pins $supply_pins $supply_faults
record macro_supply_pins [llength $macros] $macro_pins

# -----------------------------------------------------------------------------
# Signal wiring
# -----------------------------------------------------------------------------

set unrouted_report [open $reports/unrouted.rpt w]
set signal_nets 0
set unrouted    0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms  [$net getITerms]
    set bterms  [$net getBTerms]
    set drivers 0
    set loads   0
    foreach iterm $iterms {
        set direction [$iterm getIoType]
        if {$direction ne "INPUT"} {
            incr drivers
        }
        if {$direction ne "OUTPUT"} {
            incr loads
        }
    }
    foreach bterm $bterms {
        set direction [$bterm getIoType]
        if {$direction ne "OUTPUT"} {
            incr drivers
        }
        if {$direction ne "INPUT"} {
            incr loads
        }
    }
    if {$drivers == 0 || $loads == 0 || [llength $iterms] + [llength $bterms] < 2} {
        continue
    }
    incr signal_nets
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] == 0} {
        puts $unrouted_report [$net getName]
        incr unrouted
    }
}
close $unrouted_report
record unrouted $signal_nets $unrouted

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# The router writes nothing when it ends clean, so its report gives only a
# cross-check, and the count comes from a fresh check of the database
if {[file isfile $::env(ROUTER_DRC)]} {
    set router_markers 0
    foreach line [read_lines $::env(ROUTER_DRC)] {
        if {[string match "violation type:*" $line]} {
            incr router_markers
        }
    }
    record router_drc $router_markers $::env(ROUTER_DRC)
} else {
    record router_drc missing $::env(ROUTER_DRC)
}

drt::check_drc -output_file $reports/check_drc.rpt
set category [$block findMarkerCategory DRC]
record check_drc [$category getMarkerCount] $reports/check_drc.rpt

# -----------------------------------------------------------------------------
# Shift mode
# -----------------------------------------------------------------------------

# The new mode drops every functional constraint and keeps the parasitics
set_mode shift
read_constraints shift $::env(SHIFT_SDC)
check_mode shift

record end
close $summary
