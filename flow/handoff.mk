# ============================================================================
# handoff.mk: hand-off views of both levels and the flow release
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_LEVELS  := rlp_slice rlp_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# the top's own LEF and timing views, one corner a session, as the slice's
.PRECIOUS: $(BUILD)/rlp_top/views_%.stamp
$(BUILD)/rlp_top/views_%.stamp: $(LAYOUT_SCRIPTS)/views.tcl $(BUILD)/rlp_top/$(FINAL_rlp_top).stamp $(call layout_sdc,rlp_top) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),corner=$*)

$(BUILD)/rlp_top/rlp_top_%.lib: $(BUILD)/rlp_top/views_%.stamp | $(BUILD)/rlp_top/$(FINAL_rlp_top).odb
	$(call layout_run,rlp_top,$(LAYOUT_SCRIPTS)/views.tcl,views_$*,CORNER=$*)

$(BUILD)/rlp_top/rlp_top.lef: $(BUILD)/rlp_top/rlp_top_SS.lib ;

# ----------------------------------------------------------------------------
# Physical netlists and constraints
# ----------------------------------------------------------------------------

# The constraints are resolved in one session a mode and corner, because
# they choose their port references at the corners loaded, and sign-off
# loads one. Every file under flow/constraints is an input, whichever of
# them a mode reads.
HANDOFF_SDC_INPUTS := $(LAYOUT_SCRIPTS)/resolve_sdc.tcl $(sort $(wildcard flow/constraints/*)) $(SIGNOFF_SDC)

handoff_sdc = $(BUILD)/$(1)/sdc/$(1).$(2).$(3).sdc

# $(call handoff_sdc_rule,LEVEL,MODE,CORNER)
define handoff_sdc_rule
.PRECIOUS: $(BUILD)/$(1)/sdc/$(2).$(3).stamp
$(BUILD)/$(1)/sdc/$(2).$(3).stamp: $(HANDOFF_SDC_INPUTS) $(BUILD)/$(1)/$(FINAL_$(1)).stamp FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^),mode=$(2) corner=$(3))

$(call handoff_sdc,$(1),$(2),$(3)): $(BUILD)/$(1)/sdc/$(2).$(3).stamp | $(BUILD)/$(1)/$(FINAL_$(1)).odb
	$$(call layout_run,$(1),$(LAYOUT_SCRIPTS)/resolve_sdc.tcl,sdc/resolve_$(2)_$(3),MODE=$(2) CORNER=$(3) SDC=flow/constraints/$(1).$(2).sdc OUT=$$@ \
	  LAYOUT_STAMP=$$$$(sha256sum $(BUILD)/$(1)/$(FINAL_$(1)).stamp | cut -c1-10))
endef

# $(call handoff_physical_rule,LEVEL)
define handoff_physical_rule
.PRECIOUS: $(BUILD)/$(1)/physical.stamp
$(BUILD)/$(1)/physical.stamp: $(LAYOUT_SCRIPTS)/physical_netlist.tcl $(BUILD)/$(1)/$(FINAL_$(1)).stamp FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/$(FINAL_$(1))_physical.v: $(BUILD)/$(1)/physical.stamp | $(BUILD)/$(1)/$(FINAL_$(1)).odb
	$$(call layout_run,$(1),$(LAYOUT_SCRIPTS)/physical_netlist.tcl,physical_netlist)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_physical_rule,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(mode),$(corner))))

handoff_files = $(foreach kind,gds def v spef,$(BUILD)/$(1)/$(FINAL_$(1)).$(kind)) $(BUILD)/$(1)/$(FINAL_$(1))_physical.v \
  $(BUILD)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) \
  $(BUILD)/$(1)/$(CHAINS_$(1)) $(call handoff_sdcs,$(1))

# $(call handoff_copy,LEVEL) copies a level's views under the level's name
define handoff_copy
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@for kind in gds def spef; do cp $(BUILD)/$(1)/$(FINAL_$(1)).$$kind $(HANDOFF)/$(1)/$(1).$$kind; done
	@cp $(BUILD)/$(1)/$(FINAL_$(1)).v $(HANDOFF)/$(1)/$(1).v
	@cp $(BUILD)/$(1)/$(FINAL_$(1))_physical.v $(HANDOFF)/$(1)/$(1).physical.v
	@cp $(BUILD)/$(1)/$(CHAINS_$(1)) $(HANDOFF)/$(1)/$(1).scan.json
	@cp $(BUILD)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) \
	  $(call handoff_sdcs,$(1)) $(HANDOFF)/$(1)/
	@cd $(HANDOFF)/$(1) && sha256sum $(1).* $(1)_* > SHA256SUMS
endef

.PHONY: handoff
handoff: gds-rlp_top
	$(MAKE) $(FINAL_VIEWS) $(call handoff_files,rlp_top) $(call handoff_files,rlp_slice)
	$(call handoff_copy,rlp_slice)
	$(call handoff_copy,rlp_top)
	@ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------------
# Hand-off timing
# ----------------------------------------------------------------------------

# Each level's final database is timed at every mode and corner twice,
# with the flow's constraints and parasitics and with the hand-off SDC and
# SPEF, and every endpoint's worst setup and hold slack must agree within
# the tolerance. The check reads the hand-off folder as it stands and
# builds nothing, so a view that is missing fails it.
HANDOFF_CHECK     := $(BUILD)/checks/handoff
HANDOFF_TOLERANCE := 1.0

# $(call handoff_table,LEVEL,CORNER,CONSTRAINTS,SDC,SPEF,TABLE)
handoff_table = $(call layout_env,$(1),$(BUILD)/$(1)) CORNER=$(2) CONSTRAINTS=$(3) SDC=$(4) SPEF=$(5) OUT=$(6) \
  $(PNR) -exit -no_splash $(LAYOUT_SCRIPTS)/handoff_timing.tcl > $(6).log 2>&1 \
  || { grep -h "^Error" $(6).log || tail -n 20 $(6).log; exit 1; }

# $(call handoff_compare,TABLES,LEVELS,MODES,CORNERS)
handoff_compare = python3 $(LAYOUT_SCRIPTS)/handoff_compare.py --tables $(1) \
  --levels $(2) --modes $(3) --corners $(4) --tolerance $(HANDOFF_TOLERANCE)

.PHONY: handoff-timing handoff-timing-selftest

handoff-timing:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(addprefix $(HANDOFF_CHECK)/,$(HANDOFF_LEVELS))
	@$(foreach level,$(HANDOFF_LEVELS),\
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    table=$(HANDOFF_CHECK)/$(level)/$$mode.$$corner; \
	    $(call handoff_table,$(level),$$corner,flow,flow/constraints/$(level).$$mode.sdc,$(BUILD)/$(level)/$(FINAL_$(level)).spef,$$table.flow.tsv); \
	    $(call handoff_table,$(level),$$corner,handoff,$(HANDOFF)/$(level)/$(level).$$mode.$$corner.sdc,$(HANDOFF)/$(level)/$(level).spef,$$table.handoff.tsv); \
	  done; \
	done;) true
	@$(call handoff_compare,$(HANDOFF_CHECK),$(HANDOFF_LEVELS),$(HANDOFF_MODES),$(HANDOFF_CORNERS)) \
	  --summary $(HANDOFF_CHECK)/summary.txt

# The bad input is the top's functional SDC at SS with 50 ps more of the
# period outside the page-write outputs, which carry the top's worst setup
# paths. The check must fail on the endpoints and on the worst slack.
HANDOFF_BAD_CASE := tests/cases/handoff_page_budget.sed
HANDOFF_BAD      := $(BUILD)/checks/handoff_selftest
HANDOFF_BAD_SDC  := $(HANDOFF_BAD)/rlp_top.func.SS.sdc

handoff-timing-selftest:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/rlp_top
	@sed -f $(HANDOFF_BAD_CASE) $(HANDOFF)/rlp_top/rlp_top.func.SS.sdc > $(HANDOFF_BAD_SDC)
	@changed=$$(diff $(HANDOFF)/rlp_top/rlp_top.func.SS.sdc $(HANDOFF_BAD_SDC) | grep -c '^>' || true); \
	if [ "$$changed" != 1 ]; then echo "handoff timing: $(HANDOFF_BAD_CASE) changes $$changed lines, not one"; exit 1; fi
	@table=$(HANDOFF_BAD)/rlp_top/func.SS; \
	$(call handoff_table,rlp_top,SS,flow,flow/constraints/rlp_top.func.sdc,$(BUILD)/rlp_top/$(FINAL_rlp_top).spef,$$table.flow.tsv); \
	$(call handoff_table,rlp_top,SS,handoff,$(HANDOFF_BAD_SDC),$(HANDOFF)/rlp_top/rlp_top.spef,$$table.handoff.tsv)
	@if $(call handoff_compare,$(HANDOFF_BAD),rlp_top,func,SS) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff timing: $(HANDOFF_BAD_CASE) passed"; exit 1; \
	fi; \
	grep -h "^FAIL handoff timing rlp_top func/SS: worst setup .*; setup slack of [0-9]* endpoints moved" $(HANDOFF_BAD)/check.log \
	  || { cat $(HANDOFF_BAD)/check.log; echo "handoff timing: $(HANDOFF_BAD_CASE) failed for another reason"; exit 1; }; \
	echo "handoff timing: the bad input fails as expected"

# ----------------------------------------------------------------------------
# Flow release
# ----------------------------------------------------------------------------

# The technology set-up that a later block takes up: its sources, what the
# released copy of the script writes on this platform, the records that
# measured it and the tool versions.
RELEASE         := $(BUILD)/flow-release
RELEASE_SETUP   := $(TECH_SOURCES) flow/setup/setup.mk flow/setup/check_tech_setup.py flow/setup/wire_context.py
RELEASE_RECORDS := runs/stage_margins.rst runs/correlation.rst runs/rc_setup.rst
RELEASE_PATHS   := $(RELEASE_SETUP) $(RELEASE_RECORDS) doc/flow_release.rst tools/README.rst

.PHONY: flow-release
flow-release:
	@rm -rf $(RELEASE) && mkdir -p $(RELEASE)/setup $(RELEASE)/records
	@cp $(RELEASE_SETUP) $(RELEASE)/setup/
	python3 $(RELEASE)/setup/tech_setup.py --platform $(PLATFORM_DIR) --out $(RELEASE)/generated
	@cp $(RELEASE_RECORDS) $(RELEASE)/records/
	@cp doc/flow_release.rst $(RELEASE)/flow_release.rst
	@cp tools/README.rst $(RELEASE)/tools.rst
	@{ echo "commit      $$(git rev-parse --short=7 HEAD)"; \
	   echo "changed     $$(git status --porcelain -- $(RELEASE_PATHS) | wc -l) of the released files since the commit"; \
	   echo "platform    $(PLATFORM_DIR)"; \
	   echo "synthesis   $(SYNTH_VERSION)"; \
	   echo "layout      $(PNR_VERSION)"; \
	   echo "simulator   $(SIM_VERSION)"; \
	   echo "equivalence $(EQUIV_VERSION)"; \
	} > $(RELEASE)/VERSIONS
	@cd $(RELEASE) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(RELEASE)/VERSIONS
	@echo "flow release: $$(( $$(wc -l < $(RELEASE)/SHA256SUMS) )) files in $(RELEASE)"
