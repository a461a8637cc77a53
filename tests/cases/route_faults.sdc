# =============================================================================
# route_faults.sdc   Constraint faults appended to the functional mode
# =============================================================================

# Register renamed since the constraint was written
set_multicycle_path 2 -setup -from [get_pins u_regs.cfg_shadow_reg*/CLK]

# Margins that no layout meets
set_clock_uncertainty -setup 5.00 [get_clocks clk_core]
set_clock_uncertainty -hold  2.00 [get_clocks clk_core]
