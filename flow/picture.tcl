# =============================================================================
# picture.tcl   Layout picture of a DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}

# The DEF comes without its supply wires, which would hide the cells and
# the signal routes
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
