# =============================================================================
# yurt_dls.limits.toml   Specification limits of the Yurt-DLS block
# =============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 170000                      # ceiling: twice the planned 85,000 cells

[limits]
ir_drop_pct = 3                     # per rail, with 5 mW in each SRAM macro

[timing]
max_slew_ns  = 1.5                  # data nets; clock nets 0.75 ns, measured by the project
max_delay_ns = 9.6                  # crossings and asynchronous inputs: one clk_core period

# -----------------------------------------------------------------------------
# Clocks by mode
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 9.6                # 10.3125 Gbaud / 99
uncertainty_ns = [0.04, 0.30]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.04, 0.30]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0               # scan shift at 25 MHz on both clock ports
uncertainty_ns = [0.04, 0.30]

# -----------------------------------------------------------------------------
# Port budgets by interface
# -----------------------------------------------------------------------------

[[timing.port]]
name      = "desc_in_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = "tod"
modes     = ["func"]
input_ns  = [0.0, 4.8]

[[timing.port]]
name      = "rel_out_*"
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# -----------------------------------------------------------------------------
# Power and routing
# -----------------------------------------------------------------------------

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[routing]
top_layer = "met4"                  # met5 carries only the power straps

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_enqueue_mpps"
min    = 26.0

[[goal]]
figure = "bench_release_mpps"
min    = 26.0

# Outline at which the 985,977 um2 of standard cells of the frozen RTL fill
# 55% of the core left by the 12 macros and their 10 um keep-outs, at 1.40:1
[[goal]]
figure = "die_area_um2"
max    = 5300000

[[goal]]
figure = "die_aspect_ratio"
value  = "die_height_um / die_width_um"
min    = 1.39
max    = 1.41
