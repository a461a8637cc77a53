# =============================================================================
# place.tcl   Timing-driven global placement
# =============================================================================

source [file dirname [info script]]/setup.tcl
open_stage

set_routing_layers -signal met1-met4 -clock met3-met4

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Channels between macro rows take only a thin spread of cells, so that their
# tracks stay free for the macros' nets. The blockages hold for global
# placement alone, since the taps in the channels are fixed under them.
source $::env(FLOOR_DIR)/places.tcl
set blockages [place_blockages]
global_placement -timing_driven -density 0.55
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# -----------------------------------------------------------------------------
# Capture registers beside the SRAM pins
# -----------------------------------------------------------------------------

# Read data has half a cycle from the macro's pin to its capture register, so
# each register, and the enable multiplexer in front of it, is moved into
# the channel beside its pin; legalization follows in the stitch stage.
set block    [ord::get_db_block]
set keep_out [ord::microns_to_dbu 10]
set step     [ord::microns_to_dbu 4]

proc move_beside {inst x y} {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        return 0
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}

set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMax] >= [$outline yMax]} {
            set y [expr {[$outline yMax] + $keep_out + $step}]
        } else {
            set y [expr {[$outline yMin] - $keep_out - 2 * $step}]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            incr moved [move_beside $cell $x $y]
            set output [$cell getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D"} {
                    incr moved [move_beside [$next getInst] $x $y]
                }
            }
        }
    }
}
puts "capture registers and their multiplexers moved beside the SRAM pins: $moved"

save_stage place
