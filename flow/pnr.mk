# Floorplan, power grid and placement of each level

PNR_DIR := flow/pnr
PNR_COMMON := $(PNR_DIR)/setup.tcl $(PNR_DIR)/plan.tcl
PNR_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_THREADS=$(call level_threads,$(1)) FLOW_HOME=$(FLOW_HOME) \
  VT_FLAVOURS="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"
PNR_SETTINGS = VT_FLAVOURS="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" FLOW_HOME=$(FLOW_HOME)

# Settings of a level
PNR_LEVEL_FILES_kpn_gen := $(PNR_DIR)/kpn_gen.tcl
PNR_LEVEL_FILES_kpn_app := $(PNR_DIR)/kpn_app.tcl
PNR_LEVEL_FILES_kpn_top := $(PNR_DIR)/kpn_top.tcl

# Blocks whose views a level reads
PNR_BLOCKS_kpn_top := kpn_gen kpn_app
block_views = $(foreach block,$(PNR_BLOCKS_$(1)),$(BUILD)/$(block)/abstract/$(block).lef \
  $(BUILD)/$(block)/abstract/$(block)_ss.lib $(BUILD)/$(block)/abstract/$(block)_ff.lib)

# Constraints that the functional mode reads
pnr_sdc = $(call sdc_of,$(1),func) constraints/$(1).sdc constraints/kpn_common.sdc

# $(call pnr_stage,LEVEL,STAGE,INPUT,SCRIPT,SOURCED): one openroad session for a stage
define pnr_stage
$$(eval $$(call content_key,$(BUILD)/$(1)/$(2).key,$(3) $(PNR_COMMON) $(PNR_LEVEL_FILES_$(1)) $(4) $(5),$(PNR_SETTINGS)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@echo "$(2): $(1), log in $(BUILD)/$(1)/$(2).log"
	@$(call PNR_ENV,$(1)) $(OPENROAD) -no_init -no_splash -exit $(4) >$(BUILD)/$(1)/$(2).log 2>&1 || \
	  { grep -E "ERROR|Error" $(BUILD)/$(1)/$(2).log | tail -5; exit 1; }
	@grep -h "^== $(2) runtime" $(BUILD)/$(1)/$(2).log
endef

# Stages of a partition
define partition_rules
$(call pnr_stage,$(1),floorplan,$(BUILD)/$(1)/synth.v,$(PNR_DIR)/floorplan.tcl,$(PNR_DIR)/floorplan_steps.tcl $(PNR_DIR)/scan.tcl designs/$(1).json)
$(call pnr_stage,$(1),pdn,$(BUILD)/$(1)/floorplan.odb,$(PNR_DIR)/pdn.tcl)
$(call pnr_stage,$(1),place,$(BUILD)/$(1)/pdn.odb,$(PNR_DIR)/place.tcl,$(PNR_DIR)/scan.tcl $(PNR_DIR)/spares.tcl $(PNR_DIR)/report.tcl $(call pnr_sdc,$(1)))
endef
$(foreach level,kpn_gen kpn_app,$(eval $(call partition_rules,$(level))))

# Stages of the top, from the partitions' views
$(eval $(call pnr_stage,kpn_top,floorplan,$(BUILD)/kpn_top/synth.v $(call block_views,kpn_top),$(PNR_DIR)/top_floorplan.tcl,$(PNR_DIR)/floorplan_steps.tcl $(PNR_DIR)/scan.tcl designs/kpn_top.json))
$(eval $(call pnr_stage,kpn_top,pdn,$(BUILD)/kpn_top/floorplan.odb,$(PNR_DIR)/top_pdn.tcl))
$(eval $(call pnr_stage,kpn_top,place,$(BUILD)/kpn_top/pdn.odb $(call block_views,kpn_top),$(PNR_DIR)/place.tcl,$(PNR_DIR)/scan.tcl $(PNR_DIR)/spares.tcl $(PNR_DIR)/report.tcl $(call pnr_sdc,kpn_top)))

# Views of a placed partition for the top
# Each corner is written in a session of its own, so that the fast view keeps its own
# clock-to-output times. The LEF comes with the slow view.
define abstract_rules
$$(eval $$(call content_key,$(BUILD)/$(1)/abstract_$(2).key,$(BUILD)/$(1)/place.odb $(PNR_COMMON) $(PNR_LEVEL_FILES_$(1)) $(PNR_DIR)/abstract.tcl $(call pnr_sdc,$(1)),$(PNR_SETTINGS)))

$(BUILD)/$(1)/abstract/$(1)_$(2).lib: $(BUILD)/$(1)/abstract_$(2).key
	@mkdir -p $$(@D)
	@echo "abstract: $(1) $(2), log in $(BUILD)/$(1)/abstract_$(2).log"
	@$(call PNR_ENV,$(1)) CORNER=$(2) $(OPENROAD) -no_init -no_splash -exit $(PNR_DIR)/abstract.tcl \
	  >$(BUILD)/$(1)/abstract_$(2).log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/$(1)/abstract_$(2).log | tail -5; exit 1; }
endef
# Once a partition is routed, flow/route.mk makes its views from final.odb instead.
$(foreach level,kpn_gen kpn_app,$(eval VIEW_SOURCE_$(level) ?= $(if $(wildcard $(BUILD)/$(level)/final.odb),final,place)))
$(foreach level,kpn_gen kpn_app,$(if $(filter place,$(VIEW_SOURCE_$(level))),$(foreach corner,ss ff,$(eval $(call abstract_rules,$(level),$(corner))))))
$(foreach level,kpn_gen kpn_app,$(eval $(BUILD)/$(level)/abstract/$(level).lef: $(BUILD)/$(level)/abstract/$(level)_ss.lib))

# Layout pictures
# klayout finds relative LEF paths from the folder of the DEF, so the views go in whole.
$(BUILD)/%/place.png: $(BUILD)/%/place.odb $(PNR_DIR)/image.py
	@echo "image: $*"
	@klayout -zz -r $(PNR_DIR)/image.py -rd def_file=$(BUILD)/$*/place.def -rd png=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$*),$(LEF_DIR)/$(macro).lef) $(foreach block,$(PNR_BLOCKS_$*),$(abspath $(BUILD)/$(block)/abstract/$(block).lef))"

# Floorplan and scan check of a placed level
CHECK_SCRIPT := flow/check/floorplan_check.tcl
define check_rules
.PHONY: check-place-$(1:kpn_%=%)
check-place-$(1:kpn_%=%): $(BUILD)/$(1)/place.odb
	@$(call PNR_ENV,$(1)) $(OPENROAD) -no_init -no_splash -exit $(CHECK_SCRIPT) 2>&1 | tee $(BUILD)/$(1)/check.log | grep -E "^(PASS|FAIL|check)"
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# The check must fail on a copy of the tile settings with a wrong routing layer,
# macro orientation and chain count.
.PHONY: check-bad-case
check-bad-case: $(BUILD)/kpn_gen/place.odb
	@echo "check: kpn_gen against tests/cases/check_wrong_settings, which must fail"
	@if $(call PNR_ENV,kpn_gen) PNR_SETTINGS=tests/cases/check_wrong_settings/kpn_gen.tcl \
	  $(OPENROAD) -no_init -no_splash -exit $(CHECK_SCRIPT) >$(BUILD)/kpn_gen/check_bad.log 2>&1; then \
	  echo "check: the wrong settings passed"; exit 1; fi
	@grep -E "^FAIL" $(BUILD)/kpn_gen/check_bad.log
	@for item in routing_layers macro_orientation scan_chain_count; do \
	  grep -q "^FAIL $$item" $(BUILD)/kpn_gen/check_bad.log || { echo "check: $$item was not caught"; exit 1; }; done
	@echo "check: failed as it must"

# Spare-cell map of a level, from its final database once there is one
# Placement writes the map of the placed database itself.
spare_database = $(firstword $(wildcard $(BUILD)/$(1)/final.odb) $(BUILD)/$(1)/place.odb)
define spare_map_rules
.PHONY: spare-map-$(1:kpn_%=%)
spare-map-$(1:kpn_%=%): $$(call spare_database,$(1))
	@$(call PNR_ENV,$(1)) SPARE_DB=$$< $(OPENROAD) -no_init -no_splash -exit $(PNR_DIR)/spares.tcl \
	  >$(BUILD)/$(1)/spare_map.log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/$(1)/spare_map.log | tail -5; exit 1; }
	@grep "^Spare map" $(BUILD)/$(1)/spare_map.log
endef
$(foreach level,$(LEVELS),$(eval $(call spare_map_rules,$(level))))

# Short names
define short_rules
.PHONY: floorplan-$(1:kpn_%=%) pdn-$(1:kpn_%=%) place-$(1:kpn_%=%) image-$(1:kpn_%=%)
floorplan-$(1:kpn_%=%): $(BUILD)/$(1)/floorplan.odb
pdn-$(1:kpn_%=%): $(BUILD)/$(1)/pdn.odb
place-$(1:kpn_%=%): $(BUILD)/$(1)/place.odb
image-$(1:kpn_%=%): $(BUILD)/$(1)/place.png
endef
$(foreach level,$(LEVELS),$(eval $(call short_rules,$(level))))

.PHONY: abstract-gen abstract-app place
abstract-gen: $(foreach view,kpn_gen.lef kpn_gen_ss.lib kpn_gen_ff.lib,$(BUILD)/kpn_gen/abstract/$(view))
abstract-app: $(foreach view,kpn_app.lef kpn_app_ss.lib kpn_app_ff.lib,$(BUILD)/kpn_app/abstract/$(view))
place: place-gen place-app place-top

# Feed points of the partitions
# Each partition's supply is fed only where the top's M7 straps cross its M6 pins.
# The sign-off configurations include the files, which are committed.
FEED_POINTS := signoff/kpn_gen.power.toml signoff/kpn_app.power.toml
.PHONY: feed-points
feed-points: $(BUILD)/kpn_top/pdn.odb $(BUILD)/kpn_gen/final.odb $(BUILD)/kpn_app/final.odb
	@echo "feed points: $(FEED_POINTS) from the top's grid and the routed partitions"
	@$(OPENROAD) -python -exit $(PNR_DIR)/feed_points.py --top $(BUILD)/kpn_top/pdn.odb \
	  --partition kpn_gen=$(BUILD)/kpn_gen/final.odb --partition kpn_app=$(BUILD)/kpn_app/final.odb --out signoff
