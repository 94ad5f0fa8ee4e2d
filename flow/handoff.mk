# Hand-off views of both revisions

HANDOFF := $(BUILD)/handoff
HANDOFF_RUNS := $(HANDOFF)/log
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_COMMON := $(ROUTE_COMMON) $(HANDOFF_SCRIPTS)/common.tcl
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Databases of each revision
# Revision B respins the application and the top, and keeps the tile of revision A.
HANDOFF_SOURCE_A_kpn_gen := $(BUILD)/kpn_gen
HANDOFF_SOURCE_A_kpn_app := $(BUILD)/kpn_app
HANDOFF_SOURCE_A_kpn_top := $(BUILD)/kpn_top
HANDOFF_SOURCE_B_kpn_app := $(RESPIN_APP)
HANDOFF_SOURCE_B_kpn_top := $(RESPIN_TOP)
HANDOFF_TITLE_A := Kellyite-KPN hand-off, revision A (base)
HANDOFF_TITLE_B := Kellyite-KPN hand-off, revision B (metal-only respin)

# Logs of the stages that write the netlist and the SPEF
HANDOFF_FINAL_LOG_A := final.log
HANDOFF_FINAL_LOG_B := finish.log

# The top's final stage writes its SPEF with the database.
$(BUILD)/kpn_top/final.spef: $(BUILD)/kpn_top/final.odb
	@test -f $@

# Files of a level
handoff_names = $(1).gds $(1).v $(1).spef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).lef \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(1).spares.csv

# $(call handoff_env,REVISION,LEVEL,SOURCE): environment of a hand-off session
handoff_env = LEVEL=$(2) BUILD_DIR=$(HANDOFF_RUNS)/$(1)/$(2) NUM_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
  VT_FLAVOURS="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" HANDOFF_SOURCE=$(3) HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) \
  HANDOFF_BLOCKS=$(HANDOFF)/$(1)

# $(call handoff_block_libs,REVISION,LEVEL,CORNERS): the hand-off Liberty of a level's partitions
handoff_block_libs = $(foreach block,$(PNR_BLOCKS_$(2)),$(foreach corner,$(3),$(HANDOFF)/$(1)/$(block)/$(block)_$(corner).lib))

# Liberty that the constraints check reads: the kit at the slow corner and the level's blocks
# The top's constraints derate its blocks' views by library, so the views of
# every corner are read.
handoff_check_libs = $(SS_LIBS) $(call macro_libs,$(2)) $(call handoff_block_libs,$(1),$(2),$(HANDOFF_CORNERS))

# $(call handoff_level_rules,REVISION,LEVEL,SOURCE): views of a level built in a revision
define handoff_level_rules
HANDOFF_FILES_$(1) += $(addprefix $(2)/,$(call handoff_names,$(2)))
HANDOFF_ENTRIES_$(1) += $(2)/$(2).gds=$(3)/gds.log $(2)/$(2).v=$(3)/$(HANDOFF_FINAL_LOG_$(1)) \
  $(2)/$(2).spef=$(3)/$(HANDOFF_FINAL_LOG_$(1)) $(2)/$(2).lef=$(HANDOFF_RUNS)/$(1)/$(2)/lef.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(2)_$(corner).lib=$(HANDOFF_RUNS)/$(1)/$(2)/liberty_$(corner).log) \
  $(foreach mode,$(HANDOFF_MODES),$(2)/$(2).$(mode).sdc=$(HANDOFF_RUNS)/$(1)/$(2)/sdc_$(mode).log) \
  $(2)/$(2).spares.csv=$(HANDOFF_RUNS)/$(1)/$(2)/spares.log

# Layout, netlist and parasitics as the flow wrote them
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) layout from $$<"
	@cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/final.v
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) netlist from $$<"
	@cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).spef: $(3)/final.spef
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) parasitics from $$<"
	@cp $$< $$@

# Liberty at each corner in a session of its own
$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call content_key,$(HANDOFF_RUNS)/$(1)/$(2)/liberty_$(corner).key,$(3)/final.odb $(3)/final.spef \
  $(HANDOFF_COMMON) $(PNR_LEVEL_FILES_$(2)) $(HANDOFF_SCRIPTS)/liberty.tcl $(call pnr_sdc,$(2)) \
  $(call handoff_block_libs,$(1),$(2),$(corner)),$(PNR_SETTINGS))))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib): $(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_RUNS)/$(1)/$(2)/liberty_%.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) Liberty at $$*, log in $(HANDOFF_RUNS)/$(1)/$(2)/liberty_$$*.log"
	@$(call handoff_env,$(1),$(2),$(3)) CORNER=$$* $(OPENROAD) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/liberty.tcl \
	  >$(HANDOFF_RUNS)/$(1)/$(2)/liberty_$$*.log 2>&1 || { grep -E "ERROR|Error" $(HANDOFF_RUNS)/$(1)/$(2)/liberty_$$*.log | tail -5; exit 1; }

# Abstract with the reserved bands open
$$(eval $$(call content_key,$(HANDOFF_RUNS)/$(1)/$(2)/lef.key,$(3)/final.odb $(HANDOFF_COMMON) $(PNR_LEVEL_FILES_$(2)) \
  $(HANDOFF_SCRIPTS)/lef.tcl,$(PNR_SETTINGS)))

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(HANDOFF_RUNS)/$(1)/$(2)/lef.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) LEF, log in $(HANDOFF_RUNS)/$(1)/$(2)/lef.log"
	@$(call handoff_env,$(1),$(2),$(3)) $(OPENROAD) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/lef.tcl \
	  >$(HANDOFF_RUNS)/$(1)/$(2)/lef.log 2>&1 || { grep -E "ERROR|Error|Shape in" $(HANDOFF_RUNS)/$(1)/$(2)/lef.log | tail -5; exit 1; }
	@grep -hE "^(Reserved bands|Opened)" $(HANDOFF_RUNS)/$(1)/$(2)/lef.log

# Constraints of each mode, checked on the hand-off netlist
$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call content_key,$(HANDOFF_RUNS)/$(1)/$(2)/sdc_$(mode).key,$(3)/final.odb $(3)/final.spef \
  $(HANDOFF_COMMON) $(PNR_LEVEL_FILES_$(2)) $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/check_sdc.tcl \
  $(call sdc_of,$(2),$(mode)) constraints/$(2).sdc constraints/kpn_common.sdc $(HANDOFF)/$(1)/$(2)/$(2).v \
  $(call handoff_block_libs,$(1),$(2),$(HANDOFF_CORNERS)),$(PNR_SETTINGS))))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc): $(HANDOFF)/$(1)/$(2)/$(2).%.sdc: $(HANDOFF_RUNS)/$(1)/$(2)/sdc_%.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) constraints of mode $$*, log in $(HANDOFF_RUNS)/$(1)/$(2)/sdc_$$*.log"
	@$(call handoff_env,$(1),$(2),$(3)) MODE=$$* $(OPENROAD) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/sdc.tcl \
	  >$(HANDOFF_RUNS)/$(1)/$(2)/sdc_$$*.log 2>&1 || { grep -E "ERROR|Error" $(HANDOFF_RUNS)/$(1)/$(2)/sdc_$$*.log | tail -5; exit 1; }
	@SDC=$$@ LIBERTY="$(call handoff_check_libs,$(1),$(2))" NETLIST=$(HANDOFF)/$(1)/$(2)/$(2).v TOP=$(2) \
	  $(STA) -no_init -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl >$(HANDOFF_RUNS)/$(1)/$(2)/check_sdc_$$*.log 2>&1 || \
	  { grep -E "^sdc|Error" $(HANDOFF_RUNS)/$(1)/$(2)/check_sdc_$$*.log | tail -8; rm -f $$@; exit 1; }
	@grep "^sdc: PASS" $(HANDOFF_RUNS)/$(1)/$(2)/check_sdc_$$*.log

# Spare-cell map
$$(eval $$(call content_key,$(HANDOFF_RUNS)/$(1)/$(2)/spares.key,$(3)/final.odb $(HANDOFF_COMMON) $(PNR_LEVEL_FILES_$(2)) \
  $(PNR_DIR)/scan.tcl $(PNR_DIR)/spares.tcl $(HANDOFF_SCRIPTS)/spares.tcl,$(PNR_SETTINGS)))

$(HANDOFF)/$(1)/$(2)/$(2).spares.csv: $(HANDOFF_RUNS)/$(1)/$(2)/spares.key
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) spare-cell map, log in $(HANDOFF_RUNS)/$(1)/$(2)/spares.log"
	@$(call handoff_env,$(1),$(2),$(3)) $(OPENROAD) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/spares.tcl \
	  >$(HANDOFF_RUNS)/$(1)/$(2)/spares.log 2>&1 || { grep -E "ERROR|Error" $(HANDOFF_RUNS)/$(1)/$(2)/spares.log | tail -5; exit 1; }
	@grep -h "^Spare map" $(HANDOFF_RUNS)/$(1)/$(2)/spares.log
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,A,$(level),$(HANDOFF_SOURCE_A_$(level)))))
$(foreach level,kpn_app kpn_top,$(eval $(call handoff_level_rules,B,$(level),$(HANDOFF_SOURCE_B_$(level)))))

# The tile of revision B is that of revision A
HANDOFF_FILES_B += $(addprefix kpn_gen/,$(call handoff_names,kpn_gen))
HANDOFF_ENTRIES_B += $(filter kpn_gen/%,$(HANDOFF_ENTRIES_A))

$(addprefix $(HANDOFF)/B/kpn_gen/,$(call handoff_names,kpn_gen)): $(HANDOFF)/B/kpn_gen/%: $(HANDOFF)/A/kpn_gen/%
	@mkdir -p $(@D)
	@ln -f $< $@

# Respin scripts and patches with revision B
HANDOFF_RESPIN := $(sort $(wildcard $(RESPIN_SCRIPTS)/*.tcl)) $(sort $(shell find eco -type f 2>/dev/null))
handoff_respin_name = $(patsubst $(RESPIN_SCRIPTS)/%,respin/%,$(patsubst eco/%,respin/eco/%,$(1)))
HANDOFF_FILES_B += $(foreach file,$(HANDOFF_RESPIN),$(call handoff_respin_name,$(file)))
HANDOFF_ENTRIES_B += $(foreach file,$(HANDOFF_RESPIN),$(call handoff_respin_name,$(file))=copy:$(file))

$(HANDOFF)/B/respin/%.tcl: $(RESPIN_SCRIPTS)/%.tcl
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/B/respin/eco/%: eco/%
	@mkdir -p $(@D)
	@cp $< $@

# Manifest of each revision, written again on every run
define handoff_manifest_rules
$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES_$(1))) $(HANDOFF_SCRIPTS)/manifest.py FORCE
	@$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --root $(HANDOFF)/$(1) --title "$(HANDOFF_TITLE_$(1))" $(HANDOFF_ENTRIES_$(1))
endef
$(foreach revision,A B,$(eval $(call handoff_manifest_rules,$(revision))))

.PHONY: handoff handoff-A handoff-B
handoff-A: $(HANDOFF)/A/manifest.txt
handoff-B: $(HANDOFF)/B/manifest.txt
handoff: handoff-A handoff-B
	@$(if $(wildcard eco),,echo "handoff: no eco/ in the checkout, so revision B holds the respin scripts only")
	@echo "handoff: revisions A and B in $(HANDOFF)"

# The constraints check must fail on a file that sources another and reads a variable.
HANDOFF_BAD := $(HANDOFF_RUNS)/bad
.PHONY: check-handoff-sdc-bad
check-handoff-sdc-bad: $(HANDOFF)/A/kpn_app/kpn_app.func.sdc
	@mkdir -p $(HANDOFF_BAD)
	@{ echo "source constraints/kpn_common.sdc"; echo 'set_load $$load [get_ports {filt_valid}]'; cat $<; } >$(HANDOFF_BAD)/kpn_app.func.sdc
	@echo "sdc: $(HANDOFF_BAD)/kpn_app.func.sdc, which sources a file and reads a variable, must fail"
	@if SDC=$(HANDOFF_BAD)/kpn_app.func.sdc LIBERTY="$(call handoff_check_libs,A,kpn_app)" NETLIST=$(HANDOFF)/A/kpn_app/kpn_app.v \
	  TOP=kpn_app $(STA) -no_init -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl >$(HANDOFF_BAD)/check_sdc.log 2>&1; then \
	  echo "sdc: the bad case passed"; exit 1; fi
	@grep "^sdc: FAIL" $(HANDOFF_BAD)/check_sdc.log
	@grep -q "line 1: sources a file" $(HANDOFF_BAD)/check_sdc.log && grep -q "line 2: .*variable" $(HANDOFF_BAD)/check_sdc.log || \
	  { echo "sdc: the source line or the variable was not caught"; exit 1; }
	@echo "sdc: a missing file, which must fail"
	@if SDC=$(HANDOFF_BAD)/missing.sdc $(STA) -no_init -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl >$(HANDOFF_BAD)/check_missing.log 2>&1; then \
	  echo "sdc: the missing file passed"; exit 1; fi
	@grep "^sdc: FAIL" $(HANDOFF_BAD)/check_missing.log
	@echo "sdc: failed as it must"
