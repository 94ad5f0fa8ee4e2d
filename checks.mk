# Project checks beyond sign-off

CHECKS := $(BUILD)/checks
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
RTL_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard sim/*.v))
NETLISTS := $(foreach level,kpn_top kpn_gen kpn_app,$(BUILD)/$(level)/synth.v)

# The specification's SLVT share and chain length limits
SLVT_LIMIT := 0.28
SCAN_MAX_LENGTH := 600

CHECK_ENV := FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON)

# Four-state reset simulation
.PHONY: check-xprop check-xprop-netlist check-xprop-bad
check-xprop:
	@$(CHECK_ENV) checks/xprop.sh rtl $(CHECKS)/xprop/rtl $(RTL_SOURCES)

check-xprop-netlist: $(NETLISTS)
	@mkdir -p $(CHECKS)/xprop/netlist
	@$(PYTHON) checks/cell_map.py --models $(CELL_MODELS) --output $(CHECKS)/xprop/netlist/cells.v $(NETLISTS) | \
	  sed 's/^cell_map/xprop/'
	@$(CHECK_ENV) checks/xprop.sh netlist $(CHECKS)/xprop/netlist $(NETLISTS) sim/*.v $(CHECKS)/xprop/netlist/cells.v

# The luma stage without the reset of its frame position must leave TREADY unknown.
XPROP_BAD_EDIT := tests/cases/checks_xprop_position/remove_reset.sed
XPROP_BAD_FILE := $(CHECKS)/xprop/bad/kpn_top_luma.sv
check-xprop-bad:
	@echo "xprop: rtl with $(XPROP_BAD_EDIT) applied to rtl/kpn_top_luma.sv, which must fail"
	@mkdir -p $(dir $(XPROP_BAD_FILE))
	@sed -f $(XPROP_BAD_EDIT) rtl/kpn_top_luma.sv >$(XPROP_BAD_FILE)
	@test "$$(diff rtl/kpn_top_luma.sv $(XPROP_BAD_FILE) | grep -c '^<')" = 2 || \
	  { echo "xprop: the edit did not remove the two reset lines"; exit 1; }
	@if $(CHECK_ENV) checks/xprop.sh bad-case $(CHECKS)/xprop/bad \
	  $(filter-out rtl/kpn_top_luma.sv,$(RTL_SOURCES)) $(XPROP_BAD_FILE) | tee $(CHECKS)/xprop/bad.log; then \
	  echo "xprop: the bad case passed"; exit 1; fi
	@grep -q "^xprop: s_axis_luma_tready is x" $(CHECKS)/xprop/bad.log || \
	  { echo "xprop: the bad case failed without an unknown s_axis_luma_tready"; exit 1; }
	@echo "xprop: failed as it must"

# Scan shift simulation of each level
# The top's tree stage stitches its chains again by clock tap, so the top is
# simulated from its routed database.
SCAN_DB_kpn_gen ?= $(BUILD)/kpn_gen/place.odb
SCAN_DB_kpn_app ?= $(BUILD)/kpn_app/place.odb
SCAN_DB_kpn_top ?= $(BUILD)/kpn_top/final.odb

define scan_rules
.PHONY: check-scan-$(1:kpn_%=%)
check-scan-$(1:kpn_%=%): $$(SCAN_DB_$(1))
	@$(CHECK_ENV) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) checks/scan.sh $(1) $$< $$(dir $$<)place.log $(CHECKS)/scan/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

.PHONY: check-scan check-scan-bad
check-scan: check-scan-gen check-scan-app check-scan-top

# A cut chain and two chains that start from each other's inputs must be found.
SCAN_BAD_CASE := tests/cases/checks_scan_broken/edit.tcl
check-scan-bad: $(SCAN_DB_kpn_gen)
	@echo "scan: kpn_gen with $(SCAN_BAD_CASE), which must fail"
	@mkdir -p $(CHECKS)/scan
	@if $(CHECK_ENV) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) checks/scan.sh kpn_gen $< $(dir $<)place.log \
	  $(CHECKS)/scan/bad $(SCAN_BAD_CASE) | tee $(CHECKS)/scan/bad.log; then \
	  echo "scan: the bad case passed"; exit 1; fi
	@for finding in "scan_out\[3\] holds x" "scan_out\[1\] carries scan_in\[2\]" "scan_out\[2\] carries scan_in\[1\]"; do \
	  grep -q "$$finding" $(CHECKS)/scan/bad.log || { echo "scan: not found: $$finding"; exit 1; }; done
	@echo "scan: failed as it must"

# SLVT share of every level with a database, the final one first
slvt_database = $(firstword $(wildcard $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/place.odb))

.PHONY: check-slvt check-slvt-bad
check-slvt:
	@test -n "$(strip $(foreach level,$(LEVELS),$(call slvt_database,$(level))))" || \
	  { echo "slvt: FAIL, no level has a database"; exit 1; }
	@status=0; \
	$(foreach level,$(LEVELS),\
	  if [ -z "$(call slvt_database,$(level))" ]; then echo "slvt: $(level) skipped, no database"; \
	  else echo "slvt: $(level) from $(call slvt_database,$(level))"; \
	    $(CHECK_ENV) DESIGN=$(call slvt_database,$(level)) LABEL=$(level) SLVT_LIMIT=$(SLVT_LIMIT) \
	    $(OPENROAD) -no_init -no_splash -exit checks/slvt_share.tcl 2>&1 | grep "^slvt:" || status=1; fi;) \
	exit $$status

SLVT_BAD_CASE := tests/cases/checks_slvt_crafted/slvt_heavy.v
check-slvt-bad:
	@echo "slvt: $(SLVT_BAD_CASE), which must fail"
	@if $(CHECK_ENV) DESIGN=$(SLVT_BAD_CASE) TOP=slvt_heavy SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(OPENROAD) -no_init -no_splash -exit checks/slvt_share.tcl 2>&1 | grep "^slvt:"; then \
	  echo "slvt: the bad case passed"; exit 1; fi
	@echo "slvt: failed as it must"

# Spare cells of each level, from its final database once there is one
# The share and distance are the specification's. The kinds are those that the two
# respin changes take.
SPARE_SHARE := 0.02
SPARE_DISTANCE := 30
SPARE_KINDS := xor2 xnor2 and2 nand2 nor2 or2 inv ao21 oa21 flop
SPARE_ENV = $(CHECK_ENV) SPARE_SHARE=$(SPARE_SHARE) SPARE_DISTANCE=$(SPARE_DISTANCE) \
  SPARE_KINDS="$(SPARE_KINDS)" SPARE_CLOCKS="clk pclk"

define spare_check_rules
.PHONY: check-spares-$(1:kpn_%=%)
check-spares-$(1:kpn_%=%): $$(call spare_database,$(1))
	@mkdir -p $(CHECKS)/spares
	@$(SPARE_ENV) DESIGN=$$< LABEL=$(1) $(OPENROAD) -no_init -no_splash -exit checks/spares.tcl 2>&1 | \
	  tee $(CHECKS)/spares/$(1).log | grep "^spares:"
endef
$(foreach level,$(LEVELS),$(eval $(call spare_check_rules,$(level))))

# The application placed with a grid designed for 60 um must fail on distance.
SPARE_BAD_SETTINGS := tests/cases/checks_spares_sparse/kpn_app.tcl
SPARE_BAD_DIR := $(CHECKS)/spares/sparse
SPARE_BAD_PLACE := $(PNR_DIR)/place.tcl $(PNR_DIR)/scan.tcl $(PNR_DIR)/spares.tcl $(PNR_DIR)/report.tcl
$(eval $(call content_key,$(SPARE_BAD_DIR)/place.key,$(BUILD)/kpn_app/pdn.odb $(SPARE_BAD_SETTINGS) \
  $(PNR_COMMON) $(PNR_LEVEL_FILES_kpn_app) $(SPARE_BAD_PLACE) $(call pnr_sdc,kpn_app),$(PNR_SETTINGS)))

$(SPARE_BAD_DIR)/place.odb: $(SPARE_BAD_DIR)/place.key
	@echo "place: kpn_app with $(SPARE_BAD_SETTINGS), log in $(SPARE_BAD_DIR)/place.log"
	@ln -sf $(foreach file,pdn.odb synth.v floorplan.rpt,$(abspath $(BUILD)/kpn_app/$(file))) $(SPARE_BAD_DIR)/
	@$(call PNR_ENV,kpn_app) BUILD_DIR=$(SPARE_BAD_DIR) PNR_SETTINGS=$(SPARE_BAD_SETTINGS) \
	  $(OPENROAD) -no_init -no_splash -exit $(PNR_DIR)/place.tcl >$(SPARE_BAD_DIR)/place.log 2>&1 || \
	  { grep -E "ERROR|Error" $(SPARE_BAD_DIR)/place.log | tail -5; exit 1; }
	@grep "^Spare" $(SPARE_BAD_DIR)/place.log

.PHONY: check-spares check-spares-bad
check-spares: check-spares-gen check-spares-app check-spares-top

check-spares-bad: $(SPARE_BAD_DIR)/place.odb
	@echo "spares: kpn_app placed with $(SPARE_BAD_SETTINGS), which must fail"
	@if $(SPARE_ENV) DESIGN=$< LABEL=kpn_app_sparse $(OPENROAD) -no_init -no_splash -exit checks/spares.tcl 2>&1 | \
	  tee $(SPARE_BAD_DIR)/check.log | grep "^spares:"; then echo "spares: the bad case passed"; exit 1; fi
	@grep -q "^spares: FAIL kpn_app_sparse distance_" $(SPARE_BAD_DIR)/check.log || \
	  { echo "spares: the bad case failed without a distance finding"; exit 1; }
	@echo "spares: failed as it must"

# All checks, and their bad inputs
.PHONY: checks checks-bad
checks: check-xprop check-xprop-netlist check-scan check-slvt check-spares
checks-bad: check-xprop-bad check-scan-bad check-slvt-bad check-spares-bad

# The feed point generator must stop on a missing grid and on a partition that no
# strap of one net crosses.
.PHONY: check-feed-points-bad
check-feed-points-bad: $(BUILD)/kpn_top/pdn.odb $(BUILD)/kpn_gen/final.odb $(BUILD)/kpn_app/final.odb
	@$(CHECK_ENV) checks/feed_points_bad.sh $^ $(CHECKS)/feed_points

# Two builds of one level, stage by stage
# Databases and netlists must agree byte for byte. SPEF may differ in its *DATE
# line and GDS in its dates.
.PHONY: check-repeat check-repeat-bad
check-repeat:
	@test -n "$(REPEAT_FIRST)" && test -n "$(REPEAT_SECOND)" || \
	  { echo "repeat: FAIL give REPEAT_FIRST and REPEAT_SECOND, the folders of two builds of one level"; exit 1; }
	@echo "repeat: $(REPEAT_FIRST) against $(REPEAT_SECOND)"
	@$(PYTHON) checks/compare_builds.py $(REPEAT_FIRST) $(REPEAT_SECOND)

# Two builds whose parasitics differ in one net's capacitance must fail.
REPEAT_BAD_CASE := tests/cases/checks_repeat_differ
check-repeat-bad:
	@echo "repeat: $(REPEAT_BAD_CASE), which must fail"
	@mkdir -p $(CHECKS)/repeat
	@if $(PYTHON) checks/compare_builds.py $(REPEAT_BAD_CASE)/first $(REPEAT_BAD_CASE)/second >$(CHECKS)/repeat/bad.log 2>&1; then \
	  cat $(CHECKS)/repeat/bad.log; echo "repeat: the bad case passed"; exit 1; fi
	@cat $(CHECKS)/repeat/bad.log
	@grep -q "^repeat: FAIL 1 of 2 outputs differ: final.spef$$" $(CHECKS)/repeat/bad.log || \
	  { echo "repeat: the bad case failed without the changed parasitics"; exit 1; }
	@echo "repeat: failed as it must"
