# =============================================================================
# sim.mk   Testbench runs in poppy, four-state
# =============================================================================

include $(filter-out $(MAKEFILE_LIST),tb/bench.mk)

POPPY          ?= poppy
SIM_DIR        ?= build/verif/sim
SIM_THREADS    ?= 3
SIM_SEED       ?= 1

# Random start of every register and memory for the minimum-reset run
SIM_OPTS_reset_min := -initreg random:$(SIM_SEED)

.PHONY: sim-bench $(addprefix sim-,$(BENCH_RUNS))

define sim_run
sim-$(1):
	@mkdir -p $(SIM_DIR)
	@start=$$$$(date +%s.%N); \
	$(POPPY) sim --top $(BENCH_TOP) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --seed $(SIM_SEED) $(SIM_OPTS_$(1)) $(CELL_MODELS) $(SRAM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) \
	  $(BENCH_ARGS_$(1)) $(BENCH_CASES) $(BENCH_PERIOD) > $(SIM_DIR)/$(1).log 2>&1; \
	status=$$$$?; \
	stop=$$$$(date +%s.%N); \
	last=$$$$(grep -v '^\s*$$$$' $(SIM_DIR)/$(1).log | grep -F 'BENCH' | tail -1); \
	seconds=$$$$(echo "$$$$stop - $$$$start" | bc); \
	if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] && \
	   ! grep -qE 'BENCH FAIL|[Ee]rror' $(SIM_DIR)/$(1).log; then \
	  printf '%-12s PASS  %6.2f s\n' $(1) $$$$seconds; \
	else \
	  printf '%-12s FAIL  %6.2f s  (%s)\n' $(1) $$$$seconds "$$$$(grep -m1 -E 'BENCH FAIL|[Ee]rror' $(SIM_DIR)/$(1).log)"; \
	  exit 1; \
	fi
endef

$(foreach run,$(BENCH_RUNS),$(eval $(call sim_run,$(run))))

sim-bench:
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f tools/sim.mk sim-$$run || failed=1; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Netlist runs
# -----------------------------------------------------------------------------

NETSIM_THREADS ?= 4

# $(call netlist_sim,TOP,NETLIST,TESTBENCH,PLUSARGS,LOG) runs a gate-level
# netlist from unknown registers, with timing checks and specify paths off.
netlist_sim = $(POPPY) sim --top $(1) --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
  --seed $(SIM_SEED) -nospecify $(CELL_MODELS) $(SRAM_MODELS) $(2) $(3) $(4) > $(5) 2>&1

# -----------------------------------------------------------------------------
# Long RTL runs
# -----------------------------------------------------------------------------

RTL_SIM_THREADS ?= 1

# $(call rtl_sim,TOP,DESIGN,TESTBENCH,PLUSARGS,LOG) runs the RTL four-state with
# the kit's cell and SRAM models, on one thread unless RTL_SIM_THREADS is set.
rtl_sim = $(POPPY) sim --top $(1) --threads $(RTL_SIM_THREADS) --build-threads $(RTL_SIM_THREADS) \
  --seed $(SIM_SEED) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(3) $(4) > $(5) 2>&1
