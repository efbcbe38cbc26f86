# ============================================================================
# tools.mk: tool commands, synthesis and equivalence rules
# ============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

ifndef TECH_DIR
include flow/setup/setup.mk
endif

THREADS ?= 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_FILES  := rtl/rlp_pkg.sv $(filter-out rtl/rlp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# The top reads the partition as a black box, with its timing view once the
# partition's layout has written one.
BLACKBOX_rlp_slice :=
BLACKBOX_rlp_top   := rlp_slice
BLOCK_LIBS_rlp_slice :=
BLOCK_LIBS_rlp_top    = $(wildcard $(BUILD)/rlp_slice/rlp_slice_SS.lib)

# Scan chain outputs, which the RTL ties low and the layout connects.
SCAN_OUTPUTS_rlp_slice := scan_out
SCAN_OUTPUTS_rlp_top   := scan_top_out scan_s0_out scan_s1_out scan_s2_out scan_s3_out

CLOCKS_rlp_slice := clk_core
CLOCKS_rlp_top   := clk_core clk_reg

# ----------------------------------------------------------------------------
# Release RTL
# ----------------------------------------------------------------------------

# The top's routed layout stays that of release 1.0, and release 1.1 reaches
# it by a functional ECO (flow/eco.mk). Its base netlist is therefore
# synthesized from release 1.0's RTL, taken from the history, and the
# working tree's RTL goes to the ECO's own netlist in $(BUILD)/rlp_top/eco.
RELEASE_COMMIT := 782ac56
RELEASE_DIR    := $(BUILD)/release_rtl
RELEASE_NAMES  := $(shell git ls-tree --name-only $(RELEASE_COMMIT) rtl/ 2>/dev/null)
RELEASE_FILES  := $(addprefix $(RELEASE_DIR)/,rtl/rlp_pkg.sv $(filter-out rtl/rlp_pkg.sv,$(RELEASE_NAMES)))

$(RELEASE_DIR)/commit.txt:
	@git rev-parse --verify --quiet $(RELEASE_COMMIT)^{commit} > /dev/null \
	  || { echo "release RTL: commit $(RELEASE_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_DIR)
	@test -f $(RELEASE_DIR)/rtl/rlp_top.sv || { echo "release RTL: no rtl/rlp_top.sv at $(RELEASE_COMMIT)"; exit 1; }
	git rev-parse $(RELEASE_COMMIT)^{commit} > $@

$(RELEASE_FILES): $(RELEASE_DIR)/commit.txt ;

SYNTH_SOURCES_rlp_slice := $(RTL_FILES)
SYNTH_SOURCES_rlp_top   := $(RELEASE_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION   = $(shell $(PNR) -version)
SIM_VERSION   = $(shell $(SIM) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# $(call synth_inputs,LEVEL,SOURCES)
synth_inputs = $(2) tools/synth.tcl $(TECH_DIR)/tech.tcl \
               flow/constraints/$(1).func.sdc flow/constraints/$(1).common.sdc \
               $(SIGNOFF_SDC) $(MACRO_LIBS) $(MACRO_LEFS) $(BLOCK_LIBS_$(1))

# $(call synth_run,LEVEL,SOURCES) synthesizes into the target's folder.
define synth_run
	@rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl top=$(1) out=$(@D) tech=$(TECH_DIR) threads=$(THREADS) \
	  sdc=flow/constraints/$(1).func.sdc blackbox=$(BLACKBOX_$(1)) \
	  macro_libs="$(MACRO_LIBS)" macro_lefs="$(MACRO_LEFS)" block_libs="$(BLOCK_LIBS_$(1))" \
	  sources="$(2)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]\|\[FLOW-046\]" $(@D)/synth.log || true
endef

$(BUILD)/rlp_top/synth.stamp: $(RELEASE_FILES)

.PRECIOUS: $(BUILD)/%/synth.stamp
$(BUILD)/%/synth.stamp: $(TECH_DIR)/tech.tcl FORCE
	$(call content_stamp,$(call synth_inputs,$*,$(SYNTH_SOURCES_$*)),$(SYNTH_VERSION) blackbox=$(BLACKBOX_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synth_run,$*,$(SYNTH_SOURCES_$*))

# The top's netlist of the working tree's RTL, the ECO's source
$(BUILD)/rlp_top/eco/synth.stamp: $(TECH_DIR)/tech.tcl FORCE
	$(call content_stamp,$(call synth_inputs,rlp_top,$(RTL_FILES)),$(SYNTH_VERSION) blackbox=$(BLACKBOX_rlp_top))

$(BUILD)/rlp_top/eco/synth.v: $(BUILD)/rlp_top/eco/synth.stamp
	$(call synth_run,rlp_top,$(RTL_FILES))

.PHONY: synth synth-rlp_slice synth-rlp_top synth-eco-rlp_top
synth: synth-rlp_slice synth-rlp_top synth-eco-rlp_top
synth-rlp_slice: $(BUILD)/rlp_slice/synth.v
synth-rlp_top: $(BUILD)/rlp_top/synth.v
synth-eco-rlp_top: $(BUILD)/rlp_top/eco/synth.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# make equiv-rlp_slice NETLIST=build/rlp_slice/placed.v proves that netlist
# against the RTL. The checker refuses paths through links and inputs in
# its own folder, so it runs in the real build folder with inputs below it.
# The top is proved against the working tree's RTL, with the hints of the
# ECO's synthesis, since its own synthesis is that of release 1.0.
EQUIV_SYNTH_rlp_slice := $(BUILD)/rlp_slice
EQUIV_SYNTH_rlp_top   := $(BUILD)/rlp_top/eco
NETLIST ?= $(EQUIV_SYNTH_$*)/synth.v
EQUIV_WALL_S ?= 1800

.PHONY: equiv-rlp_slice equiv-rlp_top
equiv-rlp_slice: $(EQUIV_SYNTH_rlp_slice)/synth.v
equiv-rlp_top: $(EQUIV_SYNTH_rlp_top)/synth.v
equiv-rlp_slice equiv-rlp_top: equiv-%:
	$(eval work := $(realpath $(BUILD)/$*)/equiv)
	@test "$(work)" != /equiv
	rm -rf $(work) && mkdir -p $(work)/in
	$(SYNTH) ref --top $* $(addprefix --lib ,$(shell cat $(TECH_DIR)/libs_SS.txt) $(MACRO_LIBS)) \
	  $(addprefix --blackbox ,$(BLACKBOX_$*)) $(addprefix --remove-port ,$(SCAN_OUTPUTS_$*)) \
	  --ignore-assertions --findings $(work)/in/ref.found -o $(work)/in/ref.v $(RTL_FILES) \
	  > $(work)/ref.log 2>&1 || { tail -n 30 $(work)/ref.log; exit 1; }
	python3 tools/strip_outputs.py --top $* $(SCAN_OUTPUTS_$*) < $(NETLIST) > $(work)/in/net.v
	cp -r $(EQUIV_SYNTH_$*)/stages $(work)/in/stages
	python3 tools/equiv_job.py --top $* --clocks "$(CLOCKS_$*)" --wall $(EQUIV_WALL_S) --threads $(THREADS) \
	  --libs "$(shell cat $(TECH_DIR)/libs_SS.txt $(TECH_DIR)/libs_slvt_SS.txt) $(MACRO_LIBS)" --findings $(work)/in/ref.found > $(work)/job.yaml
	cd $(work) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -n 30 equiv.log; exit 1; }
	@tail -n 3 $(work)/equiv.log
