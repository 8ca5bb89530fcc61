# Physical flow: OpenROAD-flow-scripts for each level, one work area a level

FLOW_CORES ?= 4
FLOW_BUILD = $(abspath $(BUILD))
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(abspath flow/teq_lane/config.mk) WORK_HOME=$(FLOW_BUILD)/teq_lane
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(abspath flow/osorno_teq/config.mk) WORK_HOME=$(FLOW_BUILD)/osorno_teq

LANE_RESULTS = $(FLOW_BUILD)/teq_lane/results/asap7/teq_lane/base

# Sign-off and the top read each level's files from build/LEVEL/
LANE_FILES = 1_2_yosys.v 3_place.odb 6_final.odb 6_final.gds \
	teq_lane.lef teq_lane_slow.lib teq_lane_typical.lib teq_lane_fast.lib
TOP_FILES = 1_2_yosys.v 3_place.odb 6_final.odb 6_final.gds
publish = cd $(FLOW_BUILD)/$(1) && for file in $(2); do ln -sfn results/asap7/$(1)/base/$$file $$file; done

.PHONY: lane-synth lane-outline lane-floorplan lane-place lane-abstract lane-cts lane-route lane-final
.PHONY: lane-views lane-chains lane-orfs lane-picture lane-final-picture
.PHONY: top-synth top-floorplan top-place top-orfs top-picture

# Lane
lane-synth:
	$(ORFS_LANE) synth
	$(call publish,teq_lane,$(LANE_FILES))

lane-outline:
	$(ORFS_LANE) run RUN_SCRIPT=$(abspath flow/outline.tcl) RUN_LOG_NAME_STEM=outline

lane-floorplan:
	$(ORFS_LANE) floorplan
	$(call publish,teq_lane,$(LANE_FILES))

lane-place:
	$(ORFS_LANE) place
	$(call publish,teq_lane,$(LANE_FILES))

lane-cts:
	$(ORFS_LANE) cts

lane-route:
	$(ORFS_LANE) route

lane-final:
	$(ORFS_LANE) finish
	$(call publish,teq_lane,$(LANE_FILES) 6_final.v 6_final.spef)

# Views for the top, each corner in a session of its own, from the routed
# lane once it exists and from the placed one before
LANE_VIEW_SOURCE = $(if $(wildcard $(LANE_RESULTS)/6_final.odb),6_final,3_place)

$(LANE_RESULTS)/teq_lane.lef: $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb flow/abstract.tcl flow/view_limits.tcl flow/view_checks.tcl
	for corner in slow typical fast; do \
	  $(ORFS_LANE) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) || exit 1; \
	done

lane-abstract: lane-place
	$(MAKE) --no-print-directory $(LANE_RESULTS)/teq_lane.lef

lane-views: lane-final
	$(MAKE) --no-print-directory $(LANE_RESULTS)/teq_lane.lef

# Scan chain list for the shift simulation and the hand-off
LANE_CHAIN_SOURCE ?= 6_final
lane-chains:
	FLOW_DIR=$(abspath flow) CHAIN_DB=$(LANE_RESULTS)/$(LANE_CHAIN_SOURCE).odb \
	  CHAIN_LIST=$(FLOW_BUILD)/teq_lane/teq_lane_scan_chains.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/scan_chains.tcl

# Any other ORFS target, e.g. make lane-orfs ORFS_TARGET=do-3_3_place_gp
lane-orfs:
	$(ORFS_LANE) $(ORFS_TARGET)

# Layout pictures for the README and the run records
# Without antialiasing each pixel takes the colour of the cell at its
# centre, so the PNG keeps the legend's few colours and a cell narrower
# than a pixel is not washed out to a tint.
picture = PICTURE_DB=$(1) PICTURE_SVG=$(2).svg PICTURE_WIDTH=$(3) \
	  openroad -no_init -no_splash -threads 1 -exit flow/picture.tcl && convert +antialias $(2).svg -strip $(2).png

lane-picture:
	$(call picture,$(LANE_RESULTS)/3_place.odb,$(FLOW_BUILD)/teq_lane/3_place,700)
	cp $(FLOW_BUILD)/teq_lane/3_place.png runs/teq_lane_place.png

# A routed level, drawn like the placement without the supply mesh
final_picture = $(call picture,$(FLOW_BUILD)/$(1)/6_final.odb,$(FLOW_BUILD)/$(1)/6_final,$(2)) \
	  && cp $(FLOW_BUILD)/$(1)/6_final.png runs/$(1)_final.png

lane-final-picture:
	$(call final_picture,teq_lane,1000)

# Top
TOP_STUB = $(FLOW_BUILD)/osorno_teq/teq_lane_stub.v

$(TOP_STUB): $(LANE_RESULTS)/1_2_yosys.v
	mkdir -p $(dir $@)
	awk '/^module teq_lane\(/ { lane = 1; header = 1 } \
	  lane && header { print; if (/\);$$/) header = 0; next } \
	  lane && /^ *(input|output|inout) / { print } \
	  lane && /^endmodule/ { print; exit }' $< > $@

top-synth: lane-abstract $(TOP_STUB)
	$(ORFS_TOP) synth
	$(call publish,osorno_teq,$(TOP_FILES))

top-floorplan: lane-abstract $(TOP_STUB)
	$(ORFS_TOP) floorplan
	$(call publish,osorno_teq,$(TOP_FILES))

top-place: lane-abstract $(TOP_STUB)
	$(ORFS_TOP) place
	$(call publish,osorno_teq,$(TOP_FILES))

top-orfs:
	$(ORFS_TOP) $(ORFS_TARGET)

top-picture:
	$(call picture,$(FLOW_BUILD)/osorno_teq/results/asap7/osorno_teq/base/3_place.odb,$(FLOW_BUILD)/osorno_teq/3_place,1400)
	cp $(FLOW_BUILD)/osorno_teq/3_place.png runs/osorno_teq_place.png

# CI: the lane through placement with its checks, and the top's synthesis on
# the placed lane's views. ORFS runs with -j1 because, under the jobs of make
# ci, its separate rules for 1_2_yosys.v and 1_2_yosys.sdc would start yosys
# twice at once.
ORFS_CI_LANE = $(ORFS_LANE) -j1
ORFS_CI_TOP = $(ORFS_TOP) -j1
CI_VIEWS = ci-lane-view-slow ci-lane-view-typical ci-lane-view-fast

.PHONY: ci-lane-synth ci-lane-place ci-flow $(CI_VIEWS) ci-top-yosys ci-top-synth

ci-lane-synth:
	$(call ci_stamp,starts)
	$(ORFS_CI_LANE) synth
	$(call publish,teq_lane,$(LANE_FILES))
	$(call ci_stamp,ends)

ci-lane-place: ci-lane-synth
	$(call ci_stamp,starts)
	$(ORFS_CI_LANE) place
	$(call publish,teq_lane,$(LANE_FILES))
	$(call ci_stamp,ends)

ci-flow: ci-lane-place
	$(call ci_stamp,starts)
	$(ORFS_CI_LANE) run RUN_SCRIPT=$(abspath flow/ci_check.tcl) RUN_LOG_NAME_STEM=ci_check CHECK_STAGE=3_place
	$(MAKE) --no-print-directory check-floorplan
	$(call ci_stamp,ends)

# One corner a job, each in a session of its own as in lane-abstract
$(CI_VIEWS): ci-lane-view-%: ci-lane-place
	$(call ci_stamp,starts)
	$(ORFS_CI_LANE) run RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_CORNER=$* ABSTRACT_SOURCE=3_place
	$(call ci_stamp,ends)

# Yosys needs only the lane's ports, so it starts once the lane is
# synthesized. The top's configuration then reports that the lane's LEF is
# missing, because it computes the outline on every call. Synthesis does not
# use the outline.
ci-top-yosys: ci-lane-synth
	$(call ci_stamp,starts)
	$(MAKE) --no-print-directory $(TOP_STUB)
	$(ORFS_CI_TOP) $(TOP_RESULTS)/1_2_yosys.v
	$(call ci_stamp,ends)

ci-top-synth: ci-top-yosys $(CI_VIEWS)
	$(call ci_stamp,starts)
	$(ORFS_CI_TOP) synth
	$(call publish,osorno_teq,$(TOP_FILES))
	$(call ci_stamp,ends)

include flow/osorno_teq/top.mk

# The top ECO's threshold swaps on a made case
.PHONY: flow-vt-swap-test
test: flow-vt-swap-test
flow-vt-swap-test:
	openroad -no_init -no_splash -threads 1 -exit tests/flow/eco_vt_swap_test.tcl

.PHONY: flow-view-checks-test
test: flow-view-checks-test
flow-view-checks-test:
	openroad -no_init -no_splash -threads 1 -exit tests/flow/view_checks_test.tcl
