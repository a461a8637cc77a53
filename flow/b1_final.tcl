# =============================================================================
# b1_final.tcl   B1 database, timing on the kit's extraction and checks
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_reports.tcl

set reports $::env(STAGE_DIR)
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $reports/b1_spliced.def
set ::clock_tree_built 1
read_flow_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
source $::flow_dir/layer_rc.tcl
source $reports/b1_edits.tcl

write_db $reports/b1.odb
check_antennas -report_file $reports/b1_antennas.rpt
drt::check_drc -output_file $reports/b1_check_drc.rpt

# -----------------------------------------------------------------------------
# New paths
# -----------------------------------------------------------------------------

extract kit
report_revision "b1 kit"

# Paths into and out of the flag, and into the changed read_data bits
set flag [get_cells [string map {\\ \\\\} $b1_flag]]
set changed_bits [get_cells {u_regs.read_data\[1\]$* u_regs.read_data\[8\]$* u_regs.read_data\[12\]$*
                             u_regs.read_data\[13\]$* u_regs.read_data\[15\]$*}]
foreach {corner delay} {slow max fast min} {
    report_checks -path_delay $delay -corner $corner -to $flag -digits 3 -fields {slew capacitance} \
        > $reports/b1_to_flag_$corner.rpt
    report_checks -path_delay $delay -corner $corner -from $flag -group_path_count 5 -endpoint_path_count 1 \
        -digits 3 > $reports/b1_from_flag_$corner.rpt
    report_checks -path_delay $delay -corner $corner -to $changed_bits -group_path_count 5 -endpoint_path_count 1 \
        -digits 3 > $reports/b1_read_data_$corner.rpt
}
foreach {label corner delay} {"to flag" slow max "to flag" fast min "from flag" slow max "from flag" fast min
                               "read_data" slow max "read_data" fast min} {
    set name [string map {" " _} $label]
    set stream [open $reports/b1_${name}_$corner.rpt]
    set text [read $stream]
    close $stream
    set slacks [regexp -all -inline -- {(-?[0-9.]+)\s+slack} $text]
    set worst [lindex [lsort -real [lmap {match value} $slacks {set value}]] 0]
    puts [format "b1 new paths %-9s %-4s worst slack %s ns" $label $corner $worst]
}
