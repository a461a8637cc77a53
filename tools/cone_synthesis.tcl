# =============================================================================
# cone_synthesis.tcl   B1 change mapped onto the spare cell types
# =============================================================================

set liberty $::env(SLOW_LIB)
read_liberty $liberty

# Every cell of the library but the spare types is barred
set stream [open $liberty]
set text [read $stream]
close $stream
set kept [lmap type $::env(CONE_TYPES) { string cat sky130_fd_sc_hd__ $type }]
set barred {}
foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    if {$cell ni $kept} {
        lappend barred $cell
    }
}
set_dont_use $barred

read_rtl -top b1_patch {*}$::env(CONE_RTL)
synthesize -effort high -goal area

report_cell_usage > $::env(CONE_DIR)/cone_cells.txt
write_netlist $::env(CONE_DIR)/b1_cone.v
