# =============================================================================
# pdn.tcl   Power grid of rails, straps and macro rings
# =============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, met4 straps over the rows and met5 straps across the block
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings, reached by the met5 straps. A rotated macro's ring has its met4
# sides parallel to the straps, which miss them, so an arrangement with
# rotated macros names the others in upright_macros
if {[info exists upright_macros]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -instances $upright_macros \
        -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
} else {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
        -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
