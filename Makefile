# Kellyite-KPN build

include flow/common.mk
include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include checks.mk
include checks/timing.mk
include flow/top.mk
include flow/respin.mk
include flow/handoff.mk
include flow/eco.mk
include flow/report.mk

.DEFAULT_GOAL := all
.PHONY: all
all: synth

# Database that the early sign-off run of each level reads
EARLY_INPUT_kpn_gen ?= $(BUILD)/kpn_gen/place.odb
EARLY_INPUT_kpn_app ?= $(BUILD)/kpn_app/synth.v
EARLY_INPUT_kpn_top ?= $(BUILD)/kpn_top/synth.v

# Checks of the bench that CI runs on every level
BENCH_CHECKS := lock,design,bench,coverage,mutants

# Sign-off runs of a level while working: sources and bench, and the
# constraints and taps before routing
define signoff_rules
.PHONY: bench-$(1:kpn_%=%) early-$(1:kpn_%=%)
bench-$(1:kpn_%=%):
	@mkdir -p $(BUILD)/$(1)
	@echo "bench: signoff $(1) --only $(BENCH_CHECKS), log in $(BUILD)/$(1)/bench.log"
	@$(SIGNOFF) run signoff/$(1).toml --only $(BENCH_CHECKS) -j $(NUM_THREADS) --out $(BUILD)/$(1)/signoff-bench \
	  >$(BUILD)/$(1)/bench.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/bench.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN) |note: survivor|^SIGNOFF" $(BUILD)/$(1)/bench.log

early-$(1:kpn_%=%): $$(EARLY_INPUT_$(1))
	@echo "early: signoff $(1) --early $$<, log in $(BUILD)/$(1)/early.log"
	@$(SIGNOFF) run signoff/$(1).toml --early $$< -j $(NUM_THREADS) >$(BUILD)/$(1)/early.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/early.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/early.log
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

.PHONY: bench early
bench: bench-gen bench-app bench-top
early: early-gen early-app early-top

# Unit tests of the generator tile (25 and 20 multipliers), the application
# and the top's own logic
.PHONY: unit unit-gen unit-app unit-top
unit: unit-gen unit-app unit-top
unit-gen unit-app unit-top: unit-%:
	@tests/unit/$*/run.sh

# CI: the benches, the unit tests, the generator tile through placement with
# its floorplan and scan check (seen failing on a case with wrong settings),
# and the early runs of every level
.PHONY: test test-flow
test: bench unit test-flow early
test-flow: place-gen check-place-gen check-bad-case

# Every level of both revisions from the netlist to GDS, their sign-off runs, and
# the project's own checks, each with its bad case.
# Revision A: the partitions come first, since the top's run needs theirs. The
# top is built while the partitions are signed off, because it reads only their
# views. Each of the two runs its own make, so that the top keeps a job slot of
# its own at any -j. The partitions' runs go one at a time, so that runs that
# record their figures (SIGNOFF_FLAGS=--record) never write runs/signoff.csv
# together.
# Revision B is built from revision A's routed databases: the application's
# respin and its views while the tile is routed, its sign-off beside the top's
# build, and the top's respin beside the top's sign-off and revision A's
# checks. The top's sign-off of revision B comes last, since it names the
# application's report, beside revision B's checks and the bad cases.
# The top's runs are the longest of the last two steps. They keep the caller's
# job slots, and the checks beside them run in a make with CHECK_JOBS slots of
# its own, so that the checks never take the slots first.
CHECK_JOBS ?= 3
.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory final-gen final-app respin-app views-app-b
	@$(MAKE) --no-print-directory final-top & top=$$!; \
	  $(MAKE) --no-print-directory -j1 signoff-gen signoff-app signoff-app-b; partitions=$$?; \
	  wait $$top && test $$partitions -eq 0
	@$(MAKE) --no-print-directory signoff-top respin-top & top=$$!; \
	  $(MAKE) --no-print-directory -j$(CHECK_JOBS) checks check-place-gen check-place-app check-place-top \
	  check-timing check-views; checks=$$?; \
	  wait $$top && test $$checks -eq 0
	@$(MAKE) --no-print-directory signoff-top-b & top=$$!; \
	  $(MAKE) --no-print-directory -j$(CHECK_JOBS) checks-b checks-bad check-bad-case check-timing-bad \
	  check-feed-points-bad check-views-bad check-views-lib-bad checks-b-bad check-handoff-sdc-bad; checks=$$?; \
	  wait $$top && test $$checks -eq 0

# Release: the whole sign-off of both revisions with the release bars, then the
# hand-off views of both revisions and the README's picture of the top. Under
# the release bars an open item fails, and every run's figures must lie within
# 2% of runs/signoff.csv. A release run cannot record its own figures, so the
# record is renewed by runs with SIGNOFF_FLAGS=--record of their own.
.PHONY: release
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	@$(MAKE) --no-print-directory handoff image-top-labelled

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff
