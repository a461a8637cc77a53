# =============================================================================
# b0.mk   B0 revision by ECO on the A0 layout, and its checks
# =============================================================================

# A0's routed database and its DEF; B0 keeps the A0 flow as it is
B0_START     ?= $(LEAF_DIR)/final.odb
B0_START_DEF ?= $(FINAL_DIR)/$(TOP).def
B0_DIR       ?= $(BUILD)/b0
B0_THREADS   ?= 4

# The kit's extraction rules, which sign-off reads too
B0_RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

B0_SDC     := $(B0_DIR)/$(TOP)_b0_func.sdc $(B0_DIR)/$(TOP)_b0_shift.sdc
B0_DEF     := $(B0_DIR)/$(TOP)_b0.def
B0_NETLIST := $(B0_DIR)/$(TOP)_b0.v
B0_GDS     := $(B0_DIR)/$(TOP)_b0.gds
B0_FAULTS  := $(B0_DIR)/faults

# Sign-off's own extraction of each B0 corner, which its run leaves
B0_CLOCK_SPEF ?= $(BUILD)/signoff/b0/parasitics/{corner}.spef

B0_OWN_CHECKS := b0-hold-buffers b0-hold-buffers-fails b0-spares b0-spares-fails b0-macros b0-macros-fails \
                 b0-clock-checks b0-clock-checks-fails \
                 b0-scan-sim b0-scan-sim-fails b0-reset-sim b0-reset-sim-fails \
                 b0-gate-sim b0-gate-sim-fails

.PHONY: b0 b0-checks $(B0_OWN_CHECKS)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each B0 mode is the A0 mode with the hold uncertainty and the data slew
# limit changed, written afresh at every build
$(B0_DIR)/$(TOP)_b0_%.sdc: constraints/$(TOP)_%.sdc scripts/b0_constraints.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/b0_constraints.py --top $(TOP) --modes $* --output $(B0_DIR)

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The stage reruns when the content of its inputs changes, not their dates
B0_INPUTS := $(B0_START) $(B0_SDC) flow/b0_eco.tcl flow/b0_moves.py flow/eco_reports.tcl flow/eco_route.tcl flow/extraction.tcl flow/setup.tcl flow/layer_rc.tcl tools/tools.mk

$(B0_DIR)/stamps/eco.sha: $(B0_INPUTS) FORCE
	@mkdir -p $(@D)
	@cat $(B0_INPUTS) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Slew and hold repair at ss and ff on the kit's extraction, legalization
# with every kept cell locked, routing of the touched nets and fill, in one
# session at a pinned thread count
$(B0_DIR)/b0.odb: $(B0_DIR)/stamps/eco.sha $(MACRO_LIBS) $(MACRO_LEFS)
	@mkdir -p $(B0_DIR)
	THREADS=$(B0_THREADS) PYTHON=$(PYTHON) FUNC_SDC=$(B0_DIR)/$(TOP)_b0_func.sdc \
	    FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" KIT_RULES=$(B0_RCX_RULES) VIEW_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	    INPUT_DB=$(B0_START) STAGE_DIR=$(B0_DIR) \
	    $(call run_layout,flow/b0_eco.tcl,$(B0_DIR)/b0_eco.log) || { rm -f $@; exit 1; }
	@grep -E '^(clock tree held|start |round|b0 |b0_moves)' $(B0_DIR)/b0_eco.log

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Islands of spares in free sites after the repairs, one island for about
# every 1,000 placed cells and more until every register is within 150 um
# of one (specification, section 9.5)
export SPARE_MIX     := inv_2:3 nand2_2:2 nor2_2:2 a21oi_2:1 o21ai_2:1 xor2_1:1 mux2_2:1 buf_4:2 sdfrtp_1:1
export SPARE_DENSITY := 1000
export SPARE_REACH   := 150

SPARE_INPUTS := $(B0_DIR)/b0.odb $(B0_SDC) flow/b0_spares.tcl flow/b0_moves.py flow/spare_plan.py flow/eco_reports.tcl flow/eco_route.tcl flow/extraction.tcl \
                flow/setup.tcl flow/layer_rc.tcl tools/tools.mk

$(B0_DIR)/stamps/spares.sha: $(SPARE_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ cat $(SPARE_INPUTS); echo $(SPARE_MIX) $(SPARE_DENSITY) $(SPARE_REACH); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_DIR)/b0_spares.odb: $(B0_DIR)/stamps/spares.sha
	THREADS=$(B0_THREADS) PYTHON=$(PYTHON) FUNC_SDC=$(B0_DIR)/$(TOP)_b0_func.sdc \
	    FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" KIT_RULES=$(B0_RCX_RULES) VIEW_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	    INPUT_DB=$(B0_DIR)/b0.odb STAGE_DIR=$(B0_DIR) \
	    $(call run_layout,flow/b0_spares.tcl,$(B0_DIR)/b0_spares.log) || { rm -f $@; exit 1; }
	@grep -E '^(islands|spare cells|share|spare area|worst reach|spares )' $(B0_DIR)/b0_spares.log

# -----------------------------------------------------------------------------
# Vias over cell cuts
# -----------------------------------------------------------------------------

# A router via whose cut partly covers a cut inside a cell, which the cells'
# LEF views do not show, is replaced by a met1 patch of the via's own met1
# shape where the met1 wiring of its net already lands on the pin; any other
# such via stops the build
MCON_CHECK := $(PYTHON_EXE) flow/mcon_overlap.py --cell-gds $(CELL_GDS) --lef $(TECH_LEF) $(CELL_LEF)

TRIM_INPUTS := $(B0_DIR)/b0_spares.odb flow/via_trim.tcl flow/mcon_overlap.py tools/tools.mk

$(B0_DIR)/stamps/trim.sha: $(TRIM_INPUTS) FORCE
	@mkdir -p $(@D)
	@cat $(TRIM_INPUTS) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_DIR)/b0_trim.odb: $(B0_DIR)/stamps/trim.sha
	INPUT_DB=$(B0_DIR)/b0_spares.odb OUTPUT_DB=$@ STAGE_DIR=$(B0_DIR) MCON_CHECK="$(MCON_CHECK)" \
	    $(call run_layout,flow/via_trim.tcl,$(B0_DIR)/via_trim.log) || { rm -f $@; exit 1; }
	@grep -E '^(mcon_overlap|via trim)' $(B0_DIR)/via_trim.log

# The routed DEF and netlist, and the move count against the start
$(B0_DEF): $(B0_DIR)/b0_trim.odb flow/final.tcl
	INPUT_DB=$< OUTPUT_DEF=$@ OUTPUT_NETLIST=$(B0_NETLIST) \
	    $(call run_layout,flow/final.tcl,$(B0_DIR)/final_def.log) || { rm -f $@; exit 1; }
	$(PYTHON) flow/b0_moves.py count --start $(B0_DIR)/start.def --final $@ \
	    --clock-cells $(B0_DIR)/clock_cells.txt --output $(B0_DIR)/moves.txt || { rm -f $@; exit 1; }

$(B0_GDS): $(B0_DEF) flow/gds_merge.py $(PLATFORM_DIR)/sky130hd.lyt $(MACRO_LEFS)
	$(PYTHON_EXE) flow/gds_merge.py --def $< --top $(TOP) \
	    --template $(PLATFORM_DIR)/sky130hd.lyt --technology $(B0_DIR)/klayout.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	    --output $@ >$(B0_DIR)/gds_merge.log 2>&1 || { cat $(B0_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@sed -n '/^top cells/,$$p' $(B0_DIR)/gds_merge.log

b0: $(B0_GDS)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The B0 layout is an input here and not a prerequisite, so that a check
# never starts the ECO. A missing input fails the check. Every step runs,
# and b0-checks fails at the end when any step failed.
b0-checks:
	@mkdir -p $(B0_DIR)
	@: >$(B0_DIR)/checks.txt
	@failed=0; \
	for step in $(B0_OWN_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step; status=$$?; \
	    result=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	    [ $$status -eq 0 ] || failed=1; \
	    printf '%-22s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >>$(B0_DIR)/checks.txt; \
	done; \
	cat $(B0_DIR)/checks.txt; \
	exit $$failed

# Hold buffers, those of the A0 flow and those that the ECO added, against
# 2% of the standard-cell area
HOLD_CHECK := $(PYTHON) scripts/check_hold_buffers.py --start $(B0_START_DEF) --lef $(CELL_LEF) $(MACRO_LEFS)

b0-hold-buffers: $(MACRO_LEFS)
	$(HOLD_CHECK) --def $(B0_DEF) --eco-cells $(B0_DIR)/hold_cells.txt --output $(B0_DIR)/hold_buffers.txt

# A copy of the B0 DEF gains delay cells of 2.5% of the cell area, which
# join the ECO's hold list together with a name that the DEF lacks
b0-hold-buffers-fails: $(MACRO_LEFS)
	@mkdir -p $(B0_FAULTS)
	$(PYTHON) tests/cases/b0_faults.py add-hold --input $(B0_DEF) --lef $(CELL_LEF) --share 2.5 \
	    --eco-cells $(B0_DIR)/hold_cells.txt --output $(B0_FAULTS)/hold_heavy.def --cells-output $(B0_FAULTS)/hold_heavy.cells
	@if $(HOLD_CHECK) --def $(B0_FAULTS)/hold_heavy.def --eco-cells $(B0_FAULTS)/hold_heavy.cells \
	        --output $(B0_FAULTS)/hold_heavy.txt >$(B0_FAULTS)/hold_heavy.log; then \
	    echo "check_hold_buffers passed a layout with 2.5% more hold cells"; exit 1; fi
	@grep -E "^FAIL  hold buffers .* of the standard-cell area, limit under 2%" $(B0_FAULTS)/hold_heavy.log
	@grep -F "FAIL  ECO hold cell hold_missing_0 is not in" $(B0_FAULTS)/hold_heavy.log
	@echo "check_hold_buffers failed the layout with added hold cells, as it must"

# Spare islands: mix, places, ties, the reach of every register and the share
SPARE_CHECK := $(PYTHON) scripts/check_spares.py --lef $(CELL_LEF) $(MACRO_LEFS) --mix $(SPARE_MIX) --reach $(SPARE_REACH)

b0-spares: $(MACRO_LEFS)
	$(SPARE_CHECK) --def $(B0_DEF)

# A copy of the B0 DEF loses one island's flip-flop, moves the island that
# alone reaches the most registers by 400 um, puts one spare input on a net
# of its own and leaves another open. Every fault is listed, since the
# layout may have others.
b0-spares-fails: $(MACRO_LEFS)
	@mkdir -p $(B0_FAULTS)
	$(PYTHON) tests/cases/b0_faults.py break-spares --input $(B0_DEF) --lef $(CELL_LEF) --reach $(SPARE_REACH) \
	    --output $(B0_FAULTS)/spares_broken.def --names-output $(B0_FAULTS)/spares_broken.names
	@if $(SPARE_CHECK) --def $(B0_FAULTS)/spares_broken.def --every-fault >$(B0_FAULTS)/spares_broken.log; then \
	    echo "check_spares passed a layout with broken spare islands"; exit 1; fi
	@grep -F "FAIL  island $$(sed -n 's/^stripped *//p' $(B0_FAULTS)/spares_broken.names) holds 0 sdfrtp_1 where the mix has 1" \
	    $(B0_FAULTS)/spares_broken.log
	@grep -F "FAIL  register $$(sed -n 's/^register *//p' $(B0_FAULTS)/spares_broken.names) is " $(B0_FAULTS)/spares_broken.log
	@grep -F "FAIL  $$(sed -n 's/^open *//p' $(B0_FAULTS)/spares_broken.names) is on net spare_fault_open, not on spare_" \
	    $(B0_FAULTS)/spares_broken.log
	@grep -F "FAIL  $$(sed -n 's/^loose *//p' $(B0_FAULTS)/spares_broken.names) is unconnected, not on spare_" $(B0_FAULTS)/spares_broken.log
	@echo "check_spares failed the broken spare islands, as it must"

# Macros of B0 against those of A0: names, masters, places, orientations
MACRO_CHECK := $(PYTHON) scripts/check_macros.py --start $(B0_START_DEF) --lef $(MACRO_LEFS)

b0-macros: $(MACRO_LEFS)
	$(MACRO_CHECK) --def $(B0_DEF)

# One macro is shifted by a site, one mirrored and one removed in a copy of
# the B0 DEF
b0-macros-fails: $(MACRO_LEFS)
	@mkdir -p $(B0_FAULTS)
	$(PYTHON) tests/cases/b0_faults.py move-macros --input $(B0_DEF) --output $(B0_FAULTS)/macros_moved.def
	@if $(MACRO_CHECK) --def $(B0_FAULTS)/macros_moved.def >$(B0_FAULTS)/macros_moved.log; then \
	    echo "check_macros passed a layout with moved macros"; exit 1; fi
	@grep -F "FAIL  macro u_link.u_macro moved" $(B0_FAULTS)/macros_moved.log
	@grep -F "FAIL  macro u_flow.u_macro turned from N to FS" $(B0_FAULTS)/macros_moved.log
	@grep -F "FAIL  macro u_next_1.u_macro missing" $(B0_FAULTS)/macros_moved.log
	@echo "check_macros failed the moved macros, as it must"

# The clock checks of A0 on the B0 netlist, parasitics and constraints
B0_CLOCK_CHECK := $(PYTHON) scripts/check_clocks.py --top $(TOP) --sdc-dir $(B0_DIR) --sdc-stem $(TOP)_b0 \
                  --threads $(CHECK_THREADS) --cell-liberty-dir $(CELL_LIBERTY_DIR) --macro-liberty $(MACRO_LIBS)

b0-clock-checks: $(MACRO_LIBS)
	@mkdir -p $(B0_DIR)/clockcheck
	$(B0_CLOCK_CHECK) --netlist $(B0_NETLIST) --spef $(B0_CLOCK_SPEF) --output $(B0_DIR)/clockcheck \
	    2>&1 | tee $(B0_DIR)/clockcheck/clock_checks.log

# The leaf buffer with the most loads becomes the weakest clock buffer in a
# copy of the B0 netlist
b0-clock-checks-fails: $(MACRO_LIBS)
	@mkdir -p $(B0_FAULTS)
	$(PYTHON) tests/cases/layout_faults.py weak-clock-buffer --input $(B0_NETLIST) \
	    --output $(B0_FAULTS)/weak_buffer.v --target $(B0_FAULTS)/weak_buffer.net
	@if $(B0_CLOCK_CHECK) --netlist $(B0_FAULTS)/weak_buffer.v --spef $(B0_CLOCK_SPEF) \
	        --corners ss_100C_1v60 --modes func --output $(B0_FAULTS)/weak_buffer >$(B0_FAULTS)/weak_buffer.log; then \
	    echo "check_clocks passed the B0 netlist with a weak clock buffer"; exit 1; fi
	@grep -F "FAIL  clock slew ss_100C_1v60 func" $(B0_FAULTS)/weak_buffer.log \
	    | grep -F "(net $$(cat $(B0_FAULTS)/weak_buffer.net))"
	@echo "check_clocks failed the B0 netlist with a weak clock buffer, as it must"

# Scan shift through the nine chains, the four-state reset run and the
# clock-gate enable run on the B0 netlist, each with its broken copies. The
# ECO keeps A0's chains, so the chain lengths come from A0's stitch.
B0_NETSIM := $(MAKE) --no-print-directory FINAL_NETLIST=$(B0_NETLIST) NETSIM_DIR=$(BUILD)/netsim_b0

b0-scan-sim b0-scan-sim-fails b0-reset-sim b0-reset-sim-fails b0-gate-sim b0-gate-sim-fails:
	@$(B0_NETSIM) $(@:b0-%=%)
