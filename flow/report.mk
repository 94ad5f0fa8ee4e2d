# Power and cell breakdown of each level

REPORT_DIR := flow/report

# Build folder that holds the final databases and sign-off runs
# The breakdown is written under BUILD. Another build tree can be read by naming
# it in BREAKDOWN_INPUT, which is then only read.
BREAKDOWN_INPUT ?= $(BUILD)
BREAKDOWN_THREADS ?= 2

# Sign-off folder of a level: make's sign-off targets write it in the level's
# folder, a plain signoff run in build/signoff. SIGNOFF_FOLDER_LEVEL names another.
signoff_folder = $(or $(SIGNOFF_FOLDER_$(1)),$(patsubst %/report.json,%,$(firstword $(wildcard \
  $(BREAKDOWN_INPUT)/$(1)/signoff/report.json $(BREAKDOWN_INPUT)/signoff/$(1)/report.json))),$(BREAKDOWN_INPUT)/$(1)/signoff)

BREAKDOWN_SCRIPTS = $(REPORT_DIR)/breakdown.tcl flow/route/common.tcl flow/pnr/setup.tcl flow/pnr/plan.tcl flow/pnr/$(1).tcl
breakdown_env = LEVEL=$(1) BUILD_DIR=$(BREAKDOWN_INPUT)/$(1) NUM_THREADS=$(BREAKDOWN_THREADS) FLOW_HOME=$(FLOW_HOME) \
  VT_FLAVOURS="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

# $(call breakdown_report,LEVEL,SIGNOFF,OUTPUT): the report from cells.tsv and a sign-off folder
breakdown_report = $(PYTHON) $(REPORT_DIR)/breakdown.py --level $(1) --cells $(BUILD)/$(1)/breakdown/cells.tsv \
  --signoff $(2) --config signoff/$(1).toml --build-root $(BREAKDOWN_INPUT)/.. --output $(3)

# Cells and register clock power, then the report
# The register clock pins are timed on the parasitics that sign-off extracted at
# the typical corner.
define breakdown_rules
$(BUILD)/$(1)/breakdown/cells.tsv: $(BREAKDOWN_INPUT)/$(1)/final.odb $(call signoff_folder,$(1))/report.json $(call BREAKDOWN_SCRIPTS,$(1))
	@mkdir -p $$(@D)
	@echo "breakdown: $(1) cells, log in $(BUILD)/$(1)/breakdown/cells.log"
	@$(call breakdown_env,$(1)) PARASITICS=$(call signoff_folder,$(1))/parasitics/TT.spef OUTPUT=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(REPORT_DIR)/breakdown.tcl >$(BUILD)/$(1)/breakdown/cells.log 2>&1 || \
	  { grep -E "ERROR|Error|breakdown:" $(BUILD)/$(1)/breakdown/cells.log | tail -8; rm -f $$@; exit 1; }
	@grep "^breakdown:" $(BUILD)/$(1)/breakdown/cells.log

$(BUILD)/$(1)/breakdown/breakdown.rst: $(BUILD)/$(1)/breakdown/cells.tsv $(call signoff_folder,$(1))/report.json \
  $(REPORT_DIR)/breakdown.py signoff/$(1).toml
	@$(call breakdown_report,$(1),$(call signoff_folder,$(1)),$$@)

.PHONY: breakdown-$(1:kpn_%=%)
breakdown-$(1:kpn_%=%): $(BUILD)/$(1)/breakdown/breakdown.rst
endef
$(foreach level,$(LEVELS),$(eval $(call breakdown_rules,$(level))))

.PHONY: breakdown
breakdown: breakdown-gen breakdown-app breakdown-top

# The tile with one power row taken out must fail.
BREAKDOWN_BAD_LEVEL ?= kpn_gen
BREAKDOWN_BAD_DIR := $(BUILD)/$(BREAKDOWN_BAD_LEVEL)/breakdown/bad
BREAKDOWN_BAD_SOURCE := $(call signoff_folder,$(BREAKDOWN_BAD_LEVEL))

.PHONY: breakdown-bad
breakdown-bad: $(BUILD)/$(BREAKDOWN_BAD_LEVEL)/breakdown/cells.tsv
	@echo "breakdown: $(BREAKDOWN_BAD_LEVEL) with the first row of power/instances.tsv removed, which must fail"
	@rm -rf $(BREAKDOWN_BAD_DIR)
	@mkdir -p $(BREAKDOWN_BAD_DIR)/power $(BREAKDOWN_BAD_DIR)/activity
	@sed 2d $(BREAKDOWN_BAD_SOURCE)/power/instances.tsv >$(BREAKDOWN_BAD_DIR)/power/instances.tsv
	@cp $(BREAKDOWN_BAD_SOURCE)/report.json $(BREAKDOWN_BAD_DIR)/
	@cp $(BREAKDOWN_BAD_SOURCE)/activity/activity.tcl $(BREAKDOWN_BAD_DIR)/activity/
	@removed=$$(sed -n 2p $(BREAKDOWN_BAD_SOURCE)/power/instances.tsv | cut -f1); \
	  if $(call breakdown_report,$(BREAKDOWN_BAD_LEVEL),$(BREAKDOWN_BAD_DIR),$(BREAKDOWN_BAD_DIR)/breakdown.rst) \
	    >$(BREAKDOWN_BAD_DIR)/bad.log 2>&1; then cat $(BREAKDOWN_BAD_DIR)/bad.log; echo "breakdown: the bad case passed"; exit 1; fi; \
	  cat $(BREAKDOWN_BAD_DIR)/bad.log; \
	  grep -qF "have no power row ($$removed)" $(BREAKDOWN_BAD_DIR)/bad.log || \
	    { echo "breakdown: the bad case failed without naming $$removed"; exit 1; }
	@echo "breakdown: failed as it must"
