# ============================================================================
# checks.mk: inputs of the simulation checks and the bench self-test
# ============================================================================

CHECKS_BUILD ?= $(BUILD)/checks
SCAN_STAGE   ?= 3_2_stitch

CHECK_CELLS    := $(sort $(wildcard tests/cells/*.sv)) tb/cells/ICGx1_ASAP7_75t_L.sv
CHECK_MACROS   := $(sort $(wildcard tb/macros/*.sv))
LIBERTY_MODELS := $(CHECKS_BUILD)/cells/liberty_cells.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's Verilog models cover the RVT cells only, so the combinational
# cells of every threshold are written from the Liberty functions of the
# set-up. The sequential cells have their own models in tests/cells.
$(LIBERTY_MODELS): tests/liberty_models.py $(TECH_DIR)/tech.tcl $(CHECK_CELLS)
	python3 tests/liberty_models.py --out $@ $(addprefix --skip ,$(basename $(notdir $(CHECK_CELLS)))) \
	  $$(cat $(TECH_DIR)/libs_SS.txt $(TECH_DIR)/libs_slvt_SS.txt)

# ----------------------------------------------------------------------------
# Reset simulation
# ----------------------------------------------------------------------------

RESET_X_BENCH    := tests/reset_x_tb.sv
RESET_X_NETLISTS ?= $(BUILD)/rlp_top/synth.v $(BUILD)/rlp_slice/synth.v

RESET_X_RTL_SOURCES     = $(RTL_FILES) $(CHECK_MACROS) tb/cells/ICGx1_ASAP7_75t_L.sv $(RESET_X_BENCH)
RESET_X_NETLIST_SOURCES = $(RESET_X_NETLISTS) $(LIBERTY_MODELS) $(CHECK_CELLS) $(CHECK_MACROS) $(RESET_X_BENCH)

# The bad input leaves page_valid out of the output FIFO's reset. The patch
# is applied to a copy of the RTL, and the run must name page_valid.
RESET_X_CASE   := tests/cases/reset_x_unreset_page_valid.patch
RESET_X_EXPECT := page_valid unknown
RESET_X_MUTANT := $(CHECKS_BUILD)/reset_x_mutant

RESET_X_MUTANT_SOURCES = $(addprefix $(RESET_X_MUTANT)/,$(RTL_FILES)) $(CHECK_MACROS) \
                         tb/cells/ICGx1_ASAP7_75t_L.sv $(RESET_X_BENCH)

$(RESET_X_MUTANT)/patched.stamp: $(RTL_FILES) $(RESET_X_CASE)
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	patch -s -p1 -d $(@D) < $(RESET_X_CASE) || { echo "reset-x: $(RESET_X_CASE) no longer applies"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.json))

# The top's chains run through its final netlist, so that the shift also
# passes the hold cells and resized clock gates of the later stages.
SCAN_STAGE_rlp_slice := $(SCAN_STAGE)
SCAN_STAGE_rlp_top   := $(FINAL_rlp_top)

scan_netlist = $(BUILD)/$(1)/$(SCAN_STAGE_$(1)).v
scan_chains  = $(BUILD)/$(1)/$(CHAINS_$(1))

# $(call scan_bench,LEVEL,OUT,EDIT) writes the testbench of LEVEL from its
# chain record, and for the top from the slice's too.
scan_bench = python3 tests/scan_shift.py --level $(1) --out $(2) \
  --netlist $(call scan_netlist,$(1)) --chains $(call scan_chains,$(1)) \
  $(if $(filter rlp_top,$(1)),--slice-netlist $(call scan_netlist,rlp_slice) --slice-chains $(call scan_chains,rlp_slice)) \
  $(if $(3),--edit $(3))

scan_sources = $(call scan_netlist,$(1)) $(if $(filter rlp_top,$(1)),$(call scan_netlist,rlp_slice)) \
  $(LIBERTY_MODELS) $(CHECK_CELLS) $(CHECK_MACROS) $(2)

# ----------------------------------------------------------------------------
# Testbench self-test
# ----------------------------------------------------------------------------

# Each case patches a copy of the RTL so that a staging turn is no longer
# round-robin, a page counter, ROW_ERROR or ID is wrong, a counter bit
# sticks, the bridge's response is cleared by the register reset, a slice
# has four word credits, or a returned word credit is kept through a core
# reset, and the testbench must fail on it with the message given. A case
# with checks 0 runs without the wait checkers inside the slice, the probes
# and the counter access, as the sign-off bench does, so the checks at the
# ports must find it. A stuck upper bit of a page counter shows only in the
# long page counter run, a stuck bit 24 of a counter only in the counter
# wrap run, which starts from a state set through the counter access, and a
# kept word credit only in the core reset run across the word credits. None
# of these runs is part of the sign-off bench.
BENCH_SELFTEST := $(CHECKS_BUILD)/bench_selftest
BENCH_CASES    := round_robin_stuck drain_turn_inverted write_arbiter_fixed \
                  page_clear_early page_stall_on_transfer page_count_stuck_high \
                  row_error_kept_by_clear row_error_on_leftover row_error_event_over_clear \
                  id_unchanged count_bit24_stuck response_cleared_by_reset four_word_credits \
                  credit_return_unreset

BENCH_CHECKS_round_robin_stuck          := 0
BENCH_EXPECT_round_robin_stuck          := is not once in every
BENCH_CHECKS_drain_turn_inverted        := 0
BENCH_EXPECT_drain_turn_inverted        := alone: the words of slice
BENCH_CHECKS_write_arbiter_fixed        := 1
BENCH_EXPECT_write_arbiter_fixed        := pending word of ring
BENCH_CHECKS_page_clear_early           := 1
BENCH_EXPECT_page_clear_early           := PAGE_WORDS and PAGE_STALLS read
BENCH_CHECKS_page_stall_on_transfer     := 0
BENCH_EXPECT_page_stall_on_transfer     := PAGE_WORDS and PAGE_STALLS read
BENCH_CHECKS_page_count_stuck_high      := 0
BENCH_EXPECT_page_count_stuck_high      := carried into bit 16: PAGE_WORDS and PAGE_STALLS read
BENCH_CHECKS_row_error_kept_by_clear    := 0
BENCH_EXPECT_row_error_kept_by_clear    := row error, after a CLEAR of code errors: STATUS reads 00000005, expected 00000001 (ROW_ERROR reads 1, expected 0)
BENCH_CHECKS_row_error_on_leftover      := 0
BENCH_EXPECT_row_error_on_leftover      := row error, key rows left over: STATUS reads 00000007, expected 00000003 (ROW_ERROR reads 1, expected 0)
BENCH_CHECKS_row_error_event_over_clear := 0
BENCH_EXPECT_row_error_event_over_clear := ROW_ERROR is set exactly when the row counts
BENCH_CHECKS_id_unchanged               := 0
BENCH_EXPECT_id_unchanged               := ID (00) reads 524c5002, expected 524c5003
BENCH_CHECKS_count_bit24_stuck          := 1
BENCH_EXPECT_count_bit24_stuck          := counter wrap, BATCHES past bit 24: BATCHES reads
BENCH_CHECKS_response_cleared_by_reset  := 0
BENCH_EXPECT_response_cleared_by_reset  := acknowledged with reg_error 0 and reg_rdata 00000000
BENCH_CHECKS_four_word_credits          := 0
BENCH_EXPECT_four_word_credits          := words per cycle at the port, below
BENCH_CHECKS_credit_return_unreset      := 0
BENCH_EXPECT_credit_return_unreset      := credit reset: words after core reset

.PHONY: bench-selftest $(addprefix bench-selftest-,$(BENCH_CASES))

bench-selftest: $(addprefix bench-selftest-,$(BENCH_CASES))

$(addprefix bench-selftest-,$(BENCH_CASES)): bench-selftest-%: tests/cases/bench_%.patch $(RTL_FILES) tests/run_bench.sh
	@rm -rf $(BENCH_SELFTEST)/$* && mkdir -p $(BENCH_SELFTEST)/$*/rtl
	@cp $(RTL_FILES) $(BENCH_SELFTEST)/$*/rtl/
	@patch -s -p1 -d $(BENCH_SELFTEST)/$* < $< || { echo "bench-selftest: $< no longer applies"; exit 1; }
	@status=0; \
	BENCH_WAIT_CHECKS=$(BENCH_CHECKS_$*) BENCH_CLEAR_PROBE=$(BENCH_CHECKS_$*) BENCH_STATE_ACCESS=$(BENCH_CHECKS_$*) \
	BENCH_BUILD=$(BENCH_SELFTEST)/$*/tb BENCH_DESIGN="$(addprefix $(BENCH_SELFTEST)/$*/,$(RTL_FILES))" \
	  tests/run_bench.sh > $(BENCH_SELFTEST)/$*/bench.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "bench-selftest: $* passed, see $(BENCH_SELFTEST)/$*/bench.log"; exit 1; fi; \
	grep '^FAIL' $(BENCH_SELFTEST)/$*/bench.log | cut -c 1-160 || true; \
	grep -qF "$(BENCH_EXPECT_$*)" $(BENCH_SELFTEST)/$*/tb/logs/*.log \
	  || { tail -n 20 $(BENCH_SELFTEST)/$*/bench.log; echo "bench-selftest: $* failed for another reason"; exit 1; }; \
	echo "bench-selftest: $* fails as expected"
