# =============================================================================
# checks.mk   Clock and utilization checks of the final layout
# =============================================================================

FINAL_DEF      ?= $(FINAL_DIR)/$(TOP).def
# Sign-off's own extraction of each corner, which make signoff runs first
FINAL_SPEF     ?= $(BUILD)/signoff/full/parasitics/{corner}.spef
FINAL_NETLIST  ?= $(FINAL_DIR)/$(TOP).v
CHECK_DIR      ?= $(BUILD)/clockcheck
CHECK_FAULTS   := $(CHECK_DIR)/faults
CHECK_THREADS  := 4

CELL_LIBERTY_DIR := $(KIT)/sky130_fd_sc_hd/lib
CLOCK_CHECK      := $(PYTHON) scripts/check_clocks.py --top $(TOP) --sdc-dir constraints --threads $(CHECK_THREADS) \
                    --cell-liberty-dir $(CELL_LIBERTY_DIR) --macro-liberty $(MACRO_LIBS) --spef $(FINAL_SPEF)
UTILIZATION      := $(PYTHON) scripts/check_utilization.py --lef $(MACRO_LEFS) $(CELL_LEF)

.PHONY: clock-checks clock-checks-fails utilization utilization-fails port-slacks power-table power-units

# The final layout is an input here and not a prerequisite, so that a check
# never starts the flow. A missing input fails the check.

# -----------------------------------------------------------------------------
# Clock slew, skew and insertion
# -----------------------------------------------------------------------------

clock-checks: $(MACRO_LIBS)
	@mkdir -p $(CHECK_DIR)
	$(CLOCK_CHECK) --netlist $(FINAL_NETLIST) --output $(CHECK_DIR)/final 2>&1 | tee $(CHECK_DIR)/clock_checks.log

# $(call clock_fault,NAME,OPTIONS): check_clocks.py must fail on the slow
# functional view of case NAME
define clock_fault
@if $(CLOCK_CHECK) $(2) --corners ss_100C_1v60 --modes func --output $(CHECK_FAULTS)/$(1) \
        >$(CHECK_FAULTS)/$(1).log; then \
    echo "check_clocks passed the $(1) case"; exit 1; fi
endef

# Each case is a copy of the final netlist or constraints with one fault:
# a leaf buffer of clk_core swapped for the weakest clock buffer, two delay
# cells in front of one flop's clock pin, the clk_core port cut from its
# tree, and constraints with a looser clock transition limit read without
# parasitics. Each must fail with the line that names it.
clock-checks-fails: $(MACRO_LIBS)
	@mkdir -p $(CHECK_FAULTS)/constraints
	$(PYTHON) tests/cases/layout_faults.py weak-clock-buffer --input $(FINAL_NETLIST) \
	    --output $(CHECK_FAULTS)/weak_buffer.v --target $(CHECK_FAULTS)/weak_buffer.net
	$(call clock_fault,weak_buffer,--netlist $(CHECK_FAULTS)/weak_buffer.v)
	@grep -F "FAIL  clock slew ss_100C_1v60 func" $(CHECK_FAULTS)/weak_buffer.log \
	    | grep -F "(net $$(cat $(CHECK_FAULTS)/weak_buffer.net))"

	$(PYTHON) tests/cases/layout_faults.py late-sink --input $(FINAL_NETLIST) \
	    --output $(CHECK_FAULTS)/late_sink.v --target $(CHECK_FAULTS)/late_sink.pin
	$(call clock_fault,late_sink,--netlist $(CHECK_FAULTS)/late_sink.v)
	@grep -F "FAIL  clk_core skew ss_100C_1v60 func" $(CHECK_FAULTS)/late_sink.log \
	    | grep -F "at $$(cat $(CHECK_FAULTS)/late_sink.pin) (limit"

	$(PYTHON) tests/cases/layout_faults.py open-clock-root --input $(FINAL_NETLIST) \
	    --output $(CHECK_FAULTS)/open_root.v --target $(CHECK_FAULTS)/open_root.pin
	$(call clock_fault,open_root,--netlist $(CHECK_FAULTS)/open_root.v)
	@grep -E "^FAIL  clock tree ss_100C_1v60 func: .*clk_core 0" $(CHECK_FAULTS)/open_root.log
	@grep -F "FAIL  clk_core skew ss_100C_1v60 func: no sink read" $(CHECK_FAULTS)/open_root.log

	sed 's/^set_max_transition 0.75 -clock_path/set_max_transition 1.50 -clock_path/' \
	    constraints/$(TOP)_func.sdc >$(CHECK_FAULTS)/constraints/$(TOP)_func.sdc
	$(call clock_fault,no_parasitics,--netlist $(FINAL_NETLIST) --sdc-dir $(CHECK_FAULTS)/constraints \
	    --spef $(CHECK_FAULTS)/missing.spef)
	@grep -F "FAIL  $(TOP)_func.sdc limits clock-path transition to 1.5 ns" $(CHECK_FAULTS)/no_parasitics.log
	@grep -F "FAIL  inputs present: missing $(CHECK_FAULTS)/missing.spef" $(CHECK_FAULTS)/no_parasitics.log
	@grep -F "FAIL  clock report ss_100C_1v60 func: session ended with 1" $(CHECK_FAULTS)/no_parasitics.log
	@echo "check_clocks failed every planted clock fault, as it must"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

utilization: $(MACRO_LEFS)
	$(UTILIZATION) --def $(FINAL_DEF) --output $(CHECK_DIR)/utilization.txt

# Every second row is removed from a copy of the DEF, which must put the
# cells above the band
utilization-fails: $(MACRO_LEFS)
	@mkdir -p $(CHECK_FAULTS)
	$(PYTHON) tests/cases/layout_faults.py drop-rows --input $(FINAL_DEF) \
	    --output $(CHECK_FAULTS)/half_rows.def --target $(CHECK_FAULTS)/half_rows.count
	@if $(UTILIZATION) --def $(CHECK_FAULTS)/half_rows.def --output $(CHECK_FAULTS)/half_rows.txt \
	        >$(CHECK_FAULTS)/half_rows.log; then \
	    echo "check_utilization passed a layout with half its rows"; exit 1; fi
	@grep -E "^FAIL  utilization .* above 50% to 60%" $(CHECK_FAULTS)/half_rows.log
	@echo "check_utilization failed the layout with half its rows, as it must"

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

# Worst setup slack at ss and hold slack at ff of each port group in each
# mode, with sign-off's parasitics, for the integration notes. A report and
# not a check: the timer fails on a missing input or port.
PORT_SLACK_VIEWS := func:ss_100C_1v60:max func:ff_n40C_1v95:min shift:ss_100C_1v60:max shift:ff_n40C_1v95:min

port-slacks: $(MACRO_LIBS)
	@mkdir -p $(CHECK_DIR)
	@for view in $(PORT_SLACK_VIEWS); do \
	    mode=$${view%%:*}; rest=$${view#*:}; corner=$${rest%%:*}; side=$${rest##*:}; \
	    CELL_LIBERTY=$(CELL_LIBERTY_DIR)/sky130_fd_sc_hd__$$corner.lib MACRO_LIBERTY="$(MACRO_LIBS)" \
	    NETLIST=$(FINAL_NETLIST) TOP=$(TOP) SPEF=$$(echo '$(FINAL_SPEF)' | sed "s/{corner}/$$corner/") \
	    SDC=constraints/$(TOP)_$$mode.sdc CORNER=$$corner MODE=$$mode SIDE=$$side \
	    REPORT=$(CHECK_DIR)/port_slacks_$${mode}_$$corner.txt \
	        sta -no_splash -exit scripts/port_slacks.tcl >$(CHECK_DIR)/port_slacks_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 5 $(CHECK_DIR)/port_slacks_$${mode}_$$corner.log; exit 1; }; \
	    cat $(CHECK_DIR)/port_slacks_$${mode}_$$corner.txt; \
	done

# -----------------------------------------------------------------------------
# Power by register group and SRAM port
# -----------------------------------------------------------------------------

# Reads the instance power and the workload's activity that sign-off's run
# of A0 leaves, and the routed DEF for the leaves that drive each register
POWER_RUN ?= $(BUILD)/signoff/full

# Power by unit and part of the final layout, from sign-off's instance table
power-units:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/power_units.py --table A0 $(POWER_RUN)/power/instances.tsv >$(CHECK_DIR)/power_units.txt
	@cat $(CHECK_DIR)/power_units.txt

power-table:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/power_table.py --instances $(POWER_RUN)/power/instances.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl --def $(FINAL_DIR)/$(TOP).def \
	    >$(CHECK_DIR)/power_table.txt
	@cat $(CHECK_DIR)/power_table.txt
