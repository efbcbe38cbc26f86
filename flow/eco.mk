# ============================================================================
# eco.mk: release 1.3 metal-only ECO on the top
# ============================================================================

ECO_BUILD := $(BUILD)/eco
ECO_COPY  := $(ECO_BUILD)/src

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The tree keeps release 1.2's RTL, model and bench, so that make still
# lays out release 1.2. The ECO level reads a copy with the patches of eco/.
ECO_PATCHES   := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_SOURCES   := $(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/cells/*.sv tb/macros/*.sv) tests/run_bench.sh
ECO_RTL_FILES := $(addprefix $(ECO_COPY)/,$(RTL_FILES))

$(ECO_COPY)/patched.stamp: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_COPY)
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_COPY) < $$patch || { echo "eco: $$patch no longer applies"; exit 1; }; \
	done
	touch $@

$(ECO_RTL_FILES): $(ECO_COPY)/patched.stamp ;

.PHONY: eco-copy bench-eco
eco-copy: $(ECO_COPY)/patched.stamp

bench-eco: $(ECO_COPY)/patched.stamp
	BENCH_BUILD=$(realpath $(ECO_BUILD))/tb $(ECO_COPY)/tests/run_bench.sh

$(BUILD)/rlp_top_eco/synth.stamp: $(ECO_COPY)/patched.stamp

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------

# The patch is applied to release 1.2's routed top, whose DEF must match
# the digest in the settings. Only the branches of the patch's nets are
# routed, in a scratch layout that holds every other wire.
ECO_DIR      := $(BUILD)/rlp_top
ECO_SETTINGS := flow/rlp_top_eco.cfg
ECO_PATCH    := eco/metal_patch.txt
ECO_LEFS      = $(shell cat $(TECH_DIR)/lefs.txt) $(MACRO_LEFS) $(BUILD)/rlp_slice/rlp_slice.lef
ECO_SCRIPTS  := flow/scripts/metal_eco.py $(LAYOUT_SCRIPTS)/metal_route.tcl $(LAYOUT_SCRIPTS)/metal_import.tcl

metal_eco = python3 flow/scripts/metal_eco.py

$(ECO_DIR)/7_1_patch.stamp: $(ECO_SCRIPTS) $(ECO_PATCH) $(ECO_SETTINGS) $(TECH_DIR)/spare_cells.txt \
                            $(LAYOUT_COMMON) $(ECO_DIR)/6_final.stamp FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/7_1_patch.odb: $(ECO_DIR)/7_1_patch.stamp | $(ECO_DIR)/6_final.odb
	$(metal_eco) apply --def $(ECO_DIR)/6_final.def --settings $(ECO_SETTINGS) --patch $(ECO_PATCH) \
	  --spares $(TECH_DIR)/spare_cells.txt --lefs $(ECO_LEFS) \
	  --out-def $(ECO_DIR)/7_1_patched.def --out-scratch $(ECO_DIR)/7_1_scratch.def \
	  --out-plan $(ECO_DIR)/7_1_plan.json --out-nets $(ECO_DIR)/7_1_nets.txt --out-cut $(ECO_DIR)/7_1_cut.txt \
	  > $(ECO_DIR)/7_1_apply.log 2>&1 || { cat $(ECO_DIR)/7_1_apply.log; exit 1; }
	$(call layout_run,rlp_top,$(LAYOUT_SCRIPTS)/metal_route.tcl,7_1_route,\
	  ECO_SETTINGS=$(ECO_SETTINGS) ECO_SCRATCH=$(ECO_DIR)/7_1_scratch.def \
	  ECO_ROUTED=$(ECO_DIR)/7_1_branches.def ECO_NETS=$(ECO_DIR)/7_1_nets.txt)
	$(metal_eco) splice --patched $(ECO_DIR)/7_1_patched.def --routed $(ECO_DIR)/7_1_branches.def \
	  --plan $(ECO_DIR)/7_1_plan.json --out $(ECO_DIR)/7_metal.def
	$(call layout_run,rlp_top,$(LAYOUT_SCRIPTS)/metal_import.tcl,7_1_patch,ECO_DEF=$(ECO_DIR)/7_metal.def)

$(ECO_DIR)/7_metal.def: $(ECO_DIR)/7_1_patch.odb ;

$(eval $(call layout_stage,rlp_top,7_metal,metal_finish.tcl,7_1_patch,$(BACKEND_INPUTS) $(SLICE_FINAL).gds))

$(foreach kind,v gds spef,$(eval $(ECO_DIR)/7_metal.$(kind): $(ECO_DIR)/7_metal.odb ;))

.PHONY: eco-rlp_top
eco-rlp_top: views-rlp_slice
	$(MAKE) $(FINAL_VIEWS) $(ECO_DIR)/7_metal.odb

# Each bad patch is an edit of the patch table, and the stage must refuse
# it with the reason given. The settings case gives the base another
# digest, as a layout other than release 1.2's would have.
ECO_SELFTEST := $(BUILD)/checks/metal_eco
ECO_CASES    := other_master:not_a_NAND2x1 spare_used:patched_twice clock_pin:is_a_clock_or_scan_pin \
                scan_pin:is_a_clock_or_scan_pin synchronizer:is_a_synchronizer_stage \
                undeclared:neither_in_the_base_nor_declared wrong_base:not_the_base

.PHONY: metal-eco-selftest
metal-eco-selftest: $(ECO_DIR)/6_final.odb
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	@for case in $(ECO_CASES); do \
	  name=$${case%%:*}; expect=$$(echo "$${case#*:}" | tr _ ' '); out=$(ECO_SELFTEST)/$$name; \
	  patch=$(ECO_PATCH); settings=$(ECO_SETTINGS); \
	  if [ -f tests/cases/metal_patch_$$name.sed ]; then \
	    sed -f tests/cases/metal_patch_$$name.sed $(ECO_PATCH) > $$out.txt; patch=$$out.txt; \
	  else \
	    sed -f tests/cases/metal_eco_$$name.sed $(ECO_SETTINGS) > $$out.cfg; settings=$$out.cfg; \
	  fi; \
	  cmp -s $$patch $(ECO_PATCH) && cmp -s $$settings $(ECO_SETTINGS) && { echo "metal eco: $$name changed nothing"; exit 1; }; \
	  if $(metal_eco) apply --def $(ECO_DIR)/6_final.def --settings $$settings --patch $$patch \
	       --spares $(TECH_DIR)/spare_cells.txt --lefs $(ECO_LEFS) \
	       --out-def $$out.def --out-scratch $$out.scratch.def --out-plan $$out.json \
	       --out-nets $$out.nets --out-cut $$out.cut > $$out.log 2>&1; then \
	    echo "metal eco: the $$name patch passed"; exit 1; \
	  fi; \
	  grep "refused:.*$$expect" $$out.log || { cat $$out.log; echo "metal eco: $$name failed for another reason"; exit 1; }; \
	done; \
	echo "metal eco: every bad patch was refused"

# Setup at SS and hold at FF of the patch's endpoints, on wires estimated
# from placement, for the release 1.2 top and for the patched netlist
# before its branches are routed, both read from their DEF files.
ECO_ENDPOINTS := spare_coreregs_SDFHx1_1/D u_bridge_core.response_rdata[2]$$_DFFE_PP_/D \
                 u_reg_block.reg_rdata[0]$$_DFFE_PP_/D u_reg_block.reg_rdata[1]$$_DFFE_PP_/D

# drivers of the tapped nets: the aligner's row events, the reset or CLEAR,
# the 0x10 decode, the read enable, the bit 2 product and the decodes of
# the register block
ECO_THROUGH := u_aligner.count_code_error$$_DFF_P_/QN u_aligner.count_partition_error$$_DFF_P_/QN \
               rebuffer4545/Y _18970_/Y remap7914/Y _19022_/Y _18776_/Y _18772_/Y _16901_/Y \
               _18774_/Y _16905_/Y _18790_/Y spare_coreregs_SDFHx1_1/QN

metal_estimate = $(call layout_env,rlp_top,$(ECO_DIR)) SDC=flow/constraints/rlp_top.func.sdc \
  DATABASE=$(1) REPORT=$(2) $(if $(3),SPEF=$(3)) ENDPOINTS='$(ECO_ENDPOINTS)' THROUGH='$(ECO_THROUGH)' \
  $(PNR) -exit -no_splash flow/check/metal_estimate.tcl

.PHONY: metal-estimate
metal-estimate: $(ECO_DIR)/7_1_patch.odb
	@$(call layout_run,rlp_top,$(LAYOUT_SCRIPTS)/metal_import.tcl,7_1_estimate_import,\
	  ECO_DEF=$(ECO_DIR)/7_1_patched.def ECO_DATABASE=$(ECO_DIR)/7_1_estimate.odb)
	@$(call layout_run,rlp_top,$(LAYOUT_SCRIPTS)/metal_import.tcl,7_1_estimate_base_import,\
	  ECO_DEF=$(ECO_DIR)/6_final.def ECO_DATABASE=$(ECO_DIR)/7_1_estimate_base.odb)
	@$(call metal_estimate,$(ECO_DIR)/7_1_estimate_base.odb,$(ECO_DIR)/7_1_estimate_base.rpt) > $(ECO_DIR)/7_1_estimate_base.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/7_1_estimate_base.log; exit 1; }
	@$(call metal_estimate,$(ECO_DIR)/7_1_estimate.odb,$(ECO_DIR)/7_1_estimate.rpt) > $(ECO_DIR)/7_1_estimate.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/7_1_estimate.log; exit 1; }
	@paste $(ECO_DIR)/7_1_estimate_base.rpt $(ECO_DIR)/7_1_estimate.rpt

# The same endpoints and nets on the routed layouts of release 1.2 and 1.3,
# each with its own extraction.
.PHONY: metal-timing
metal-timing: $(ECO_DIR)/7_metal.odb
	@$(call metal_estimate,$(ECO_DIR)/6_final.odb,$(ECO_DIR)/7_metal_timing_base.rpt,$(ECO_DIR)/6_final.spef) \
	  > $(ECO_DIR)/7_metal_timing_base.log 2>&1 || { tail -n 20 $(ECO_DIR)/7_metal_timing_base.log; exit 1; }
	@$(call metal_estimate,$(ECO_DIR)/7_metal.odb,$(ECO_DIR)/7_metal_timing.rpt,$(ECO_DIR)/7_metal.spef) \
	  > $(ECO_DIR)/7_metal_timing.log 2>&1 || { tail -n 20 $(ECO_DIR)/7_metal_timing.log; exit 1; }
	@paste $(ECO_DIR)/7_metal_timing_base.rpt $(ECO_DIR)/7_metal_timing.rpt

# The area of both used clusters, with the used spares boxed and the new
# branches drawn over the dimmed M2 to M4.
ECO_PICTURE_AREA := 15 101 37 175

doc/images/rlp_top_eco_patch.png: $(ECO_DIR)/7_metal.odb flow/check/metal_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/check/metal_picture.py --gds $(ECO_DIR)/7_metal.gds --def $(ECO_DIR)/7_metal.def \
	  --patch $(ECO_PATCH) --branches $(ECO_DIR)/7_1_branches.def --lefs $(shell cat $(TECH_DIR)/lefs.txt) \
	  --area $(ECO_PICTURE_AREA) --width 300 --out $@
