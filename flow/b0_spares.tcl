# =============================================================================
# b0_spares.tcl   Spare-cell islands of B0 in free sites
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_reports.tcl
source [file dirname [info script]]/eco_route.tcl

set ::clock_tree_built 1
open_stage

set reports $::env(STAGE_DIR)
set db      [ord::get_db]
set block   [ord::get_db_block]

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# -----------------------------------------------------------------------------
# Island places
# -----------------------------------------------------------------------------

# Fill is taken as free room and placed again at the end
remove_fillers
write_def $reports/spares_start.def
exec $::env(PYTHON) [file dirname [info script]]/spare_plan.py --def $reports/spares_start.def \
    --lef {*}$::env(VIEW_LEFS) --mix {*}$::env(SPARE_MIX) \
    --cells-per-island $::env(SPARE_DENSITY) --reach $::env(SPARE_REACH) \
    --output $reports/spare_cells.tcl --report $reports/spare_plan.txt >@ stdout
source $reports/spare_cells.tcl

# -----------------------------------------------------------------------------
# Cells and ties
# -----------------------------------------------------------------------------

global_route -start_incremental

# Every input, the flip-flop's clock, reset and scan pins too, is tied to
# the island's tie cell's low output, so the flip-flop rests in reset
foreach cell $spare_cells {
    lassign $cell name master x y orient island
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    if {$master eq "sky130_fd_sc_hd__conb_1"} {
        set tie [odb::dbNet_create $block "spare_${island}_low"]
        [$inst findITerm LO] connect $tie
    }
}
foreach cell $spare_cells {
    lassign $cell name master x y orient island
    set inst [$block findInst $name]
    set tie [$block findNet "spare_${island}_low"]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect $tie
        }
    }
}
global_connect

# Wiring that runs over a spare is routed again around it
foreach name $spare_crossing_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "spares nets routed again: [llength $spare_crossing_nets]"

foreach cell $spare_cells {
    set_dont_touch [lindex $cell 0]
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        set_dont_touch [$net getName]
    }
}
check_placement

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $reports/spares_drc.rpt -verbose 0
check_antennas -report_file $reports/spares_antennas.rpt

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                  sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

# -----------------------------------------------------------------------------
# Slew repair of the nets routed again
# -----------------------------------------------------------------------------

# A net routed around an island can come out longer than its driver takes,
# after the ECO's rounds have met the limit. The stage reads the kit's view
# and repairs slew as those rounds do, with the spares and every kept cell
# locked, and routes the nets of the changed cells again (run 70 left one
# net at 1.346 ns against the 1.0 ns limit).
set slew_margin 10
set slew_target 0.95

# The clock tree stays as the flow built it
set stream [open $reports/clock_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
    set_dont_touch $name
}
close $stream
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set_dont_touch [$net getName]
    }
}

extract kit
lassign [report_revision "spares kit"] setup hold slew
for {set round 1} {$round <= 2 && $slew > $slew_target} {incr round} {
    write_def $reports/spares_round_$round.def
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $slew_margin

    eco_legalize spares_ $round
    set count [eco_route spares_ $round spares_drc.rpt spares_antennas.rpt]
    puts "spares round $round nets routed again: $count"

    extract kit
    lassign [report_revision "spares round $round"] setup hold slew
}

foreach cell $spare_cells {
    [$block findInst [lindex $cell 0]] setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract flow
report_revision "spares flow"
report_design_area

write_db $reports/b0_spares.odb
drt::check_drc -output_file $reports/spares_check_drc.rpt
