# =============================================================================
# place.tcl   Capture registers and global placement
# =============================================================================

source [file dirname [info script]]/setup.tcl
open_stage

set_routing_layers -signal met1-met4 -clock met3-met4

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# -----------------------------------------------------------------------------
# Capture registers beside the SRAM pins
# -----------------------------------------------------------------------------

# Read data has half a cycle from the macro's pin to its capture register, so
# each enable multiplexer stands in the first row outside the keep-out beside
# its pin, and its register in the row beyond. Both are placed before global
# placement and held there during it, so that the placer builds the rest of
# the logic around them; legalization follows in the stitch stage.
set block      [ord::get_db_block]
set keep_out   [ord::microns_to_dbu 10]
set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
set site_width [[$first_row getSite] getWidth]

proc place_beside {inst x y} {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        return 0
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus FIRM
    return 1
}

set captured {}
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
        set near_x $x
        set far_x  $x
        if {[$pin xMin] <= [$outline xMin] || [$pin xMax] >= [$outline xMax]} {
            # A rotated macro's read data leaves its west or east face: the
            # multiplexer stands in the pin's row beyond the keep-out
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set near_row [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
            set far_row  $near_row
            set side [expr {[$pin xMin] <= [$outline xMin] ? -1 : 1}]
            set edge [expr {$side < 0 ? [$outline xMin] : [$outline xMax]}]
            set near_x [expr {$edge + $side * ($keep_out + 6 * $site_width)}]
            set far_x  [expr {$near_x + $side * 24 * $site_width}]
        } elseif {[$pin yMax] >= [$outline yMax]} {
            set rows_out [expr {([$outline yMax] + $keep_out - $row_origin + $row_height - 1) / $row_height}]
            set near_row [expr {$row_origin + $rows_out * $row_height}]
            set far_row  [expr {$near_row + $row_height}]
        } else {
            set rows_out [expr {([$outline yMin] - $keep_out - $row_origin) / $row_height}]
            set near_row [expr {$row_origin + ($rows_out - 1) * $row_height}]
            set far_row  [expr {$near_row - $row_height}]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set multiplexer [$load getInst]
            if {[place_beside $multiplexer $near_x $near_row]} {
                lappend captured $multiplexer
            }
            set output [$multiplexer getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D"
                    && [place_beside [$next getInst] $far_x $far_row]} {
                    lappend captured [$next getInst]
                }
            }
        }
    }
}
puts "capture registers and their multiplexers placed beside the SRAM pins: [llength $captured]"

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Channels between macro rows take no cells beyond the capture registers, so
# that their tracks stay free for the macros' nets. The blockages hold for
# global placement alone, since the taps in the channels are fixed under them.
#
# Placement weighs wire length alone, because weighting nets by slack crowded
# the wheel's part of the band; the stitch stage repairs timing instead. The
# target density lies just above the band's mean, and placement runs down to
# 5% overflow, so that few cells are left over the macros' edges, from where
# legalization would move them into the channel rows.
source $::env(FLOOR_DIR)/places.tcl
set blockages [place_blockages]
# An arrangement at 5.30 mm2 fills its rows to about 60%, above this target,
# and gives its own
if {![info exists place_density]} {
    set place_density 0.50
}
global_placement -density $place_density -overflow 0.05

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $captured {
    $inst setPlacementStatus PLACED
}

save_stage place
