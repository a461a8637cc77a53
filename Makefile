# =============================================================================
# Makefile   Synthesis, layout and checks of yurt_dls
# =============================================================================

SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON  ?= python3
# The layout steps give the same result at the same thread count only, so
# every target builds with this one
THREADS ?= 8
TOP     := yurt_dls

BUILD      := build
FLOW_BUILD := $(BUILD)/flow
KIT_DIR    := $(FLOW_BUILD)/kit
SYNTH_DIR  := $(FLOW_BUILD)/synth
STAMP_DIR  := $(FLOW_BUILD)/stamps

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

KIT          := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB     := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB     := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS   := $(SRAMS:%=$(KIT_DIR)/%.lef)
MACRO_LIBS   := $(SRAMS:%=$(KIT_DIR)/%_TT_1p8V_25C.lib)

SYNTH_LIBERTY := $(SLOW_LIB) $(MACRO_LIBS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

FUNC_SDC  := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

NETLIST ?= $(SYNTH_DIR)/$(TOP).v

FLOOR_DIR   := $(FLOW_BUILD)/floorplan
SCAN_DIR    := $(FLOW_BUILD)/scan
PLACE_DIR   := $(FLOW_BUILD)/place
STITCH_DIR  := $(FLOW_BUILD)/stitch
ROUTE_DIR   := $(FLOW_BUILD)/route
TREE_DIR    := $(FLOW_BUILD)/clock_tree
DETAIL_DIR  := $(FLOW_BUILD)/detail_route
BALANCE_DIR := $(FLOW_BUILD)/balance
HOLD_DIR    := $(FLOW_BUILD)/hold
LEAF_DIR    := $(FLOW_BUILD)/leaves
FINAL_DIR   := $(FLOW_BUILD)/final
EQUIV_DIR   := $(FLOW_BUILD)/equivalence
EARLY_LOG   := $(FLOW_BUILD)/early.log

export THREADS TOP PLATFORM_DIR TECH_LEF CELL_LEF FUNC_SDC SHIFT_SDC
export LIBERTY     = $(SLOW_LIB) $(MACRO_LIBS)
export KIT_RULES   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
export VIEW_LEFS   = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
export MACRO_LEF   = $(MACRO_LEFS)

.PHONY: all synth floorplan scan place stitch route clock-tree detail-route balance hold leaves final pictures early equivalence check signoff \
        check-floorplan check-floorplan-fails check-gds-fails power-sources tool-check ci ci-flow clean-flow concept FORCE

all: route pictures check

include tools/tools.mk
include tb/bench.mk
include tools/sim.mk
include tb/netlist.mk
include tb/scrub.mk
include scripts/route_checks.mk
include scripts/checks.mk
include scripts/views.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(STAMP_DIR)/NAME.sha changes only when the content of its files changes, so
# a stage reruns on an edit and not on a touched date.
define content_stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Run-time copies of the kit's SRAM views
# -----------------------------------------------------------------------------

# The abstracts get antenna gate area on their inputs, and the Liberty loses
# its 0.04 ns input slew limit, which no cell meets and which stops repair.
$(KIT_DIR)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' \
	    -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< >$@

$(KIT_DIR)/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< >$@

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,synth,$(RTL_FILES) tools/synthesis.tcl $(FUNC_SDC) $(MACRO_LIBS)))

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" $(call run_synthesis,$(SYNTH_DIR)/synthesis.log)
	$(PYTHON) flow/cell_counts.py $@ --liberty $(SLOW_LIB) >$(SYNTH_DIR)/cell_counts.txt

synth: $(SYNTH_DIR)/$(TOP).v

# -----------------------------------------------------------------------------
# Floorplan, scan swap, placement, stitch and global route
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,floorplan,$(NETLIST) flow/floorplan.py flow/concept_floorplan.py flow/floorplan.tcl flow/setup.tcl flow/layer_rc.tcl flow/pdn.tcl $(FUNC_SDC) $(MACRO_LEFS) $(MACRO_LIBS)))

$(FLOOR_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(FLOOR_DIR)
	$(PYTHON) $(if $(CONCEPT),flow/concept_floorplan.py --concept $(CONCEPT),flow/floorplan.py) \
	    --netlist $(NETLIST) --lef $(MACRO_LEFS) --output $(FLOOR_DIR)/places.tcl
	NETLIST=$(NETLIST) STAGE_DIR=$(FLOOR_DIR) $(call run_layout,flow/floorplan.tcl,$(FLOOR_DIR)/floorplan.log)

$(eval $(call content_stamp,scan,$(FLOOR_DIR)/floorplan.odb flow/scan_swap.tcl flow/setup.tcl flow/layer_rc.tcl $(FUNC_SDC)))

$(SCAN_DIR)/scan.odb: $(STAMP_DIR)/scan.sha
	@mkdir -p $(SCAN_DIR)
	INPUT_DB=$(FLOOR_DIR)/floorplan.odb STAGE_DIR=$(SCAN_DIR) $(call run_layout,flow/scan_swap.tcl,$(SCAN_DIR)/scan.log)

$(eval $(call content_stamp,place,$(SCAN_DIR)/scan.odb $(FLOOR_DIR)/places.tcl flow/place.tcl flow/setup.tcl flow/layer_rc.tcl $(FUNC_SDC)))

$(PLACE_DIR)/place.odb: $(STAMP_DIR)/place.sha
	@mkdir -p $(PLACE_DIR)
	INPUT_DB=$(SCAN_DIR)/scan.odb FLOOR_DIR=$(FLOOR_DIR) STAGE_DIR=$(PLACE_DIR) $(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log)

$(eval $(call content_stamp,stitch,$(PLACE_DIR)/place.odb flow/stitch.tcl flow/setup.tcl flow/layer_rc.tcl tools/tools.mk $(FUNC_SDC)))

$(STITCH_DIR)/placed.odb: $(STAMP_DIR)/stitch.sha
	@mkdir -p $(STITCH_DIR)
	INPUT_DB=$(PLACE_DIR)/place.odb STAGE_DIR=$(STITCH_DIR) $(call run_layout,flow/stitch.tcl,$(STITCH_DIR)/stitch.log)

$(eval $(call content_stamp,route,$(STITCH_DIR)/placed.odb flow/global_route.tcl flow/setup.tcl flow/layer_rc.tcl tools/tools.mk $(FUNC_SDC)))

$(ROUTE_DIR)/routed.odb: $(STAMP_DIR)/route.sha
	@mkdir -p $(ROUTE_DIR)
	INPUT_DB=$(STITCH_DIR)/placed.odb STAGE_DIR=$(ROUTE_DIR) $(call run_layout,flow/global_route.tcl,$(ROUTE_DIR)/global_route.log)

# The clock trees start from the stitched placement and are not yet part of
# ci-flow; the SRAMs have a typical view only, which both corners read
$(eval $(call content_stamp,clock_tree,$(STITCH_DIR)/placed.odb flow/clock_tree.tcl flow/clock_trunk.tcl tools/clock_routing.tcl flow/setup.tcl flow/layer_rc.tcl tools/tools.mk $(FUNC_SDC)))

$(TREE_DIR)/clock_tree.odb: $(STAMP_DIR)/clock_tree.sha
	@mkdir -p $(TREE_DIR)
	FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" INPUT_DB=$(STITCH_DIR)/placed.odb STAGE_DIR=$(TREE_DIR) \
	    $(call run_layout,flow/clock_tree.tcl,$(TREE_DIR)/clock_tree.log)

# Global route, repair at both corners, antennas, detailed route and fill on
# the clock trees. Each step leaves its own database in the folder. The
# checks run after final.odb is written, so it is removed when they fail.
$(eval $(call content_stamp,detail_route,$(TREE_DIR)/clock_tree.odb flow/detail_route.tcl flow/setup.tcl flow/layer_rc.tcl tools/tools.mk $(FUNC_SDC)))

$(DETAIL_DIR)/final.odb: $(STAMP_DIR)/detail_route.sha
	@mkdir -p $(DETAIL_DIR)
	rm -f $(DETAIL_DIR)/stop_route
	FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" INPUT_DB=$(TREE_DIR)/clock_tree.odb STAGE_DIR=$(DETAIL_DIR) \
	    $(call run_layout,flow/detail_route.tcl,$(DETAIL_DIR)/detail_route.log) || { rm -f $@; exit 1; }

# Clock skew balance by ECO on the routed design, in rounds of buffers in
# front of early taps or leaves. Each round is extracted with sign-off's
# engine and the kit's rules at the slow corner, and routed before the next is judged;
# the last round only measures, and its slow extraction stands for the
# route checks. The detailed route's violation report stands for the stage
# until a round routes again.
BALANCE_ROUNDS := 1 2 3 4

$(eval $(call content_stamp,balance,$(DETAIL_DIR)/final.odb flow/clock_balance.tcl flow/final.tcl flow/extraction.tcl flow/setup.tcl flow/layer_rc.tcl tools/tools.mk $(FUNC_SDC)))

$(BALANCE_DIR)/final.odb: $(STAMP_DIR)/balance.sha
	@mkdir -p $(BALANCE_DIR)
	rm -rf $(BALANCE_DIR)/round_*
	cp $(DETAIL_DIR)/route_drc.rpt $(BALANCE_DIR)/route_drc.rpt
	@input=$(DETAIL_DIR)/final.odb; \
	for round in $(BALANCE_ROUNDS); do \
	    folder=$(BALANCE_DIR)/round_$$round; \
	    mkdir -p $$folder; \
	    INPUT_DB=$$input OUTPUT_DEF=$$folder/$(TOP).def OUTPUT_NETLIST=$$folder/$(TOP).v \
	        $(call run_layout,flow/final.tcl,$$folder/final_def.log) || exit 1; \
	    VIEW_DEF=$$folder/$(TOP).def VIEW_DIR=$$folder EXTRACT_CORNERS=slow \
	        openroad -no_splash -no_init -exit flow/extraction.tcl >$$folder/extraction.log 2>&1 \
	        || { tail $$folder/extraction.log; echo "extraction of round $$round failed"; exit 1; }; \
	    insert=$$([ $$round = $(lastword $(BALANCE_ROUNDS)) ] && echo 0 || echo 1); \
	    FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" INPUT_DB=$$input STAGE_DIR=$(BALANCE_DIR) \
	        BALANCE_ROUND=$$round BALANCE_INSERT=$$insert ROUND_DB=$$folder/balanced.odb \
	        BALANCE_SPEF=$$folder/slow.spef \
	        $(call run_layout,flow/clock_balance.tcl,$$folder/clock_balance.log) || exit 1; \
	    grep -E '^(round|clock delay)' $$folder/clock_balance.log; \
	    input=$$folder/balanced.odb; \
	    cp $$folder/slow.spef $(BALANCE_DIR)/balanced.spef; \
	    grep -q '^clock delay buffers inserted: 0$$' $$folder/clock_balance.log && break; \
	done; \
	cp $$input $@

# Slew, setup and hold repair by ECO on the balanced layout, in rounds. The
# balance can move a branch later after the flow's hold repair, and a
# register on it lose hold from an input port, and a long net buffered on
# estimates can miss slew and setup once routed. Each round extracts its
# start with sign-off's engine at both corners, repairs where a pin or path
# misses, and routes only the nets of the added and resized cells again. A
# round that changes no cell ends the loop, and the result is extracted at
# the slow corner for the route checks.
$(eval $(call content_stamp,hold,$(BALANCE_DIR)/final.odb flow/hold_eco.tcl flow/final.tcl flow/extraction.tcl flow/setup.tcl flow/layer_rc.tcl tools/tools.mk $(FUNC_SDC)))

$(HOLD_DIR)/final.odb: $(STAMP_DIR)/hold.sha
	@rm -rf $(HOLD_DIR)
	@mkdir -p $(HOLD_DIR)
	cp $(BALANCE_DIR)/route_drc.rpt $(HOLD_DIR)/route_drc.rpt
	input=$(BALANCE_DIR)/final.odb; \
	for round in 1 2 3; do \
	    folder=$(HOLD_DIR)/round_$$round; \
	    mkdir -p $$folder/start; \
	    INPUT_DB=$$input OUTPUT_DEF=$$folder/start/$(TOP).def OUTPUT_NETLIST=$$folder/start/$(TOP).v \
	        $(call run_layout,flow/final.tcl,$$folder/start/final_def.log) || exit 1; \
	    VIEW_DEF=$$folder/start/$(TOP).def VIEW_DIR=$$folder/start \
	        openroad -no_splash -no_init -exit flow/extraction.tcl >$$folder/start/extraction.log 2>&1 \
	        || { tail $$folder/start/extraction.log; echo "extraction of round $$round failed"; exit 1; }; \
	    FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" INPUT_DB=$$input STAGE_DIR=$$folder \
	        HOLD_SPEF_DIR=$$folder/start OUTPUT_DB=$$folder/repaired.odb \
	        $(call run_layout,flow/hold_eco.tcl,$$folder/hold_eco.log) || exit 1; \
	    echo "round $$round"; \
	    grep -E '^(balanced (setup|hold) slack|balanced slew|nets routed again|cells (added|resized)|slew violations)' $$folder/hold_eco.log; \
	    input=$$folder/repaired.odb; \
	    [ ! -f $$folder/route_drc.rpt ] || cp $$folder/route_drc.rpt $(HOLD_DIR)/route_drc.rpt; \
	    grep -q '^cells added: 0$$' $$folder/hold_eco.log && grep -q '^cells resized: 0$$' $$folder/hold_eco.log && break; \
	done; \
	cp $$input $(HOLD_DIR)/repaired.odb
	INPUT_DB=$(HOLD_DIR)/repaired.odb OUTPUT_DEF=$(HOLD_DIR)/$(TOP).def OUTPUT_NETLIST=$(HOLD_DIR)/$(TOP).v \
	    $(call run_layout,flow/final.tcl,$(HOLD_DIR)/final_def.log)
	VIEW_DEF=$(HOLD_DIR)/$(TOP).def VIEW_DIR=$(HOLD_DIR) EXTRACT_CORNERS=slow \
	    openroad -no_splash -no_init -exit flow/extraction.tcl >$(HOLD_DIR)/extraction.log 2>&1 \
	    || { tail $(HOLD_DIR)/extraction.log; echo "extraction of the repaired layout failed"; exit 1; }
	mv $(HOLD_DIR)/slow.spef $(HOLD_DIR)/repaired.spef
	mv $(HOLD_DIR)/repaired.odb $@

# Clock leaf nets whose register or SRAM clock pins exceed 0.235 ns of slew
# at ss, which maps to the 150 ps limit at tt, are routed again on the
# layers of the leaf hook; the result is extracted at the slow corner and
# checked again, and the stage fails on any pin left over
LEAF_SLEW := 0.235

$(eval $(call content_stamp,leaves,$(HOLD_DIR)/final.odb flow/leaf_slew.tcl tools/leaf_routing.tcl flow/final.tcl flow/extraction.tcl flow/setup.tcl flow/layer_rc.tcl $(FUNC_SDC)))

$(LEAF_DIR)/final.odb: $(STAMP_DIR)/leaves.sha
	@rm -rf $(LEAF_DIR)
	@mkdir -p $(LEAF_DIR)
	cp $(HOLD_DIR)/route_drc.rpt $(LEAF_DIR)/route_drc.rpt
	FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" INPUT_DB=$(HOLD_DIR)/final.odb LEAF_SPEF=$(HOLD_DIR)/repaired.spef \
	    LEAF_SLEW=$(LEAF_SLEW) LEAF_ROUTING=tools/leaf_routing.tcl OUTPUT_DB=$(LEAF_DIR)/routed.odb STAGE_DIR=$(LEAF_DIR) \
	    $(call run_layout,flow/leaf_slew.tcl,$(LEAF_DIR)/leaf_slew.log)
	@grep '^leaf nets' $(LEAF_DIR)/leaf_slew.log
	INPUT_DB=$(LEAF_DIR)/routed.odb OUTPUT_DEF=$(LEAF_DIR)/$(TOP).def OUTPUT_NETLIST=$(LEAF_DIR)/$(TOP).v \
	    $(call run_layout,flow/final.tcl,$(LEAF_DIR)/final_def.log)
	VIEW_DEF=$(LEAF_DIR)/$(TOP).def VIEW_DIR=$(LEAF_DIR) EXTRACT_CORNERS=slow \
	    openroad -no_splash -no_init -exit flow/extraction.tcl >$(LEAF_DIR)/extraction.log 2>&1 \
	    || { tail $(LEAF_DIR)/extraction.log; echo "extraction of the leaf stage failed"; exit 1; }
	mv $(LEAF_DIR)/slow.spef $(LEAF_DIR)/repaired.spef
	FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" INPUT_DB=$(LEAF_DIR)/routed.odb LEAF_SPEF=$(LEAF_DIR)/repaired.spef \
	    LEAF_SLEW=$(LEAF_SLEW) LEAF_CHECK=1 STAGE_DIR=$(LEAF_DIR) \
	    $(call run_layout,flow/leaf_slew.tcl,$(LEAF_DIR)/leaf_check.log) || { grep -E '^(leaf|FAIL)' $(LEAF_DIR)/leaf_check.log; exit 1; }
	@grep '^leaf nets' $(LEAF_DIR)/leaf_check.log
	mv $(LEAF_DIR)/routed.odb $@

# The routed DEF and its stream with the kit's cell and SRAM layouts, which
# signoff reads
CELL_GDS  := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(SRAMS:%=$(KIT)/sky130_sram_macros/gds/%.gds)

$(FINAL_DIR)/$(TOP).def: $(LEAF_DIR)/final.odb flow/final.tcl
	@mkdir -p $(FINAL_DIR)
	INPUT_DB=$< OUTPUT_DEF=$@ OUTPUT_NETLIST=$(FINAL_DIR)/$(TOP).v \
	    $(call run_layout,flow/final.tcl,$(FINAL_DIR)/final_def.log) || { rm -f $@; exit 1; }

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def flow/gds_merge.py $(PLATFORM_DIR)/sky130hd.lyt $(MACRO_LEFS)
	$(PYTHON_EXE) flow/gds_merge.py --def $< --top $(TOP) \
	    --template $(PLATFORM_DIR)/sky130hd.lyt --technology $(FINAL_DIR)/klayout.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	    --output $@ >$(FINAL_DIR)/gds_merge.log 2>&1 || { cat $(FINAL_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@sed -n '/^top cells/,$$p' $(FINAL_DIR)/gds_merge.log

final: $(FINAL_DIR)/$(TOP).gds

# Without the SRAM layouts the stream must fail its empty-cell check
check-gds-fails: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(FLOW_BUILD)/gds_faults
	@if $(PYTHON_EXE) flow/gds_merge.py --def $< --top $(TOP) \
	        --template $(PLATFORM_DIR)/sky130hd.lyt --technology $(FLOW_BUILD)/gds_faults/klayout.lyt \
	        --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) \
	        --output $(FLOW_BUILD)/gds_faults/$(TOP).gds >$(FLOW_BUILD)/gds_faults/gds_merge.log 2>&1; then \
	    echo "gds_merge.py passed a stream without SRAM layouts"; exit 1; fi
	@grep -q "FAIL  cell sky130_sram_2kbyte_1rw1r_32x512_8 has no layout" $(FLOW_BUILD)/gds_faults/gds_merge.log
	@echo "gds_merge.py failed the stream without SRAM layouts, as it must"

# Feed points of the supply, regenerated when the grid changes
power-sources: $(FLOOR_DIR)/floorplan.odb
	$(PYTHON) flow/power_sources.py --def $(FLOOR_DIR)/floorplan.def --output signoff/$(TOP).sources.toml

floorplan: $(FLOOR_DIR)/floorplan.odb
scan:      $(SCAN_DIR)/scan.odb
place:     $(PLACE_DIR)/place.odb
stitch:    $(STITCH_DIR)/placed.odb
route:     $(ROUTE_DIR)/routed.odb
clock-tree: $(TREE_DIR)/clock_tree.odb
detail-route: $(DETAIL_DIR)/final.odb
balance:   $(BALANCE_DIR)/final.odb
hold:      $(HOLD_DIR)/final.odb
leaves:    $(LEAF_DIR)/final.odb

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

PICTURE_DIR := $(FLOW_BUILD)/pictures

pictures: $(STITCH_DIR)/placed.odb $(ROUTE_DIR)/routed.odb $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(PICTURE_DIR)
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FINAL_DIR)/$(TOP).def >$(PICTURE_DIR)/routed_signals.def
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DIR)/routed_signals.def IMAGE=$(PICTURE_DIR)/routed_full.png RESOLUTION=1.5 \
	    openroad -exit flow/picture.tcl >$(PICTURE_DIR)/routed_picture.log 2>&1
	magick $(PICTURE_DIR)/routed_full.png -resize 640x -colors 32 $(PICTURE_DIR)/routed.png
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(STITCH_DIR)/placed.def >$(PICTURE_DIR)/placed_cells.def
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DIR)/placed_cells.def IMAGE=$(PICTURE_DIR)/placed_full.png RESOLUTION=1.5 \
	    openroad -exit flow/picture.tcl >$(PICTURE_DIR)/picture.log 2>&1
	magick $(PICTURE_DIR)/placed_full.png -resize 640x -colors 32 $(PICTURE_DIR)/placed.png
	$(PYTHON) flow/tree_picture.py --def $(FINAL_DIR)/$(TOP).def --lef $(MACRO_LEFS) \
	    --output $(PICTURE_DIR)/clock_tree.png
	$(PYTHON) flow/congestion_map.py --report $(ROUTE_DIR)/congestion_placed.rpt --def $(STITCH_DIR)/placed.def \
	    --lef $(MACRO_LEFS) --output $(PICTURE_DIR)/congestion.png --summary $(ROUTE_DIR)/congestion_map.txt
	$(PYTHON) flow/congestion_map.py --report $(ROUTE_DIR)/congestion.rpt --def $(STITCH_DIR)/placed.def \
	    --lef $(MACRO_LEFS) --output $(PICTURE_DIR)/congestion_repaired.png --summary $(ROUTE_DIR)/congestion_map_repaired.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan: $(STITCH_DIR)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --def $(STITCH_DIR)/placed.def --lef $(MACRO_LEFS) $(CELL_LEF) \
	    --flow flow

# The planted faults must each be reported, and the check must fail
check-floorplan-fails: $(MACRO_LEFS)
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_faults.def \
	        --lef $(MACRO_LEFS) $(CELL_LEF) --flow flow >$(FLOW_BUILD)/check_faults.log; then \
	    echo "check_floorplan passed a floorplan with planted faults"; exit 1; fi
	@grep -q "FAIL  u_flow.u_macro is FIXED in orientation E" $(FLOW_BUILD)/check_faults.log
	@grep -q "FAIL  .*tod\[0\] on side other" $(FLOW_BUILD)/check_faults.log
	@grep -q "FAIL  scan chain 0: 0 flops" $(FLOW_BUILD)/check_faults.log
	@echo "check_floorplan failed the planted faults, as it must"

early: $(STITCH_DIR)/placed.odb
	signoff run signoff/$(TOP).toml --early $(STITCH_DIR)/placed.def 2>&1 | tee $(EARLY_LOG)

# The routed netlist is proved against the RTL. The proof runs in the build
# folder's real path, with its inputs one folder below.
equivalence: $(FINAL_DIR)/$(TOP).def $(SYNTH_DIR)/$(TOP).v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(call write_reference,$(EQUIV_DIR)/inputs/reference.v,$(EQUIV_DIR)/reference.log)
	$(PYTHON) tools/equivalence.py --netlist $(FINAL_DIR)/$(TOP).v --stages $(SYNTH_DIR)/stages \
	    --liberty $(SYNTH_LIBERTY) --folder $(EQUIV_DIR)
	cd $$(realpath $(EQUIV_DIR)) && $(call run_equivalence,job.yaml,equivalence.log)

check: check-floorplan check-floorplan-fails

# -----------------------------------------------------------------------------
# Machine tools
# -----------------------------------------------------------------------------

OPEN_TOOLS := signoff verilator openroad
open_version = $(1) $(if $(filter openroad,$(1)),-version,--version)

tool-check:
	@status=0; \
	$(foreach tool,$(OPEN_TOOLS) $(TEAM_TOOLS),command -v $(tool) >/dev/null || { echo "missing tool: $(tool)"; status=1; };) \
	for folder in "$(PDK_ROOT)/sky130A/libs.ref" "$(PLATFORM_DIR)"; do \
	    [ -d "$$folder" ] || { echo "missing kit folder: $$folder"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(foreach tool,$(OPEN_TOOLS),version=$$($(call open_version,$(tool)) 2>&1 </dev/null) \
	    || { echo "$(tool) gives no version"; exit 1; }; \
	    printf '%-10s %s\n' $(tool) "$$(printf '%s\n' "$$version" | sed -n 1p)";) \
	$(foreach tool,$(TEAM_TOOLS),version=$$($(call tool_version,$(tool)) 2>&1 </dev/null) \
	    || { echo "$(tool) gives no version"; exit 1; }; \
	    printf '%-10s %s\n' $(tool) "$$(printf '%s\n' "$$version" | sed -n 1p)";)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_THREADS  ?= 14
CI_FUNCTION := $(BUILD)/signoff/ci-function

# Every step runs, so that one failure does not hide another; the target
# fails at the end when any step failed
ci:
	@mkdir -p $(BUILD)
	@: >$(BUILD)/ci_steps.txt
	@failed=0; \
	for step in function flow floorplan-faults; do \
	    start=$$(date +%s); \
	    case $$step in \
	    function)         signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_FUNCTION) ;; \
	    flow)             $(MAKE) --no-print-directory ci-flow ;; \
	    floorplan-faults) $(MAKE) --no-print-directory check-floorplan-fails ;; \
	    esac; \
	    status=$$?; \
	    result=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	    [ $$status -eq 0 ] || failed=1; \
	    printf '%-17s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >>$(BUILD)/ci_steps.txt; \
	done; \
	cat $(BUILD)/ci_steps.txt; \
	echo "$$(grep -c ' pass ' $(BUILD)/ci_steps.txt) passed, $$(grep -c ' FAIL ' $(BUILD)/ci_steps.txt) failed"; \
	exit $$failed

# Macro arrangements at 5.30 mm2, each from the frozen netlist through
# global route in a folder of its own, with its route demand by net class
CONCEPT_BUILD = $(BUILD)/concepts/$(CONCEPT)

concept: $(SYNTH_DIR)/$(TOP).v
	@test -n "$(CONCEPT)" || { echo "concept: name one with CONCEPT="; exit 1; }
	$(MAKE) FLOW_BUILD=$(CONCEPT_BUILD) NETLIST=$(abspath $(SYNTH_DIR)/$(TOP).v) CONCEPT=$(CONCEPT) \
	    $(CONCEPT_BUILD)/route/routed.odb
	$(PYTHON) scripts/route_demand.py --def $(CONCEPT_BUILD)/stitch/placed.def \
	    --guide $(CONCEPT_BUILD)/route/routed.guide --lef $(MACRO_LEFS) >$(CONCEPT_BUILD)/route_demand.txt
	$(PYTHON) flow/congestion_map.py --report $(CONCEPT_BUILD)/route/congestion_placed.rpt \
	    --def $(CONCEPT_BUILD)/stitch/placed.def --lef $(MACRO_LEFS) \
	    --output $(CONCEPT_BUILD)/congestion.png --summary $(CONCEPT_BUILD)/congestion_map.txt
	@grep -A9 GRT-0096 $(CONCEPT_BUILD)/route/global_route.log | grep '^Total'
	@grep -E '^(wns|tns)' $(CONCEPT_BUILD)/route/global_route.log

ci-flow:
	@mkdir -p $(FLOW_BUILD)
	@: >$(FLOW_BUILD)/ci_times.txt
	@for step in synth floorplan scan place stitch check-floorplan early clock-tree detail-route balance final \
	             check-route check-route-fails equivalence; do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "$$step failed" >>$(FLOW_BUILD)/ci_times.txt; exit 1; }; \
	    echo "$$step $$(( $$(date +%s) - start )) s" >>$(FLOW_BUILD)/ci_times.txt; \
	done
	@cat $(FLOW_BUILD)/ci_times.txt

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole sign-off of A0 and the checks that it does not make, then the B0
# ECO, its whole sign-off and its own checks, and the same for the B1 ECO,
# each check beside the run that shows it failing on a bad input. Every step runs, and the target fails at
# the end when any step failed. A sign-off step passes only on the verdict
# SIGNOFF PASS, since the command also ends with 0 on an open item. The own
# clock checks and the views read the parasitics of each sign-off run.
SIGNOFF_THREADS ?= 14
SIGNOFF_OUT     := $(BUILD)/signoff/full
SIGNOFF_B0_OUT  := $(BUILD)/signoff/b0
SIGNOFF_B1_OUT  := $(BUILD)/signoff/b1
SIGNOFF_ARGS    ?=
# Parts of the step list can run as jobs side by side, each with its own
# list of step times
SIGNOFF_TIMES   ?= $(BUILD)/signoff/steps.txt
OWN_CHECKS      := scan-sim scan-sim-fails reset-sim reset-sim-fails gate-sim gate-sim-fails \
                   clock-checks clock-checks-fails \
                   utilization utilization-fails views views-check-fails scrub-sim scrub-sim-fails mutant-proofs \
                   mutant-miter mutant-miter-fails
SIGNOFF_STEPS    = signoff-a0 $(OWN_CHECKS) b0 signoff-b0 $(B0_OWN_CHECKS) views-b0 \
                   b1 signoff-b1 $(B1_OWN_CHECKS) views-b1

# $(call signoff_step,CONFIG,OUT,LOG)
signoff_step = signoff run $(1) -j $(SIGNOFF_THREADS) --out $(2) $(SIGNOFF_ARGS) >$(3) 2>&1; \
               grep -q '^SIGNOFF PASS' $(3); status=$$?; grep '^SIGNOFF' $(3)

signoff: final
	@mkdir -p $(BUILD)/signoff
	@: >$(SIGNOFF_TIMES)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    case $$step in \
	    signoff-a0) $(call signoff_step,signoff/$(TOP).toml,$(SIGNOFF_OUT),$(BUILD)/signoff/full.log) ;; \
	    signoff-b0) $(call signoff_step,signoff/$(TOP)_b0.toml,$(SIGNOFF_B0_OUT),$(BUILD)/signoff/b0.log) ;; \
	    signoff-b1) $(call signoff_step,signoff/$(TOP)_b1.toml,$(SIGNOFF_B1_OUT),$(BUILD)/signoff/b1.log) ;; \
	    *)          $(MAKE) --no-print-directory $$step; status=$$? ;; \
	    esac; \
	    result=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	    [ $$status -eq 0 ] || failed=1; \
	    printf '%-22s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >>$(SIGNOFF_TIMES); \
	done; \
	cat $(SIGNOFF_TIMES); \
	exit $$failed

clean-flow:
	rm -rf $(FLOW_BUILD)
include scripts/b0.mk
include scripts/b1.mk
