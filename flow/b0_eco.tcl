# =============================================================================
# b0_eco.tcl   Slew and hold repair of B0 on the A0 layout
# =============================================================================

source [file dirname [info script]]/setup.tcl

# FUNC_SDC names the B0 constraints, which the flow reads with the scan
# inputs free, so that hold of the shift paths is repaired too
set ::clock_tree_built 1
open_stage

set reports $::env(STAGE_DIR)
set block   [ord::get_db_block]

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair reads the kit's extraction, maximum RC at ss and minimum at ff,
# which sign-off reads too. The layout tool's own extraction of the kit's
# rules finds far less coupling on long nets than sign-off's, and read their
# slews well below sign-off, so the kit's view is extracted by OpenROAD from
# a DEF of the layout, as sign-off does. Repair aims at 0.9 ns of the
# 1.0 ns limit, and a round follows while a data pin is above 0.95 ns after
# routing. Hold is aimed 20 ps past the B0 uncertainty, as in the A0 flow.
# Setup repair only sizes and buffers, and only where the slack falls below
# 0.1 ns. A0 keeps about 0.13 ns after its last ECO (run 69), and a margin of
# 0.6 ns made the first round touch some 300 paths that A0 meets, whose
# rerouted nets then missed by 0.65 ns (run 70). The nets that a round
# routes again can detour through the channels and miss again, which the
# next round mends, so up to five rounds run.
set slew_margin  10
set slew_target  0.95
set hold_margin  0.02
set setup_margin 0.10
set rounds       5

write_def $reports/start.def

# -----------------------------------------------------------------------------
# Frozen clock tree
# -----------------------------------------------------------------------------

# Every cell whose output is a clock pin (tree buffers, balance buffers and
# clock gates) and every clock net is left to the flow that built it
set clock_cells {}
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
        continue
    }
    set pin [get_pins -quiet "[string map {\\ \\\\} [$inst getName]]/[[$output getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
        lappend clock_cells [$inst getName]
        set_dont_touch [$inst getName]
    }
}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set_dont_touch [$net getName]
        incr clock_nets
    }
}
set stream [open $reports/clock_cells.txt w]
puts $stream [join [lsort $clock_cells] "\n"]
close $stream
puts "clock tree held: [llength $clock_cells] cells, $clock_nets nets"

source [file dirname [info script]]/eco_reports.tcl
source [file dirname [info script]]/eco_route.tcl

extract flow
report_revision "start flow"
extract kit
lassign [report_revision "start kit"] setup hold slew

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------

set hold_cells {}
for {set round 1} {$round <= $rounds && ($slew > $slew_target || $hold < 0 || $setup < 0)} {incr round} {
    write_def $reports/round_$round.def
    remove_fillers
    global_route -start_incremental

    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp

    # The cells that hold repair adds are listed for the hold-buffer count
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend hold_cells [$inst getName]
        }
    }

    # Cells that the repair kept are locked while the added and resized
    # cells are legalized, and the nets of the cells that this round added,
    # resized or moved are routed again
    eco_legalize "" $round
    set count [eco_route "" $round route_drc.rpt antennas.rpt]
    puts "round $round nets routed again: $count"

    extract kit
    lassign [report_revision "round $round"] setup hold slew
}

puts "rounds run: [expr {$round - 1}]"

set stream [open $reports/hold_cells.txt w]
puts $stream [join $hold_cells "\n"]
close $stream

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract flow
report_revision "b0 flow"
report_design_area

write_db $reports/b0.odb
drt::check_drc -output_file $reports/check_drc.rpt
