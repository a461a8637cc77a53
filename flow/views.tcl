# =============================================================================
# views.tcl   Hand-off views of a routed database
# =============================================================================

set_thread_count $::env(THREADS)

set step     $::env(VIEWS_STEP)
set views    $::env(VIEWS_DIR)
set top      $::env(TOP)
set work     $views/work
file mkdir $work

if {$step ni {layout constraints readback model}} {
    error "views.tcl: unknown step $step"
}

# Liberty corners and the RC corner that each is timed with. The SRAMs have
# a typical view only, which every corner reads.
set rc_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

proc read_corner {corner args} {
    read_liberty {*}$args $::env(VIEWS_CELL_LIBERTY_DIR)/sky130_fd_sc_hd__$corner.lib
    foreach liberty $::env(VIEWS_MACRO_LIBERTY) {
        read_liberty {*}$args $liberty
    }
}

# Worst paths of every group at each corner, and the gaps in the
# constraints, for the comparison of a written SDC with its source
proc report_constraints {name} {
    foreach corner [dict keys $::rc_of] {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -group_path_count 20 \
                -endpoint_path_count 1 -format end -digits 4 > $::work/${name}_${side}_$corner.rpt
        }
    }
    check_setup -verbose > $::work/${name}_check_setup.rpt
}

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

if {$step eq "layout"} {
    read_db $::env(INPUT_DB)

    # met1 to met4 are closed over the whole block. met5 carries only the
    # power straps, which stay pins, so the chip's straps can land on them.
    write_abstract_lef -bloat_occupied_layers $work/$top.lef
    set source [open $work/$top.lef]
    set target [open $views/$top.lef w]
    set in_obstruction 0
    set skip 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq "met5"}]
        }
        if {!$skip} {
            puts $target $line
        }
    }
    close $source
    close $target

    write_verilog $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_power.v
}

# -----------------------------------------------------------------------------
# Standalone constraints
# -----------------------------------------------------------------------------

# All three corners are loaded, so that each port budget refers to the
# register nearest the mean clock arrival at every corner. The written file
# holds plain numbers and pins, and no script of the sign-off command.
if {$step eq "constraints" || $step eq "readback"} {
    set mode $::env(VIEWS_MODE)
    define_corners {*}[dict keys $rc_of]
    foreach corner [dict keys $rc_of] {
        read_corner $corner -corner $corner
    }
    read_db $::env(INPUT_DB)
    dict for {corner rc} $rc_of {
        read_spef -corner $corner $views/${top}_$rc.spef
    }
}

if {$step eq "constraints"} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    write_sdc $views/${top}_$mode.sdc

    # The timing models take the same constraints without port drivers, since
    # a driving cell would be counted into every arc of the model
    set source [open $views/${top}_$mode.sdc]
    set target [open $views/${top}_${mode}_model.sdc w]
    while {[gets $source line] >= 0} {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $target $line
        }
    }
    close $source
    close $target

    report_constraints source_$mode
}

if {$step eq "readback"} {
    read_sdc $views/${top}_$mode.sdc
    report_constraints readback_$mode
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# One corner a session, since with several loaded a model takes the slow
# corner's clock-to-output at the fast one too
if {$step eq "model"} {
    set corner $::env(VIEWS_CORNER)
    read_corner $corner
    read_db $::env(INPUT_DB)
    read_spef $views/${top}_[dict get $rc_of $corner].spef
    read_sdc $views/${top}_func_model.sdc
    report_checks -path_delay min_max -group_path_count 1 -format end -digits 4 > $work/model_$corner.rpt
    write_timing_model -library_name ${top}_$::env(VIEWS_REVISION)_$corner $views/${top}_$corner.lib
}
