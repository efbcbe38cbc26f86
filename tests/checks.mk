# ============================================================================
# checks.mk: inputs of the reset and scan shift simulations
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

scan_netlist = $(BUILD)/$(1)/$(SCAN_STAGE).v
scan_chains  = $(BUILD)/$(1)/scan_chains.json
scan_stages  = $(BUILD)/$(1)/$(SCAN_STAGE).odb $(if $(filter rlp_top,$(1)),$(BUILD)/rlp_slice/$(SCAN_STAGE).odb)

# $(call scan_bench,LEVEL,OUT,EDIT) writes the testbench of LEVEL from its
# chain record, and for the top from the slice's too.
scan_bench = python3 tests/scan_shift.py --level $(1) --out $(2) \
  --netlist $(call scan_netlist,$(1)) --chains $(call scan_chains,$(1)) \
  $(if $(filter rlp_top,$(1)),--slice-netlist $(call scan_netlist,rlp_slice) --slice-chains $(call scan_chains,rlp_slice)) \
  $(if $(3),--edit $(3))

scan_sources = $(call scan_netlist,$(1)) $(if $(filter rlp_top,$(1)),$(call scan_netlist,rlp_slice)) \
  $(LIBERTY_MODELS) $(CHECK_CELLS) $(CHECK_MACROS) $(2)
