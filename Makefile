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
include flow/handoff.mk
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
# The sign-off bench holds twelve runs at most, so the simulator runs of
# make bench, which include the register reset sweep and the one-slice
# drain, run here too.
ci: model-test tech-check ci-function bench ci-flow ci-early

SIGNOFF_JOBS ?= 8

ci-function:
	$(SIGNOFF) run signoff/rlp_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/rlp_slice_function
	$(SIGNOFF) run signoff/rlp_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/rlp_top_function

ci-flow: ci-place-rlp_slice check-layout-selftest check-stages-selftest final-targets-selftest
	$(MAKE) equiv-rlp_slice NETLIST=$(BUILD)/rlp_slice/3_2_stitch.v

ci-early: ci-place-rlp_slice $(BUILD)/rlp_top/synth.v
	$(SIGNOFF) run signoff/rlp_slice.toml --early $(BUILD)/rlp_slice/3_2_stitch.def --out $(CI_OUT)/rlp_slice_early
	$(SIGNOFF) run signoff/rlp_top.toml --early $(BUILD)/rlp_top/synth.v --out $(CI_OUT)/rlp_top_early

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The committed pictures are small copies of the final layouts.
define picture_rule
doc/images/$(1).png: $(BUILD)/$(1)/$(FINAL_$(1)).odb $(LAYOUT_SCRIPTS)/picture.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) SETTINGS=flow/$(1).cfg \
	FLOW_SCRIPTS=$(LAYOUT_SCRIPTS) THREADS=$(THREADS) SLICE_DIR=$(BUILD)/rlp_slice \
	PICTURE_DEF=$(BUILD)/$(1)/$(FINAL_$(1)).def PICTURE=$$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash $(LAYOUT_SCRIPTS)/picture.tcl > $(BUILD)/$(1)/picture_final.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/picture_final.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))

.PHONY: pictures
pictures: doc/images/rlp_top.png doc/images/rlp_slice.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from the RTL to GDS, the sign-off command on each, the
# project's own checks with the spare report, the hand-off views with their
# timing check and the flow release. Each step runs even when an earlier
# one failed, and the target fails if any did. SIGNOFF_FLAGS goes to the
# sign-off command: --record writes the main figures to runs/signoff.csv,
# to be committed, after a change that moves them, and --release applies
# the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) gds-rlp_slice views-rlp_slice || status=1; \
	$(SIGNOFF) run signoff/rlp_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rlp_slice || status=1; \
	$(MAKE) gds-rlp_top || status=1; \
	$(SIGNOFF) run signoff/rlp_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rlp_top || status=1; \
	$(MAKE) -k reset-x scan-shift-rlp_slice scan-shift-rlp_top routed-checks spare-report || status=1; \
	$(MAKE) -k checks-selftest routed-checks-selftest check-layout-selftest spare-report-selftest || status=1; \
	$(MAKE) -k -j 3 bench-selftest || status=1; \
	$(MAKE) handoff && $(MAKE) -k handoff-timing handoff-timing-selftest || status=1; \
	$(MAKE) flow-release || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# The top's sign-off feeds its grid at the bumps, which sit on its M9
# stripes; regenerate the points after a change of the top's grid.
.PHONY: bumps
bumps: $(BUILD)/rlp_top/6_final.odb
	python3 flow/scripts/bumps.py --def $(BUILD)/rlp_top/6_final.def --out signoff/rlp_top.bumps.toml
	@git diff --quiet -- signoff/rlp_top.bumps.toml || echo "bumps: signoff/rlp_top.bumps.toml changed, commit it"
