# =============================================================================
# scrub.mk   Flow-table scrub run past 2^31 ns of time of day
# =============================================================================

include $(filter-out $(MAKEFILE_LIST),tools/sim.mk)

SCRUB_DIR    ?= build/scrub
SCRUB_TOP    := scrub_tb
SCRUB_BENCH  := tb/scrub_tb.sv
SCRUB_FAULT  := tests/faults/r3_scrub_never_clears.patch
SCRUB_BROKEN := $(SCRUB_DIR)/broken
SCRUB_SAYS   := SCRUB FAIL handle 3 released with the horizon flag set, flow A after the idle time

.PHONY: scrub-sim scrub-sim-fails

# $(call scrub_verdict,LABEL,LOG) passes only on exit 0 with SCRUB PASS as the
# last verdict and no failure or error in the log, and prints every failure
scrub_verdict = \
  last=$$(grep -E '^SCRUB (PASS|FAIL)' $(2) | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "SCRUB PASS" ] && ! grep -qE '^SCRUB FAIL|FATAL|[Ee]rror' $(2); then \
    printf '%-16s PASS  %8.1f s\n' $(1) $$seconds; \
  else \
    printf '%-16s FAIL  %8.1f s  (exit %s)\n' $(1) $$seconds $$status; \
    grep -m8 -E '^SCRUB FAIL|FATAL|[Ee]rror' $(2) || tail -5 $(2); \
    exit 1; \
  fi

# -----------------------------------------------------------------------------
# Scrub run
# -----------------------------------------------------------------------------

scrub-sim: $(SRAM_MODELS)
	@mkdir -p $(SCRUB_DIR)
	@start=$$(date +%s.%N); \
	$(call rtl_sim,$(SCRUB_TOP),$(DESIGN_FILES),$(SCRUB_BENCH),,$(SCRUB_DIR)/scrub_sim.log); \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	$(call scrub_verdict,scrub-sim,$(SCRUB_DIR)/scrub_sim.log)

# A scrub that never clears leaves flow A's entry valid, so after the wrap
# it compares as ahead and the run must fail on the raised descriptor.
scrub-sim-fails: $(SRAM_MODELS)
	@rm -rf $(SCRUB_BROKEN) && mkdir -p $(SCRUB_BROKEN)
	@cp --parents $(DESIGN_FILES) $(SCRUB_BROKEN)/
	@patch -p1 -s -d $(SCRUB_BROKEN) < $(SCRUB_FAULT) || { printf '%-16s FAIL  (%s does not apply)\n' scrub-sim-fails $(SCRUB_FAULT); exit 1; }
	@start=$$(date +%s.%N); \
	$(call rtl_sim,$(SCRUB_TOP),$(addprefix $(SCRUB_BROKEN)/,$(DESIGN_FILES)),$(SCRUB_BENCH),,$(SCRUB_DIR)/scrub_broken.log); \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -ne 0 ] && grep -qxF '$(SCRUB_SAYS)' $(SCRUB_DIR)/scrub_broken.log; then \
	  printf '%-16s PASS  %8.1f s  failed as expected: %s\n' scrub-sim-fails $$seconds '$(SCRUB_SAYS)'; \
	else \
	  printf '%-16s FAIL  %8.1f s  (exit %s, no line: %s)\n' scrub-sim-fails $$seconds $$status '$(SCRUB_SAYS)'; \
	  exit 1; \
	fi
