# Flat timing and clock-tree checks

TIMING_DIR := $(BUILD)/checks-timing
TIMING_THREADS ?= $(NUM_THREADS)
TIMING_MODES := func shift
FLAT_CORNERS := ss ff
CLOCK_CORNERS := ss tt ff

# Final netlists and parasitics of each level
# A parasitics path may hold the word CORNER, which stands for SS, TT or FF, so
# that sign-off's own extraction (OUT/parasitics/CORNER.spef) can be read.
TIMING_NETLIST_kpn_gen ?= $(BUILD)/kpn_gen/final.v
TIMING_NETLIST_kpn_app ?= $(BUILD)/kpn_app/final.v
TIMING_NETLIST_kpn_top ?= $(BUILD)/kpn_top/final.v
TIMING_SPEF_kpn_gen ?= $(BUILD)/kpn_gen/final.spef
TIMING_SPEF_kpn_app ?= $(BUILD)/kpn_app/final.spef
TIMING_SPEF_kpn_top ?= $(BUILD)/kpn_top/final.spef

# For development only, TIMING_WITHOUT_TOP_PARASITICS=1 lets the top go unannotated.
TIMING_WITHOUT_TOP_PARASITICS ?=

upper_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
timing_spef = $(subst CORNER,$(call upper_corner,$(2)),$(TIMING_SPEF_$(1)))

# Views of a corner, with the flops and clock gates from mended copies
timing_view = $(if $(findstring _SEQ_,$(1)),$(TIMING_DIR)/liberty/$(notdir $(1)),$(1))
timing_libs = $(foreach lib,$(call kit_libs,$(call upper_corner,$(1)),$(READ_VT)),$(call timing_view,$(lib))) \
  $(foreach level,$(LEVELS),$(call macro_libs,$(level)))
timing_seq_libs = $(filter $(TIMING_DIR)/liberty/%,$(call timing_libs,$(1)))

# Mend the clock gates' falling arc
# The kit conditions it on the gate being open, and OpenSTA then disables the
# rising arc, which has no condition, wherever scan_en holds the gate open. In
# shift mode every register behind a clock gate would lose its clock. Without
# the condition both arcs stay, and the arc of a closed gate still has its own.
ICG_OPEN_ARC := /timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}
$(TIMING_DIR)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed '$(ICG_OPEN_ARC)' $< >$@.$$$$ && \
	  test "$$(grep -c clock_gating_integrated_cell $<)" = "$$(($$(wc -l <$<) - $$(wc -l <$@.$$$$)))" && \
	  mv $@.$$$$ $@ || { echo "clock: FAIL the clock gates of $< were not mended"; rm -f $@.$$$$; exit 1; }

# Block instances of the top and their levels
FLAT_BLOCKS := u_gen0:kpn_gen u_gen1:kpn_gen u_gen2:kpn_gen u_gen3:kpn_gen u_app:kpn_app
block_instance = $(word 1,$(subst :, ,$(1)))
block_level = $(word 2,$(subst :, ,$(1)))

# $(call flat_env,MODE,CORNER): the settings of a flat session
flat_env = LIBERTY="$(call timing_libs,$(2))" \
  NETLISTS="$(TIMING_NETLIST_kpn_top) $(TIMING_NETLIST_kpn_gen) $(TIMING_NETLIST_kpn_app)" \
  SPEF_TOP="$(call timing_spef,kpn_top,$(2))" \
  SPEF_BLOCKS="$(foreach block,$(FLAT_BLOCKS),$(call block_instance,$(block)) $(call timing_spef,$(call block_level,$(block)),$(2)))" \
  SPEF_OPTIONAL="$(if $(TIMING_WITHOUT_TOP_PARASITICS),kpn_top)" \
  BLOCK_MACROS="$(MACROS_kpn_gen) $(MACROS_kpn_app)" TOP=kpn_top MODE=$(1) CORNER=$(2) \
  SDC=$(call sdc_of,kpn_top,$(1))

# $(call level_env,LEVEL,MODE,CORNER): the settings of one level alone
level_env = LIBERTY="$(call timing_libs,$(3))" NETLISTS="$(TIMING_NETLIST_$(1))" \
  SPEF_TOP="$(call timing_spef,$(1),$(3))" SPEF_BLOCKS= SPEF_OPTIONAL= \
  LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(call sdc_of,$(1),$(2))

# $(call clock_env,LEVEL,MODE,CORNER): the top is read flat, with its blocks
clock_env = $(if $(filter kpn_top,$(1)),$(call flat_env,$(2),$(3)) LEVEL=kpn_top,$(call level_env,$(1),$(2),$(3)))

TIMING_STA = $(STA) -no_splash -threads $(TIMING_THREADS) -exit
TIMING_MAKE := $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

# $(call flat_spef,CORNER): the parasitics of a corner joined across the blocks' edges
flat_spef = $(TIMING_DIR)/flat/kpn_top.$(1).spef
flat_spef_blocks = $(foreach block,$(FLAT_BLOCKS),$(call block_instance,$(block)) $(call timing_spef,$(call block_level,$(block)),$(1)))
flat_spef_inputs = $(call timing_spef,kpn_top,$(1)) $(sort $(filter-out $(foreach block,$(FLAT_BLOCKS),$(call block_instance,$(block))),$(call flat_spef_blocks,$(1))))

# Join the parasitics of a corner when one of its inputs changes
# The files are read where they lie and never made from here, because the
# flow's own runs own them. A content key stands in for their dates.
stitch_spef = $(PYTHON) flow/stamp $(call flat_spef,$(1)).key $(call flat_spef_inputs,$(1)) checks/spef_stitch.py \
    -- $(call flat_spef_blocks,$(1)) && \
  if [ $(call flat_spef,$(1)) -nt $(call flat_spef,$(1)).key ]; then echo "stitch: $(call flat_spef,$(1)) is up to date"; \
  else $(PYTHON) checks/spef_stitch.py --output $(call flat_spef,$(1)) $(call timing_spef,kpn_top,$(1)) $(call flat_spef_blocks,$(1)); fi

# Flat sessions, one for each mode and corner
# Without the top's parasitics the files are read one by one, unjoined.
define flat_rules
.PHONY: check-flat-$(1)-$(2)
check-flat-$(1)-$(2): $(call timing_seq_libs,$(2))
	@mkdir -p $(TIMING_DIR)/flat
	@$(if $(TIMING_WITHOUT_TOP_PARASITICS),true,$(call stitch_spef,$(2)))
	@echo "flat: kpn_top $(1) $(2), log in $(TIMING_DIR)/flat/$(1)_$(2).log"
	@$(call flat_env,$(1),$(2)) $(if $(TIMING_WITHOUT_TOP_PARASITICS),,SPEF_FLAT=$(call flat_spef,$(2))) \
	  REPORT=$(TIMING_DIR)/flat/$(1)_$(2).paths \
	  ANNOTATION_REPORT=$(TIMING_DIR)/flat/$(1)_$(2).annotation \
	  $(TIMING_STA) checks/flat_timing.tcl 2>&1 | tee $(TIMING_DIR)/flat/$(1)_$(2).log | grep "^flat:"
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# Clock-tree sessions, one for each level, mode and corner
# The top's sessions read the joined parasitics, as the flat sessions do.
define clock_rules
.PHONY: check-clock-$(1:kpn_%=%)-$(2)-$(3)
check-clock-$(1:kpn_%=%)-$(2)-$(3): $(call timing_seq_libs,$(3))
	@mkdir -p $(TIMING_DIR)/clock $(TIMING_DIR)/flat
	$(if $(filter kpn_top,$(1)),@$(if $(TIMING_WITHOUT_TOP_PARASITICS),true,$(call stitch_spef,$(3))))
	@echo "clock: $(1) $(2) $(3), log in $(TIMING_DIR)/clock/$(1)_$(2)_$(3).log"
	@$(call clock_env,$(1),$(2),$(3)) \
	  $(if $(filter kpn_top,$(1)),$(if $(TIMING_WITHOUT_TOP_PARASITICS),,SPEF_FLAT=$(call flat_spef,$(3)))) \
	  $(TIMING_STA) checks/clock_tree.tcl 2>&1 | tee $(TIMING_DIR)/clock/$(1)_$(2)_$(3).log | grep "^clock:"
endef
$(foreach level,$(LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(CLOCK_CORNERS),\
  $(eval $(call clock_rules,$(level),$(mode),$(corner))))))

# Every session runs, and the target fails if one of them does
FLAT_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-$(mode)-$(corner)))
clock_sessions = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(CLOCK_CORNERS),check-clock-$(1:kpn_%=%)-$(mode)-$(corner)))

.PHONY: check-flat check-clock check-clock-gen check-clock-app check-clock-top
check-flat:
	@status=0; for session in $(FLAT_SESSIONS); do $(TIMING_MAKE) $$session || status=1; done; exit $$status

check-clock-gen check-clock-app check-clock-top: check-clock-%:
	@status=0; for session in $(call clock_sessions,kpn_$*); do $(TIMING_MAKE) $$session || status=1; done; \
	  exit $$status

check-clock:
	@status=0; for level in gen app top; do $(TIMING_MAKE) check-clock-$$level || status=1; done; exit $$status

# Netlist of the placed top, to develop the flat check before the top is routed
# The placed database is read as it stands and never made from here, because
# the flow's own runs own it.
TIMING_PLACED_TOP := $(TIMING_DIR)/placed/kpn_top.v
.PHONY: check-flat-placed
check-flat-placed:
	@test -f $(BUILD)/kpn_top/place.odb || { echo "flat: FAIL no placed top $(BUILD)/kpn_top/place.odb"; exit 1; }
	@mkdir -p $(dir $(TIMING_PLACED_TOP))
	@echo "read_db $(BUILD)/kpn_top/place.odb; write_verilog -remove_cells {TAPCELL* FILLER*} $(TIMING_PLACED_TOP)" | \
	  $(OPENROAD) -no_init -no_splash >/dev/null
	@$(TIMING_MAKE) check-flat-func-ss TIMING_NETLIST_kpn_top=$(TIMING_PLACED_TOP) TIMING_WITHOUT_TOP_PARASITICS=1

# A generator copy with the parasitics of one internal net removed must fail.
FLAT_BAD_EDIT := tests/cases/checks_timing_spef/drop_net.awk
FLAT_BAD_SPEF := $(TIMING_DIR)/bad/kpn_gen.spef
.PHONY: check-flat-bad
check-flat-bad:
	@mkdir -p $(dir $(FLAT_BAD_SPEF))
	@echo "flat: u_gen2 with $(FLAT_BAD_EDIT) applied to its parasitics, which must fail"
	@awk -f $(FLAT_BAD_EDIT) $(call timing_spef,kpn_gen,ss) >$(FLAT_BAD_SPEF)
	@if $(TIMING_MAKE) check-flat-func-ss TIMING_DIR=$(TIMING_DIR)/bad \
	  FLAT_BLOCKS="$(subst u_gen2:kpn_gen,u_gen2:bad,$(FLAT_BLOCKS))" TIMING_SPEF_bad=$(FLAT_BAD_SPEF); then \
	  echo "flat: the bad case passed"; exit 1; fi
	@grep -q "^flat: FAIL parasitics: 1 unannotated drivers in u_gen2" $(TIMING_DIR)/bad/flat/func_ss.log || \
	  { echo "flat: the bad case failed without the missing net in u_gen2"; exit 1; }
	@echo "flat: failed as it must"

# Two blocks joined to a hand-written top must come out annotated in full.
STITCH_CASE := tests/cases/checks_timing_stitch
STITCH_DIR := $(TIMING_DIR)/stitch
STITCH_BLOCKS := u_a $(STITCH_CASE)/block.spef u_b $(STITCH_CASE)/block.spef
.PHONY: check-stitch check-stitch-bad
check-stitch:
	@mkdir -p $(STITCH_DIR)
	@echo "stitch: $(STITCH_CASE)/top_joined.spef with two blocks"
	@$(PYTHON) checks/spef_stitch.py --output $(STITCH_DIR)/joined.spef $(STITCH_CASE)/top_joined.spef $(STITCH_BLOCKS)
	@LIBERTY="$(filter %_INVBUF_RVT_SS_nldm_220122.lib.gz,$(SS_LIBS))" NETLIST=$(STITCH_CASE)/netlist.v \
	  SPEF=$(STITCH_DIR)/joined.spef $(TIMING_STA) $(STITCH_CASE)/joined.tcl

# A block port that meets no top pin must stop the join.
check-stitch-bad:
	@mkdir -p $(STITCH_DIR)
	@echo "stitch: $(STITCH_CASE)/top_unjoined.spef, which must fail"
	@if $(PYTHON) checks/spef_stitch.py --output $(STITCH_DIR)/unjoined.spef $(STITCH_CASE)/top_unjoined.spef \
	  $(STITCH_BLOCKS) >$(STITCH_DIR)/unjoined.log 2>&1; then echo "stitch: the bad case passed"; exit 1; fi
	@cat $(STITCH_DIR)/unjoined.log
	@grep -q "^stitch: FAIL 1 block ports with no matching top pin: u_b:y$$" $(STITCH_DIR)/unjoined.log || \
	  { echo "stitch: the bad case failed without the port u_b:y"; exit 1; }
	@echo "stitch: failed as it must"

# The application under a clock-path slew limit of 20 ps must fail.
CLOCK_BAD_SDC := tests/cases/checks_timing_slew/kpn_app.func.sdc
.PHONY: check-clock-bad
check-clock-bad: $(call timing_seq_libs,tt)
	@mkdir -p $(TIMING_DIR)/bad/clock
	@echo "clock: kpn_app func tt with $(CLOCK_BAD_SDC), which must fail"
	@if $(call level_env,kpn_app,func,tt) SDC=$(CLOCK_BAD_SDC) $(TIMING_STA) checks/clock_tree.tcl 2>&1 | \
	  tee $(TIMING_DIR)/bad/clock/kpn_app.log | grep "^clock:"; then echo "clock: the bad case passed"; exit 1; fi
	@grep -q "^clock: FAIL kpn_app tt func clk clock-path slew .* over the limit of 20 ps" $(TIMING_DIR)/bad/clock/kpn_app.log || \
	  { echo "clock: the bad case failed without a slew over 20 ps"; exit 1; }
	@echo "clock: failed as it must"

.PHONY: check-timing check-timing-bad
check-timing: check-stitch check-flat check-clock
check-timing-bad: check-stitch-bad check-flat-bad check-clock-bad

# Boundary paths of the top on the partitions' views against flat timing
# The flat session lists the worst paths across a block's edge, and a session
# of the top on the views times the same paths through the same nets.
VIEW_COMPARE := $(TIMING_DIR)/views
view_env = LIBERTY="$(call timing_libs,$(1)) $(foreach level,kpn_gen kpn_app,$(BUILD)/$(level)/abstract/$(level)_$(1).lib)" \
  NETLISTS="$(TIMING_NETLIST_kpn_top)" SPEF_TOP="$(call timing_spef,kpn_top,$(1))" SPEF_BLOCKS= SPEF_OPTIONAL= \
  TOP=kpn_top CORNER=$(1) SIDE=$(2) SDC=$(call sdc_of,kpn_top,func) LIST=$(VIEW_COMPARE)/$(1)_$(2).list

define view_compare_rules
.PHONY: check-views-$(1)-$(2)
check-views-$(1)-$(2): $(call timing_seq_libs,$(1))
	@mkdir -p $(VIEW_COMPARE)
	@$(call stitch_spef,$(1))
	@echo "views: kpn_top $(1) $(2), logs in $(VIEW_COMPARE)"
	@$(call flat_env,func,$(1)) SPEF_FLAT=$(call flat_spef,$(1)) ROLE=flat SIDE=$(2) LIST=$(VIEW_COMPARE)/$(1)_$(2).list \
	  $(TIMING_STA) checks/view_compare.tcl 2>&1 | tee $(VIEW_COMPARE)/$(1)_$(2)_flat.log | grep "^views:"
	@$(call view_env,$(1),$(2)) ROLE=view $(TIMING_STA) checks/view_compare.tcl 2>&1 | \
	  tee $(VIEW_COMPARE)/$(1)_$(2)_views.log | grep "^views:"
endef
$(eval $(call view_compare_rules,ss,max))
$(eval $(call view_compare_rules,ff,min))

.PHONY: check-views
check-views: check-views-ss-max check-views-ff-min

# The views without their derates must read hold better than flat timing
VIEW_BAD := $(VIEW_COMPARE)/bad
.PHONY: check-views-bad
check-views-bad: check-views-ff-min
	@mkdir -p $(VIEW_BAD)
	@sed '/set_timing_derate .* \$$views$$/d' constraints/kpn_top.sdc >$(VIEW_BAD)/kpn_top.sdc
	@sed 's#constraints/kpn_top.sdc#$(VIEW_BAD)/kpn_top.sdc#' $(call sdc_of,kpn_top,func) >$(VIEW_BAD)/kpn_top.func.sdc
	@test "$$(grep -c 'set_timing_derate .* $$views' $(VIEW_BAD)/kpn_top.sdc)" = 0 && \
	  grep -q "$(VIEW_BAD)/kpn_top.sdc" $(VIEW_BAD)/kpn_top.func.sdc || { echo "views: the bad constraints were not written"; exit 1; }
	@echo "views: the views without their derates, which must fail"
	@if $(call view_env,ff,min) SDC=$(VIEW_BAD)/kpn_top.func.sdc ROLE=view $(TIMING_STA) checks/view_compare.tcl \
	  >$(VIEW_BAD)/ff_min_views.log 2>&1; then echo "views: the bad case passed"; exit 1; fi
	@grep "^views: FAIL" $(VIEW_BAD)/ff_min_views.log | head -3
	@echo "views: failed as it must"
