# Clock tree, routing, layout and views of the partitions

ROUTE_DIR := flow/route
ROUTE_COMMON := $(PNR_COMMON) $(ROUTE_DIR)/common.tcl
ROUTE_LEVELS := kpn_gen kpn_app


# Cell layouts and the flavours that the netlists use
CELL_GDS := $(foreach vt,$(READ_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_suffix,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
level_lefs = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(1))

# $(call route_stage,LEVEL,STAGE,INPUT,FILES): one openroad session for a stage
define route_stage
$$(eval $$(call content_key,$(BUILD)/$(1)/$(2).key,$(3) $(ROUTE_COMMON) $(PNR_LEVEL_FILES_$(1)) $(ROUTE_DIR)/$(2).tcl $(4),$(PNR_SETTINGS)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@echo "$(2): $(1), log in $(BUILD)/$(1)/$(2).log"
	@$(call PNR_ENV,$(1)) ROUTE_THREADS=$(call route_threads,$(1)) $(OPENROAD) -no_init -no_splash -exit $(ROUTE_DIR)/$(2).tcl \
	  >$(BUILD)/$(1)/$(2).log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/$(1)/$(2).log | tail -5; exit 1; }
	@grep -h "^== $(2) runtime" $(BUILD)/$(1)/$(2).log
endef

# Stages of a partition
define route_rules
$(call route_stage,$(1),cts,$(BUILD)/$(1)/place.odb,$(call pnr_sdc,$(1)))
$(call route_stage,$(1),route,$(BUILD)/$(1)/cts.odb,$(call pnr_sdc,$(1)))
$(call route_stage,$(1),eco,$(BUILD)/$(1)/route.odb,$(call pnr_sdc,$(1)))
$(call route_stage,$(1),hold,$(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.spef,$(call pnr_sdc,$(1)))
$(call route_stage,$(1),tune,$(BUILD)/$(1)/hold.odb,$(call pnr_sdc,$(1)))
$(call route_stage,$(1),final,$(BUILD)/$(1)/tune.odb,$(call pnr_sdc,$(1)))

$(BUILD)/$(1)/eco.spef: $(BUILD)/$(1)/eco.odb
	@test -f $$@

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb
	@test -f $$@

$$(eval $$(call content_key,$(BUILD)/$(1)/gds.key,$(BUILD)/$(1)/final.def $(ROUTE_DIR)/stream.py))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.key
	@echo "gds: $(1), log in $(BUILD)/$(1)/gds.log"
	@klayout -zz -r $(ROUTE_DIR)/stream.py -rd lyt=$(KLAYOUT_TECH) -rd design=$(BUILD)/$(1)/final.def \
	  -rd lefs="$(call level_lefs,$(1))" -rd cells="$(CELL_GDS)" -rd top=$(1) -rd out=$$@ -rd empty='fakeram.*' \
	  >$(BUILD)/$(1)/gds.log 2>&1 || { tail -5 $(BUILD)/$(1)/gds.log; rm -f $$@; exit 1; }

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def $(PNR_DIR)/image.py
	@echo "image: $(1) final"
	@klayout -zz -r $(PNR_DIR)/image.py -rd def_file=$(BUILD)/$(1)/final.def -rd png=$$@ -rd lefs="$(call level_lefs,$(1))"

.PHONY: cts-$(1:kpn_%=%) route-$(1:kpn_%=%) hold-$(1:kpn_%=%) final-$(1:kpn_%=%) signoff-$(1:kpn_%=%)
cts-$(1:kpn_%=%): $(BUILD)/$(1)/cts.odb
route-$(1:kpn_%=%): $(BUILD)/$(1)/route.odb
hold-$(1:kpn_%=%): $(BUILD)/$(1)/hold.odb
final-$(1:kpn_%=%): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.png

# Full sign-off of the routed partition, both modes
# SIGNOFF_FLAGS=--record renews the partition's row of runs/signoff.csv.
signoff-$(1:kpn_%=%): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v
	@echo "signoff: $(1), log in $(BUILD)/$(1)/signoff.log"
	@$(SIGNOFF) run signoff/$(1).toml -j $(call level_threads,$(1)) $(SIGNOFF_FLAGS) --out $(BUILD)/$(1)/signoff >$(BUILD)/$(1)/signoff.log 2>&1 || \
	  { tail -1 $(BUILD)/$(1)/signoff.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/signoff.log
endef
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))

# Views of a partition for the top
# Once a partition is routed, its views come from final.odb, each corner (ss, tt, ff)
# in a session of its own, and replace those of the placed database. VIEW_SOURCE_LEVEL=place keeps
# the placed ones; VIEW_SOURCE_LEVEL=final asks for routing first. The session then
# measures each input's setup check with the derates of flat timing at 100 ps of input
# slew, and view_liberty.py writes those checks and a 100 ps max_transition on every
# input but the clock into the model, which stays beside the view as abstract_CORNER.model.lib.
define routed_view_rules
VIEW_SOURCE_$(1) ?= $$(if $$(wildcard $(BUILD)/$(1)/final.odb),final,place)
ifeq ($$(VIEW_SOURCE_$(1)),final)
$(foreach corner,ss tt ff,$$(eval $$(call content_key,$(BUILD)/$(1)/abstract_routed_$(corner).key,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(ROUTE_COMMON) $(PNR_LEVEL_FILES_$(1)) $(ROUTE_DIR)/abstract.tcl $(ROUTE_DIR)/view_liberty.py $(call pnr_sdc,$(1)),$(PNR_SETTINGS))))
$(BUILD)/$(1)/abstract/$(1)_ss.lib $(BUILD)/$(1)/abstract/$(1)_tt.lib $(BUILD)/$(1)/abstract/$(1)_ff.lib: $(BUILD)/$(1)/abstract/$(1)_%.lib: $(BUILD)/$(1)/abstract_routed_%.key
	@mkdir -p $$(@D)
	@echo "abstract: $(1) $$* from the routed database, log in $(BUILD)/$(1)/abstract_$$*.log"
	@$(call PNR_ENV,$(1)) CORNER=$$* $(OPENROAD) -no_init -no_splash -exit $(ROUTE_DIR)/abstract.tcl \
	  >$(BUILD)/$(1)/abstract_$$*.log 2>&1 || { grep -E "ERROR|Error|FAIL" $(BUILD)/$(1)/abstract_$$*.log | tail -5; exit 1; }
	@grep -h "^abstract: $(1)_$$* [0-9]" $(BUILD)/$(1)/abstract_$$*.log
endif
endef
$(foreach level,$(ROUTE_LEVELS),$(eval $(call routed_view_rules,$(level))))

# Broken inputs of the view rewrite, each of which must stop it
# The tile's slow view is rewritten again from its written model and table, once
# with a setup value that cannot be read, once with an input renamed in the model
# and once with a written check 1 ps away from the one the session measured. The
# model and table are read where they lie and never made from here, because the
# flow's own runs own them.
VIEW_LIB_BAD := $(BUILD)/kpn_gen/view_lib_bad
VIEW_LIB_BAD_MODEL := $(BUILD)/kpn_gen/abstract_ss.model.lib
VIEW_LIB_BAD_CHECKS := $(BUILD)/kpn_gen/abstract_ss.checks
VIEW_LIB_BAD_UNREADABLE = /setup_rising/{n;n;s/values("[^"]*")/values("1.2.3")/}
VIEW_LIB_BAD_RENAMED = s/pin("feat_valid")/pin("feat_valid_renamed")/
VIEW_LIB_BAD_MOVED = /^setup / && !moved {$$4 += 1; moved = 1} 1

# $(call view_lib_bad_case,NAME,MODEL EDIT,TABLE EDIT,MESSAGE)
define view_lib_bad_case
	@sed '$(2)' $(VIEW_LIB_BAD_MODEL) >$(VIEW_LIB_BAD)/$(1).lib
	@awk '$(3)' $(VIEW_LIB_BAD_CHECKS) >$(VIEW_LIB_BAD)/$(1).checks
	@if cmp -s $(VIEW_LIB_BAD)/$(1).lib $(VIEW_LIB_BAD_MODEL) && cmp -s $(VIEW_LIB_BAD)/$(1).checks $(VIEW_LIB_BAD_CHECKS); then \
	  echo "abstract: the $(1) case was not written"; exit 1; fi
	@echo "abstract: view rewrite with $(1), which must fail"
	@if $(PYTHON) $(ROUTE_DIR)/view_liberty.py --model $(VIEW_LIB_BAD)/$(1).lib --checks $(VIEW_LIB_BAD)/$(1).checks \
	  --slew 100 --output $(VIEW_LIB_BAD)/$(1).out.lib >$(VIEW_LIB_BAD)/$(1).log 2>&1; then echo "abstract: the $(1) case passed"; exit 1; fi
	@grep "FAIL" $(VIEW_LIB_BAD)/$(1).log
	@grep -q "FAIL .*$(4)" $(VIEW_LIB_BAD)/$(1).log || { echo "abstract: the $(1) case failed for another reason"; exit 1; }
	@test ! -e $(VIEW_LIB_BAD)/$(1).out.lib || { echo "abstract: the $(1) case left a view behind"; exit 1; }
endef

.PHONY: check-views-lib-bad
check-views-lib-bad:
	@test -f $(VIEW_LIB_BAD_MODEL) -a -f $(VIEW_LIB_BAD_CHECKS) || \
	  { echo "abstract: FAIL no written model and table of the routed tile in $(BUILD)/kpn_gen"; exit 1; }
	@mkdir -p $(VIEW_LIB_BAD)
	@rm -f $(VIEW_LIB_BAD)/*.out.lib
	$(call view_lib_bad_case,unreadable_value,$(VIEW_LIB_BAD_UNREADABLE),1,cannot read the value)
	$(call view_lib_bad_case,renamed_input,$(VIEW_LIB_BAD_RENAMED),1,inputs missing from the view: feat_valid)
	$(call view_lib_bad_case,moved_check,,$(VIEW_LIB_BAD_MOVED),ps apart)
	@echo "abstract: failed as it must"

.PHONY: route final
route: route-gen route-app
final: final-gen final-app
