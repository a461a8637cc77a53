# =============================================================================
# floorplan.tcl   Outline, macros, rows, taps, power grid and pins
# =============================================================================

source [file dirname [info script]]/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::flow_dir/layer_rc.tcl
source $::env(STAGE_DIR)/places.tcl

# Outline
initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Macros
place_macros

# Rows and taps. Rows stop twice the keep-out beside the macros, so that none
# stands in the gaps between macros of a row, which carry shared address nets.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x [expr {2 * $keep_out}] -halo_width_y $keep_out

# Power grid
source [file dirname [info script]]/pdn.tcl

# Pins
place_ports

save_stage floorplan
