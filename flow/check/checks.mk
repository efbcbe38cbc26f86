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

# ----------------------------------------------------------------------------
# Correlation and stage-margin records
# ----------------------------------------------------------------------------

level_tables = $(foreach level,$(ROUTED_LEVELS),--level $(level):$(TABLES_OUT)/$(level))

.PHONY: correlation stage-margins correlation-selftest stage-margins-selftest

correlation: $(addprefix stage-tables-,$(ROUTED_LEVELS))
	python3 flow/check/correlation.py --paths $(CORRELATION_PATHS) $(level_tables) \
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

.PHONY: spare-report $(addprefix spare-report-,$(ROUTED_LEVELS)) spare-report-selftest

spare-report: $(addprefix spare-report-,$(ROUTED_LEVELS))

# final layouts of both levels, every spare unused
$(addprefix spare-report-,$(ROUTED_LEVELS)): spare-report-%:
	@mkdir -p $(SPARES_OUT)/$*
	@$(call dont_touch_list,$(BUILD)/$*/6_final.odb,$(SPARES_OUT)/$*/dont_touch)
	@$(call spare_report,$*,$(BUILD)/$*/6_final.def,$(BUILD)/$*/$(CHAINS_$*),$(BUILD)/$*/spare_report.txt) \
	  --dont-touch $(SPARES_OUT)/$*/dont_touch.txt

# Each bad input is an edit of a copy of the slice's final DEF, chain record
# or dont_touch list, and must fail with its own line. The unedited copies
# must pass first, or a report that always fails would pass the self-test.
SPARE_SELFTEST     := $(SPARES_OUT)/selftest
SPARE_DEF          := $(BUILD)/rlp_slice/$(FINAL_rlp_slice).def
SPARE_DATABASE     := $(BUILD)/rlp_slice/$(FINAL_rlp_slice).odb
SPARE_CHAINS       := $(BUILD)/rlp_slice/$(CHAINS_rlp_slice)

SPARE_GATE_CASE       := tests/cases/spare_gate_off_tie.py
SPARE_FLOP_CASE       := tests/cases/spare_flop_unchained.sed
SPARE_CLUSTER_CASE    := tests/cases/spare_cluster_moved.py
SPARE_DONT_TOUCH_CASE := tests/cases/spare_dont_touch_dropped.sed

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

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

.PHONY: routed-checks routed-checks-selftest

routed-checks: flat-timing correlation stage-margins final-targets

routed-checks-selftest: flat-timing-selftest correlation-selftest stage-margins-selftest final-targets-selftest
