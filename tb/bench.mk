# =============================================================================
# bench.mk   Testbench build and runs in Verilator
# =============================================================================

BENCH_TOP      := yurt_dls_tb
BENCH_FILES    := tb/yurt_dls_tb.sv
BENCH_DATA     := tests/cases
BENCH_DIR      ?= build/verif/bench
BENCH_THREADS  ?= 3
BENCH_PERIOD   := +period_ns=9.6
# A patched copy's testbench reads its cases from another folder
BENCH_CASES    ?=

BENCH_RUNS     := workload reset_core reset_cfg reset_min regs order horizon wrap store links latency \
                  one_link

# Plusargs of each run, as the design description lists them
BENCH_ARGS_workload   := +test=workload
BENCH_ARGS_reset_core := +test=reset_core
BENCH_ARGS_reset_cfg  := +test=reset_cfg
BENCH_ARGS_reset_min  := +test=reset_min +verilator+rand+reset+2 +verilator+seed+11
BENCH_ARGS_regs       := +test=regs
BENCH_ARGS_order      := +test=order
BENCH_ARGS_horizon    := +test=horizon
BENCH_ARGS_wrap       := +test=wrap
BENCH_ARGS_store      := +test=store
BENCH_ARGS_links      := +test=links
BENCH_ARGS_latency    := +test=latency
BENCH_ARGS_one_link   := +test=one_link

# Design sources, from the design description where it exists
DESIGN_FILES   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES   := $(sort $(wildcard rtl/*.sv))
endif

# Run-time copies of the kit's SRAM models, which otherwise print every access
SRAM_KIT_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_MODEL_DIR ?= build/models
SRAM_MODELS    ?= $(SRAM_MODEL_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                  $(SRAM_MODEL_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
                  $(SRAM_MODEL_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v

$(SRAM_MODEL_DIR)/%.v: $(SRAM_KIT_DIR)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 *;/parameter VERBOSE = 0 ;/' $< > $@

# Kit cells that the design instantiates (clock gates)
CELL_MODEL_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS    ?= +define+FUNCTIONAL +define+UNIT_DELAY= \
                  -v $(CELL_MODEL_DIR)/primitives.v -v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v

BENCH_BIN      := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build bench-cases $(addprefix bench-,$(BENCH_RUNS))

# -----------------------------------------------------------------------------
# Stimulus from the reference model
# -----------------------------------------------------------------------------

bench-cases:
	python3 model/gen_cases.py

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(DESIGN_FILES) $(SRAM_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(CELL_MODELS) $(SRAM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes only when its last line is BENCH PASS and nothing failed
define bench_run
bench-$(1): $(BENCH_BIN)
	@start=$$$$(date +%s.%N); \
	$(BENCH_BIN) $(BENCH_ARGS_$(1)) $(BENCH_CASES) $(BENCH_PERIOD) > $(BENCH_DIR)/$(1).log 2>&1; \
	status=$$$$?; \
	stop=$$$$(date +%s.%N); \
	last=$$$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | grep -v '^\s*$$$$' | tail -1); \
	seconds=$$$$(echo "$$$$stop - $$$$start" | bc); \
	if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] && \
	   ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(BENCH_DIR)/$(1).log; then \
	  printf '%-12s PASS  %6.2f s\n' $(1) $$$$seconds; \
	else \
	  printf '%-12s FAIL  %6.2f s  (%s)\n' $(1) $$$$seconds "$$$$(grep -m1 -E 'BENCH FAIL|%Error' $(BENCH_DIR)/$(1).log)"; \
	  exit 1; \
	fi
endef

$(foreach run,$(BENCH_RUNS),$(eval $(call bench_run,$(run))))

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=1; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log 2>/dev/null; \
	exit $$failed

# -----------------------------------------------------------------------------
# Proofs of surviving mutants
# -----------------------------------------------------------------------------

include $(filter-out $(MAKEFILE_LIST),tools/mutant_proof.mk)

PROOF_DIR      ?= build/verif/mutant_proof
MUTANT_PROOFS  := now_bit flow_read lag_positive flow_read_early

# Top, design files and expected verdict of each proof. The change of each
# is tests/cases/mutant_<proof>.patch, and the last two are known to differ.
PROOF_TOP_now_bit            := dls_link_scan
PROOF_FILES_now_bit          := rtl/dls_clock_gate.sv rtl/dls_link_scan.sv
PROOF_EXPECT_now_bit         := equivalent
PROOF_TOP_flow_read          := flow_read_proof
PROOF_FILES_flow_read        := rtl/dls_clock_gate.sv rtl/dls_order.sv rtl/dls_sram_512x32.sv tests/cases/flow_read_proof.sv
PROOF_EXPECT_flow_read       := equivalent
PROOF_TOP_lag_positive       := dls_link_scan
PROOF_FILES_lag_positive     := rtl/dls_clock_gate.sv rtl/dls_link_scan.sv
PROOF_EXPECT_lag_positive    := different
PROOF_TOP_flow_read_early    := flow_read_proof
PROOF_FILES_flow_read_early  := rtl/dls_clock_gate.sv rtl/dls_order.sv rtl/dls_sram_512x32.sv tests/cases/flow_read_proof.sv
PROOF_EXPECT_flow_read_early := different

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# The changed copy is synthesized, its netlist is proved equal to its own
# RTL, and then compared with the unchanged RTL. A proof passes only with
# the expected verdict; no answer, a refused job or a failed step fails.
define mutant_proof
mutant-proof-$(1):
	@start=$$$$(date +%s); \
	mkdir -p $(PROOF_DIR)/$(1); \
	folder=$$$$(realpath $(PROOF_DIR)/$(1)); \
	if [ ! -d "$$$$folder" ] || [ "$$$$folder" = / ]; then \
	  printf '%-16s FAIL  (no proof folder)\n' $(1); exit 1; \
	fi; \
	rm -rf "$$$$folder"/*; \
	mkdir -p $$$$folder/inputs; \
	for file in $(PROOF_FILES_$(1)); do \
	  mkdir -p $$$$folder/golden/$$$$(dirname $$$$file) $$$$folder/changed/$$$$(dirname $$$$file); \
	  cp $$$$file $$$$folder/golden/$$$$file; \
	  cp $$$$file $$$$folder/changed/$$$$file; \
	done; \
	if ! patch -s -p1 -d $$$$folder/changed < tests/cases/mutant_$(1).patch > $$$$folder/patch.log 2>&1; then \
	  printf '%-16s FAIL  (tests/cases/mutant_$(1).patch does not apply)\n' $(1); exit 1; \
	fi; \
	cd $$$$folder; \
	if ! { $(call proof_reference,$(PROOF_TOP_$(1)),$(addprefix golden/,$(PROOF_FILES_$(1))),inputs/golden.v,reference_golden.log) && \
	       $(call proof_reference,$(PROOF_TOP_$(1)),$(addprefix changed/,$(PROOF_FILES_$(1))),inputs/changed.v,reference_changed.log) && \
	       $(call proof_synthesis,$(PROOF_TOP_$(1)),$(addprefix changed/,$(PROOF_FILES_$(1))),inputs/changed_net.v,synthesis.log); }; then \
	  printf '%-16s FAIL  (reference or netlist not written, see %s)\n' $(1) $$$$folder; exit 1; \
	fi; \
	$(call netlist_job,netlist.yaml,$(PROOF_TOP_$(1)),inputs/changed.v,inputs/changed_net.v,netlist.json); \
	$(call proof_job,proof.yaml,$(PROOF_TOP_$(1)),inputs/golden.v,inputs/changed_net.v,proof.json); \
	$(call proof_run,netlist.yaml,netlist.log); \
	netlist=$$$$?; \
	$(call proof_run,proof.yaml,proof.log); \
	verdict=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	case "$$$$netlist:$$$$verdict:$(PROOF_EXPECT_$(1))" in \
	  0:0:equivalent) printf '%-16s PASS  %4d s  equivalent from a reset\n' $(1) $$$$seconds ;; \
	  0:1:different)  printf '%-16s PASS  %4d s  different, as expected\n' $(1) $$$$seconds ;; \
	  0:*) printf '%-16s FAIL  %4d s  (exit %s, expected %s, see %s/proof.log)\n' $(1) $$$$seconds $$$$verdict $(PROOF_EXPECT_$(1)) $$$$folder; exit 1 ;; \
	  *)   printf '%-16s FAIL  %4d s  (netlist not proved equal to the changed RTL, exit %s)\n' $(1) $$$$seconds $$$$netlist; exit 1 ;; \
	esac
endef

$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_proof,$(proof))))

mutant-proofs:
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$proof || failed=1; \
	done; \
	exit $$failed

# -----------------------------------------------------------------------------
# Induction proof of the flow_read survivor
# -----------------------------------------------------------------------------

# The equivalence checker leaves the flow_read proof undecided, so both
# flow-read mutants are also proved on a miter of the two RTL copies by
# k-induction, with the shared registers paired.
MITER_DIR   ?= build/verif/mutant_miter
MITER_FILES := $(PROOF_FILES_flow_read)

.PHONY: mutant-miter mutant-miter-fails

mutant-miter:
	@failed=0; \
	python3 tb/mutant_miter.py --folder $(MITER_DIR)/flow_read --patch tests/cases/mutant_flow_read.patch \
	    --expect equivalent $(MITER_FILES); status=$$?; \
	if [ $$status -eq 0 ]; then echo "flow_read        PASS  equivalent"; else echo "flow_read        FAIL  (exit $$status)"; failed=1; fi; \
	python3 tb/mutant_miter.py --folder $(MITER_DIR)/flow_read_early --patch tests/cases/mutant_flow_read_early.patch \
	    --expect different --depth 30 $(MITER_FILES); status=$$?; \
	if [ $$status -eq 1 ]; then echo "flow_read_early  PASS  different, as expected"; else echo "flow_read_early  FAIL  (exit $$status)"; failed=1; fi; \
	exit $$failed

mutant-miter-fails:
	@python3 tb/mutant_miter.py --folder $(MITER_DIR)/flow_read_even --patch tests/cases/mutant_flow_read_even.patch \
	    --expect equivalent $(MITER_FILES); status=$$?; \
	if [ $$status -eq 0 ]; then echo "flow_read_even   FAIL  proved equivalent"; exit 1; fi; \
	echo "flow_read_even   PASS  not proved, as expected (exit $$status)"
