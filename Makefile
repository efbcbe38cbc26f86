# ============================================================================
# Makefile: build, test and sign-off of Ampthill-RLP
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build

include flow/setup/setup.mk
include tools/tools.mk
include flow/layout.mk
include flow/backend.mk
include flow/check/checks.mk
include tests/checks.mk
include tools/checks.mk

SIGNOFF ?= signoff
LEVELS  := rlp_slice rlp_top

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

.PHONY: help model-test bench
help:
	@echo "make ci        the checks that run on every landing"
	@echo "make bench     every testbench run in the simulator"
	@echo "make layout    both levels through placement"
	@echo "make signoff   every level from RTL to sign-off"

model-test:
	python3 -m pytest -q tests

bench:
	tests/run_bench.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-flow ci-early
ci: model-test tech-check ci-function ci-flow ci-early

SIGNOFF_JOBS ?= 8

ci-function:
	$(SIGNOFF) run signoff/rlp_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/rlp_slice_function
	$(SIGNOFF) run signoff/rlp_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/rlp_top_function

ci-flow: ci-place-rlp_slice check-layout-selftest check-stages-selftest final-targets-selftest
	$(MAKE) equiv-rlp_slice NETLIST=$(BUILD)/rlp_slice/3_2_stitch.v

ci-early: ci-place-rlp_slice synth-rlp_top
	$(SIGNOFF) run signoff/rlp_slice.toml --early $(BUILD)/rlp_slice/3_2_stitch.def --out $(CI_OUT)/rlp_slice_early
	$(SIGNOFF) run signoff/rlp_top.toml --early $(BUILD)/rlp_top/synth.v --out $(CI_OUT)/rlp_top_early

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The committed pictures are small copies of the routed levels.
doc/images/%.png: $(BUILD)/%/6_final.odb $(LAYOUT_SCRIPTS)/picture.tcl
	@mkdir -p $(@D)
	LEVEL=$* RESULTS_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) SETTINGS=flow/$*.cfg \
	FLOW_SCRIPTS=$(LAYOUT_SCRIPTS) THREADS=$(THREADS) SLICE_DIR=$(BUILD)/rlp_slice \
	PICTURE_DEF=$(BUILD)/$*/6_final.def PICTURE=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash $(LAYOUT_SCRIPTS)/picture.tcl > $(BUILD)/$*/picture_final.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/picture_final.log; exit 1; }

.PHONY: pictures
pictures: doc/images/rlp_top.png doc/images/rlp_slice.png
