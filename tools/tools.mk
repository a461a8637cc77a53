# =============================================================================
# tools.mk   Tool commands of the synthesis, layout and proof steps
# =============================================================================

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATION_TOOL  := poppy
TEAM_TOOLS       := $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL) $(SIMULATION_TOOL)

# $(call tool_version,TOOL): the command that prints a team tool's version
tool_version = $(1) --version

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call run_synthesis,LOG)
run_synthesis = $(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run_record.json tools/synthesis.tcl >$(1) 2>&1

# $(call run_cone_synthesis,LOG): an ECO's cone on the spare cell types
run_cone_synthesis = $(SYNTHESIS_TOOL) tools/cone_synthesis.tcl >$(1) 2>&1

# $(call write_reference,OUTPUT,LOG): the RTL as word-level cells, scan outputs removed
write_reference = $(SYNTHESIS_TOOL) ref --top yurt_dls \
    $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
    --remove-port scan_out --threads $(THREADS) \
    --findings $(1).findings -o $(1) $(RTL_FILES) >$(2) 2>&1

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT_TOOL) -exit $(1) >$(2) 2>&1

# Options of the layout tool's own, which the layout scripts take from the
# environment: repair buffers the nets of ports under case analysis
# (scan_en), the global route keeps to the real tracks, and the tree builder
# holds the clock skew target, spends no skew on purpose, and aims the
# leaves at 0.22 ns of slew at the slow corner, which the specification,
# section 8.1, derives from the 150 ps limit on the typical corner's clock
# pins (0.20 ns gave 119.6 ps, 0.30 ns gave 191.7 ps)
export REPAIR_OPTIONS := -case_ports
export ROUTE_OPTIONS  := -keep_to_tracks
export TREE_OPTIONS   := -max_skew 0.25 -may_skew 0 -useful_skew 0 -max_slew 0.22

# The clk_core trunk's long nets keep to met3 and met4 (clock_routing.tcl):
# the router's range for clock nets leaves out nets that reach a clock gate,
# and without a range of their own a feed of 2.3 mm ran 1.1 mm on met1, its
# hubs' inputs coming to 0.95 ns of slew at ss, and a channel line routed
# again by the balance ran 1.2 of its 1.6 mm on met1 and met2 (run 73)
export CLOCK_ROUTING  := tools/clock_routing.tcl

# The detailed router stops with its violations left, and the stage goes on
# to fill and save, once the file stop_route appears in the stage folder
export DETAIL_ROUTE_OPTIONS = -droute_stop_file $(DETAIL_DIR)/stop_route

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# $(call run_equivalence,JOB,LOG), run from the job's own folder
run_equivalence = $(EQUIVALENCE_TOOL) --config $(1) >$(2) 2>&1
