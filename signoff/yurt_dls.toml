# =============================================================================
# yurt_dls.toml   Sign-off configuration of the Yurt-DLS block
# =============================================================================

include = ["signoff/yurt_dls.limits.toml", "signoff/yurt_dls.sources.toml"]
design  = "design.json"

# The clock balance stage extracts each of its rounds with -D layout=FOLDER
[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/yurt_dls.v"
def   = "$layout/yurt_dls.def"
gds   = "$layout/yurt_dls.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/yurt_dls_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yurt_dls_shift.sdc"]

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
# Clock tree goals
# -----------------------------------------------------------------------------

# The chip's tree reaches the clk_core port early by the block's insertion
# delay, so the designed tree holds it to 3.0 ns at ss
[[goal]]
figure = "clock_latency_ns"
max    = 3.0

# 15% under the 32.98 mW of the first tree (run 42)
[[goal]]
figure = "clock_power_mw"
max    = 28.0

# Run 48's 248.13 mW less a fifth of its 124.3 mW outside the macros
[[goal]]
figure = "power_mw"
max    = 223.0

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Deliberate test bugs and the check each must fail
[[fault]]
patch = "tests/faults/r1_next_attributes.patch"
fails = "bench:run/test=horizon"

[[fault]]
patch = "tests/faults/r2_stale_grant.patch"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/faults/r3_flow_valid_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/r4_lag_hold.patch"
fails = "bench:run/test=horizon"

[[fault]]
patch = "tests/faults/r5_no_saturation.patch"
fails = "bench:run/test=horizon"

[[fault]]
patch = "tests/faults/r6_width_occupied.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/r7_serial_release.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/r8_store_overflow.patch"
fails = "bench:run/test=store"

[[fault]]
patch = "tests/faults/r11_link_port_wait.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/case1_cursor_inflight.patch"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/faults/case2_raise_to_now.patch"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/faults/case3_lower_entry.patch"
fails = "bench:run/test=order"

[[fault]]
patch = "tests/faults/case4_width_inflight.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/case5_saturation_value.patch"
fails = "bench:run/test=horizon"

[[fault]]
patch = "tests/faults/case6_old_completion.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_spacing.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/reset_sync_bypass.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wrapped_search_valid.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/g1_frozen_evaluation.patch"
fails = "bench:run/test=one_link"

[[fault]]
patch = "tests/faults/g2_stale_grant_taken.patch"
fails = "bench:run/test=one_link"

# Planting this patch makes the long scrub run on a clean and on a patched
# copy, and make signoff already runs it on the patch (scrub-sim-fails), so it
# is planted only at a release.
[[fault]]
patch   = "tests/faults/r3_scrub_never_clears.patch"
command = "make scrub-sim"
says    = "SCRUB FAIL handle 3 released with the horizon flag set, flow A after the idle time"
release = true
