# ============================================================================
# layout.mk: floorplan, grid, scan and placement stages of both levels
# ============================================================================

ifndef TECH_DIR
include flow/setup/setup.mk
endif

THREADS  ?= 4
OPENROAD ?= openroad

LAYOUT_LEVELS  := rlp_slice rlp_top

# the stage that each level hands on, and its chain record
FINAL_rlp_slice  := 6_final
FINAL_rlp_top    := 6_final
CHAINS_rlp_slice := scan_chains.json
CHAINS_rlp_top   := scan_chains.json
LAYOUT_SCRIPTS := flow/scripts
LAYOUT_COMMON  := $(LAYOUT_SCRIPTS)/common.tcl $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl
SLICE_VIEWS    := $(BUILD)/rlp_slice/rlp_slice.lef \
                  $(foreach corner,SS TT FF,$(BUILD)/rlp_slice/rlp_slice_$(corner).lib)

layout_sdc = flow/constraints/$(1).func.sdc flow/constraints/$(1).common.sdc /opt/signoff/sdc.tcl

# the set-up writes its RC file with tech.tcl
$(TECH_DIR)/rc.tcl: $(TECH_DIR)/tech.tcl ;

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call layout_env,LEVEL,RESULTS) is the environment of a stage script.
layout_env = LEVEL=$(1) RESULTS_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) \
  SETTINGS=flow/$(1).cfg FLOW_SCRIPTS=$(LAYOUT_SCRIPTS) THREADS=$(THREADS) FINAL=$(FINAL_$(1)) \
  NETLIST=$(BUILD)/$(1)/synth.v SDC=flow/constraints/$(1).func.sdc SLICE_DIR=$(BUILD)/rlp_slice

# $(call layout_run,LEVEL,SCRIPT,LOG,ENVIRONMENT) runs one stage script in a
# session of its own. A failed stage leaves no database behind, so that the
# next call runs it again.
define layout_run
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); echo "layout $(1): $(3)"; \
	$(call layout_env,$(1),$(BUILD)/$(1)) $(4) \
	$(PNR) -exit -no_splash $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/$(3).log; rm -f $@; exit 1; }; \
	echo "layout $(1): $(3) done in $$(( $$(date +%s) - start )) s"
endef

# $(call layout_stage,LEVEL,STAGE,SCRIPT,PREVIOUS,INPUTS) makes STAGE.odb
# from the previous stage's database. Its stamp holds the checksums of its
# script, its inputs and the previous stamp, so a stage runs again only when
# something upstream of it changed in content.
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(LAYOUT_SCRIPTS)/$(3) $(if $(4),$(BUILD)/$(1)/$(4).stamp) $(5) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp | $(if $(4),$(BUILD)/$(1)/$(4).odb)
	$$(call layout_run,$(1),$(LAYOUT_SCRIPTS)/$(3),$(2))
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,rlp_slice,2_1_floorplan,floorplan_slice.tcl,,\
  $(BUILD)/rlp_slice/synth.v flow/rlp_slice.cfg $(LAYOUT_COMMON)))
$(eval $(call layout_stage,rlp_top,2_1_floorplan,floorplan_top.tcl,,\
  $(BUILD)/rlp_top/synth.v flow/rlp_top.cfg $(LAYOUT_COMMON) $(SLICE_VIEWS)))

$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),2_2_pins,pins.tcl,2_1_floorplan)))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),2_3_grid,power.tcl,2_2_pins)))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),2_4_scan,scan_swap.tcl,2_3_grid)))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),3_1_global,global_place.tcl,2_4_scan,$(call layout_sdc,$(level)))))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),3_1_spares,spares.tcl,3_1_global)))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),3_2_stitch,scan_stitch.tcl,3_1_spares)))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),3_place,place.tcl,3_2_stitch)))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One session a corner, since a session with several corners loaded writes
# the slow clock-to-output into every view. The slow session also writes
# the abstract.
.PRECIOUS: $(BUILD)/rlp_slice/abstract_%.stamp
$(BUILD)/rlp_slice/abstract_%.stamp: $(LAYOUT_SCRIPTS)/abstract.tcl $(BUILD)/rlp_slice/3_place.stamp FORCE
	$(call content_stamp,$(filter-out FORCE,$^),corner=$*)

$(BUILD)/rlp_slice/rlp_slice_%.lib: $(BUILD)/rlp_slice/abstract_%.stamp | $(BUILD)/rlp_slice/3_place.odb
	$(call layout_run,rlp_slice,$(LAYOUT_SCRIPTS)/abstract.tcl,abstract_$*,CORNER=$*)

$(BUILD)/rlp_slice/rlp_slice.lef: $(BUILD)/rlp_slice/rlp_slice_SS.lib ;

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

# $(call layout_check,LEVEL,STAGE,EXTRA) holds a placed stage to the
# floorplan and scan targets.
layout_check = PLATFORM_DIR=$(PLATFORM_DIR) SLICE_DIR=$(BUILD)/rlp_slice \
  python3 flow/check/check_layout.py --level $(1) --settings flow/$(1).cfg $(3) \
    --tech $(TECH_DIR) --results $(BUILD)/$(1) --placed $(2)

$(BUILD)/%/layout.png: $(BUILD)/%/3_place.odb
	$(call layout_env,$*,$(BUILD)/$*) PICTURE_DEF=$(BUILD)/$*/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash $(LAYOUT_SCRIPTS)/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: layout abstract-rlp_slice ci-place-rlp_slice check-layout-selftest check-stages-selftest
.PHONY: $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level) check-layout-$(level) picture-$(level))

layout: place-rlp_slice place-rlp_top

$(foreach level,$(LAYOUT_LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_4_scan.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval picture-$(level): $(BUILD)/$(level)/layout.png))

abstract-rlp_slice: $(SLICE_VIEWS)

$(foreach level,$(LAYOUT_LEVELS),$(eval check-layout-$(level): $(BUILD)/$(level)/3_place.odb ; \
  $$(call layout_check,$(level),3_place)))

# CI target, through global placement and the stitched chains
ci-place-rlp_slice: $(BUILD)/rlp_slice/3_2_stitch.odb
	$(call layout_check,rlp_slice,3_2_stitch)

# The check must fail on the settings and the chain record in tests/cases,
# and name each target that they break.
LAYOUT_BAD_CASE := tests/cases/layout_bad_settings.cfg

check-layout-selftest: $(BUILD)/rlp_slice/3_2_stitch.odb
	@status=0; $(call layout_check,rlp_slice,3_2_stitch,--settings $(LAYOUT_BAD_CASE) \
	  --chains tests/cases/layout_bad_chains.json) > $(BUILD)/rlp_slice/check_selftest.log || status=$$?; \
	grep "^FAIL" $(BUILD)/rlp_slice/check_selftest.log || true; \
	if [ $$status -ne 1 ]; then echo "layout check: exit $$status on a bad input"; exit 1; fi; \
	for name in $$(sed -n 's/^# expect: //p' $(LAYOUT_BAD_CASE)); do \
	  grep -qF "FAIL $$name:" $(BUILD)/rlp_slice/check_selftest.log \
	    || { echo "layout check: $$name passed on a bad input"; exit 1; }; \
	done; \
	echo "layout check: the bad input fails every expected target"

# Global placement must stop on each bad input in tests/cases: an untimed
# output, an exception on no port, overlapping SRAMs and a cell off its
# supply. Each case runs on a copy of the scan stage's database.
LAYOUT_STAGE_CASES := unconstrained:unconstrained unmatched:matches overlap:overlap open_supply:unconnected

check-stages-selftest: $(BUILD)/rlp_slice/2_4_scan.odb
	@for case in $(LAYOUT_STAGE_CASES); do \
	  name=$${case%%:*}; expect=$${case#*:}; scratch=$(BUILD)/rlp_slice/selftest_$$name; \
	  rm -rf $$scratch && mkdir -p $$scratch && cp $(BUILD)/rlp_slice/2_4_scan.odb $$scratch/; \
	  sdc=flow/constraints/rlp_slice.func.sdc; \
	  if [ -f tests/cases/stage_$$name.sdc ]; then sdc=tests/cases/stage_$$name.sdc; fi; \
	  if [ -f tests/cases/stage_$$name.tcl ]; then \
	    $(call layout_env,rlp_slice,$$scratch) $(PNR) -exit -no_splash tests/cases/stage_$$name.tcl \
	      > $$scratch/edit.log 2>&1 || { tail -n 20 $$scratch/edit.log; exit 1; }; \
	  fi; \
	  if $(call layout_env,rlp_slice,$$scratch) SDC=$$sdc $(PNR) -exit -no_splash \
	       $(LAYOUT_SCRIPTS)/global_place.tcl > $$scratch/global.log 2>&1; then \
	    echo "stage checks: global placement passed the $$name case"; exit 1; \
	  fi; \
	  grep -i "^Error.*$$expect" $$scratch/global.log \
	    || { tail -n 20 $$scratch/global.log; echo "stage checks: $$name failed for another reason"; exit 1; }; \
	done; \
	echo "stage checks: every bad input stopped global placement"
