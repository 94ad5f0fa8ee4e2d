# Synthesis of each level

SYNTH_SCRIPT := flow/synth/synth.tcl

# Hardened blocks below a level, and modules that keep their hierarchy
BLACKBOXES_kpn_top := kpn_gen kpn_app
KEEP_MODULES_kpn_app := kpn_app_clamp
KEEP_MODULES_kpn_top := kpn_top_take

# Logic mapping of each level, and the delay that the default mapping aims
# at in ps: the period less uncertainty, flop overhead, derates and a margin
# for wires
ABC_MAPPING_kpn_gen := default
ABC_MAPPING_kpn_app := default
ABC_MAPPING_kpn_top := default
ABC_DELAY_PS := 600

# Levels whose register arrays and tables are mapped to flops before synth's
# memory passes, so that every flop keeps its RTL name
MAP_MEMORIES_EARLY_kpn_gen := 1
MAP_MEMORIES_EARLY_kpn_app := 0
MAP_MEMORIES_EARLY_kpn_top := 0

# $(call synth_rules,LEVEL)
define synth_rules
SYNTH_FILES_$(1) := $$(call design_files,$(1))
SYNTH_SETTINGS_$(1) := VT_FLAVOURS="$(VT_FLAVOURS)" ABC_MAPPING=$(ABC_MAPPING_$(1)) ABC_DELAY_PS=$(ABC_DELAY_PS) \
  MAP_MEMORIES_EARLY=$(MAP_MEMORIES_EARLY_$(1)) \
  BLACKBOXES="$(BLACKBOXES_$(1))" KEEP_MODULES="$(KEEP_MODULES_$(1))" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" FLOW_HOME=$(FLOW_HOME)

$$(eval $$(call content_key,$(BUILD)/$(1)/synth.key,$$(SYNTH_FILES_$(1)) $(SYNTH_SCRIPT),$$(SYNTH_SETTINGS_$(1))))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	@echo "synth: $(1) from $$(words $$(SYNTH_FILES_$(1))) files, log in $(BUILD)/$(1)/synth.log"
	@test -n "$$(SYNTH_FILES_$(1))" || { echo "synth: designs/$(1).json names no RTL file"; exit 1; }
	@start=$$$$(date +%s); \
	DESIGN_NAME=$(1) RESULTS_DIR=$(BUILD)/$(1) NUM_THREADS=$(call level_threads,$(1)) \
	VERILOG_FILES="$$(SYNTH_FILES_$(1))" \
	READ_LIBS="$(SS_LIBS) $(foreach level,$(LEVELS),$(call macro_libs,$(level)))" \
	MAP_LIBS="$(call kit_libs,SS,$(VT_FLAVOURS))" \
	DFF_LIB="$(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVOURS))_SS_nldm_220123.lib" \
	TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H" \
	TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_$(PRIMARY_VT) L" \
	BUFFER_CELL_AND_PORTS="BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y" \
	ABC_DRIVER_CELL=BUFx2_ASAP7_75t_$(PRIMARY_VT) ABC_LOAD_FF=3.898 \
	$$(SYNTH_SETTINGS_$(1)) \
	$(YOSYS) -q -l $(BUILD)/$(1)/synth.log -c $(SYNTH_SCRIPT) >/dev/null; \
	echo "synth: $(1) done in $$$$(( $$$$(date +%s) - start )) s"; \
	sed -n '/totals/,$$$$p' $(BUILD)/$(1)/synth.stat

$$(eval $$(call content_key,$(BUILD)/$(1)/synth_timing.key,$(BUILD)/$(1)/synth.v flow/synth/timing.tcl $$(wildcard constraints/*.sdc)))

$(BUILD)/$(1)/synth.timing: $(BUILD)/$(1)/synth_timing.key
	@TIMING_LIBS="$(SS_LIBS) $(call macro_libs,$(1))" RESULTS_DIR=$(BUILD)/$(1) DESIGN_NAME=$(1) \
	SDC_FILE=$(call sdc_of,$(1),func) $(STA) -no_init -no_splash -threads $(call level_threads,$(1)) -exit flow/synth/timing.tcl \
	  >$(BUILD)/$(1)/synth_timing.log 2>&1 || { tail -5 $(BUILD)/$(1)/synth_timing.log; exit 1; }
	@grep "^timing:" $(BUILD)/$(1)/synth_timing.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth synth-gen synth-app synth-top
synth-gen: $(BUILD)/kpn_gen/synth.v $(BUILD)/kpn_gen/synth.timing
synth-app: $(BUILD)/kpn_app/synth.v $(BUILD)/kpn_app/synth.timing
synth-top: $(BUILD)/kpn_top/synth.v $(BUILD)/kpn_top/synth.timing
synth: synth-gen synth-app synth-top
