# Metal-only respin of the routed base

RESPIN_SCRIPTS := flow/respin
RESPIN_DIR := $(BUILD)/respin
RESPIN_THREADS ?= 2

# Routed bases, and the partitions' views and layouts that the top reads
# RESPIN_VIEWS holds kpn_gen/ and kpn_app/, each with abstract/ and final.gds.
RESPIN_BASE_APP ?= $(BUILD)/kpn_app
RESPIN_BASE_TOP ?= $(BUILD)/kpn_top
RESPIN_VIEWS ?= $(BUILD)

RESPIN_APP := $(RESPIN_DIR)/kpn_app
RESPIN_TOP_TREE := $(RESPIN_DIR)/top
RESPIN_TOP := $(RESPIN_TOP_TREE)/kpn_top
RESPIN_LYP := $(PLATFORM_DIR)/KLayout/asap7.lyp

# $(call respin_env,LEVEL,BUILD_DIR,BASE): environment of a respin session
respin_env = LEVEL=$(1) BUILD_DIR=$(2) RESPIN_BASE=$(3) NUM_THREADS=$(RESPIN_THREADS) ROUTE_THREADS=$(RESPIN_THREADS) \
  FLOW_HOME=$(FLOW_HOME) VT_FLAVOURS="$(VT_FLAVOURS)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

RESPIN_COMMON := $(ROUTE_COMMON) $(RESPIN_SCRIPTS)/common.tcl $(RESPIN_SCRIPTS)/base_timing.tcl $(PNR_DIR)/spares.tcl

# Rounding in the application partition
$(eval $(call content_key,$(RESPIN_APP)/respin.key,$(RESPIN_BASE_APP)/final.odb $(RESPIN_BASE_APP)/final.spef \
  $(RESPIN_COMMON) $(PNR_LEVEL_FILES_kpn_app) $(RESPIN_SCRIPTS)/app_rounding.tcl $(call pnr_sdc,kpn_app),$(PNR_SETTINGS)))

# The base is timed in a session of its own, so that the router's session
# holds no timing views.
$(RESPIN_APP)/respin_base.rpt: $(RESPIN_APP)/respin.key
	@echo "respin: timing of the base kpn_app, log in $(RESPIN_APP)/respin_base.log"
	@$(call respin_env,kpn_app,$(RESPIN_APP),$(RESPIN_BASE_APP)) RESPIN_ENDPOINTS="clamp clamp/pixel*_reg/D" \
	  $(OPENROAD) -no_init -no_splash -exit $(RESPIN_SCRIPTS)/base_timing.tcl >$(RESPIN_APP)/respin_base.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RESPIN_APP)/respin_base.log | tail -5; rm -f $@; exit 1; }

$(RESPIN_APP)/respin_routed.odb: $(RESPIN_APP)/respin.key $(RESPIN_APP)/respin_base.rpt
	@echo "respin: rounding in kpn_app from $(RESPIN_BASE_APP), log in $(RESPIN_APP)/respin.log"
	@$(call respin_env,kpn_app,$(RESPIN_APP),$(RESPIN_BASE_APP)) $(OPENROAD) -no_init -no_splash -exit \
	  $(RESPIN_SCRIPTS)/app_rounding.tcl >$(RESPIN_APP)/respin.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RESPIN_APP)/respin.log | tail -5; rm -f $@; exit 1; }
	@grep -E "^respin: ([0-9]+ spare gates|detailed route)" $(RESPIN_APP)/respin.log

$(RESPIN_APP)/final.odb: $(RESPIN_APP)/respin_routed.odb $(RESPIN_SCRIPTS)/finish.tcl
	@echo "respin: checks and timing of the kpn_app revision, log in $(RESPIN_APP)/finish.log"
	@$(call respin_env,kpn_app,$(RESPIN_APP),$(RESPIN_BASE_APP)) RESPIN_ENDPOINTS="clamp clamp/pixel*_reg/D" \
	  $(OPENROAD) -no_init -no_splash -exit $(RESPIN_SCRIPTS)/finish.tcl >$(RESPIN_APP)/finish.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RESPIN_APP)/finish.log | tail -5; rm -f $@; exit 1; }
	@grep -E "^(gates_used|router_markers|moved_instances|clamp_)" $(RESPIN_APP)/respin.rpt

$(RESPIN_APP)/final.def $(RESPIN_APP)/final.v $(RESPIN_APP)/final.spef: $(RESPIN_APP)/final.odb
	@test -f $@

$(RESPIN_APP)/final.gds: $(RESPIN_APP)/final.def
	@echo "gds: kpn_app revision, log in $(RESPIN_APP)/gds.log"
	@klayout -zz -r $(ROUTE_DIR)/stream.py -rd lyt=$(KLAYOUT_TECH) -rd design=$< \
	  -rd lefs="$(call level_lefs,kpn_app)" -rd cells="$(CELL_GDS)" -rd top=kpn_app -rd out=$@ -rd empty='fakeram.*' \
	  >$(RESPIN_APP)/gds.log 2>&1 || { tail -5 $(RESPIN_APP)/gds.log; rm -f $@; exit 1; }

# Sticky kernel-wait bit in the top
# The session finds the partitions' views beside its own folder, as a top build does.
# Its router runs on RESPIN_TOP_THREADS and for RESPIN_TOP_ITERATIONS passes. One
# pass on two threads took 53 to 66 minutes and left a short between a new wire
# and a base wire: 1 in runs/025 and 2 in runs/026, one of them at the same place
# in both (_00100_ against _00020_ at x 214.3, y 207.7). The passes after the
# first reroute the changed nets around such markers; flow/respin/common.tcl runs
# one pass unless RESPIN_ROUTE_ITERATIONS says otherwise.
RESPIN_TOP_THREADS ?= 6
RESPIN_TOP_ITERATIONS ?= 3
$(eval $(call content_key,$(RESPIN_TOP)/respin.key,$(RESPIN_BASE_TOP)/final.odb $(RESPIN_BASE_TOP)/final.spef \
  $(RESPIN_COMMON) $(PNR_LEVEL_FILES_kpn_top) $(RESPIN_SCRIPTS)/top_sticky.tcl $(call pnr_sdc,kpn_top) \
  $(foreach block,kpn_gen kpn_app,$(foreach corner,ss tt ff,$(RESPIN_VIEWS)/$(block)/abstract/$(block)_$(corner).lib)),$(PNR_SETTINGS) \
  RESPIN_TOP_THREADS=$(RESPIN_TOP_THREADS) RESPIN_TOP_ITERATIONS=$(RESPIN_TOP_ITERATIONS)))

$(RESPIN_TOP)/respin_base.rpt: $(RESPIN_TOP)/respin.key
	@$(foreach block,kpn_gen kpn_app,ln -sfn $(abspath $(RESPIN_VIEWS)/$(block)) $(RESPIN_TOP_TREE)/$(block);)
	@echo "respin: timing of the base kpn_top, log in $(RESPIN_TOP)/respin_base.log"
	@$(call respin_env,kpn_top,$(RESPIN_TOP),$(RESPIN_BASE_TOP)) RESPIN_ENDPOINTS="status u_registers.status_reserved_reg/D" \
	  $(OPENROAD) -no_init -no_splash -exit $(RESPIN_SCRIPTS)/base_timing.tcl >$(RESPIN_TOP)/respin_base.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RESPIN_TOP)/respin_base.log | tail -5; rm -f $@; exit 1; }

$(RESPIN_TOP)/respin_routed.odb: $(RESPIN_TOP)/respin.key $(RESPIN_TOP)/respin_base.rpt
	@echo "respin: sticky bit in kpn_top from $(RESPIN_BASE_TOP), log in $(RESPIN_TOP)/respin.log"
	@$(call respin_env,kpn_top,$(RESPIN_TOP),$(RESPIN_BASE_TOP)) ROUTE_THREADS=$(RESPIN_TOP_THREADS) \
	  RESPIN_ROUTE_ITERATIONS=$(RESPIN_TOP_ITERATIONS) $(OPENROAD) -no_init -no_splash -exit \
	  $(RESPIN_SCRIPTS)/top_sticky.tcl >$(RESPIN_TOP)/respin.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RESPIN_TOP)/respin.log | tail -5; rm -f $@; exit 1; }
	@grep -E "^respin: ([0-9]+ spare gates|spare flop|detailed route)" $(RESPIN_TOP)/respin.log

$(RESPIN_TOP)/respin_edited.odb: $(RESPIN_TOP)/respin.key
	@$(call respin_env,kpn_top,$(RESPIN_TOP),$(RESPIN_BASE_TOP)) RESPIN_EDIT_ONLY=1 $(OPENROAD) -no_init -no_splash -exit \
	  $(RESPIN_SCRIPTS)/top_sticky.tcl >$(RESPIN_TOP)/respin_edit.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RESPIN_TOP)/respin_edit.log | tail -5; rm -f $@; exit 1; }
	@grep -E "^respin: ([0-9]+ spare gates|spare flop)" $(RESPIN_TOP)/respin_edit.log

$(RESPIN_TOP)/final.odb: $(RESPIN_TOP)/respin_routed.odb $(RESPIN_SCRIPTS)/finish.tcl
	@echo "respin: checks and timing of the kpn_top revision, log in $(RESPIN_TOP)/finish.log"
	@$(call respin_env,kpn_top,$(RESPIN_TOP),$(RESPIN_BASE_TOP)) RESPIN_ENDPOINTS="status u_registers.status_reserved_reg/D" \
	  $(OPENROAD) -no_init -no_splash -exit $(RESPIN_SCRIPTS)/finish.tcl >$(RESPIN_TOP)/finish.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RESPIN_TOP)/finish.log | tail -5; rm -f $@; exit 1; }
	@grep -E "^(gates_used|spare_flops_used|router_markers|moved_instances|status_|spare_flop_)" $(RESPIN_TOP)/respin.rpt

$(RESPIN_TOP)/final.def $(RESPIN_TOP)/final.v $(RESPIN_TOP)/final.spef: $(RESPIN_TOP)/final.odb
	@test -f $@

# The top's layout merges the tile's base layout and the application's revision,
# so that its XOR covers both changes.
RESPIN_TOP_BLOCKS := $(RESPIN_VIEWS)/kpn_gen/final.gds $(RESPIN_APP)/final.gds
RESPIN_TOP_LEFS := $(call level_lefs,kpn_top) $(foreach block,kpn_gen kpn_app,$(abspath $(RESPIN_VIEWS)/$(block)/abstract/$(block).lef))

$(RESPIN_TOP)/final.gds: $(RESPIN_TOP)/final.def $(RESPIN_TOP_BLOCKS)
	@echo "gds: kpn_top revision, log in $(RESPIN_TOP)/gds.log"
	@klayout -zz -r $(ROUTE_DIR)/stream.py -rd lyt=$(KLAYOUT_TECH) -rd design=$< \
	  -rd lefs="$(RESPIN_TOP_LEFS)" -rd cells="$(CELL_GDS)" -rd blocks="$(RESPIN_TOP_BLOCKS)" -rd top=kpn_top -rd out=$@ \
	  -rd empty='fakeram.*' >$(RESPIN_TOP)/gds.log 2>&1 || { tail -5 $(RESPIN_TOP)/gds.log; rm -f $@; exit 1; }
	@grep "^stream: merged block" $(RESPIN_TOP)/gds.log

.PHONY: respin-app respin-top
respin-app: $(RESPIN_APP)/final.gds $(RESPIN_APP)/final.v
respin-top: $(RESPIN_TOP)/final.gds $(RESPIN_TOP)/final.v

# XOR against the base below M1
# $(call respin_xor,BASE,REVISION,LOG)
respin_xor = klayout -zz -r checks/respin_xor.py -rd base=$(1) -rd revision=$(2) -rd lyp=$(RESPIN_LYP) \
  -rd threads=$(RESPIN_THREADS) >$(3) 2>&1

.PHONY: check-respin-xor check-respin-xor-app check-respin-xor-top check-respin-xor-bad
check-respin-xor: check-respin-xor-app check-respin-xor-top

check-respin-xor-app: $(RESPIN_APP)/final.gds
	@echo "xor: kpn_app, log in $(RESPIN_DIR)/xor_app.log"
	@$(call respin_xor,$(RESPIN_BASE_APP)/final.gds,$<,$(RESPIN_DIR)/xor_app.log) || \
	  { grep FAIL $(RESPIN_DIR)/xor_app.log; exit 1; }
	@tail -2 $(RESPIN_DIR)/xor_app.log

check-respin-xor-top: $(RESPIN_TOP)/final.gds
	@echo "xor: kpn_top, log in $(RESPIN_DIR)/xor_top.log"
	@$(call respin_xor,$(RESPIN_BASE_TOP)/final.gds,$<,$(RESPIN_DIR)/xor_top.log) || \
	  { grep FAIL $(RESPIN_DIR)/xor_top.log; exit 1; }
	@tail -2 $(RESPIN_DIR)/xor_top.log

# The XOR must fail on a revision with one base cell moved, and on a file that
# cannot be read.
RESPIN_BAD_CASE := tests/cases/respin_moved_cell/move.tcl
RESPIN_BAD := $(RESPIN_DIR)/bad

$(RESPIN_BAD)/final.def: $(RESPIN_BASE_APP)/final.odb $(RESPIN_BAD_CASE)
	@mkdir -p $(@D)
	@$(call respin_env,kpn_app,$(RESPIN_BAD),$(RESPIN_BASE_APP)) RESPIN_MOVED_FROM=$< RESPIN_BAD_DEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(RESPIN_BAD_CASE) >$(RESPIN_BAD)/move.log 2>&1 || \
	  { tail -5 $(RESPIN_BAD)/move.log; rm -f $@; exit 1; }
	@grep "^moved" $(RESPIN_BAD)/move.log

$(RESPIN_BAD)/final.gds: $(RESPIN_BAD)/final.def
	@klayout -zz -r $(ROUTE_DIR)/stream.py -rd lyt=$(KLAYOUT_TECH) -rd design=$< \
	  -rd lefs="$(call level_lefs,kpn_app)" -rd cells="$(CELL_GDS)" -rd top=kpn_app -rd out=$@ -rd empty='fakeram.*' \
	  >$(RESPIN_BAD)/gds.log 2>&1 || { tail -5 $(RESPIN_BAD)/gds.log; rm -f $@; exit 1; }

check-respin-xor-bad: $(RESPIN_BAD)/final.gds
	@echo "xor: kpn_app with $(RESPIN_BAD_CASE), which must fail"
	@if $(call respin_xor,$(RESPIN_BASE_APP)/final.gds,$<,$(RESPIN_BAD)/xor.log); then \
	  echo "xor: the moved cell passed"; exit 1; fi
	@grep "^xor: FAIL" $(RESPIN_BAD)/xor.log
	@grep -q "^xor: FAIL 7/0 Gate" $(RESPIN_BAD)/xor.log || { echo "xor: the moved gates were not found"; exit 1; }
	@echo "xor: a missing revision, which must fail"
	@if $(call respin_xor,$(RESPIN_BASE_APP)/final.gds,$(RESPIN_BAD)/missing.gds,$(RESPIN_BAD)/xor_missing.log); then \
	  echo "xor: the missing file passed"; exit 1; fi
	@grep "^xor: FAIL" $(RESPIN_BAD)/xor_missing.log
	@echo "xor: failed as it must"

# Function of the rewired clamp stage
# The base truncates, so the same check must fail on it.
.PHONY: check-respin-rounding check-respin-rounding-bad
check-respin-rounding: $(RESPIN_APP)/final.odb
	@echo "rounding: kpn_app revision, log in $(RESPIN_APP)/rounding.log"
	@RESPIN_DB=$< $(OPENROAD) -no_init -no_splash -exit $(RESPIN_SCRIPTS)/check_rounding.tcl >$(RESPIN_APP)/rounding.log 2>&1 || \
	  { grep "^rounding" $(RESPIN_APP)/rounding.log | tail -6; exit 1; }
	@tail -2 $(RESPIN_APP)/rounding.log

check-respin-rounding-bad:
	@mkdir -p $(RESPIN_BAD)
	@echo "rounding: the truncating base $(RESPIN_BASE_APP), which must fail"
	@if RESPIN_DB=$(RESPIN_BASE_APP)/final.odb $(OPENROAD) -no_init -no_splash -exit $(RESPIN_SCRIPTS)/check_rounding.tcl \
	  >$(RESPIN_BAD)/rounding.log 2>&1; then echo "rounding: the base passed"; exit 1; fi
	@grep -q "^rounding: FAIL" $(RESPIN_BAD)/rounding.log || { tail -3 $(RESPIN_BAD)/rounding.log; exit 1; }
	@grep "^rounding: [0-9]* vectors" $(RESPIN_BAD)/rounding.log
	@echo "rounding: failed as it must"

# Clock-domain crossings of the respun top
# The configuration is the top's own with its files in the respin's tree. The
# check reads only the netlist, so RESPIN_CROSSINGS_ODB may name the edited
# database that the respin writes ahead of routing (RESPIN_EDIT_ONLY=1).
RESPIN_SIGNOFF := $(RESPIN_DIR)/signoff
RESPIN_CROSSINGS_ODB ?= $(RESPIN_TOP)/final.odb

$(RESPIN_SIGNOFF)/kpn_top.toml: signoff/kpn_top.toml FORCE
	@mkdir -p $(@D)
	@sed -e 's#"build/kpn_top/final\.odb"#"$(RESPIN_CROSSINGS_ODB)"#' -e 's#"build/kpn_top/final\.gds"#"$(RESPIN_TOP)/final.gds"#' \
	  -e 's#"build/kpn_gen/#"$(RESPIN_VIEWS)/kpn_gen/#g' -e 's#"build/kpn_app/#"$(RESPIN_VIEWS)/kpn_app/#g' \
	  -e 's#"$(RESPIN_VIEWS)/kpn_app/final\.gds"#"$(RESPIN_APP)/final.gds"#' $< >$@
	@grep -q '"$(RESPIN_CROSSINGS_ODB)"' $@ && ! grep -q '"build/kpn_top/final' $@ || \
	  { echo "respin: $@ does not name the revision"; rm -f $@; exit 1; }

.PHONY: respin-crossings
respin-crossings: $(RESPIN_SIGNOFF)/kpn_top.toml $(RESPIN_CROSSINGS_ODB)
	@echo "crossings: signoff $< --only crossings on $(RESPIN_CROSSINGS_ODB), log in $(RESPIN_SIGNOFF)/crossings.log"
	@$(SIGNOFF) run $< --only crossings -j $(RESPIN_THREADS) --out $(RESPIN_SIGNOFF)/out >$(RESPIN_SIGNOFF)/crossings.log 2>&1 || \
	  { tail -5 $(RESPIN_SIGNOFF)/crossings.log; exit 1; }
	@grep -E "^(PASS|FAIL) +crossings" $(RESPIN_SIGNOFF)/crossings.log
	@tail -1 $(RESPIN_SIGNOFF)/crossings.log

# Estimated timing of the top's edited netlist, for a run that stops before routing
.PHONY: respin-top-estimate
respin-top-estimate: $(RESPIN_TOP)/respin_edited.odb $(RESPIN_TOP)/respin_base.rpt
	@echo "respin: estimated timing of the edited kpn_top, log in $(RESPIN_TOP)/respin_estimate.log"
	@$(call respin_env,kpn_top,$(RESPIN_TOP),$(RESPIN_BASE_TOP)) \
	  RESPIN_ENDPOINTS="sticky spare_status_flop_*/D status u_registers.status_reserved_reg/D" \
	  $(OPENROAD) -no_init -no_splash -exit $(RESPIN_SCRIPTS)/estimate.tcl >$(RESPIN_TOP)/respin_estimate.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RESPIN_TOP)/respin_estimate.log | tail -5; exit 1; }
	@grep -E "^(sticky|status)_" $(RESPIN_TOP)/respin_estimate.rpt
