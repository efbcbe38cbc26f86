# ============================================================================
# backend.mk: clock tree, routing, finishing and partition views
# ============================================================================

BACKEND_INPUTS := flow/backend.cfg $(LAYOUT_SCRIPTS)/backend.tcl
SLICE_FINAL    := $(BUILD)/rlp_slice/6_final
FINAL_VIEWS    := --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SLICE_VIEW_SOURCE=final

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The top clocks each slice by the mean register arrival of the slice's
# final report.
$(eval $(call layout_stage,rlp_slice,4_cts,cts.tcl,3_place,$(BACKEND_INPUTS)))
$(eval $(call layout_stage,rlp_top,4_cts,cts.tcl,3_place,$(BACKEND_INPUTS) $(SLICE_FINAL)_clocks.rpt))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),5_1_grt,global_route.tcl,4_cts,$(BACKEND_INPUTS))))
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(call layout_stage,$(level),5_2_route,detail_route.tcl,5_1_grt,$(BACKEND_INPUTS))))

# The top's GDS takes in the slice's.
$(eval $(call layout_stage,rlp_slice,6_final,finish.tcl,5_2_route,$(BACKEND_INPUTS)))
$(eval $(call layout_stage,rlp_top,6_final,finish.tcl,5_2_route,$(BACKEND_INPUTS) $(SLICE_FINAL).gds))

# written by the finishing stage with its database
$(foreach level,$(LAYOUT_LEVELS),$(foreach kind,def v gds spef,$(eval \
  $(BUILD)/$(level)/6_final.$(kind): $(BUILD)/$(level)/6_final.odb ;)))
$(SLICE_FINAL)_clocks.rpt: $(SLICE_FINAL).odb ;

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# Once the slice is routed, its views come from the final database and
# replace the placed abstract for the top. The top's targets run in a
# second make, so that the whole top is built on the final views.
SLICE_VIEW_SOURCE ?= $(if $(wildcard $(SLICE_FINAL).odb),final,placed)

.PRECIOUS: $(BUILD)/rlp_slice/views_%.stamp
$(BUILD)/rlp_slice/views_%.stamp: $(LAYOUT_SCRIPTS)/views.tcl $(SLICE_FINAL).stamp FORCE
	$(call content_stamp,$(filter-out FORCE,$^),corner=$*)

ifeq ($(SLICE_VIEW_SOURCE),final)
$(foreach corner,SS TT FF,$(eval \
  $(BUILD)/rlp_slice/rlp_slice_$(corner).lib: $(BUILD)/rlp_slice/views_$(corner).stamp | $(SLICE_FINAL).odb ; \
    $$(call layout_run,rlp_slice,$(LAYOUT_SCRIPTS)/views.tcl,views_$(corner),CORNER=$(corner))))
endif

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: route-rlp_slice gds-rlp_slice views-rlp_slice route-rlp_top gds-rlp_top

route-rlp_slice: $(BUILD)/rlp_slice/5_2_route.odb
gds-rlp_slice: $(SLICE_FINAL).odb

views-rlp_slice:
	$(MAKE) $(FINAL_VIEWS) $(SLICE_VIEWS)

route-rlp_top: views-rlp_slice
	$(MAKE) $(FINAL_VIEWS) $(BUILD)/rlp_top/5_2_route.odb

gds-rlp_top: views-rlp_slice
	$(MAKE) $(FINAL_VIEWS) $(BUILD)/rlp_top/6_final.odb
