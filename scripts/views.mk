# =============================================================================
# views.mk   Hand-off views of A0, B0 and B1 and their agreement check
# =============================================================================

VIEWS_THREADS    ?= 2
VIEWS_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC_CORNERS := min nom max
VIEWS_MODES      := func shift

# The parasitics are sign-off's own extraction of each corner, maximum RC at
# ss, nominal at tt and minimum at ff, so that the views time the block as
# sign-off did; the flow's extraction reads the clock trunk lighter
VIEWS_A0_PARASITICS ?= $(BUILD)/signoff/full/parasitics
VIEWS_B0_PARASITICS ?= $(BUILD)/signoff/b0/parasitics
VIEWS_B1_PARASITICS ?= $(BUILD)/signoff/b1/parasitics

VIEWS_A0_DB        ?= $(LEAF_DIR)/final.odb
VIEWS_A0_GDS       ?= $(FINAL_DIR)/$(TOP).gds
VIEWS_A0_FUNC_SDC  ?= $(FUNC_SDC)
VIEWS_A0_SHIFT_SDC ?= $(SHIFT_SDC)
VIEWS_A0_DIR       ?= $(BUILD)/views/a0

VIEWS_B0_DB        ?= $(BUILD)/b0/b0_trim.odb
VIEWS_B0_GDS       ?= $(BUILD)/b0/$(TOP)_b0.gds
VIEWS_B0_FUNC_SDC  ?= $(BUILD)/b0/$(TOP)_b0_func.sdc
VIEWS_B0_SHIFT_SDC ?= $(BUILD)/b0/$(TOP)_b0_shift.sdc
VIEWS_B0_DIR       ?= $(BUILD)/views/b0

# B1 keeps B0's constraints
VIEWS_B1_DB        ?= $(BUILD)/b1/b1_trim.odb
VIEWS_B1_GDS       ?= $(BUILD)/b1/$(TOP)_b1.gds
VIEWS_B1_DIR       ?= $(BUILD)/views/b1

.PHONY: views views-b0 views-b1 views-check-fails

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# $(call views_run,FOLDER,NAME,ENVIRONMENT): one session of flow/views.tcl,
# logged to FOLDER/logs/NAME.log, with its wall time added to times.txt
views_run = mkdir -p $(1)/logs && start=$$(date +%s) && \
    THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(1) VIEWS_CELL_LIBERTY_DIR=$(KIT)/sky130_fd_sc_hd/lib \
    VIEWS_MACRO_LIBERTY="$(MACRO_LIBS)" $(3) $(call run_layout,flow/views.tcl,$(1)/logs/$(2).log) \
    || { echo "views session $(2) failed, see $(1)/logs/$(2).log"; exit 1; }; \
    printf '%-24s %5d s\n' $(2) $$(( $$(date +%s) - start )) | tee -a $(1)/logs/times.txt

# $(call views_mode,ODB,MODE,SDC,OUTDIR): the standalone SDC of one mode, its
# copy without port drivers, and the same paths timed from it alone
define views_mode
$(4)/$(TOP)_$(2).sdc $(4)/$(TOP)_$(2)_model.sdc $(4)/work/source_$(2)_check_setup.rpt &: \
        $(3) $(1) $(VIEWS_RC_CORNERS:%=$(4)/$(TOP)_%.spef) flow/views.tcl $(MACRO_LIBS)
	@$$(call views_run,$(4),constraints_$(2),VIEWS_STEP=constraints VIEWS_MODE=$(2) VIEWS_SDC=$(3) INPUT_DB=$(1))

$(4)/work/readback_$(2)_check_setup.rpt: $(4)/$(TOP)_$(2).sdc flow/views.tcl
	@$$(call views_run,$(4),readback_$(2),VIEWS_STEP=readback VIEWS_MODE=$(2) INPUT_DB=$(1))

endef

# $(call views_of,REVISION,ODB,GDS,FUNC_SDC,SHIFT_SDC,OUTDIR,PARASITICS): every
# view of one revision in OUTDIR, and OUTDIR/check_views.txt once they agree
define views_of
$(6)/$(TOP).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(6)/$(TOP).lef $(6)/$(TOP).v $(6)/$(TOP)_power.v &: $(2) flow/views.tcl
	@$$(call views_run,$(6),layout,VIEWS_STEP=layout INPUT_DB=$(2))

$(6)/$(TOP)_max.spef: $(7)/ss_100C_1v60.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(6)/$(TOP)_nom.spef: $(7)/tt_025C_1v80.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(6)/$(TOP)_min.spef: $(7)/ff_n40C_1v95.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(call views_mode,$(2),func,$(4),$(6))
$(call views_mode,$(2),shift,$(5),$(6))

$(6)/$(TOP)_%.lib: $(6)/$(TOP)_func_model.sdc $(2) flow/views.tcl $(MACRO_LIBS)
	@$$(call views_run,$(6),model_$$*,VIEWS_STEP=model VIEWS_CORNER=$$* VIEWS_REVISION=$(1) INPUT_DB=$(2))

$(6)/check_views.txt: $(6)/$(TOP).gds $(6)/$(TOP).lef $(VIEWS_CORNERS:%=$(6)/$(TOP)_%.lib) \
        $(VIEWS_MODES:%=$(6)/work/readback_%_check_setup.rpt) scripts/check_views.py scripts/check_floorplan.py
	$(PYTHON_EXE) scripts/check_views.py --top $(TOP) --revision $(1) --views $(6) \
	    --corners $(VIEWS_CORNERS) --rc-corners $(VIEWS_RC_CORNERS) \
	    --source-sdc func=$(4) shift=$(5) 2>&1 | tee $$@.log
	mv $$@.log $$@

endef

$(eval $(call views_of,a0,$(VIEWS_A0_DB),$(VIEWS_A0_GDS),$(VIEWS_A0_FUNC_SDC),$(VIEWS_A0_SHIFT_SDC),$(VIEWS_A0_DIR),$(VIEWS_A0_PARASITICS)))
$(eval $(call views_of,b0,$(VIEWS_B0_DB),$(VIEWS_B0_GDS),$(VIEWS_B0_FUNC_SDC),$(VIEWS_B0_SHIFT_SDC),$(VIEWS_B0_DIR),$(VIEWS_B0_PARASITICS)))
$(eval $(call views_of,b1,$(VIEWS_B1_DB),$(VIEWS_B1_GDS),$(VIEWS_B0_FUNC_SDC),$(VIEWS_B0_SHIFT_SDC),$(VIEWS_B1_DIR),$(VIEWS_B1_PARASITICS)))

views:    $(VIEWS_A0_DIR)/check_views.txt
views-b0: $(VIEWS_B0_DIR)/check_views.txt
views-b1: $(VIEWS_B1_DIR)/check_views.txt

# -----------------------------------------------------------------------------
# Fault case
# -----------------------------------------------------------------------------

# The views of A0 are an input here and not a prerequisite, so that the case
# never starts the flow. The check must pass on them as built, then fail on
# a copy in which the abstract lacks a pin, the slow model has an output
# turned input, and the functional SDC sources a script and reads a variable.
VIEWS_FAULT_SOURCE ?= $(VIEWS_A0_DIR)
VIEWS_FAULT_DIR    ?= $(BUILD)/views/faults
VIEWS_CHECK_FAULTS  = $(PYTHON_EXE) scripts/check_views.py --top $(TOP) --revision a0 \
                      --corners $(VIEWS_CORNERS) --rc-corners $(VIEWS_RC_CORNERS) \
                      --source-sdc func=$(VIEWS_A0_FUNC_SDC) shift=$(VIEWS_A0_SHIFT_SDC)

views-check-fails:
	@rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)
	$(VIEWS_CHECK_FAULTS) --views $(VIEWS_FAULT_SOURCE) >$(VIEWS_FAULT_DIR)/good.log 2>&1 \
	    || { cat $(VIEWS_FAULT_DIR)/good.log; echo "check_views failed the views as built"; exit 1; }
	$(PYTHON) tests/cases/views_faults.py --views $(VIEWS_FAULT_SOURCE) --top $(TOP) \
	    --output $(VIEWS_FAULT_DIR)/views --drop-pin 'tod[7]' --flip-pin desc_in_ready --corner ss_100C_1v60
	@if $(VIEWS_CHECK_FAULTS) --views $(VIEWS_FAULT_DIR)/views >$(VIEWS_FAULT_DIR)/faults.log 2>&1; then \
	    echo "check_views passed views with planted faults"; exit 1; fi
	@grep -F "FAIL  LEF pins match the netlist ports: missing tod[7]" $(VIEWS_FAULT_DIR)/faults.log
	@grep -F "FAIL  GDS label tod[7] lies on a LEF pin of its layer" $(VIEWS_FAULT_DIR)/faults.log
	@grep -F "FAIL  ss_100C_1v60 Liberty directions match the netlist: desc_in_ready input, netlist output" \
	    $(VIEWS_FAULT_DIR)/faults.log
	@grep -F "FAIL  func SDC stands alone: line 1 sources /opt/signoff/sdc.tcl" $(VIEWS_FAULT_DIR)/faults.log
	@grep -E "^FAIL  func SDC stands alone: line [0-9]+ reads a variable" $(VIEWS_FAULT_DIR)/faults.log
	@echo "check_views failed every planted fault, as it must"
