# =============================================================================
# route_checks.mk   Checks of the routed design and their fault cases
# =============================================================================

ROUTE_DB        ?= $(LEAF_DIR)/final.odb
ROUTE_SPEF      ?= $(LEAF_DIR)/repaired.spef
ROUTER_DRC      ?= $(dir $(ROUTE_DB))route_drc.rpt
REPORT_DIR      ?= $(FLOW_BUILD)/route_checks
ROUTE_FAULT_DIR ?= $(REPORT_DIR)/faults

.PHONY: check-route check-route-fails

# $(call route_session,DATABASE,SPEF,FUNC_SDC,ROUTER_DRC,FOLDER): reports of
# the routed design in FOLDER. Old reports are removed first, so that a session
# that stops early leaves reports missing rather than stale.
define route_session
$(if $(5),,$(error route_session needs a report folder))
@mkdir -p $(5)
@rm -f $(5)/*.rpt $(5)/*.log
-INPUT_DB=$(1) ROUTE_SPEF=$(2) FUNC_SDC=$(3) ROUTER_DRC=$(4) REPORT_DIR=$(5) \
    FAST_LIBERTY="$(FAST_LIB) $(MACRO_LIBS)" \
    $(call run_layout,flow/route_checks.tcl,$(5)/route_checks.log)
endef

# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------

check-route: $(ROUTE_DB) $(MACRO_LIBS)
	$(call route_session,$(ROUTE_DB),$(ROUTE_SPEF),$(FUNC_SDC),$(ROUTER_DRC),$(REPORT_DIR))
	$(PYTHON) scripts/check_route.py --reports $(REPORT_DIR) --pending signoff/pending

# -----------------------------------------------------------------------------
# Fault cases
# -----------------------------------------------------------------------------

# $(call route_expect_lines,LOG,PATTERNS): every pattern in the file PATTERNS
# matches a line of LOG
define route_expect_lines
@status=0; \
while IFS= read -r pattern; do \
    grep -q -- "$$pattern" $(1) || { echo "$(1): no line matches $$pattern"; status=1; }; \
done <$(2); \
exit $$status
endef

# $(call route_expect_failure,REPORTS,PENDING,LOG): check_route.py fails the reports
define route_expect_failure
@if $(PYTHON) scripts/check_route.py --reports $(1) --pending $(2) >$(3); then \
    echo "check_route.py passed $(1), which holds planted faults"; exit 1; fi
endef

# A copy of the routed design loses one net's wires, one power pin and a
# macro's fixed place on the grid, and one macro is mirrored onto its
# neighbour. The constraints lose the register port's output delays and gain
# tests/cases/route_faults.sdc, and tests/cases/route_drc_two.rpt stands for
# the router's report. The reports are then cut, and a last session runs
# without parasitics. Each check_route.py run must fail with the lines in
# tests/cases/route_*.expected.
check-route-fails: $(ROUTE_DB) $(MACRO_LIBS)
	@mkdir -p $(ROUTE_FAULT_DIR)
	INPUT_DB=$(ROUTE_DB) OUTPUT_DB=$(ROUTE_FAULT_DIR)/broken.odb \
	    $(call run_layout,tests/cases/break_route.tcl,$(ROUTE_FAULT_DIR)/break_route.log)
	sed '/^set_output_delay .*register_outputs$$/d' $(FUNC_SDC) >$(ROUTE_FAULT_DIR)/func.sdc
	cat tests/cases/route_faults.sdc >>$(ROUTE_FAULT_DIR)/func.sdc
	$(call route_session,$(ROUTE_FAULT_DIR)/broken.odb,$(ROUTE_SPEF),$(ROUTE_FAULT_DIR)/func.sdc,tests/cases/route_drc_two.rpt,$(ROUTE_FAULT_DIR)/reports)
	$(call route_expect_failure,$(ROUTE_FAULT_DIR)/reports,signoff/pending,$(ROUTE_FAULT_DIR)/faults.log)
	$(call route_expect_lines,$(ROUTE_FAULT_DIR)/faults.log,tests/cases/route_faults.expected)

	$(call route_expect_failure,$(ROUTE_FAULT_DIR)/reports,tests/cases/route_pending,$(ROUTE_FAULT_DIR)/pending.log)
	$(call route_expect_lines,$(ROUTE_FAULT_DIR)/pending.log,tests/cases/route_pending.expected)

	@rm -rf $(ROUTE_FAULT_DIR)/cut && cp -r $(ROUTE_FAULT_DIR)/reports $(ROUTE_FAULT_DIR)/cut
	@rm $(ROUTE_FAULT_DIR)/cut/macros.rpt
	@sed -i -e '/^end$$/d' -e 's#^router_drc .*#router_drc 2 tests/cases/route_drc_truncated.rpt#' \
	    $(ROUTE_FAULT_DIR)/cut/summary.rpt
	@echo "checked 4" >>$(ROUTE_FAULT_DIR)/cut/summary.rpt
	$(call route_expect_failure,$(ROUTE_FAULT_DIR)/cut,signoff/pending,$(ROUTE_FAULT_DIR)/cut.log)
	$(call route_expect_lines,$(ROUTE_FAULT_DIR)/cut.log,tests/cases/route_cut.expected)

	$(call route_session,$(ROUTE_DB),$(ROUTE_FAULT_DIR)/none.spef,$(FUNC_SDC),$(ROUTER_DRC),$(ROUTE_FAULT_DIR)/stopped)
	$(call route_expect_failure,$(ROUTE_FAULT_DIR)/stopped,signoff/pending,$(ROUTE_FAULT_DIR)/stopped.log)
	$(call route_expect_lines,$(ROUTE_FAULT_DIR)/stopped.log,tests/cases/route_stopped.expected)
	@echo "check_route.py failed every planted fault, as it must"
