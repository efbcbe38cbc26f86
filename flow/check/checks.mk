# ============================================================================
# checks.mk: checks on the routed levels beside sign-off
# ============================================================================

ROUTED_OUT        ?= $(BUILD)/checks
ROUTED_LEVELS     := rlp_slice rlp_top
FLAT_CORNERS      := SS TT FF
CORRELATION_PATHS := 500

FLAT_OUT        := $(ROUTED_OUT)/flat_timing
TABLES_OUT      := $(ROUTED_OUT)/stage_timing
CORRELATION_OUT := $(ROUTED_OUT)/correlation
MARGINS_OUT     := $(ROUTED_OUT)/stage_margins
TARGETS_OUT     := $(ROUTED_OUT)/targets

# These checks read the routed databases as they stand and build nothing.
# A missing database fails the check that needs it.

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# $(call flat_run,CORNER,REPORT,EXTRA_SDC) times the top flat, with each
# slice's routed netlist and parasitics in place of its abstract. The top's
# constraints are its hand-off SDC of the corner, whose port references
# were picked on the top alone as in sign-off. Read flat, the constraints
# would pick them among the slices' registers too.
flat_sdc = $(BUILD)/rlp_top/sdc/rlp_top.func.$(1).sdc
flat_run = $(call layout_env,rlp_top,$(BUILD)/rlp_top) SDC=$(call flat_sdc,$(1)) \
  CORNER=$(1) REPORT=$(2) EXTRA_SDC=$(3) TOP_DIR=$(BUILD)/rlp_top \
  MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
  $(PNR) -exit -no_splash flow/check/flat_timing.tcl

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_CORNERS)) flat-timing-selftest

flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS))

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: $(call flat_sdc,%)
	@mkdir -p $(FLAT_OUT) && rm -f $(FLAT_OUT)/$*.rpt
	@$(call flat_run,$*,$(FLAT_OUT)/$*.rpt,) > $(FLAT_OUT)/$*.log 2>&1 \
	  || { grep -h "^Error" $(FLAT_OUT)/$*.log || tail -n 20 $(FLAT_OUT)/$*.log; exit 1; }
	@grep -h "^ok   flat timing" $(FLAT_OUT)/$*.log

# 300 ps of uncertainty each way is more than any slice edge has, so the
# first bad input must fail on both setup and hold. The second slows one
# slice's own tree, and must fail on the edge clock offset.
FLAT_BAD_CASE   := tests/cases/flat_timing_skew.sdc
FLAT_BAD_OFFSET := tests/cases/flat_timing_offset.sdc

comma := ,

# $(call flat_bad_run,CASE,NAME,PATTERN,WHAT) times the top with the bad
# input CASE, which must fail with a verdict that matches PATTERN.
define flat_bad_run
	@if $(call flat_run,SS,$(FLAT_OUT)/selftest/$(2).rpt,$(1)) > $(FLAT_OUT)/selftest/$(2).log 2>&1; then \
	  echo "flat timing: $(1) passed"; exit 1; \
	fi; \
	grep -h "$(3)" $(FLAT_OUT)/selftest/$(2).log \
	  || { tail -n 20 $(FLAT_OUT)/selftest/$(2).log; echo "flat timing: $(1) failed for another reason"; exit 1; }; \
	echo "flat timing: the bad $(4) fails as expected"
endef

flat-timing-selftest: $(call flat_sdc,SS)
	@mkdir -p $(FLAT_OUT)/selftest
	$(call flat_bad_run,$(FLAT_BAD_CASE),SS,FAIL flat timing SS: setup WNS -.*hold WNS -.*failed: setup$(comma) hold,uncertainty)
	$(call flat_bad_run,$(FLAT_BAD_OFFSET),SS_offset,FAIL flat timing SS: .*failed: .*edge clock offset,slice tree)

# ----------------------------------------------------------------------------
# Stage timing tables
# ----------------------------------------------------------------------------

# $(call stage_table,LEVEL,STAGE,OUT,ENVIRONMENT) times one stage's database
# at SS and writes its endpoint slack, and its path delays when asked.
stage_table = $(call layout_env,$(1),$(BUILD)/$(1)) STAGE=$(2) OUT=$(3) $(4) \
  $(PNR) -exit -no_splash flow/check/stage_timing.tcl > $(3)/$(2).log 2>&1

stage_databases = $(foreach stage,4_cts 5_1_grt 5_2_route 6_final,$(BUILD)/$(1)/$(stage).odb) $(BUILD)/$(1)/6_final.spef

# The final stage names the worst paths, which global routing then times.
# A level whose tables cannot be made, or whose databases change while
# they are made, is left without them, and the records below report it as
# not measured and fail.
.PHONY: $(addprefix stage-tables-,$(ROUTED_LEVELS))

$(addprefix stage-tables-,$(ROUTED_LEVELS)): stage-tables-%:
	@rm -rf $(TABLES_OUT)/$* && mkdir -p $(TABLES_OUT)/$*/work
	@cp $(BUILD)/$*/6_final.stamp $(TABLES_OUT)/$*/work/final.stamp 2>/dev/null || true
	@work=$(TABLES_OUT)/$*/work; \
	before=$$(stat -c '%n %Y %s' $(call stage_databases,$*) 2>&1 || true); \
	if $(call stage_table,$*,final,$$work,PATHS=$(CORRELATION_PATHS)) \
	   && $(call stage_table,$*,grt,$$work,PATHS=$$work/paths.tsv) \
	   && $(call stage_table,$*,cts,$$work,) \
	   && $(call stage_table,$*,route,$$work,) \
	   && [ "$$before" = "$$(stat -c '%n %Y %s' $(call stage_databases,$*) 2>&1)" ]; then \
	  mv $$work/* $(TABLES_OUT)/$*/ && rmdir $$work; \
	  grep -h "endpoints, setup WNS" $(TABLES_OUT)/$*/*.log; \
	else \
	  grep -h "^Error" $$work/*.log || true; \
	  echo "stage timing: the tables of $* could not be made, or its databases changed meanwhile, see $$work"; \
	fi

# The release 1.3 top is timed from its metal ECO, with the estimates of a
# global route of a copy of it.
ECO_TABLES := $(TABLES_OUT)/rlp_top_eco
eco_table   = $(call stage_table,rlp_top,$(1),$(ECO_TABLES)/work,$(2) FINAL_STAGE=7_metal GRT_STAGE=7_metal_grt)

.PHONY: stage-tables-rlp_top_eco
stage-tables-rlp_top_eco:
	@rm -rf $(ECO_TABLES) && mkdir -p $(ECO_TABLES)/work
	@cp $(BUILD)/rlp_top/7_metal.stamp $(ECO_TABLES)/work/final.stamp
	@work=$(ECO_TABLES)/work; \
	if $(call layout_env,rlp_top,$(BUILD)/rlp_top) OUT=$$work $(PNR) -exit -no_splash flow/check/metal_grt.tcl \
	     > $$work/7_metal_grt.log 2>&1 \
	   && $(call eco_table,final,PATHS=$(CORRELATION_PATHS)) \
	   && $(call eco_table,grt,PATHS=$$work/paths.tsv); then \
	  mv $$work/* $(ECO_TABLES)/ && rmdir $$work; \
	  grep -h "endpoints, setup WNS" $(ECO_TABLES)/*.log; \
	else \
	  grep -h "^Error" $$work/*.log || true; \
	  echo "stage timing: the tables of the release 1.3 top could not be made, see $$work"; \
	fi

# ----------------------------------------------------------------------------
# Correlation and stage-margin records
# ----------------------------------------------------------------------------

level_tables = $(foreach level,$(ROUTED_LEVELS),--level $(level):$(TABLES_OUT)/$(level))

.PHONY: correlation stage-margins correlation-selftest stage-margins-selftest

correlation: $(addprefix stage-tables-,$(ROUTED_LEVELS)) stage-tables-rlp_top_eco
	python3 flow/check/correlation.py --paths $(CORRELATION_PATHS) $(level_tables) --level rlp_top_eco:$(ECO_TABLES) \
	  --csv $(CORRELATION_OUT) --record runs/correlation.rst

stage-margins: $(addprefix stage-tables-,$(ROUTED_LEVELS))
	python3 flow/check/stage_margins.py --margins flow/setup/margins.csv $(level_tables) \
	  --record runs/stage_margins.rst

# The bad RC table gives three times the set-up's capacitance, and the
# estimates must then miss the mean limit as well as the worst.
CORRELATION_BAD_CASE := tests/cases/correlation_high_capacitance.tcl

correlation-selftest: stage-tables-rlp_slice
	@test -f $(TABLES_OUT)/rlp_slice/paths.tsv || { echo "correlation: no paths of rlp_slice to time"; exit 1; }
	@rm -rf $(CORRELATION_OUT)/selftest && mkdir -p $(CORRELATION_OUT)/selftest
	@cp $(TABLES_OUT)/rlp_slice/paths.tsv $(TABLES_OUT)/rlp_slice/final.stamp $(CORRELATION_OUT)/selftest/
	@$(call stage_table,rlp_slice,grt,$(CORRELATION_OUT)/selftest,\
	  PATHS=$(CORRELATION_OUT)/selftest/paths.tsv EXTRA_RC=$(CORRELATION_BAD_CASE)) \
	  || { tail -n 20 $(CORRELATION_OUT)/selftest/grt.log; exit 1; }
	@if python3 flow/check/correlation.py --paths $(CORRELATION_PATHS) \
	     --level rlp_slice:$(CORRELATION_OUT)/selftest --csv $(CORRELATION_OUT)/selftest \
	     --record $(CORRELATION_OUT)/selftest/correlation.rst > $(CORRELATION_OUT)/selftest/check.log 2>&1; then \
	  cat $(CORRELATION_OUT)/selftest/check.log; echo "correlation: $(CORRELATION_BAD_CASE) passed"; exit 1; \
	fi; \
	grep -h "^FAIL correlation/rlp_slice: .*, mean and worst missed" $(CORRELATION_OUT)/selftest/check.log \
	  || { cat $(CORRELATION_OUT)/selftest/check.log; echo "correlation: $(CORRELATION_BAD_CASE) failed for another reason"; exit 1; }; \
	echo "correlation: the bad input fails as expected"

# The bad input times sign-off with 100 ps more setup uncertainty, so that
# endpoints which met the stages' targets with their margins fail there.
MARGINS_BAD_CASE := tests/cases/margins_harsh_signoff.sdc

stage-margins-selftest: stage-tables-rlp_slice
	@test -f $(TABLES_OUT)/rlp_slice/cts.endpoints.tsv || { echo "stage margins: no tables of rlp_slice"; exit 1; }
	@rm -rf $(MARGINS_OUT)/selftest && mkdir -p $(MARGINS_OUT)/selftest
	@cp $(TABLES_OUT)/rlp_slice/*.endpoints.tsv $(TABLES_OUT)/rlp_slice/final.stamp $(MARGINS_OUT)/selftest/
	@$(call stage_table,rlp_slice,final,$(MARGINS_OUT)/selftest,EXTRA_SDC=$(MARGINS_BAD_CASE)) \
	  || { tail -n 20 $(MARGINS_OUT)/selftest/final.log; exit 1; }
	@if python3 flow/check/stage_margins.py --margins flow/setup/margins.csv \
	     --level rlp_slice:$(MARGINS_OUT)/selftest --record $(MARGINS_OUT)/selftest/stage_margins.rst \
	     > $(MARGINS_OUT)/selftest/check.log 2>&1; then \
	  cat $(MARGINS_OUT)/selftest/check.log; echo "stage margins: $(MARGINS_BAD_CASE) passed"; exit 1; \
	fi; \
	grep -h "^FAIL stage_margins/rlp_slice/cts: .* [1-9][0-9]* of them fail" $(MARGINS_OUT)/selftest/check.log \
	  || { cat $(MARGINS_OUT)/selftest/check.log; echo "stage margins: $(MARGINS_BAD_CASE) failed for another reason"; exit 1; }; \
	echo "stage margins: the bad input fails as expected"

# ----------------------------------------------------------------------------
# Targets on the finished levels
# ----------------------------------------------------------------------------

# The layout check runs on the final stage, from a copy of its DEF without
# routes, and the outline and routing layers are checked beside it.
.PHONY: final-targets $(addprefix final-targets-,$(ROUTED_LEVELS)) final-targets-selftest

final-targets: $(addprefix final-targets-,$(ROUTED_LEVELS))

$(addprefix final-targets-,$(ROUTED_LEVELS)): final-targets-%:
	@rm -rf $(TARGETS_OUT)/$* && mkdir -p $(TARGETS_OUT)/$*
	@status=0; \
	python3 flow/check/final_targets.py --level $* --def $(BUILD)/$*/$(FINAL_$*).def \
	  --unrouted $(TARGETS_OUT)/$*/$(FINAL_$*).def || status=1; \
	ln -s $(abspath $(BUILD)/$*/2_floorplan.def) $(TARGETS_OUT)/$*/2_floorplan.def; \
	ln -s $(abspath $(BUILD)/$*/$(CHAINS_$*)) $(TARGETS_OUT)/$*/scan_chains.json; \
	if [ -f $(TARGETS_OUT)/$*/$(FINAL_$*).def ]; then \
	  PLATFORM_DIR=$(PLATFORM_DIR) SLICE_DIR=$(BUILD)/rlp_slice python3 flow/check/check_layout.py \
	    --level $* --settings flow/$*.cfg --tech $(TECH_DIR) --results $(TARGETS_OUT)/$* --placed $(FINAL_$*) \
	    > $(TARGETS_OUT)/$*/layout.log 2>&1 || status=1; \
	  grep -h "^FAIL\|passed,\|Error\|Traceback" $(TARGETS_OUT)/$*/layout.log || tail -n 5 $(TARGETS_OUT)/$*/layout.log; \
	else \
	  status=1; \
	fi; \
	exit $$status

# A square top routed up to M8 must fail both the outline and the layers.
TARGETS_BAD_CASE := tests/cases/targets_square_top.def

final-targets-selftest:
	@mkdir -p $(TARGETS_OUT)/selftest
	@if python3 flow/check/final_targets.py --level rlp_top --def $(TARGETS_BAD_CASE) > $(TARGETS_OUT)/selftest/check.log 2>&1; then \
	  cat $(TARGETS_OUT)/selftest/check.log; echo "final targets: $(TARGETS_BAD_CASE) passed"; exit 1; \
	fi; \
	for name in outline/aspect routing/layers; do \
	  grep -h "^FAIL $$name:" $(TARGETS_OUT)/selftest/check.log \
	    || { cat $(TARGETS_OUT)/selftest/check.log; echo "final targets: $$name passed on a bad input"; exit 1; }; \
	done; \
	echo "final targets: the bad input fails every expected target"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SPARES_OUT            := $(ROUTED_OUT)/spares
SPARE_REACH_rlp_slice := 25
SPARE_REACH_rlp_top   := 30
SPARE_LEFS_rlp_slice  := $(MACRO_LEFS)
SPARE_LEFS_rlp_top    := $(MACRO_LEFS) $(BUILD)/rlp_slice/rlp_slice.lef

# $(call spare_report,LEVEL,DEF,CHAINS,OUT) reports the spare cells of LEVEL
# in DEF, with the tie-low cell of the set-up.
spare_report = PLATFORM_DIR=$(PLATFORM_DIR) SLICE_DIR=$(BUILD)/rlp_slice \
  python3 flow/check/spare_report.py --level $(1) --def $(2) --settings flow/$(1).cfg --tech $(TECH_DIR) \
  --lef-list $(TECH_DIR)/lefs.txt --lefs $(SPARE_LEFS_$(1)) --spares $(TECH_DIR)/spare_cells.txt \
  --tie-cell "$$(awk '$$2 == "L" {print $$1}' $(TECH_DIR)/tie_cells.txt)" \
  --chains $(3) --reach-um $(SPARE_REACH_$(1)) --out $(4)

# $(call dont_touch_list,DATABASE,OUT) lists the dont_touch instances and
# nets of DATABASE in OUT.txt, with the layout tool's log in OUT.log.
dont_touch_list = rm -f $(2).txt; DATABASE=$(1) OUT=$(2).txt THREADS=$(THREADS) \
  $(PNR) -exit -no_splash flow/check/dont_touch.tcl > $(2).log 2>&1 \
  || { grep -h "^Error" $(2).log || tail -n 20 $(2).log; exit 1; }

.PHONY: spare-report $(addprefix spare-report-,$(ROUTED_LEVELS)) spare-report-rlp_top_eco spare-report-selftest

spare-report: $(addprefix spare-report-,$(ROUTED_LEVELS)) spare-report-rlp_top_eco

# release 1.2's layouts of both levels, with their spares all unused
$(addprefix spare-report-,$(ROUTED_LEVELS)): spare-report-%:
	@mkdir -p $(SPARES_OUT)/$*
	@$(call dont_touch_list,$(BUILD)/$*/6_final.odb,$(SPARES_OUT)/$*/dont_touch)
	@$(call spare_report,$*,$(BUILD)/$*/6_final.def,$(BUILD)/$*/$(CHAINS_$*),$(BUILD)/$*/spare_report.txt) \
	  --dont-touch $(SPARES_OUT)/$*/dont_touch.txt

# The metal ECO of the top keeps the top's chain record. Its DEF and
# database are read as they stand and never made here, so a missing one
# fails the target.
SPARE_ECO_DEF      := $(BUILD)/rlp_top/7_metal.def
SPARE_ECO_DATABASE := $(BUILD)/rlp_top/7_metal.odb
SPARE_ECO_PATCH    := eco/metal_patch.txt
SPARE_ECO_OUT      := $(SPARES_OUT)/rlp_top_eco

spare-report-rlp_top_eco:
	@mkdir -p $(SPARE_ECO_OUT)
	@test -f $(SPARE_ECO_DEF) || { echo "spare report: $(SPARE_ECO_DEF) is missing"; exit 1; }
	@$(call dont_touch_list,$(SPARE_ECO_DATABASE),$(SPARE_ECO_OUT)/dont_touch)
	@$(call spare_report,rlp_top,$(SPARE_ECO_DEF),$(BUILD)/rlp_top/$(CHAINS_rlp_top),$(BUILD)/rlp_top/spare_report_eco.txt) \
	  --patch $(SPARE_ECO_PATCH) --dont-touch $(SPARE_ECO_OUT)/dont_touch.txt

# Each bad input is an edit of a copy of a final DEF, chain record, patch
# or dont_touch list, and must fail with its own line. The unedited copies
# must pass first, or a report that always fails would pass the self-test.
# The top's cases start from its release DEF with the patch applied.
SPARE_SELFTEST     := $(SPARES_OUT)/selftest
SPARE_DEF          := $(BUILD)/rlp_slice/$(FINAL_rlp_slice).def
SPARE_DATABASE     := $(BUILD)/rlp_slice/$(FINAL_rlp_slice).odb
SPARE_CHAINS       := $(BUILD)/rlp_slice/$(CHAINS_rlp_slice)
SPARE_TOP_DEF      := $(BUILD)/rlp_top/6_final.def
SPARE_TOP_DATABASE := $(BUILD)/rlp_top/6_final.odb
SPARE_TOP_CHAINS   := $(BUILD)/rlp_top/$(CHAINS_rlp_top)
SPARE_APPLIED      := $(SPARE_SELFTEST)/eco_applied.def

SPARE_GATE_CASE       := tests/cases/spare_gate_off_tie.py
SPARE_FLOP_CASE       := tests/cases/spare_flop_unchained.sed
SPARE_CLUSTER_CASE    := tests/cases/spare_cluster_moved.py
SPARE_DONT_TOUCH_CASE := tests/cases/spare_dont_touch_dropped.sed
SPARE_PATCH_APPLY     := tests/cases/spare_patch_applied.py
SPARE_USED_CASE       := tests/cases/spare_used_miswired.sed
SPARE_MOVE_CASE       := tests/cases/spare_move_undone.sed
SPARE_MOVE_ROW        := $(shell awk '$$1 == "move" {row = $$2 " " $$3 " " $$4 " " $$5} END {print row}' $(SPARE_ECO_PATCH))
SPARE_ROWS_CASE       := tests/cases/spare_patch_misnamed.sed

# $(call spare_edited,EDITED,UNEDITED,CASE) stops when CASE left its input
# as it was.
spare_edited = cmp -s $(1) $(2) && { echo "spare report: $(3) changed nothing"; exit 1; } || true

# $(call spare_bad_run,NAME,LEVEL,DEF,CHAINS,OPTIONS,STATUS,PATTERN,CASE)
# reports LEVEL from the bad input of CASE, which must end with exit status
# STATUS and a line that matches PATTERN.
define spare_bad_run
	@status=0; \
	$(call spare_report,$(2),$(3),$(4),$(SPARE_SELFTEST)/$(1).txt) $(5) > $(SPARE_SELFTEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne $(6) ]; then cat $(SPARE_SELFTEST)/$(1).log; echo "spare report: $(8) gave exit status $$status, not $(6)"; exit 1; fi; \
	grep -E "$(7)" $(SPARE_SELFTEST)/$(1).log \
	  || { cat $(SPARE_SELFTEST)/$(1).log; echo "spare report: $(8) failed for another reason"; exit 1; }; \
	echo "spare report: $(8) fails as expected"
endef

spare-report-selftest:
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	@$(call dont_touch_list,$(SPARE_DATABASE),$(SPARE_SELFTEST)/dont_touch)
	@$(call spare_report,rlp_slice,$(SPARE_DEF),$(SPARE_CHAINS),$(SPARE_SELFTEST)/unedited.txt) \
	  --dont-touch $(SPARE_SELFTEST)/dont_touch.txt > $(SPARE_SELFTEST)/unedited.log 2>&1 \
	  || { cat $(SPARE_SELFTEST)/unedited.log; echo "spare report: the unedited slice fails"; exit 1; }
	@echo "spare report: the unedited slice passes"

	@python3 $(SPARE_GATE_CASE) $(SPARE_DEF) $(SPARE_SELFTEST)/gate_off_tie.def
	@$(call spare_edited,$(SPARE_SELFTEST)/gate_off_tie.def,$(SPARE_DEF),$(SPARE_GATE_CASE))
	$(call spare_bad_run,gate_off_tie,rlp_slice,$(SPARE_SELFTEST)/gate_off_tie.def,$(SPARE_CHAINS),,1,^FAIL SP-01/gate +spare_g00_[^ ]+ +input [^ ]+ on spare_g01_tie,$(SPARE_GATE_CASE))
	@sed -f $(SPARE_FLOP_CASE) $(SPARE_CHAINS) > $(SPARE_SELFTEST)/flop_unchained.json
	@$(call spare_edited,$(SPARE_SELFTEST)/flop_unchained.json,$(SPARE_CHAINS),$(SPARE_FLOP_CASE))
	$(call spare_bad_run,flop_unchained,rlp_slice,$(SPARE_DEF),$(SPARE_SELFTEST)/flop_unchained.json,,1,^FAIL SP-01/flop +spare_g00_SDFHx1_0 +.*on 0 chains of the record,$(SPARE_FLOP_CASE))
	@python3 $(SPARE_CLUSTER_CASE) $(SPARE_DEF) $(SPARE_SELFTEST)/cluster_moved.def
	@$(call spare_edited,$(SPARE_SELFTEST)/cluster_moved.def,$(SPARE_DEF),$(SPARE_CLUSTER_CASE))
	$(call spare_bad_run,cluster_moved,rlp_slice,$(SPARE_SELFTEST)/cluster_moved.def,$(SPARE_CHAINS),,1,^FAIL reach +[0-9.]+ um,$(SPARE_CLUSTER_CASE))
	@sed -f $(SPARE_DONT_TOUCH_CASE) $(SPARE_SELFTEST)/dont_touch.txt > $(SPARE_SELFTEST)/dont_touch_edited.txt
	@$(call spare_edited,$(SPARE_SELFTEST)/dont_touch_edited.txt,$(SPARE_SELFTEST)/dont_touch.txt,$(SPARE_DONT_TOUCH_CASE))
	$(call spare_bad_run,dont_touch_dropped,rlp_slice,$(SPARE_DEF),$(SPARE_CHAINS),--dont-touch $(SPARE_SELFTEST)/dont_touch_edited.txt,1,^FAIL dont_touch +spare_g00_NAND2x1_0 +spare cell without dont_touch,$(SPARE_DONT_TOUCH_CASE))
	@grep -E "^FAIL dont_touch +spare_g01_tie +tie net without dont_touch" $(SPARE_SELFTEST)/dont_touch_dropped.log \
	  || { echo "spare report: $(SPARE_DONT_TOUCH_CASE) passed a tie net without dont_touch"; exit 1; }

	@python3 $(SPARE_PATCH_APPLY) $(SPARE_TOP_DEF) $(SPARE_ECO_PATCH) $(SPARE_APPLIED)
	@$(call spare_report,rlp_top,$(SPARE_APPLIED),$(SPARE_TOP_CHAINS),$(SPARE_SELFTEST)/eco_applied.txt) \
	  --patch $(SPARE_ECO_PATCH) > $(SPARE_SELFTEST)/eco_applied.log 2>&1 \
	  || { cat $(SPARE_SELFTEST)/eco_applied.log; echo "spare report: the top with the patch applied fails"; exit 1; }
	@echo "spare report: the top with the patch applied passes"
	@sed -f $(SPARE_USED_CASE) $(SPARE_APPLIED) > $(SPARE_SELFTEST)/used_miswired.def
	@$(call spare_edited,$(SPARE_SELFTEST)/used_miswired.def,$(SPARE_APPLIED),$(SPARE_USED_CASE))
	$(call spare_bad_run,used_miswired,rlp_top,$(SPARE_SELFTEST)/used_miswired.def,$(SPARE_TOP_CHAINS),--patch $(SPARE_ECO_PATCH),1,^FAIL patch/gate +spare_coreregs_AOI22x1_0 +input A2 on net6601$(comma) not eco_no_row_event,$(SPARE_USED_CASE))
	@sed -e 's/@INSTANCE@/$(word 1,$(SPARE_MOVE_ROW))/g; s/@PIN@/$(word 2,$(SPARE_MOVE_ROW))/g; s/@OLD@/$(word 3,$(SPARE_MOVE_ROW))/g' \
	  $(SPARE_MOVE_CASE) > $(SPARE_SELFTEST)/move_undone.sed
	@sed -f $(SPARE_SELFTEST)/move_undone.sed $(SPARE_APPLIED) > $(SPARE_SELFTEST)/move_undone.def
	@$(call spare_edited,$(SPARE_SELFTEST)/move_undone.def,$(SPARE_APPLIED),$(SPARE_MOVE_CASE))
	$(call spare_bad_run,move_undone,rlp_top,$(SPARE_SELFTEST)/move_undone.def,$(SPARE_TOP_CHAINS),--patch $(SPARE_ECO_PATCH),1,^FAIL patch/move +$(word 1,$(SPARE_MOVE_ROW)) $(word 2,$(SPARE_MOVE_ROW)) +on $(word 3,$(SPARE_MOVE_ROW))$(comma) not $(word 4,$(SPARE_MOVE_ROW)),$(SPARE_MOVE_CASE))
	@sed -f $(SPARE_ROWS_CASE) $(SPARE_ECO_PATCH) > $(SPARE_SELFTEST)/metal_patch_misnamed.txt
	@$(call spare_edited,$(SPARE_SELFTEST)/metal_patch_misnamed.txt,$(SPARE_ECO_PATCH),$(SPARE_ROWS_CASE))
	$(call spare_bad_run,patch_misnamed,rlp_top,$(SPARE_APPLIED),$(SPARE_TOP_CHAINS),--patch $(SPARE_SELFTEST)/metal_patch_misnamed.txt,2,metal_patch_misnamed.txt:[0-9]+: spare row names _18790_$(comma) which is not a spare,$(SPARE_ROWS_CASE))
	@grep -E "metal_patch_misnamed.txt:[0-9]+: move row names spare_regblock_NAND2x1_1, which is a spare" $(SPARE_SELFTEST)/patch_misnamed.log \
	  || { echo "spare report: $(SPARE_ROWS_CASE) passed a spare in a move row"; exit 1; }

	@$(call dont_touch_list,$(SPARE_TOP_DATABASE),$(SPARE_SELFTEST)/top_dont_touch)
	$(call spare_bad_run,eco_base_database,rlp_top,$(SPARE_APPLIED),$(SPARE_TOP_CHAINS),--patch $(SPARE_ECO_PATCH) --dont-touch $(SPARE_SELFTEST)/top_dont_touch.txt,1,^FAIL dont_touch +database +[^ ]+ holds rlp_top with [0-9]+ instances and [0-9]+ nets$(comma) the DEF,the top's release database beside the patched DEF)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

.PHONY: routed-checks routed-checks-selftest

routed-checks: flat-timing correlation stage-margins final-targets

routed-checks-selftest: flat-timing-selftest correlation-selftest stage-margins-selftest final-targets-selftest

# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------

MASK_PYTHON    ?= $(or $(PYTHON_EXE),python3)
MASK_TECH      := $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_BASE      := $(BUILD)/rlp_top/6_final.gds
MASK_ECO       := $(BUILD)/rlp_top/7_metal.gds
MASK_ALLOWED   := V1,M2,V2,M3,V3,M4
MASK_KEPT      := M1
MASK_OUT       := $(ROUTED_OUT)/mask_list

# $(call mask_list,BASE,NEW,TABLE) compares two GDS files mask by mask. It
# exits with 1 when a kept mask or one outside the allowed list changes,
# and with 2 when it cannot compare, so that a missing file fails the rule.
mask_list = $(MASK_PYTHON) flow/check/mask_list.py --tech $(MASK_TECH) --threads $(THREADS) \
  --allow $(MASK_ALLOWED) --unchanged $(MASK_KEPT) --out $(3) $(1) $(2)

.PHONY: mask-list mask-list-selftest

mask-list:
	@$(call mask_list,$(MASK_BASE),$(MASK_ECO),$(BUILD)/rlp_top/mask_list.txt)

# The bad inputs are edits of a copy of the slice's GDS, which is quicker
# to compare than the top's. The unedited slice must pass first with every
# layer unchanged, or a list that always fails would pass the self-test.
# A V1 cut on a cell pin, drawn as the ECO draws it, must pass with V1
# alone changed.
MASK_SELFTEST := $(MASK_OUT)/selftest
MASK_SLICE    := $(BUILD)/rlp_slice/6_final.gds

MASK_M5_CASE       := tests/cases/mask_extra_m5.py
MASK_M1_CASE       := tests/cases/mask_extra_m1.py
MASK_LABEL_CASE    := tests/cases/mask_renamed_label.py
MASK_UNMAPPED_CASE := tests/cases/mask_unmapped_layer.py
MASK_VIA_CASE      := tests/cases/mask_via_on_pin.py

# $(call mask_case_run,NAME,CASE,STATUS,PATTERN) compares the slice with its
# copy edited by CASE, which must exit with STATUS and print a line that
# matches PATTERN.
define mask_case_run
	@$(MASK_PYTHON) $(2) $(MASK_SLICE) $(MASK_SELFTEST)/$(1).gds > $(MASK_SELFTEST)/$(1).edit.log 2>&1 \
	  || { cat $(MASK_SELFTEST)/$(1).edit.log; echo "mask list: $(2) could not edit the slice"; exit 1; }
	@status=0; \
	$(call mask_list,$(MASK_SLICE),$(MASK_SELFTEST)/$(1).gds,$(MASK_SELFTEST)/$(1).txt) > $(MASK_SELFTEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne $(3) ]; then cat $(MASK_SELFTEST)/$(1).log; echo "mask list: $(2) gave exit status $$status, not $(3)"; exit 1; fi; \
	grep -E "$(4)" $(MASK_SELFTEST)/$(1).log \
	  || { cat $(MASK_SELFTEST)/$(1).log; echo "mask list: $(2) gave another result"; exit 1; }; \
	echo "mask list: $(2) gives exit status $(3) as expected"
endef

mask-list-selftest:
	@rm -rf $(MASK_SELFTEST) && mkdir -p $(MASK_SELFTEST)
	@$(call mask_list,$(MASK_SLICE),$(MASK_SLICE),$(MASK_SELFTEST)/unedited.txt) > $(MASK_SELFTEST)/unedited.log 2>&1 \
	  || { cat $(MASK_SELFTEST)/unedited.log; echo "mask list: the unedited slice fails"; exit 1; }
	@layers=$$(sed -n 's/^mask list: \([0-9]*\) layers compared.*/\1/p' $(MASK_SELFTEST)/unedited.log); \
	unchanged=$$(grep -c '  unchanged$$' $(MASK_SELFTEST)/unedited.txt); \
	if [ -z "$$layers" ] || [ "$$layers" -eq 0 ] || [ "$$unchanged" -ne "$$layers" ] \
	   || ! grep -q "^Changed masks: none$$" $(MASK_SELFTEST)/unedited.txt; then \
	  cat $(MASK_SELFTEST)/unedited.log; echo "mask list: the unedited slice is not listed unchanged"; exit 1; \
	fi; \
	echo "mask list: the unedited slice passes with all $$layers layers unchanged"
	$(call mask_case_run,extra_m5,$(MASK_M5_CASE),1,^FAIL mask list: M5 \(50/0\) changed$(comma) and M5 is not an allowed mask)
	$(call mask_case_run,extra_m1,$(MASK_M1_CASE),1,^FAIL mask list: M1 \(19/0\) changed$(comma) and M1 must be kept)
	$(call mask_case_run,renamed_label,$(MASK_LABEL_CASE),1,^FAIL mask list: M5.LABEL \(50/2\) changed$(comma) and M5 is not an allowed mask)
	$(call mask_case_run,unmapped_layer,$(MASK_UNMAPPED_CASE),2,^ERROR mask list: no name for GDS layer 250/0)
	$(call mask_case_run,via_on_pin,$(MASK_VIA_CASE),0,^Changed masks: V1$$)
	@status=0; \
	$(call mask_list,$(MASK_SLICE),$(MASK_SELFTEST)/missing.gds,$(MASK_SELFTEST)/missing.txt) > $(MASK_SELFTEST)/missing.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ] || [ -e $(MASK_SELFTEST)/missing.txt ]; then cat $(MASK_SELFTEST)/missing.log; echo "mask list: a missing GDS gave exit status $$status, not 2"; exit 1; fi; \
	grep "^ERROR mask list: cannot read" $(MASK_SELFTEST)/missing.log; \
	echo "mask list: a missing GDS fails as expected"
