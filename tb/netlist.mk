# =============================================================================
# netlist.mk   Scan shift, reset and clock-gate runs on the final netlist
# =============================================================================

include $(filter-out $(MAKEFILE_LIST),tools/sim.mk)

FINAL_NETLIST ?= build/flow/final/yurt_dls.v
STITCH_LOG    ?= build/flow/stitch/stitch.log
NETSIM_DIR    ?= build/netsim
SCAN_BENCH    := tb/scan_shift_tb.sv
RESET_BENCH   := tb/netlist_reset_tb.sv
GATE_BENCH    := tb/gate_enable_tb.sv
GATE_ENABLES  := tb/gate_enables.py
BREAK_CHAIN   := tests/cases/netlist_break_chain.py
TIE_RESET     := tests/cases/netlist_tie_reset.py
OPEN_ENABLE   := tests/cases/netlist_open_enable.py
SCAN_FLOPS    := tb/scan_flops.py
SCAN_CHAINS   := 9
comma         := ,

# Broken copies for the failing runs
BYPASS_CHAIN  := 3
OPEN_CHAIN    := 8
TIED_FLOP     := u_ingress.desc_in_ready$$_DFF_PP0_
OPEN_GATE     := u_wheel.g_link[0].u_scan.u_occupancy_gate.u_cell
OPEN_PATTERN  := $(subst .,[.],$(subst [,\[,$(subst ],\],$(OPEN_GATE))))

.PHONY: netsim scan-sim scan-sim-fails reset-sim reset-sim-fails gate-sim gate-sim-fails

netsim: scan-sim scan-sim-fails reset-sim reset-sim-fails gate-sim gate-sim-fails

# -----------------------------------------------------------------------------
# Shell pieces
# -----------------------------------------------------------------------------

# $(call netsim_inputs,LABEL,FILES) fails the target on a missing input
netsim_inputs = \
  mkdir -p $(NETSIM_DIR)/broken; \
  for file in $(2); do \
    if [ ! -s $$file ]; then printf '%-16s FAIL  (%s missing)\n' $(1) $$file; exit 1; fi; \
  done

# $(call netsim_chains,LABEL,ARGS) writes one +chain_length_N plusarg per chain of
# the stitch log. It fails unless every chain is there exactly once, the
# chains hold every scan flop of the netlist and no flop or latch is left
# out of scan.
netsim_chains = \
  sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops, .*/+chain_length_\1=\2/p' $(STITCH_LOG) > $(2); \
  if [ "$$(sed 's/=.*//' $(2) | sort -u | grep -c .)" != $(SCAN_CHAINS) ] || [ "$$(grep -c . $(2))" != $(SCAN_CHAINS) ]; then \
    printf '%-16s FAIL  (%s does not list %s chains)\n' $(1) $(STITCH_LOG) $(SCAN_CHAINS); exit 1; \
  fi; \
  chained=$$(sed 's/.*=//' $(2) | paste -sd+ | bc); \
  scan_flops=$$(python3 $(SCAN_FLOPS) $(FINAL_NETLIST)); \
  plain_flops=$$(grep -cE '^ *sky130_fd_sc_hd__(e?df|dl[xr])' $(FINAL_NETLIST)); \
  if [ "$$chained" != "$$scan_flops" ] || [ "$$plain_flops" != 0 ]; then \
    printf '%-16s FAIL  (%s flops in chains, %s scan and %s other flops or latches in the netlist)\n' \
      $(1) $$chained $$scan_flops $$plain_flops; exit 1; \
  fi

netsim_start = start=$$(date +%s.%N)
netsim_stop  = status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc)

# $(call netsim_pass,LABEL,LOG,WORD[,VERDICT]) passes a run only on exit 0
# with "WORD PASS", or a line matching VERDICT, as its last verdict and no
# failure or error in its log
netsim_pass = \
  last=$$(grep -E '^$(3) (PASS|FAIL)' $(2) | tail -1); \
  if [ $$status -eq 0 ] && printf '%s\n' "$$last" | grep -qxE '$(or $(4),$(3) PASS)' && \
     ! grep -qE '^$(3) FAIL|FATAL|[Ee]rror' $(2); then \
    printf '%-16s PASS  %6.2f s\n' $(1) $$seconds; \
  else \
    printf '%-16s FAIL  %6.2f s  (%s)\n' $(1) $$seconds "$$(grep -m1 -E '^$(3) FAIL|FATAL|[Ee]rror' $(2) || tail -1 $(2))"; \
    exit 1; \
  fi

# $(call netsim_verdict,LOG,WORD) fails the run unless "WORD PASS" is the
# last verdict of that word in its log
netsim_verdict = \
  if [ "$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1)" != "$(2) PASS" ]; then status=1; fi

# $(call netsim_fail,LABEL,LOG,PATTERN) passes a run on a broken copy only
# when it exits nonzero and prints a line matching PATTERN
netsim_fail = \
  seen=$$(grep -m1 -E "$(3)" $(2)); \
  if [ $$status -ne 0 ] && [ -n "$$seen" ]; then \
    printf '%-16s PASS  %6.2f s  failed as expected: %s\n' $(1) $$seconds "$$seen"; \
  else \
    printf '%-16s FAIL  %6.2f s  (exit %s, no line matching: %s)\n' $(1) $$seconds $$status "$(3)"; \
    exit 1; \
  fi

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

scan-sim: $(SRAM_MODELS)
	@$(call netsim_inputs,scan-sim,$(FINAL_NETLIST) $(STITCH_LOG))
	@$(call netsim_chains,scan-sim,$(NETSIM_DIR)/scan_chains.args)
	@$(netsim_start); \
	$(call netlist_sim,scan_shift_tb,$(FINAL_NETLIST),$(SCAN_BENCH),$$(cat $(NETSIM_DIR)/scan_chains.args),$(NETSIM_DIR)/scan_sim.log); \
	$(netsim_stop); \
	if [ "$$(grep -c '^SCAN PASS chain' $(NETSIM_DIR)/scan_sim.log)" != $(SCAN_CHAINS) ]; then status=1; fi; \
	$(call netsim_pass,scan-sim,$(NETSIM_DIR)/scan_sim.log,SCAN)

# One flop bypassed in a clk_core chain must show as a length one short, and
# an open scan input in the clk_cfg chain as an unknown scan_out.
scan-sim-fails: $(SRAM_MODELS)
	@$(call netsim_inputs,scan-sim-fails,$(FINAL_NETLIST) $(STITCH_LOG))
	@$(call netsim_chains,scan-sim-fails,$(NETSIM_DIR)/scan_chains.args)
	@length=$$(sed -n 's/^+chain_length_$(BYPASS_CHAIN)=//p' $(NETSIM_DIR)/scan_chains.args); \
	python3 $(BREAK_CHAIN) $(FINAL_NETLIST) $(STITCH_LOG) $(NETSIM_DIR)/broken/scan_bypass.v \
	  --chain $(BYPASS_CHAIN) --mode bypass > $(NETSIM_DIR)/broken/scan_bypass.txt || exit 1; \
	$(netsim_start); \
	$(call netlist_sim,scan_shift_tb,$(NETSIM_DIR)/broken/scan_bypass.v,$(SCAN_BENCH),$$(cat $(NETSIM_DIR)/scan_chains.args),$(NETSIM_DIR)/scan_bypass.log); \
	$(netsim_stop); \
	$(call netsim_fail,scan-bypass,$(NETSIM_DIR)/scan_bypass.log,^SCAN FAIL chain $(BYPASS_CHAIN): length $$length expected$(comma) scan_out follows scan_in at $$((length - 1)) cycles$$)
	@python3 $(BREAK_CHAIN) $(FINAL_NETLIST) $(STITCH_LOG) $(NETSIM_DIR)/broken/scan_open.v \
	  --chain $(OPEN_CHAIN) --mode open > $(NETSIM_DIR)/broken/scan_open.txt || exit 1; \
	$(netsim_start); \
	$(call netlist_sim,scan_shift_tb,$(NETSIM_DIR)/broken/scan_open.v,$(SCAN_BENCH),$$(cat $(NETSIM_DIR)/scan_chains.args),$(NETSIM_DIR)/scan_open.log); \
	$(netsim_stop); \
	$(call netsim_fail,scan-open,$(NETSIM_DIR)/scan_open.log,^SCAN FAIL chain $(OPEN_CHAIN): scan_out unknown in)

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

reset-sim: $(SRAM_MODELS)
	@$(call netsim_inputs,reset-sim,$(FINAL_NETLIST))
	@$(netsim_start); \
	$(call netlist_sim,netlist_reset_tb,$(FINAL_NETLIST),$(RESET_BENCH),,$(NETSIM_DIR)/reset_sim.log); \
	$(netsim_stop); \
	$(call netsim_pass,reset-sim,$(NETSIM_DIR)/reset_sim.log,RESET)

# The flop behind desc_in_ready without its reset keeps its unknown start
# value, which must reach the port.
reset-sim-fails: $(SRAM_MODELS)
	@$(call netsim_inputs,reset-sim-fails,$(FINAL_NETLIST))
	@python3 $(TIE_RESET) $(FINAL_NETLIST) $(NETSIM_DIR)/broken/reset_tied.v \
	  --instance '$(TIED_FLOP)' > $(NETSIM_DIR)/broken/reset_tied.txt || exit 1; \
	$(netsim_start); \
	$(call netlist_sim,netlist_reset_tb,$(NETSIM_DIR)/broken/reset_tied.v,$(RESET_BENCH),,$(NETSIM_DIR)/reset_tied.log); \
	$(netsim_stop); \
	$(call netsim_fail,reset-tied,$(NETSIM_DIR)/reset_tied.log,^RESET FAIL at [0-9.]+ ns: desc_in_ready is x$$)

# -----------------------------------------------------------------------------
# Clock-gate enables
# -----------------------------------------------------------------------------

# The gate bench runs the reset bench inside it, whose verdict must pass too
gate-sim: $(SRAM_MODELS)
	@$(call netsim_inputs,gate-sim,$(FINAL_NETLIST))
	@python3 $(GATE_ENABLES) $(FINAL_NETLIST) $(NETSIM_DIR)/gate_enables.svh > $(NETSIM_DIR)/gate_enables.txt || exit 1; \
	$(netsim_start); \
	$(call netlist_sim,gate_enable_tb,$(FINAL_NETLIST),$(RESET_BENCH) $(GATE_BENCH),+incdir+$(NETSIM_DIR),$(NETSIM_DIR)/gate_sim.log); \
	$(netsim_stop); \
	$(call netsim_verdict,$(NETSIM_DIR)/gate_sim.log,RESET); \
	$(call netsim_pass,gate-sim,$(NETSIM_DIR)/gate_sim.log,GATE,GATE PASS [1-9][0-9]* gates$(comma) [1-9][0-9]* edges checked)

# A gate whose GATE pin is left on an undriven wire must show an unknown
# enable from the first edge after the release.
gate-sim-fails: $(SRAM_MODELS)
	@$(call netsim_inputs,gate-sim-fails,$(FINAL_NETLIST))
	@python3 $(OPEN_ENABLE) $(FINAL_NETLIST) $(NETSIM_DIR)/broken/gate_open.v \
	  --instance '$(OPEN_GATE)' > $(NETSIM_DIR)/broken/gate_open.txt || exit 1; \
	python3 $(GATE_ENABLES) $(NETSIM_DIR)/broken/gate_open.v $(NETSIM_DIR)/broken/gate_enables.svh \
	  > $(NETSIM_DIR)/broken/gate_enables.txt || exit 1; \
	$(netsim_start); \
	$(call netlist_sim,gate_enable_tb,$(NETSIM_DIR)/broken/gate_open.v,$(RESET_BENCH) $(GATE_BENCH),+incdir+$(NETSIM_DIR)/broken,$(NETSIM_DIR)/gate_open.log); \
	$(netsim_stop); \
	$(call netsim_fail,gate-open,$(NETSIM_DIR)/gate_open.log,^GATE FAIL at [0-9.]+ ns: $(OPEN_PATTERN) enable is x)
