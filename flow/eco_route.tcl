# =============================================================================
# eco_route.tcl   Legalization and routing of a repair round of B0
# =============================================================================

# The moves script, whose lock and count steps judge each round against
# the A0 layout
set ::eco_moves "$::env(PYTHON) [file dirname [info script]]/b0_moves.py"

# Cells that the repair kept are locked, so that only added and resized
# cells find legal sites. The round's files are named PREFIXround_N.def
# (the start) and PREFIXrepaired_N.def.
proc eco_legalize {prefix round} {
    set reports $::env(STAGE_DIR)
    set block   [ord::get_db_block]
    write_def $reports/${prefix}repaired_$round.def
    exec {*}$::eco_moves lock --start $reports/${prefix}round_$round.def \
        --repaired $reports/${prefix}repaired_$round.def --clock-cells $reports/clock_cells.txt \
        --output $reports/${prefix}lock_$round.tcl >@ stdout
    source $reports/${prefix}lock_$round.tcl
    foreach name $eco_locked {
        [$block findInst $name] setPlacementStatus LOCKED
    }
    detailed_placement
    foreach name $eco_locked {
        [$block findInst $name] setPlacementStatus PLACED
    }
    check_placement
}

# Nets of the cells that the round added, resized or moved are routed
# again, the moves are counted against the A0 layout, and fill is placed
# again. Returns the number of nets routed again.
proc eco_route {prefix round drc antennas} {
    set reports $::env(STAGE_DIR)
    set block   [ord::get_db_block]
    write_def $reports/${prefix}legal_$round.def
    exec {*}$::eco_moves count --start $reports/start.def --final $reports/${prefix}legal_$round.def \
        --since $reports/${prefix}round_$round.def --clock-cells $reports/clock_cells.txt \
        --output $reports/${prefix}moves_$round.txt --touched $reports/${prefix}touched_$round.tcl >@ stdout
    source $reports/${prefix}touched_$round.tcl
    set rerouted [dict create]
    foreach name $eco_touched {
        foreach iterm [[$block findInst $name] getITerms] {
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

    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $reports/$drc -verbose 0
    check_antennas -report_file $reports/$antennas

    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                      sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect
    check_placement
    return [dict size $rerouted]
}
