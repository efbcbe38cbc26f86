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
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION   = $(shell $(PNR) -version)
SIM_VERSION   = $(shell $(SIM) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

synth_inputs = $(RTL_FILES) tools/synth.tcl $(TECH_DIR)/tech.tcl \
               flow/constraints/$(1).func.sdc flow/constraints/$(1).common.sdc \
               $(SIGNOFF_SDC) $(MACRO_LIBS) $(MACRO_LEFS) $(BLOCK_LIBS_$(1))

.PRECIOUS: $(BUILD)/%/synth.stamp
$(BUILD)/%/synth.stamp: $(TECH_DIR)/tech.tcl FORCE
	$(call content_stamp,$(call synth_inputs,$*),$(SYNTH_VERSION) blackbox=$(BLACKBOX_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl top=$* out=$(@D) tech=$(TECH_DIR) threads=$(THREADS) \
	  sdc=flow/constraints/$*.func.sdc blackbox=$(BLACKBOX_$*) \
	  macro_libs="$(MACRO_LIBS)" macro_lefs="$(MACRO_LEFS)" block_libs="$(BLOCK_LIBS_$*)" \
	  sources="$(RTL_FILES)" > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]\|\[FLOW-046\]" $(@D)/synth.log || true

.PHONY: synth synth-rlp_slice synth-rlp_top
synth: synth-rlp_slice synth-rlp_top
synth-rlp_slice: $(BUILD)/rlp_slice/synth.v
synth-rlp_top: $(BUILD)/rlp_top/synth.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# make equiv-rlp_slice NETLIST=build/rlp_slice/placed.v proves that netlist
# against the RTL. The checker refuses paths through links and inputs in
# its own folder, so it runs in the real build folder with inputs below it.
NETLIST ?= $(BUILD)/$*/synth.v
EQUIV_WALL_S ?= 1800

.PHONY: equiv-rlp_slice equiv-rlp_top
equiv-rlp_slice equiv-rlp_top: equiv-%: $(BUILD)/%/synth.v
	$(eval work := $(realpath $(BUILD)/$*)/equiv)
	@test "$(work)" != /equiv
	rm -rf $(work) && mkdir -p $(work)/in
	$(SYNTH) ref --top $* $(addprefix --lib ,$(shell cat $(TECH_DIR)/libs_SS.txt) $(MACRO_LIBS)) \
	  $(addprefix --blackbox ,$(BLACKBOX_$*)) $(addprefix --remove-port ,$(SCAN_OUTPUTS_$*)) \
	  --ignore-assertions --findings $(work)/in/ref.found -o $(work)/in/ref.v $(RTL_FILES) \
	  > $(work)/ref.log 2>&1 || { tail -n 30 $(work)/ref.log; exit 1; }
	python3 tools/strip_outputs.py --top $* $(SCAN_OUTPUTS_$*) < $(NETLIST) > $(work)/in/net.v
	cp -r $(BUILD)/$*/stages $(work)/in/stages
	python3 tools/equiv_job.py --top $* --clocks "$(CLOCKS_$*)" --wall $(EQUIV_WALL_S) --threads $(THREADS) \
	  --libs "$(shell cat $(TECH_DIR)/libs_SS.txt $(TECH_DIR)/libs_slvt_SS.txt) $(MACRO_LIBS)" --findings $(work)/in/ref.found > $(work)/job.yaml
	cd $(work) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -n 30 equiv.log; exit 1; }
	@tail -n 3 $(work)/equiv.log
