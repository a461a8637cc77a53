# =============================================================================
# clock_checks.tcl   Clock-tree slews and sink arrivals of one view
# =============================================================================

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

read_liberty $::env(CELL_LIBERTY)
foreach liberty $::env(MACRO_LIBERTY) {
    read_liberty $liberty
}
set_cmd_units -time ns -capacitance pF

read_verilog $::env(NETLIST)
link_design  $::env(TOP)
read_spef    $::env(SPEF)

# The SDC propagates every clock only once it is told that the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC)

sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------

set report [open $::env(REPORT).new w]
puts $report "view       $::env(CORNER) $::env(MODE)"
puts $report "netlist    $::env(NETLIST)"
puts $report "spef       $::env(SPEF)"
puts $report "sdc        $::env(SDC)"
puts $report "liberty    $::env(CELL_LIBERTY)"

foreach clock [all_clocks] {
    puts $report [format "clock      %s period %.4f rise %.4f propagated %d" [get_name $clock] \
        [get_property $clock period] [sta::time_sta_ui [lindex [$clock waveform] 0]] [get_property $clock is_propagated]]
}

# Drivers without parasitics, matched against the clock-tree drivers below
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated [string map {\\ ""} $name] 1
    }
}

puts $report "macros     [llength [get_cells * -filter {ref_name =~ sky130_sram_*}]]"

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Register and macro clock pins of each clock; clock-gate inputs are tree pins
set sink_clock [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sink_clock [get_full_name $pin] [get_name $clock]
    }
}
puts $report "sinks      [dict size $sink_clock]"
# The spare flip-flops of B0 have their clocks tied to their island's tie
# net and are no part of the tree
set registers 0
foreach pin [all_registers -clock_pins] {
    if {![string match spare_*_low [get_full_name [get_nets -of_objects $pin]]]} {
        incr registers
    }
}
puts $report "registers  $registers"

# -----------------------------------------------------------------------------
# Clock-tree pins
# -----------------------------------------------------------------------------

# One line per pin: name, cell/port, direction, net, clocks, max slew, sink
# clock or '-', and the late arrival of the rising clock edge
set count 0
foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    set name   [get_full_name $pin]
    set cell   [get_name [get_property [$pin instance] liberty_cell]]
    set net    [$pin net]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set sink   [expr {[dict exists $sink_clock $name] ? [dict get $sink_clock $name] : "-"}]
    if {$net ne "NULL" && [dict exists $unannotated $name]} {
        puts $report "unannotated $name"
    }
    puts $report [join [list pin $name $cell/[get_property $pin lib_pin_name] [get_property $pin direction] \
        [expr {$net eq "NULL" ? "-" : [get_full_name $net]}] [expr {[llength $clocks] ? [join $clocks ,] : "-"}] \
        [get_property $pin slew_max] $sink [get_property $pin arrival_max_rise]] "\t"]
    incr count
}
puts $report "pins_read  $count"

puts $report "end"
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
