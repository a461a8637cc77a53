# =============================================================================
# yurt_dls_func.sdc   Functional-mode constraints of yurt_dls
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 9.600  [get_ports clk_core]
create_clock -name clk_cfg  -period 20.000 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds the test inputs low, so scan multiplexers pass the
# functional data and reset synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

set descriptor_inputs  [get_ports {desc_in_valid desc_in_data[*]}]
set descriptor_outputs [get_ports desc_in_ready]
set_input_delay  {*}$core -max 3.9 $descriptor_inputs
set_input_delay  {*}$core -min 0.0 $descriptor_inputs
set_output_delay {*}$core -max 3.9 $descriptor_outputs
set_output_delay {*}$core -min 0.0 $descriptor_outputs

set release_inputs  [get_ports rel_out_ready]
set release_outputs [get_ports {rel_out_valid rel_out_data[*]}]
set_input_delay  {*}$core -max 4.3 $release_inputs
set_input_delay  {*}$core -min 0.0 $release_inputs
set_output_delay {*}$core -max 4.3 $release_outputs
set_output_delay {*}$core -min 0.0 $release_outputs

set_input_delay  {*}$core -max 4.8 [get_ports {tod[*]}]
set_input_delay  {*}$core -min 0.0 [get_ports {tod[*]}]

# -----------------------------------------------------------------------------
# clk_cfg ports
# -----------------------------------------------------------------------------

set cfg [at_mean_arrival clk_cfg]

set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$cfg -max 9.0 $register_inputs
set_input_delay  {*}$cfg -min 0.0 $register_inputs

set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg -max 9.0 $register_outputs
set_output_delay {*}$cfg -min 0.0 $register_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Functional mode never shifts, so the scan inputs are held low like scan_en
set_case_analysis 0 [get_ports {scan_in[*]}]

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# -----------------------------------------------------------------------------

# The register port crosses through two-flop synchronizers on the request,
# completion and reset levels, and its address, data and read data are held
# until the synchronized level qualifies them. Each crossing path is bounded
# by one clk_core period, and hold is not checked between the two clocks.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a two-flop
# synchronizer in their own domain, so the port path is bounded by one
# clk_core period without a hold check.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
