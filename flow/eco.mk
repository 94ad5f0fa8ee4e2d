# Revision B sources, netlists, bench and sign-off

# Revisions and their changes
# Revision A is frozen in rtl/ and tb/. A revision is a copy of both with the
# patches of its changes applied in the order listed. Revision b has both
# changes, the rounding in kpn_app and the sticky kernel-wait bit in kpn_top.
# kpn_gen does not change, so its revision B is its signed-off base.
ECO_DIR := $(BUILD)/eco
ECO_REVISIONS := rounding sticky b
ECO_CHANGES_rounding := rounding
ECO_CHANGES_sticky := sticky
ECO_CHANGES_b := rounding sticky
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh))
ECO_THREADS ?= 2
ECO_SIGNOFF_THREADS ?= 4
eco_patches = $(foreach change,$(ECO_CHANGES_$(1)),eco/$(change)/rtl.patch eco/$(change)/tb.patch)

# Patched copies
# Every patch must apply without fuzz, so that a change to the frozen files
# that moves a patch's context stops the copy.
define eco_copy_rules
$$(eval $$(call content_key,$(ECO_DIR)/$(1)/copy.key,$(ECO_SOURCES) $(call eco_patches,$(1))))

$(ECO_DIR)/$(1)/copy.done: $(ECO_DIR)/$(1)/copy.key
	@echo "eco: revision $(1), rtl/ and tb/ with $(call eco_patches,$(1))"
	@rm -rf $(ECO_DIR)/$(1)/rtl $(ECO_DIR)/$(1)/tb $$@
	@cp -r rtl tb $(ECO_DIR)/$(1)/
	@$(foreach patch,$(call eco_patches,$(1)),patch -d $(ECO_DIR)/$(1) -p1 --batch --fuzz=0 --no-backup-if-mismatch -s <$(patch) || \
	  { echo "eco: $(patch) does not apply to the frozen sources"; exit 1; };)
	@touch $$@

.PHONY: eco-$(1)
eco-$(1): $(ECO_DIR)/$(1)/copy.done
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_copy_rules,$(revision))))

# Netlists of revision B
# The settings are those of the frozen levels. designs/LEVEL_b.json names the
# files, which exist only once the copy is made, so they are read when the
# recipe runs, and the key follows the frozen RTL and the RTL patches instead.
ECO_B := $(ECO_DIR)/b
ECO_RTL_B := $(sort $(wildcard rtl/*.sv)) $(foreach change,$(ECO_CHANGES_b),eco/$(change)/rtl.patch)
eco_design_files = $(shell $(PYTHON) -c 'import glob, json, sys; \
  print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))))' \
  designs/$(1)_b.json)

define eco_synth_rules
$$(eval $$(call content_key,$(ECO_B)/$(1)/synth.key,$(ECO_RTL_B) designs/$(1)_b.json $(SYNTH_SCRIPT),$(SYNTH_SETTINGS_$(1))))

$(ECO_B)/$(1)/synth.v: $(ECO_B)/$(1)/synth.key | $(ECO_B)/copy.done
	@echo "synth: $(1) of revision B, log in $(ECO_B)/$(1)/synth.log"
	@files="$$(call eco_design_files,$(1))"; \
	test -n "$$$$files" || { echo "synth: designs/$(1)_b.json names no file of the copy"; exit 1; }; \
	start=$$$$(date +%s); \
	DESIGN_NAME=$(1) RESULTS_DIR=$(ECO_B)/$(1) NUM_THREADS=$(ECO_THREADS) \
	VERILOG_FILES="$$$$files" \
	READ_LIBS="$(SS_LIBS) $(foreach level,$(LEVELS),$(call macro_libs,$(level)))" \
	MAP_LIBS="$(call kit_libs,SS,$(VT_FLAVOURS))" \
	DFF_LIB="$(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVOURS))_SS_nldm_220123.lib" \
	TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H" \
	TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_$(PRIMARY_VT) L" \
	BUFFER_CELL_AND_PORTS="BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y" \
	ABC_DRIVER_CELL=BUFx2_ASAP7_75t_$(PRIMARY_VT) ABC_LOAD_FF=3.898 \
	$$(SYNTH_SETTINGS_$(1)) \
	$(YOSYS) -q -l $(ECO_B)/$(1)/synth.log -c $(SYNTH_SCRIPT) >/dev/null; \
	echo "synth: $(1) of revision B done in $$$$(( $$$$(date +%s) - start )) s"; \
	sed -n '/totals/,$$$$p' $(ECO_B)/$(1)/synth.stat
endef
$(foreach level,kpn_app kpn_top,$(eval $(call eco_synth_rules,$(level))))

.PHONY: synth-b
synth-b: $(ECO_B)/kpn_app/synth.v $(ECO_B)/kpn_top/synth.v

# Views of the application's revision for the top's
# The views are written from the respin's routed database as from a routed
# partition. Sign-off's macros check holds the LEF to the one that the top's
# database was made with, the base's.
define eco_view_rules
$$(eval $$(call content_key,$(RESPIN_APP)/abstract_$(1).key,$(RESPIN_APP)/final.odb $(RESPIN_APP)/final.spef $(ROUTE_COMMON) $(PNR_LEVEL_FILES_kpn_app) $(ROUTE_DIR)/abstract.tcl $(ROUTE_DIR)/view_liberty.py $(call pnr_sdc,kpn_app),$(PNR_SETTINGS)))

$(RESPIN_APP)/abstract/kpn_app_$(1).lib: $(RESPIN_APP)/abstract_$(1).key
	@mkdir -p $$(@D)
	@echo "abstract: kpn_app revision B $(1), log in $(RESPIN_APP)/abstract_$(1).log"
	@LEVEL=kpn_app BUILD_DIR=$(RESPIN_APP) NUM_THREADS=$(ECO_THREADS) FLOW_HOME=$(FLOW_HOME) VT_FLAVOURS="$(VT_FLAVOURS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" CORNER=$(1) $(OPENROAD) -no_init -no_splash -exit $(ROUTE_DIR)/abstract.tcl \
	  >$(RESPIN_APP)/abstract_$(1).log 2>&1 || { grep -E "ERROR|Error|FAIL" $(RESPIN_APP)/abstract_$(1).log | tail -5; exit 1; }
endef
$(foreach corner,ss tt ff,$(eval $(call eco_view_rules,$(corner))))

$(RESPIN_APP)/abstract/kpn_app.lef: $(RESPIN_APP)/abstract/kpn_app_ss.lib
	@test -f $@

.PHONY: views-app-b
views-app-b: $(foreach corner,ss tt ff,$(RESPIN_APP)/abstract/kpn_app_$(corner).lib) $(RESPIN_APP)/abstract/kpn_app.lef

# Sign-off of revision B
# bench-b runs the checks that need only the sources. The full run of the
# application comes first, because the top's names its report.
ECO_BENCH_CHECKS := design,bench,coverage
ECO_SIGNOFF_APP := signoff/kpn_app_b.toml
ECO_SIGNOFF_TOP := signoff/kpn_top_b.toml

.PHONY: bench-b bench-app-b bench-top-b signoff-app-b signoff-top-b
bench-b: bench-app-b bench-top-b

bench-app-b bench-top-b: bench-%-b: $(ECO_B)/copy.done
	@mkdir -p $(ECO_B)/kpn_$*
	@echo "bench: signoff kpn_$*_b --only $(ECO_BENCH_CHECKS), log in $(ECO_B)/kpn_$*/bench.log"
	@$(SIGNOFF) run signoff/kpn_$*_b.toml --only $(ECO_BENCH_CHECKS) -j $(ECO_THREADS) --out $(ECO_B)/kpn_$*/bench \
	  >$(ECO_B)/kpn_$*/bench.log 2>&1 || { tail -20 $(ECO_B)/kpn_$*/bench.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN) |^SIGNOFF" $(ECO_B)/kpn_$*/bench.log

signoff-app-b: $(ECO_B)/copy.done $(ECO_B)/kpn_app/synth.v $(RESPIN_APP)/final.gds $(RESPIN_APP)/final.v
	@echo "signoff: kpn_app revision B, log in $(ECO_B)/kpn_app/signoff.log"
	@$(SIGNOFF) run $(ECO_SIGNOFF_APP) -j $(ECO_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_B)/kpn_app/signoff \
	  >$(ECO_B)/kpn_app/signoff.log 2>&1 || { tail -1 $(ECO_B)/kpn_app/signoff.log; exit 1; }
	@tail -1 $(ECO_B)/kpn_app/signoff.log

signoff-top-b: $(ECO_B)/copy.done $(ECO_B)/kpn_top/synth.v $(RESPIN_TOP)/final.gds $(RESPIN_TOP)/final.v views-app-b
	@test -f $(ECO_B)/kpn_app/signoff/report.json || \
	  { echo "signoff: kpn_top revision B needs the application's run first (make signoff-app-b)"; exit 1; }
	@echo "signoff: kpn_top revision B, log in $(ECO_B)/kpn_top/signoff.log"
	@$(SIGNOFF) run $(ECO_SIGNOFF_TOP) -j $(ECO_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_B)/kpn_top/signoff \
	  >$(ECO_B)/kpn_top/signoff.log 2>&1 || { tail -1 $(ECO_B)/kpn_top/signoff.log; exit 1; }
	@tail -1 $(ECO_B)/kpn_top/signoff.log

# Bench of a copy on Verilator
# Revisions rounding and sticky have no sign-off configuration of their own, so
# their copies run the bench here, every run of the top's design. The same rule
# runs the bad cases.
ECO_SIM := $(ECO_DIR)/sim
ECO_CELL_MODELS := tests/unit/cells/ICGx1_ASAP7_75t_R.v tests/unit/cells/TIELOx1_ASAP7_75t_R.v
ECO_RUNS := $(shell $(PYTHON) -c 'import json; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open("designs/kpn_top.json"))["bench"]["plusargs"]))' 2>/dev/null)
ECO_PERIOD_NS := 0.8417
comma := ,
space := $(empty) $(empty)

# $(call eco_sim_build,NAME,RTL_DIR,TB_DIR,COPIES): Verilator build of a copy's bench on some RTL
define eco_sim_build
$(ECO_SIM)/$(1)/Vkpn_tb: $(foreach revision,$(4),$(ECO_DIR)/$(revision)/copy.done) $(ECO_CELL_MODELS)
	@mkdir -p $(ECO_SIM)/$(1)
	@echo "bench: Verilator build of $(3) on $(2), log in $(ECO_SIM)/$(1)/build.log"
	@verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module kpn_tb -I$(3) \
	  -Mdir $(ECO_SIM)/$(1)/obj $(2)/*.sv sim/*.v $(ECO_CELL_MODELS) $(3)/kpn_tb_pkg.sv $(3)/kpn_tb.sv \
	  >$(ECO_SIM)/$(1)/build.log 2>&1 || { tail -20 $(ECO_SIM)/$(1)/build.log; exit 1; }
	@cp $(ECO_SIM)/$(1)/obj/Vkpn_tb $$@
endef
$(foreach revision,rounding sticky,$(eval $(call eco_sim_build,$(revision),$(ECO_DIR)/$(revision)/rtl,$(ECO_DIR)/$(revision)/tb,$(revision))))
$(eval $(call eco_sim_build,bad_frozen,rtl,$(ECO_DIR)/b/tb,b))
$(eval $(call eco_sim_build,bad_top,$(ECO_DIR)/rounding/rtl,$(ECO_DIR)/b/tb,rounding b))

# $(call eco_sim_run,NAME,RUN): one run, which passes when its last line before
# Verilator's own report is BENCH PASS and no line says BENCH FAIL
eco_sim_log = $(ECO_SIM)/$(1)/$(subst +,,$(subst $(comma),_,$(2))).log
eco_sim_run = $(ECO_SIM)/$(1)/Vkpn_tb $(subst $(comma),$(space),$(2)) +period_ns=$(ECO_PERIOD_NS) +verilator+quiet \
  >$(call eco_sim_log,$(1),$(2)) 2>&1; \
  grep -v "^- " $(call eco_sim_log,$(1),$(2)) | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(call eco_sim_log,$(1),$(2))

.PHONY: bench-eco-rounding bench-eco-sticky
bench-eco-rounding bench-eco-sticky: bench-eco-%: $(ECO_SIM)/%/Vkpn_tb
	@test -n "$(ECO_RUNS)" || { echo "bench: designs/kpn_top.json lists no run"; exit 1; }
	@status=0; \
	$(foreach run,$(ECO_RUNS),if $(call eco_sim_run,$*,$(run)); then echo "PASS  $* $(run)"; \
	  else echo "FAIL  $* $(run), log in $(ECO_SIM)/$*"; status=1; fi;) \
	exit $$status

# Bad cases of the bench
# The bench of revision B must fail on the frozen RTL at a filtered pixel, and
# on the frozen top with the application's rounding at the kernel-wait bit.
.PHONY: bench-b-bad
bench-b-bad: $(ECO_SIM)/bad_frozen/Vkpn_tb $(ECO_SIM)/bad_top/Vkpn_tb
	@echo "bench: revision B's bench on the frozen RTL, +test=workload, which must fail"
	@if $(call eco_sim_run,bad_frozen,+test=workload$(comma)+seed=1); then echo "bench: the frozen RTL passed"; exit 1; fi
	@grep -m1 "BENCH FAIL.*expected data" $(call eco_sim_log,bad_frozen,+test=workload$(comma)+seed=1) || \
	  { echo "bench: the frozen RTL failed, but not on a filtered pixel"; exit 1; }
	@echo "bench: revision B's bench on the frozen top with the rounding, +test=pauses, which must fail"
	@if $(call eco_sim_run,bad_top,+test=pauses$(comma)+seed=4); then echo "bench: the frozen top passed"; exit 1; fi
	@grep -m1 "BENCH FAIL.*kernel-wait bit 0 after feature pauses" $(call eco_sim_log,bad_top,+test=pauses$(comma)+seed=4) || \
	  { echo "bench: the frozen top failed, but not on the kernel-wait bit"; exit 1; }
	@echo "bench: failed as it must"

# Project checks on revision B
# The checks of revision A on the respun levels: the scan shift through every
# chain of the respun databases against the base's stitching report (same chains,
# same lengths), the four-state reset simulation on the netlists of revision B,
# flat timing across the hierarchy at SS and FF in both modes on the respun
# netlists and parasitics, and the spares left after the respin. The tile is
# that of revision A. Each part runs, and the target fails if one of them does.
CHECKS_B := $(BUILD)/checks-b
NETLISTS_B := $(ECO_B)/kpn_top/synth.v $(BUILD)/kpn_gen/synth.v $(ECO_B)/kpn_app/synth.v
TIMING_B := TIMING_DIR=$(BUILD)/checks-timing-b \
  TIMING_NETLIST_kpn_app=$(RESPIN_APP)/final.v TIMING_SPEF_kpn_app=$(RESPIN_APP)/final.spef \
  TIMING_NETLIST_kpn_top=$(RESPIN_TOP)/final.v TIMING_SPEF_kpn_top=$(RESPIN_TOP)/final.spef

.PHONY: checks-b check-scan-b check-xprop-netlist-b check-flat-b check-spares-b
check-scan-b: $(RESPIN_APP)/final.odb $(RESPIN_TOP)/final.odb
	@status=0; \
	$(CHECK_ENV) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) checks/scan.sh kpn_app $(RESPIN_APP)/final.odb \
	  $(RESPIN_BASE_APP)/place.log $(CHECKS_B)/scan/kpn_app || status=1; \
	$(CHECK_ENV) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) checks/scan.sh kpn_top $(RESPIN_TOP)/final.odb \
	  $(RESPIN_BASE_TOP)/place.log $(CHECKS_B)/scan/kpn_top || status=1; \
	exit $$status

check-xprop-netlist-b: $(NETLISTS_B)
	@echo "xprop: netlists of revision B"
	@$(TIMING_MAKE) check-xprop-netlist NETLISTS="$(NETLISTS_B)" CHECKS=$(CHECKS_B)

check-flat-b: $(RESPIN_APP)/final.v $(RESPIN_APP)/final.spef $(RESPIN_TOP)/final.v $(RESPIN_TOP)/final.spef
	@echo "flat: revision B, the respun application and top with the tile of revision A"
	@$(TIMING_MAKE) check-flat $(TIMING_B)

check-spares-b: $(RESPIN_APP)/final.odb $(RESPIN_TOP)/final.odb
	@mkdir -p $(CHECKS_B)/spares
	@status=0; \
	$(SPARE_ENV) DESIGN=$(RESPIN_APP)/final.odb LABEL=kpn_app_b $(OPENROAD) -no_init -no_splash -exit checks/spares.tcl 2>&1 | \
	  tee $(CHECKS_B)/spares/kpn_app.log | grep "^spares:" || status=1; \
	$(SPARE_ENV) DESIGN=$(RESPIN_TOP)/final.odb LABEL=kpn_top_b $(OPENROAD) -no_init -no_splash -exit checks/spares.tcl 2>&1 | \
	  tee $(CHECKS_B)/spares/kpn_top.log | grep "^spares:" || status=1; \
	exit $$status

checks-b:
	@status=0; for check in check-scan-b check-xprop-netlist-b check-flat-b check-spares-b check-respin-xor \
	  check-respin-rounding bench-eco-rounding bench-eco-sticky; do $(TIMING_MAKE) $$check || status=1; done; exit $$status

# Bad cases of revision B's own checks
.PHONY: checks-b-bad
checks-b-bad:
	@status=0; for check in bench-b-bad check-respin-xor-bad check-respin-rounding-bad; do \
	  $(TIMING_MAKE) $$check || status=1; done; exit $$status
