# ============================================================================
# setup.mk: technology set-up rules and content stamps
# ============================================================================

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR     := $(BUILD)/tech

# The ASAP7 platform of OpenROAD-flow-scripts is found under $FLOW_HOME.
ifeq ($(wildcard $(PLATFORM_DIR)/config.mk),)
$(error no ASAP7 platform at '$(PLATFORM_DIR)': set FLOW_HOME to the OpenROAD-flow-scripts flow folder, or PLATFORM_DIR)
endif

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,FILES,SETTINGS) rewrites the target only when the
# content of FILES or the SETTINGS text changes. The target is remade on
# every call (FORCE), but make then sees an unchanged date and leaves the
# stages behind it alone.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_SOURCES := flow/setup/tech_setup.py flow/setup/cells.csv flow/setup/margins.csv flow/setup/wire_context.csv
TECH_KIT     := $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl \
                $(wildcard $(PLATFORM_DIR)/lef/asap7*.lef) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*)

$(TECH_DIR)/setup.stamp: FORCE
	$(call content_stamp,$(TECH_SOURCES) $(TECH_KIT),platform=$(PLATFORM_DIR))

$(TECH_DIR)/tech.tcl: $(TECH_DIR)/setup.stamp
	python3 flow/setup/tech_setup.py --platform $(PLATFORM_DIR) --out $(TECH_DIR)
	@touch $@

.PHONY: tech tech-check
tech: $(TECH_DIR)/tech.tcl

tech-check:
	python3 flow/setup/check_tech_setup.py

# ----------------------------------------------------------------------------
# Wire context
# ----------------------------------------------------------------------------

# Measures both routed levels into the build, to compare with the committed
# wire_context.csv before it is replaced.
.PHONY: wire-context
wire-context:
	python3 flow/setup/wire_context.py --platform $(PLATFORM_DIR) \
	  --def $(BUILD)/rlp_slice/6_final.def --def $(BUILD)/rlp_top/6_final.def --out $(TECH_DIR)/wire_context.csv
