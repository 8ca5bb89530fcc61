# Osorno-TEQ build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all test ci signoff clean

all: test

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/views.mk
include scripts/scripts.mk
include eco/eco.mk

# Lock, design, bench, coverage and mutants at both levels, the lane through
# placement with its checks, early sign-off at both levels, and the formal proofs of
# the mutant survivors. The parts run side by side on about 15 threads, and each
# part's output is printed in one piece when it ends.
CI_TOP_THREADS ?= 8
CI_LANE_THREADS ?= 4
CI_EARLY_THREADS ?= 6
CI_CHECKS = lock,design,bench,coverage,mutants
CI_PARTS = ci-signoff-top ci-signoff-lane ci-flow ci-early-lane ci-early-top ci-formal
ci_stamp = @echo "$@ $(1) at $$(date +%T)"

.PHONY: $(CI_PARTS)

ci:
	$(MAKE) --no-print-directory --keep-going --jobs=8 --output-sync=recurse $(CI_PARTS)

ci-signoff-top:
	$(call ci_stamp,starts)
	signoff run signoff/osorno_teq.toml --only $(CI_CHECKS) -j $(CI_TOP_THREADS) --out $(BUILD)/ci/signoff_top
	$(call ci_stamp,ends)

ci-signoff-lane:
	$(call ci_stamp,starts)
	signoff run signoff/teq_lane.toml --only $(CI_CHECKS) -j $(CI_LANE_THREADS) --out $(BUILD)/ci/signoff_lane
	$(call ci_stamp,ends)

ci-early-lane: ci-lane-place
	$(call ci_stamp,starts)
	signoff run signoff/teq_lane.toml --early $(BUILD)/teq_lane/3_place.odb -j $(CI_EARLY_THREADS) \
	  --out $(BUILD)/ci/early_lane
	$(call ci_stamp,ends)

ci-early-top: ci-top-synth
	$(call ci_stamp,starts)
	signoff run signoff/osorno_teq.toml --early $(BUILD)/osorno_teq/1_2_yosys.v -j $(CI_EARLY_THREADS) \
	  --out $(BUILD)/ci/early_top
	$(call ci_stamp,ends)

ci-formal:
	$(call ci_stamp,starts)
	$(MAKE) --no-print-directory -j1 formal-mutants
	$(call ci_stamp,ends)

# Every level from a clean checkout to GDS, each signed off, then the
# project's own checks on the final netlists. The flow runs at THREADS cores,
# so that a run repeats exactly. The lane's sign-off runs beside the top's
# flow, which reads only the lane's views; the top's sign-off waits for both,
# since its levels check reads the lane's report. A sign-off verdict other
# than PASS does not stop the checks and views after it: each level's exit
# status is kept beside its report, and the target fails at the end if
# either was not 0.
SIGNOFF_LANE_THREADS ?= 6
SIGNOFF_STATUS = $(BUILD)/signoff/$(1).status
signoff:
	$(MAKE) FLOW_CORES=$(THREADS) lane-synth lane-place lane-final lane-views
	$(MAKE) lane-chains LANE_CHAIN_SOURCE=6_final
	$(MAKE) -j2 signoff-lane signoff-top-build
	mkdir -p $(BUILD)/signoff
	signoff run signoff/osorno_teq.toml -j $(THREADS) --out $(BUILD)/signoff/osorno_teq; \
	  echo $$? > $(call SIGNOFF_STATUS,osorno_teq)
	$(MAKE) check-floorplan
	$(MAKE) top-check-floorplan TOP_CHECK_SOURCE=6_final
	tclsh scripts/slvt_share.tcl $(BUILD)/teq_lane/6_final.v
	tclsh scripts/slvt_share.tcl $(BUILD)/osorno_teq/6_final.v
	$(MAKE) verify VERIFY_STAGE=6_final
	$(MAKE) views
	$(MAKE) base-fingerprint
	@for level in teq_lane osorno_teq; do \
	  echo "$$level: signoff run exited $$(cat $(BUILD)/signoff/$$level.status)"; done
	@test "$$(cat $(call SIGNOFF_STATUS,teq_lane))" = 0 && test "$$(cat $(call SIGNOFF_STATUS,osorno_teq))" = 0

.PHONY: signoff-lane signoff-top-build
signoff-lane:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/teq_lane.toml -j $(SIGNOFF_LANE_THREADS) --out $(BUILD)/signoff/teq_lane; \
	  echo $$? > $(call SIGNOFF_STATUS,teq_lane)

signoff-top-build:
	$(MAKE) -j1 FLOW_CORES=$(THREADS) top-synth top-lane-views top-cts top-eco top-final
	$(MAKE) -j1 top-chains TOP_CHAIN_SOURCE=6_final

clean:
	rm -rf $(BUILD)/*
include tests/unit/datapath/unit.mk
include tests/unit/lane/unit.mk
include tests/unit/top/unit.mk
include tests/unit/regs/unit.mk
include scripts/verify/verify.mk
