# scripts targets

# Floorplan and scan targets of the placed lane
# CHECK_PLACED and CHECK_CONFIG take another database, DEF or settings file.
CHECK_RESULTS ?= $(abspath $(BUILD))/teq_lane/results/asap7/teq_lane/base
CHECK_CONFIG ?= flow/teq_lane/config.mk
CHECK_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: check-floorplan
check-floorplan:
	CHECK_RESULTS=$(CHECK_RESULTS) CHECK_CONFIG=$(abspath $(CHECK_CONFIG)) \
	  CHECK_PLACED=$(abspath $(or $(CHECK_PLACED),$(CHECK_RESULTS)/3_place.odb)) CHECK_LEFS='$(CHECK_LEFS)' \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# Power breakdown of one level's sign-off run
# DIR is a sign-off output folder, and the report is written beside it.
power-breakdown: LEVEL ?= teq_lane
power-breakdown: DIR ?= $(BUILD)/signoff/$(LEVEL)
power-breakdown: POWER_REPORT ?= $(DIR)/../power_breakdown_$(LEVEL).txt
power-breakdown: POWER_CONFIG ?= signoff/$(LEVEL).toml

.PHONY: power-breakdown
power-breakdown:
	POWER_LEVEL=$(LEVEL) POWER_DIR=$(abspath $(DIR)) POWER_REPORT=$(abspath $(POWER_REPORT)) \
	  POWER_CONFIG=$(POWER_CONFIG) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_breakdown.tcl

# Mutant proofs
include scripts/formal/formal.mk
