# =============================================================================
# yurt_dls_b0.toml   Sign-off configuration of the Yurt-DLS B0 revision
# =============================================================================

include = ["signoff/yurt_dls.limits.toml", "signoff/yurt_dls.sources.toml"]
design  = "design.json"

# B0 is an ECO on the routed A0 layout, in its own build folder
[vars]
a0 = "build/flow/final"
b0 = "build/b0"

[files]
synth = "build/flow/synth/yurt_dls.v"
def   = "$b0/yurt_dls_b0.def"
gds   = "$b0/yurt_dls_b0.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The A0 modes with 60 ps of hold uncertainty and a 1.0 ns data slew limit,
# written by scripts/b0_constraints.py at every build
[[mode]]
name = "func"
sdc  = ["$b0/yurt_dls_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$b0/yurt_dls_b0_shift.sdc"]

# -----------------------------------------------------------------------------
# Frozen A0 layout
# -----------------------------------------------------------------------------

[frozen]
start  = "$a0/yurt_dls.def"
keep   = ["clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*_sdfrtp_1_0"]
reason = "the spare flip-flops of B0's spare islands, with their clocks, resets and inputs tied low; they hold no state and are no sinks of the tree"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Run-time copies of the kit's abstracts with antenna gate area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/flow/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM views limit these inputs to a 0.04 ns slew, which no cell of the library drives"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into nine chains after placement; each scan output is gated by scan_en"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain, and rst_core_n also through one in clk_cfg whose output withholds only cfg_ack"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_forward", "u_regs.completion", "u_regs.core_idle"]
reason = "request, completion and idle levels of the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_wdata", "u_regs.read_data"]
reason = "write flag, address and write data, which have no reset, and read data, each held stable while the synchronized request or completion qualifies it"

# -----------------------------------------------------------------------------
# B0 goals
# -----------------------------------------------------------------------------

# The 1.0 ns data slew limit stands in the B0 constraints, and the
# electrical check holds it at every corner. Sign-off gives no figure of
# data slew that a goal could bound.

# At most 3% of the A0 instances move. The A0 layout has 102,541 placed
# cells (run 42, counted by flow/b0_moves.py at the start of the ECO),
# without the macros, tap cells and fill, which are fixed or placed again,
# and 3% of them is 3,076.
[[goal]]
figure = "cells_moved"
max    = 3076
