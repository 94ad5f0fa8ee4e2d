# Clock tree, routing and layout of the top

TOP := kpn_top
TOP_DIR := $(BUILD)/$(TOP)

# Partition views of every corner, and their layouts
top_block_views := $(foreach block,$(PNR_BLOCKS_$(TOP)),$(BUILD)/$(block)/abstract/$(block).lef \
  $(foreach corner,ss tt ff,$(BUILD)/$(block)/abstract/$(block)_$(corner).lib))
top_block_gds := $(foreach block,$(PNR_BLOCKS_$(TOP)),$(BUILD)/$(block)/final.gds)
top_lefs := $(call level_lefs,$(TOP)) $(foreach block,$(PNR_BLOCKS_$(TOP)),$(abspath $(BUILD)/$(block)/abstract/$(block).lef))

# $(call top_stage,STAGE,INPUT,FILES): one openroad session for a stage of the top
define top_stage
$$(eval $$(call content_key,$(TOP_DIR)/$(1).key,$(2) $(ROUTE_COMMON) $(PNR_LEVEL_FILES_$(TOP)) $(ROUTE_DIR)/top_$(1).tcl $(3),$(PNR_SETTINGS)))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).key
	@echo "$(1): $(TOP), log in $(TOP_DIR)/$(1).log"
	@$(call PNR_ENV,$(TOP)) ROUTE_THREADS=$(call route_threads,$(TOP)) TOP_FINAL_INPUT=$(TOP_FINAL_INPUT) $(OPENROAD) -no_init -no_splash -exit $(ROUTE_DIR)/top_$(1).tcl \
	  >$(TOP_DIR)/$(1).log 2>&1 || { grep -E "ERROR|Error" $(TOP_DIR)/$(1).log | tail -5; exit 1; }
	@grep -h "^== $(1) runtime" $(TOP_DIR)/$(1).log
endef

# Stages
# The repair on global-route wires, routing, threshold repair and the final stage
# reuse the partitions' scripts, which the keys therefore name too.
$(eval $(call top_stage,cts,$(TOP_DIR)/place.odb $(top_block_views),$(ROUTE_DIR)/top_common.tcl $(ROUTE_DIR)/top_balance.tcl $(ROUTE_DIR)/top_scan.tcl $(PNR_DIR)/scan.tcl $(call pnr_sdc,$(TOP))))
$(eval $(call top_stage,trunk,$(TOP_DIR)/cts.odb $(top_block_views),$(ROUTE_DIR)/top_common.tcl $(ROUTE_DIR)/top_balance.tcl $(call pnr_sdc,$(TOP))))
$(eval $(call top_stage,global,$(TOP_DIR)/trunk.odb $(top_block_views),$(ROUTE_DIR)/top_common.tcl $(ROUTE_DIR)/top_corridor.tcl $(ROUTE_DIR)/top_repair.tcl $(ROUTE_DIR)/top_strip.tcl $(ROUTE_DIR)/route.tcl $(call pnr_sdc,$(TOP))))
$(eval $(call top_stage,route,$(TOP_DIR)/global.odb $(top_block_views),$(ROUTE_DIR)/top_common.tcl $(call pnr_sdc,$(TOP))))
$(eval $(call top_stage,eco,$(TOP_DIR)/route.odb $(top_block_views),$(ROUTE_DIR)/eco.tcl $(call pnr_sdc,$(TOP))))
$(eval $(call top_stage,hold,$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.spef $(top_block_views),$(ROUTE_DIR)/top_repair.tcl $(ROUTE_DIR)/top_strip.tcl $(ROUTE_DIR)/top_droute.tcl $(ROUTE_DIR)/top_restart.tcl $(call pnr_sdc,$(TOP))))
$(eval $(call top_stage,patch,$(TOP_DIR)/hold.odb $(TOP_DIR)/hold.spef $(top_block_views),$(ROUTE_DIR)/top_repair.tcl $(ROUTE_DIR)/top_strip.tcl $(ROUTE_DIR)/top_setup.tcl $(ROUTE_DIR)/top_droute.tcl $(ROUTE_DIR)/top_restart.tcl $(call pnr_sdc,$(TOP))))
# TOP_FINAL_INPUT=eco leaves the hold stage and its patch out, for a run that must
# end sooner, and hold the patch alone.
TOP_FINAL_INPUT ?= patch
$(eval $(call top_stage,final,$(TOP_DIR)/$(TOP_FINAL_INPUT).odb $(top_block_views),$(ROUTE_DIR)/top_common.tcl $(ROUTE_DIR)/final.tcl $(call pnr_sdc,$(TOP))))

$(TOP_DIR)/eco.spef: $(TOP_DIR)/eco.odb
	@test -f $@

$(TOP_DIR)/hold.spef: $(TOP_DIR)/hold.odb
	@test -f $@

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb
	@test -f $@

# Layout with the partitions merged
# The memories stay black boxes, at the top and inside the partitions.
$(eval $(call content_key,$(TOP_DIR)/gds.key,$(TOP_DIR)/final.def $(top_block_gds) $(ROUTE_DIR)/stream.py))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.key
	@echo "gds: $(TOP), log in $(TOP_DIR)/gds.log"
	@klayout -zz -r $(ROUTE_DIR)/stream.py -rd lyt=$(KLAYOUT_TECH) -rd design=$(TOP_DIR)/final.def \
	  -rd lefs="$(top_lefs)" -rd cells="$(CELL_GDS)" -rd blocks="$(top_block_gds)" -rd top=$(TOP) -rd out=$@ \
	  -rd empty='fakeram.*' >$(TOP_DIR)/gds.log 2>&1 || { tail -5 $(TOP_DIR)/gds.log; rm -f $@; exit 1; }
	@grep "^stream: merged block" $(TOP_DIR)/gds.log

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def $(PNR_DIR)/image.py
	@echo "image: $(TOP) final"
	@klayout -zz -r $(PNR_DIR)/image.py -rd def_file=$(TOP_DIR)/final.def -rd png=$@ -rd lefs="$(top_lefs)"

# Labelled picture for the README
# The reserved bands are read from the DEF's blockages, so no settings file is named.
$(TOP_DIR)/final_labelled.png: $(TOP_DIR)/final.def $(PNR_DIR)/labelled_image.py
	@echo "image: $(TOP) final, labelled"
	@klayout -zz -r $(PNR_DIR)/labelled_image.py -rd def_file=$(TOP_DIR)/final.def -rd png=$@ -rd lefs="$(top_lefs)" \
	  -rd blocks="$(PNR_BLOCKS_$(TOP))"

# Feed points of the supply for the drop analysis
TOP_SOURCES := signoff/$(TOP).power.toml
$(TOP_SOURCES): $(TOP_DIR)/final.odb $(ROUTE_DIR)/top_sources.tcl
	@echo "sources: $@ from $<"
	@$(call PNR_ENV,$(TOP)) SOURCES_FILE=$@ $(OPENROAD) -no_init -no_splash -exit $(ROUTE_DIR)/top_sources.tcl \
	  >$(TOP_DIR)/sources.log 2>&1 || { grep -E "ERROR|Error" $(TOP_DIR)/sources.log | tail -5; exit 1; }
	@grep "^Feed points" $(TOP_DIR)/sources.log

# Hold buffers of the routed top by class, with the count that routing made
# unnecessary (HOLD_CLASS_DB and HOLD_CLASS_SPEF name another database)
.PHONY: hold-classes-top
hold-classes-top: $(TOP_DIR)/final.odb
	@echo "hold classes: $(TOP), log in $(TOP_DIR)/hold_classes.log"
	@$(call PNR_ENV,$(TOP)) $(OPENROAD) -no_init -no_splash -exit $(ROUTE_DIR)/top_hold_classes.tcl \
	  >$(TOP_DIR)/hold_classes.log 2>&1 || { grep -E "ERROR|Error" $(TOP_DIR)/hold_classes.log | tail -5; exit 1; }
	@grep -E "^(hold_buffers|removable_buffers)" $(TOP_DIR)/hold_classes.rpt

.PHONY: cts-top trunk-top global-top route-top eco-top hold-top patch-top final-top image-top-labelled sources-top signoff-top
cts-top: $(TOP_DIR)/cts.odb
trunk-top: $(TOP_DIR)/trunk.odb
global-top: $(TOP_DIR)/global.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
hold-top: $(TOP_DIR)/hold.odb
patch-top: $(TOP_DIR)/patch.odb
final-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.png
image-top-labelled: $(TOP_DIR)/final_labelled.png
sources-top: $(TOP_SOURCES)

# Full sign-off of the routed top, both modes
# TOP_SIGNOFF_CHECKS=LIST runs only those checks, for instance while the decks
# would take most of the time. SIGNOFF_FLAGS=--record renews the top's row of
# runs/signoff.csv. A configuration with [files] in another build tree can be
# named in TOP_SIGNOFF_CONFIG.
TOP_SIGNOFF_CHECKS ?=
TOP_SIGNOFF_CONFIG ?= signoff/$(TOP).toml
signoff-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_SOURCES)
	@echo "signoff: $(TOP)$(if $(TOP_SIGNOFF_CHECKS), --only $(TOP_SIGNOFF_CHECKS)), log in $(TOP_DIR)/signoff.log"
	@$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) $(if $(TOP_SIGNOFF_CHECKS),--only $(TOP_SIGNOFF_CHECKS)) -j $(call level_threads,$(TOP)) \
	  $(SIGNOFF_FLAGS) --out $(TOP_DIR)/signoff >$(TOP_DIR)/signoff.log 2>&1 || { tail -1 $(TOP_DIR)/signoff.log; exit 1; }
	@tail -1 $(TOP_DIR)/signoff.log
