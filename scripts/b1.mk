# =============================================================================
# b1.mk   B1 stepping by metal-only ECO on the B0 layout
# =============================================================================

B1_DIR     ?= $(BUILD)/b1
B1_SOURCE  := $(B1_DIR)/source
B1_PATCHES := eco/b1_rtl.patch eco/b1_bench.patch

.PHONY: b1-source b1-bench b1-sim-bench

# -----------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# -----------------------------------------------------------------------------

# rtl/, tb/ and model/ stay as released, so that A0 and B0 rebuild
# unchanged. The copy gets its own cases from its own model, and its own
# design description, whose paths point into the copy.
B1_COPIED := $(RTL_FILES) tb/yurt_dls_tb.sv model/dls_model.py model/gen_cases.py design.json

$(B1_SOURCE)/design.json: $(B1_COPIED) $(B1_PATCHES) scripts/b1_design.py
	rm -rf $(B1_SOURCE)
	mkdir -p $(B1_SOURCE)/tests/cases
	cp --parents $(B1_COPIED) $(B1_SOURCE)
	for patch in $(B1_PATCHES); do \
	    [ ! -s $$patch ] || patch -s -p1 -d $(B1_SOURCE) <$$patch || exit 1; \
	done
	$(PYTHON) $(B1_SOURCE)/model/gen_cases.py >$(B1_SOURCE)/cases.log
	$(PYTHON) scripts/b1_design.py --input design.json --source $(B1_SOURCE) --output $@

b1-source: $(B1_SOURCE)/design.json

B1_DESIGN_FILES := $(addprefix $(B1_SOURCE)/,$(RTL_FILES))
B1_BENCH_VARS   = BENCH_FILES=$(B1_SOURCE)/tb/yurt_dls_tb.sv DESIGN_FILES="$(B1_DESIGN_FILES)" \
                  BENCH_DIR=$(B1_DIR)/verif/bench SIM_DIR=$(B1_DIR)/verif/sim \
                  BENCH_CASES=+cases=$(B1_SOURCE)/tests/cases/

# The eleven runs of the patched testbench on the patched RTL, in Verilator
# and in the four-state simulator
b1-bench: $(B1_SOURCE)/design.json
	@$(MAKE) --no-print-directory bench $(B1_BENCH_VARS)

b1-sim-bench: $(B1_SOURCE)/design.json
	@$(MAKE) --no-print-directory sim-bench $(B1_BENCH_VARS)

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL and of the change's cone
# -----------------------------------------------------------------------------

B1_SYNTH_DIR := $(B1_DIR)/synth
B1_CONE_DIR  := $(B1_DIR)/cone
B1_SYNTH     := $(B1_SYNTH_DIR)/$(TOP).v
B1_CONE      := $(B1_CONE_DIR)/b1_cone.v

# The reference of B1's equivalence, synthesized as A0's RTL is
B1_SYNTH_INPUTS = $(B1_DESIGN_FILES) tools/synthesis.tcl $(FUNC_SDC) $(MACRO_LIBS)

$(B1_DIR)/stamps/synth.sha: $(B1_SOURCE)/design.json FORCE
	@mkdir -p $(@D)
	@cat $(B1_SYNTH_INPUTS) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B1_SYNTH): $(B1_DIR)/stamps/synth.sha
	@mkdir -p $(B1_SYNTH_DIR)
	rm -rf $(B1_SYNTH_DIR)/stages
	SYNTH_DIR=$(B1_SYNTH_DIR) RTL_FILES="$(B1_DESIGN_FILES)" \
	    $(call run_synthesis,$(B1_SYNTH_DIR)/synthesis.log) || { rm -f $@; exit 1; }

$(B1_SYNTH): SYNTH_DIR := $(B1_SYNTH_DIR)

# The change's cone on the spare types alone; the flag's flop is mapped
# apart from it
B1_CONE_TYPES := inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 xor2_1 mux2_2 buf_4

# The ingress's admission test, which B0 already computes, found among
# the nets of desc_in_ready's data cone
B1_REUSED       := $(B1_CONE_DIR)/b1_reused_full.sv
B1_REUSED_PORTS := $(B1_CONE_DIR)/b1_reused_ports.txt

$(B1_REUSED): $(B0_NETLIST) $(B0_DEF) eco/b1_ports.txt flow/b1_reuse.py
	@mkdir -p $(B1_CONE_DIR)
	$(PYTHON) flow/b1_reuse.py --netlist $(B0_NETLIST) --def $(B0_DEF) --liberty $(SLOW_LIB) --ports eco/b1_ports.txt --width 5 \
	    --module $@ --bindings $(B1_REUSED_PORTS)

# Each term joins its register at the input of the register's last gate
# that leaves the most setup slack in B0 and gives the right function
B1_MERGE       := $(B1_CONE_DIR)/b1_merge.sv
B1_MERGE_PORTS := $(B1_CONE_DIR)/b1_merge_ports.txt
B1_MERGED      := u_regs.read_data[1] u_regs.read_data[8] u_regs.read_data[12] u_regs.read_data[13] u_regs.read_data[15]

$(B1_CONE_DIR)/b1_slack.txt: $(B0_DIR)/b0_trim.odb flow/b1_slack.tcl
	@mkdir -p $(B1_CONE_DIR)
	THREADS=$(B1_THREADS) FUNC_SDC=$(B0_DIR)/$(TOP)_b0_func.sdc FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" \
	    INPUT_DB=$< B0_DIR=$(B0_DIR) STAGE_DIR=$(B1_CONE_DIR) MERGE_REGISTERS="$(B1_MERGED)" \
	    $(call run_layout,flow/b1_slack.tcl,$(B1_CONE_DIR)/b1_slack.log) || { rm -f $@; exit 1; }

$(B1_MERGE): $(B0_NETLIST) $(B0_DEF) $(B1_CONE_DIR)/b1_slack.txt eco/b1_ports.txt flow/b1_merge.py flow/b1_reuse.py
	$(PYTHON) flow/b1_merge.py --netlist $(B0_NETLIST) --def $(B0_DEF) --liberty $(SLOW_LIB) --ports eco/b1_ports.txt \
	    --slack $(B1_CONE_DIR)/b1_slack.txt --module $@ --bindings $(B1_MERGE_PORTS)

$(B1_CONE): eco/b1_cone.sv eco/b1_patch.sv $(B1_REUSED) $(B1_MERGE) tools/cone_synthesis.tcl scripts/b1.mk
	@mkdir -p $(B1_CONE_DIR)
	SLOW_LIB=$(SLOW_LIB) CONE_TYPES="$(B1_CONE_TYPES)" CONE_DIR=$(B1_CONE_DIR) \
	    CONE_RTL="eco/b1_patch.sv eco/b1_cone.sv $(B1_REUSED) $(B1_MERGE)" \
	    $(call run_cone_synthesis,$(B1_CONE_DIR)/cone.log) || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

B1_DEF     := $(B1_DIR)/$(TOP)_b1.def
B1_NETLIST := $(B1_DIR)/$(TOP)_b1.v
B1_GDS     := $(B1_DIR)/$(TOP)_b1.gds
B1_CHAINS  := $(B1_DIR)/b1_chains.txt
B1_THREADS ?= 8

B1_INPUTS := $(B0_DEF) $(B0_DIR)/b0_trim.odb $(B1_CONE) eco/b1_ports.txt $(B1_REUSED) $(B1_MERGE) $(STITCH_DIR)/stitch.log $(B0_SDC) \
             flow/b1_map.py flow/b1_eco.tcl flow/b1_route.tcl flow/b1_splice.py flow/b1_final.tcl \
             flow/eco_reports.tcl flow/extraction.tcl flow/setup.tcl flow/layer_rc.tcl tools/tools.mk

$(B1_DIR)/stamps/eco.sha: $(B1_INPUTS) FORCE
	@mkdir -p $(@D)
	@cat $(B1_INPUTS) | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

B1_LAYOUT_ENV = THREADS=$(B1_THREADS) PYTHON=$(PYTHON) FUNC_SDC=$(B0_DIR)/$(TOP)_b0_func.sdc \
    FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" KIT_RULES=$(B0_RCX_RULES) VIEW_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
    STAGE_DIR=$(B1_DIR)

# Mapping onto spares, the new connections, routing of the changed nets
# beside held wiring, the splice into the patched layout, and its timing
$(B1_DIR)/b1.odb: $(B1_DIR)/stamps/eco.sha
	@mkdir -p $(B1_DIR)
	$(PYTHON) flow/b1_map.py --def $(B0_DEF) --cone $(B1_CONE) --liberty $(SLOW_LIB) --ports eco/b1_ports.txt $(B1_REUSED_PORTS) $(B1_MERGE_PORTS) \
	    --stitch-log $(STITCH_DIR)/stitch.log --flag-reader 'u_regs.read_data[1]' \
	    --edits $(B1_DIR)/b1_edits.tcl --chains $(B1_CHAINS) --report $(B1_DIR)/b1_map.txt
	$(B1_LAYOUT_ENV) INPUT_DB=$(B0_DIR)/b0_trim.odb $(call run_layout,flow/b1_eco.tcl,$(B1_DIR)/b1_eco.log) || { rm -f $@; exit 1; }
	$(B1_LAYOUT_ENV) $(call run_layout,flow/b1_route.tcl,$(B1_DIR)/b1_route.log) || { rm -f $@; exit 1; }
	$(PYTHON) flow/b1_splice.py --patched $(B1_DIR)/b1_patched.def --routed $(B1_DIR)/b1_routed_nets.def $(B1_DIR)/b1_routed_branches.def $(B1_DIR)/b1_routed_settled.def \
	    --edits $(B1_DIR)/b1_edits.tcl --released $(B1_DIR)/b1_released.txt --output $(B1_DIR)/b1_spliced.def
	$(B1_LAYOUT_ENV) $(call run_layout,flow/b1_final.tcl,$(B1_DIR)/b1_final.log) || { rm -f $@; exit 1; }
	@grep -E '^(b1 |b1_kit)' $(B1_DIR)/b1_*.log

# Vias over cell cuts, as in B0
$(B1_DIR)/b1_trim.odb: $(B1_DIR)/b1.odb flow/via_trim.tcl flow/mcon_overlap.py
	INPUT_DB=$< OUTPUT_DB=$@ STAGE_DIR=$(B1_DIR) MCON_CHECK="$(MCON_CHECK)" \
	    $(call run_layout,flow/via_trim.tcl,$(B1_DIR)/via_trim.log) || { rm -f $@; exit 1; }
	@grep -E '^(mcon_overlap|via trim)' $(B1_DIR)/via_trim.log

$(B1_DEF): $(B1_DIR)/b1_trim.odb flow/final.tcl
	INPUT_DB=$< OUTPUT_DEF=$@ OUTPUT_NETLIST=$(B1_NETLIST) \
	    $(call run_layout,flow/final.tcl,$(B1_DIR)/final_def.log) || { rm -f $@; exit 1; }

$(B1_GDS): $(B1_DEF) flow/gds_merge.py $(PLATFORM_DIR)/sky130hd.lyt $(MACRO_LEFS)
	$(PYTHON_EXE) flow/gds_merge.py --def $< --top $(TOP) \
	    --template $(PLATFORM_DIR)/sky130hd.lyt --technology $(B1_DIR)/klayout.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	    --output $@ >$(B1_DIR)/gds_merge.log 2>&1 || { cat $(B1_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@sed -n '/^top cells/,$$p' $(B1_DIR)/gds_merge.log

.PHONY: b1 pictures-b1
b1: $(B1_GDS) $(B1_SYNTH)

# B0's spare islands over the macros, with the islands, spares and nets
# that B1 uses; the B1 layout is an input here and not a prerequisite
pictures-b1:
	@[ -s $(B1_DEF) ] || { echo "$(B1_DEF) missing"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	$(PYTHON) flow/spare_picture.py --def $(B1_DEF) --lef $(MACRO_LEFS) --output $(PICTURE_DIR)/b1_spares.png

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

B1_OWN_CHECKS := b1-scan-sim b1-scan-sim-fails b1-reset-sim b1-reset-sim-fails \
                 b1-gate-sim b1-gate-sim-fails b1-equivalence b1-equivalence-fails \
                 b1-faults

.PHONY: b1-checks $(B1_OWN_CHECKS)

# The B1 layout is an input here and not a prerequisite, so that a check
# never starts the ECO. Every step runs, and b1-checks fails at the end
# when any step failed.
b1-checks:
	@mkdir -p $(B1_DIR)
	@: >$(B1_DIR)/checks.txt
	@failed=0; \
	for step in $(B1_OWN_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step; status=$$?; \
	    result=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	    [ $$status -eq 0 ] || failed=1; \
	    printf '%-22s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >>$(B1_DIR)/checks.txt; \
	done; \
	cat $(B1_DIR)/checks.txt; \
	exit $$failed

# Scan shift through the nine chains, with the chain lengths that the ECO
# wrote, the four-state reset run and the clock-gate enable run on the B1
# netlist, each with its broken copies
B1_NETSIM := $(MAKE) --no-print-directory FINAL_NETLIST=$(B1_NETLIST) STITCH_LOG=$(B1_CHAINS) NETSIM_DIR=$(BUILD)/netsim_b1

b1-scan-sim b1-scan-sim-fails b1-reset-sim b1-reset-sim-fails b1-gate-sim b1-gate-sim-fails:
	@$(B1_NETSIM) $(@:b1-%=%)

# The B1 netlist proved against the patched RTL in two steps, each in its
# build folder's real path with its inputs one folder below: the patched
# RTL against its own synthesis, with that synthesis's stages as hints,
# and then that synthesis against B1's routed netlist. The routed netlist
# comes from A0's synthesis, whose stages do not describe the patched RTL,
# and a direct proof with them ended with no answer after 3,000 s (run 66).
B1_EQUIV_DIR := $(B1_DIR)/equivalence

b1-equivalence: RTL_FILES := $(B1_DESIGN_FILES)
b1-equivalence: $(B1_SOURCE)/design.json
	@rm -rf $(B1_EQUIV_DIR) && mkdir -p $(B1_EQUIV_DIR)/synthesis/inputs $(B1_EQUIV_DIR)/layout/inputs
	@[ -s $(B1_NETLIST) ] || { echo "$(B1_NETLIST) missing"; exit 1; }
	@[ -s $(B1_SYNTH) ] || { echo "$(B1_SYNTH) missing"; exit 1; }
	$(call write_reference,$(B1_EQUIV_DIR)/synthesis/inputs/reference.v,$(B1_EQUIV_DIR)/reference.log)
	cp $(B1_EQUIV_DIR)/synthesis/inputs/reference.v.boxes $(B1_EQUIV_DIR)/layout/inputs/
	$(PYTHON) tools/equivalence.py --netlist $(B1_SYNTH) --stages $(B1_SYNTH_DIR)/stages \
	    --liberty $(SYNTH_LIBERTY) --folder $(B1_EQUIV_DIR)/synthesis
	cd $$(realpath $(B1_EQUIV_DIR)/synthesis) && $(call run_equivalence,job.yaml,equivalence.log)
	$(PYTHON) tools/equivalence.py --golden $(B1_SYNTH) --netlist $(B1_NETLIST) \
	    --liberty $(SYNTH_LIBERTY) --folder $(B1_EQUIV_DIR)/layout
	cd $$(realpath $(B1_EQUIV_DIR)/layout) && $(call run_equivalence,job.yaml,equivalence.log)

# Failing case: the second step against a copy of B1's netlist in which one
# connected spare gate is swapped for its twin of the same pins. It passes
# only when that proof finds a difference (exit 1); no answer fails it.
B1_EQUIV_FAILS := $(B1_DIR)/equivalence_fails

b1-equivalence-fails:
	@rm -rf $(B1_EQUIV_FAILS) && mkdir -p $(B1_EQUIV_FAILS)/inputs
	@[ -s $(B1_NETLIST) ] || { echo "$(B1_NETLIST) missing"; exit 1; }
	@[ -s $(B1_SYNTH) ] || { echo "$(B1_SYNTH) missing"; exit 1; }
	$(PYTHON) scripts/break_spare.py --netlist $(B1_NETLIST) --output $(B1_EQUIV_FAILS)/broken.v
	$(PYTHON) tools/equivalence.py --golden $(B1_SYNTH) --netlist $(B1_EQUIV_FAILS)/broken.v \
	    --liberty $(SYNTH_LIBERTY) --folder $(B1_EQUIV_FAILS)
	@: >$(B1_EQUIV_FAILS)/inputs/reference.v.boxes
	@cd $$(realpath $(B1_EQUIV_FAILS)) && $(call run_equivalence,job.yaml,equivalence.log); status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT" equivalence.log; then \
	    echo "the proof ended with status $$status, not with a difference"; exit 1; fi; \
	echo "the proof found the difference in the broken netlist (status $$status)"

# -----------------------------------------------------------------------------
# Deliberate bugs of the B1 change
# -----------------------------------------------------------------------------

# Each patch goes onto a fresh copy of the patched RTL, and the run named
# beside it must fail in Verilator
B1_FAULTS := b1_clear_wins:store b1_cfg_reset_clears:store b1_id_a0:regs b1_write_zero_clears:store \
             b1_clear_ignored:store b1_core_reset_keeps:store b1_set_on_entry:store \
             b1_set_when_offered:store b1_free_count_only:store b1_set_late:store

.PHONY: b1-faults

b1-faults: $(B1_SOURCE)/design.json
	@failed=0; \
	for fault in $(B1_FAULTS); do \
	    name=$${fault%%:*}; run=$${fault##*:}; copy=$(B1_DIR)/faults/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(B1_SOURCE)/rtl $$copy/ && \
	    patch -s -p1 -d $$copy <tests/faults/$$name.patch || { echo "$$name: patch failed"; failed=1; continue; }; \
	    $(MAKE) --no-print-directory bench-$$run $(B1_BENCH_VARS) BENCH_DIR=$$copy/bench \
	        DESIGN_FILES="$(addprefix $$copy/,$(RTL_FILES))" >$$copy/run.log 2>&1; \
	    if [ $$? -ne 0 ] && grep -q 'FAIL' $$copy/run.log; then \
	        printf '%-24s PASS  %s fails as it must: %s\n' $$name $$run "$$(grep -m1 -oE 'BENCH FAIL.*|%Error.*' $$copy/bench/$$run.log | cut -c1-90)"; \
	    else \
	        printf '%-24s FAIL  %s passed the broken copy\n' $$name $$run; failed=1; \
	    fi; \
	done; \
	exit $$failed
