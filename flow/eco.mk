# ============================================================================
# eco.mk: functional ECO of the routed top
# ============================================================================

ECO_DIR      := $(BUILD)/rlp_top
ECO_CHANGE   := flow/rlp_top.eco.toml
ECO_SETTINGS := flow/eco.cfg
ECO_NETLIST  := $(ECO_DIR)/eco/synth.v
ECO_INPUTS   := $(LAYOUT_COMMON) $(BACKEND_INPUTS) flow/rlp_top.cfg $(ECO_SETTINGS) \
                $(LAYOUT_SCRIPTS)/eco.tcl

# cone copy between the release's netlist and the new one
eco_cones_in = python3 $(LAYOUT_SCRIPTS)/eco_netlist.py --base $(ECO_DIR)/synth.v --new $(ECO_NETLIST) \
  --eco $(ECO_CHANGE) --lef-list $(TECH_DIR)/lefs.txt --lef $(MACRO_LEFS) $(BUILD)/rlp_slice/rlp_slice.lef \
  --edit $(1)/7_1_edit.tcl --record $(1)/7_1_cones.txt
eco_cones = $(call eco_cones_in,$(ECO_DIR))

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call eco_stage,STAGE,SCRIPT,PREVIOUS,INPUTS,BEFORE,AFTER) makes STAGE.odb
# from the previous stage's database as layout_stage does, and runs the
# commands BEFORE and AFTER around the stage script.
define eco_stage
$(ECO_DIR)/$(1).stamp: $(LAYOUT_SCRIPTS)/$(2) $(ECO_DIR)/$(3).stamp $(ECO_INPUTS) $(4) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(1).stamp | $(ECO_DIR)/$(3).odb
	$(5)
	$$(call layout_run,rlp_top,$(LAYOUT_SCRIPTS)/$(2),$(1),ECO_SETTINGS=$(ECO_SETTINGS))
	$(6)
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The netlist written by the first step is read back and its cones are
# compared with the new netlist's, cell by cell.
$(eval $(call eco_stage,7_1_netlist,eco_netlist.tcl,6_final,\
  $(LAYOUT_SCRIPTS)/eco_netlist.py $(ECO_CHANGE) $(ECO_DIR)/synth.v $(ECO_NETLIST),\
  $(eco_cones),\
  $(eco_cones) --check $(ECO_DIR)/7_1_netlist.v || { rm -f $$@; exit 1; }))

$(eval $(call eco_stage,7_2_place,eco_place.tcl,7_1_netlist,\
  $(LAYOUT_SCRIPTS)/eco_place.py,\
  python3 $(LAYOUT_SCRIPTS)/eco_place.py --input $(ECO_DIR)/7_1_place.txt --output $(ECO_DIR)/7_2_targets.txt))

$(eval $(call eco_stage,7_3_route,eco_route.tcl,7_2_place))

$(eval $(call eco_stage,7_final,eco_finish.tcl,7_3_route,$(SLICE_FINAL).gds))

# written by the last step with its database
$(foreach kind,def v gds spef,$(eval $(ECO_DIR)/7_final.$(kind): $(ECO_DIR)/7_final.odb ;))
$(ECO_DIR)/7_final_chains.json $(ECO_DIR)/7_final_removed.txt: $(ECO_DIR)/7_final.odb ;

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco-rlp_top eco-netlist-rlp_top eco-selftest eco-compare

# Like the top's own stages, the ECO runs on the slice's final views.
eco-rlp_top: views-rlp_slice
	$(MAKE) $(FINAL_VIEWS) $(ECO_DIR)/7_final.odb

eco-netlist-rlp_top: views-rlp_slice
	$(MAKE) $(FINAL_VIEWS) $(ECO_DIR)/7_1_netlist.odb

# The cone check must fail on the first step's netlist with one changed
# register's D pin taken off its copied cone.
ECO_BAD_CASE := tests/cases/eco_cone_rewired.sed
ECO_BAD      := $(BUILD)/checks/eco_selftest

eco-selftest: $(ECO_DIR)/7_1_netlist.odb
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@sed -f $(ECO_BAD_CASE) $(ECO_DIR)/7_1_netlist.v > $(ECO_BAD)/7_1_netlist.v
	@if cmp -s $(ECO_DIR)/7_1_netlist.v $(ECO_BAD)/7_1_netlist.v; then echo "eco check: $(ECO_BAD_CASE) changes nothing"; exit 1; fi
	@if $(call eco_cones_in,$(ECO_BAD)) --check $(ECO_BAD)/7_1_netlist.v > $(ECO_BAD)/check.log 2>&1; then \
	  cat $(ECO_BAD)/check.log; echo "eco check: $(ECO_BAD_CASE) passed"; exit 1; \
	fi; \
	grep -h "response_rdata\[0\].*_rewired is driven by" $(ECO_BAD)/check.log \
	  || { cat $(ECO_BAD)/check.log; echo "eco check: $(ECO_BAD_CASE) failed for another reason"; exit 1; }; \
	echo "eco check: the bad input fails as expected"

# Margins before and after the ECO, on release 1.0's final database and on
# the ECO's, for the run record.
ECO_COMPARE := $(BUILD)/checks/eco_compare

eco-compare: $(ECO_DIR)/7_final.odb
	@rm -rf $(ECO_COMPARE) && mkdir -p $(ECO_COMPARE)
	@for stage in 6_final 7_final; do \
	  $(call layout_env,rlp_top,$(ECO_DIR)) DATABASE=$(ECO_DIR)/$$stage.odb NEW_REGISTERS=$(ECO_DIR)/7_1_edit.tcl \
	    $(PNR) -exit -no_splash flow/check/eco_compare.tcl > $(ECO_COMPARE)/$$stage.log 2>&1 \
	    || { grep -h "^Error" $(ECO_COMPARE)/$$stage.log || tail -n 20 $(ECO_COMPARE)/$$stage.log; exit 1; }; \
	  echo "$$stage:"; grep -h "ps\|flops of" $(ECO_COMPARE)/$$stage.log; \
	done
