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

ci-flow: ci-place-rlp_slice check-layout-selftest check-stages-selftest
	$(MAKE) equiv-rlp_slice NETLIST=$(BUILD)/rlp_slice/3_2_stitch.v

ci-early: ci-place-rlp_slice synth-rlp_top
	$(SIGNOFF) run signoff/rlp_slice.toml --early $(BUILD)/rlp_slice/3_2_stitch.def --out $(CI_OUT)/rlp_slice_early
	$(SIGNOFF) run signoff/rlp_top.toml --early $(BUILD)/rlp_top/synth.v --out $(CI_OUT)/rlp_top_early
