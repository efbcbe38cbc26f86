# ============================================================================
# checks.mk: simulator runs of the reset and scan shift checks
# ============================================================================

SIM_SEED ?= 1

# $(call sim_command,TOP,FILELIST)
sim_command = $(SIM) sim -f $(2) --top $(1) --seed $(SIM_SEED) --timescale 1ns/1ps +incdir+tests \
  --threads $(THREADS) --build-threads $(THREADS)

# $(call sim_run,DIR,TOP,SOURCES,CHECK,NAME) runs one simulation in DIR. It
# passes only when the simulator exits 0 and the testbench printed its own
# PASS line, so a run that stops early fails.
define sim_run
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@start=$$(date +%s); status=0; \
	$(call sim_command,$(2),$(1)/files.f) > $(1)/sim.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^$(4): PASS" $(1)/sim.log; then \
	  grep "^$(4): " $(1)/sim.log | tail -n 2; \
	  echo "$(4) $(5): PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep "$(4): " $(1)/sim.log || tail -n 20 $(1)/sim.log; \
	  echo "$(4) $(5): FAIL, exit $$status, see $(1)/sim.log"; exit 1; \
	fi
endef

# $(call sim_expect_fail,DIR,TOP,SOURCES,CHECK,EXPECT) runs a bad input,
# which must fail with the EXPECT message.
define sim_expect_fail
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@status=0; $(call sim_command,$(2),$(1)/files.f) > $(1)/sim.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(4): the bad input passed, see $(1)/sim.log"; exit 1; fi; \
	grep -F "$(5)" $(1)/sim.log | head -n 3 \
	  || { tail -n 20 $(1)/sim.log; echo "$(4): the bad input failed for another reason"; exit 1; }; \
	echo "$(4): the bad input fails as expected"
endef

# ----------------------------------------------------------------------------
# Reset simulation
# ----------------------------------------------------------------------------

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-selftest

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(RTL_FILES) $(RESET_X_BENCH)
	$(call sim_run,$(CHECKS_BUILD)/reset_x_rtl,reset_x_tb,$(RESET_X_RTL_SOURCES),reset-x,rtl)

reset-x-netlist: $(RESET_X_NETLISTS) $(LIBERTY_MODELS) $(RESET_X_BENCH)
	$(call sim_run,$(CHECKS_BUILD)/reset_x_netlist,reset_x_tb,$(RESET_X_NETLIST_SOURCES),reset-x,netlist)

reset-x-selftest: $(RESET_X_MUTANT)/patched.stamp
	$(call sim_expect_fail,$(RESET_X_MUTANT)/run,reset_x_tb,$(RESET_X_MUTANT_SOURCES),reset-x,$(RESET_X_EXPECT))

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_LEVELS := rlp_slice rlp_top

.PHONY: $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-selftest checks-selftest

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(LIBERTY_MODELS)
	@rm -rf $(CHECKS_BUILD)/scan_$* && mkdir -p $(CHECKS_BUILD)/scan_$*
	@$(call scan_bench,$*,$(CHECKS_BUILD)/scan_$*/scan_shift_tb.sv)
	$(call sim_run,$(CHECKS_BUILD)/scan_$*/run,scan_shift_tb,$(call scan_sources,$*,$(CHECKS_BUILD)/scan_$*/scan_shift_tb.sv),scan-shift,$*)

# the top's chains run with the four slices' own
scan-shift-rlp_slice: $(BUILD)/rlp_slice/$(SCAN_STAGE).odb
scan-shift-rlp_top: $(BUILD)/rlp_top/$(SCAN_STAGE_rlp_top).odb $(BUILD)/rlp_slice/$(SCAN_STAGE).odb

# Each chain record edit in tests/cases must fail, either when the
# testbench is written or in the simulation, with the message it expects.
scan-shift-selftest: $(BUILD)/rlp_slice/$(SCAN_STAGE).odb $(LIBERTY_MODELS)
	@test -n "$(SCAN_CASES)" || { echo "scan-shift: no bad input in tests/cases"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  dir=$(CHECKS_BUILD)/scan_selftest/$$(basename $$case .json); \
	  expect=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  rm -rf $$dir && mkdir -p $$dir && touch $$dir/sim.log; \
	  if $(call scan_bench,rlp_slice,$$dir/scan_shift_tb.sv,$$case) > $$dir/bench.log 2>&1; then \
	    printf '%s\n' $(call scan_sources,rlp_slice,$$dir/scan_shift_tb.sv) > $$dir/files.f; \
	    status=0; $(call sim_command,scan_shift_tb,$$dir/files.f) > $$dir/sim.log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ]; then echo "scan-shift: $$case passed, see $$dir/sim.log"; exit 1; fi; \
	  fi; \
	  echo "scan-shift: $$case"; \
	  grep -hF "$$expect" $$dir/bench.log $$dir/sim.log | head -n 2; \
	  grep -qF "$$expect" $$dir/bench.log $$dir/sim.log \
	    || { tail -n 20 $$dir/bench.log $$dir/sim.log; echo "scan-shift: $$case failed for another reason"; exit 1; }; \
	done; \
	echo "scan-shift: every bad input fails as expected"

checks-selftest: reset-x-selftest scan-shift-selftest
