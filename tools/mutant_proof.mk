# =============================================================================
# mutant_proof.mk   Equivalence of a changed design copy against the RTL
# =============================================================================

include $(filter-out $(MAKEFILE_LIST),tools/tools.mk)

PROOF_KIT      := $(PDK_ROOT)/sky130A/libs.ref
PROOF_LIBERTY  ?= $(PROOF_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                  $(PROOF_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PROOF_THREADS  ?= 3
PROOF_WALL_S   ?= 1200

proof_empty    :=
proof_space    := $(proof_empty) $(proof_empty)
proof_comma    := ,
proof_liberty   = $(subst $(proof_space),$(proof_comma)$(proof_space),$(strip $(foreach lib,$(PROOF_LIBERTY),'$(lib)')))

# -----------------------------------------------------------------------------
# Reference and netlist
# -----------------------------------------------------------------------------

# $(call proof_reference,TOP,FILES,OUTPUT,LOG): the RTL as word-level cells
proof_reference = $(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(PROOF_LIBERTY),--lib $(lib)) \
    --findings $(3).findings -o $(3) $(2) >$(4) 2>&1

# $(call proof_synthesis,TOP,FILES,OUTPUT,LOG): a gate netlist of the copy,
# with its inner stages in OUTPUT.stages to guide the netlist's proof
proof_synthesis = $(SYNTHESIS_TOOL) --top $(1) $(foreach lib,$(PROOF_LIBERTY),--lib $(lib)) \
    --threads $(PROOF_THREADS) --same-polarity --stages $(3).stages -o $(3) $(2) >$(4) 2>&1

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# $(call netlist_job,JOB,TOP,REFERENCE,NETLIST,REPORT) writes a job that
# proves a netlist equal to its own RTL as the flow's proof does: each
# power-up of the netlist acts as one of the RTL, guided by the stages of
# its synthesis.
netlist_job = printf '%s\n' \
    "input_paths:" \
    "  - ['$(3)', '$(3).boxes']" \
    "  - ['$(4)', '$(3).boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(proof_liberty)]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "hints: ['$(4).stages']" \
    "report_json: '$(5)'" \
    "budget_wall_s: $(PROOF_WALL_S)" \
    "threads: $(PROOF_THREADS)" >$(1)

# $(call proof_job,JOB,TOP,REFERENCE,NETLIST,REPORT) writes a job that
# compares both designs after one cycle of rst_n, with registers free, so
# that a register may hold another value as long as no output differs. The
# SRAM macro is compared at its pins, and its outputs are free.
proof_job = printf '%s\n' \
    "input_paths:" \
    "  - ['$(3)', '$(3).boxes']" \
    "  - ['$(4)', '$(3).boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(proof_liberty)]" \
    "mode: reset" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "reset: {rst_n: 0}" \
    "reset_cycles: 1" \
    "report_json: '$(5)'" \
    "budget_wall_s: $(PROOF_WALL_S)" \
    "threads: $(PROOF_THREADS)" >$(1)

# $(call proof_run,JOB,LOG), from the job's real folder: exit 0 equivalent,
# 1 different, 2 no answer
proof_run = $(EQUIVALENCE_TOOL) --config $(1) >$(2) 2>&1
