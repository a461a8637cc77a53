# =============================================================================
# yurt_dls_shift.sdc   Scan-shift constraints of yurt_dls
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 40.000 [get_ports clk_core]
create_clock -name clk_cfg  -period 40.000 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode bypasses the reset synchronizers through test_mode, and opens
# every clock gate and selects the scan data of every flop through scan_en.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates and design rules
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so their arcs carry twice
# the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

set_max_transition 1.50 [current_design]
set_max_transition 0.75 -clock_path [all_clocks]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# clk_core ports
# -----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

set core_inputs  [get_ports {desc_in_valid desc_in_data[*] rel_out_ready tod[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {desc_in_ready rel_out_valid rel_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min  0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min  0.0 $core_outputs

# -----------------------------------------------------------------------------
# clk_cfg ports
# -----------------------------------------------------------------------------

set cfg [at_mean_arrival clk_cfg]

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_input_delay  {*}$cfg -max 10.0 $cfg_inputs
set_input_delay  {*}$cfg -min  0.0 $cfg_inputs
set_output_delay {*}$cfg -max 10.0 $cfg_outputs
set_output_delay {*}$cfg -min  0.0 $cfg_outputs

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# -----------------------------------------------------------------------------

# The shift clocks are asynchronous. Chains stay inside one domain, and the
# functional crossings of the register port keep their bound of one clk_core
# period without a hold check.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Test mode routes both reset ports straight to the registers, which the
# tester holds inactive while it shifts. The port path is bounded by one
# clk_core period without a hold check, as in functional mode.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
