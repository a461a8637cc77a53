# =============================================================================
# yurt_dls_b1.toml   Sign-off configuration of the Yurt-DLS B1 stepping
# =============================================================================

include = ["signoff/yurt_dls.limits.toml", "signoff/yurt_dls.sources.toml"]
design  = "build/b1/source/design.json"

# B1 is a metal-only ECO on the routed B0 layout, in its own build folder.
# Its design description, RTL and testbench are the patched copy that
# make b1-source writes.
[vars]
b0 = "build/b0"
b1 = "build/b1"

[files]
synth = "$b1/synth/yurt_dls.v"
def   = "$b1/yurt_dls_b1.def"
gds   = "$b1/yurt_dls_b1.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The B0 constraints, with 60 ps of hold uncertainty and a 1.0 ns data slew
# limit
[[mode]]
name = "func"
sdc  = ["$b0/yurt_dls_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$b0/yurt_dls_b0_shift.sdc"]

# -----------------------------------------------------------------------------
# Frozen B0 layout
# -----------------------------------------------------------------------------

# Only mcon, met1 to met3 and their vias may change
[frozen]
start  = "$b0/yurt_dls_b0.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met4", "via3", "via4", "met5"]
except = ["spare_105_sdfrtp_1_0"]
reason = "the store-full flag is the spare flip-flop of B0 nearest to read_data[1] (spare_105 on the mended RTL's B0), whose clock pin joins that register's clk_core leaf in B1"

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
