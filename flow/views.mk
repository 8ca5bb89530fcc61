# Hand-off views and files of both levels, written from their final databases
# into build/views/LEVEL/, with the tools' logs in build/views/LEVEL/logs/

VIEWS ?= $(FLOW_BUILD)/views
VIEW_JOBS ?= 4
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift capture bist
VIEW_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEW_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
view_final = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final
view_log = $(dir $(1))logs/$(notdir $(1)).log
view_run = > $(call view_log,$(1)) 2>&1 || { tail -20 $(call view_log,$(1)); rm -f $(1); exit 1; }

# Liberty of one corner: the kit's three flavors, then each level's macros
view_cells = $(foreach vt,RVT LVT SLVT,$(addprefix $(VIEW_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
view_macros_teq_lane = $(VIEW_PLATFORM)/lib/NLDM/fakeram_256x128.lib
view_macros_osorno_teq = $(VIEW_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(VIEWS)/teq_lane/teq_lane_$(1).lib
view_libs = $(call view_cells,$(2)) $(call view_macros_$(1),$(2))
view_corners = VIEW_CORNERS='$(VIEW_CORNERS)' $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)='$(call view_libs,$(1),$(corner))')

# The top reads its lanes through the lane's own views
view_needs_teq_lane =
view_needs_osorno_teq = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/teq_lane/teq_lane_$(corner).lib)
view_corner_needs_teq_lane =
view_corner_needs_osorno_teq = $(VIEWS)/teq_lane/teq_lane_%.lib

# Pin directions and chains for the chain trace
VIEW_CELL_LEFS = $(addprefix $(VIEW_PLATFORM)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
view_lefs_teq_lane = $(VIEW_CELL_LEFS) $(VIEW_PLATFORM)/lef/fakeram_256x128.lef
view_lefs_osorno_teq = $(VIEW_CELL_LEFS) $(VIEW_PLATFORM)/lef/fakeram7_64x256.lef $(VIEWS)/teq_lane/teq_lane.lef
view_chains_teq_lane = --chains 16
view_chains_osorno_teq = --chains 72 --block teq_lane=$(VIEWS)/teq_lane/teq_lane_scan_chains.txt
view_chain_needs_teq_lane =
view_chain_needs_osorno_teq = $(VIEWS)/teq_lane/teq_lane.lef $(VIEWS)/teq_lane/teq_lane_scan_chains.txt

# Views of one level
define view_level
$(1)_VIEW = $(VIEWS)/$(1)/$(1)
$(1)_VIEW_FILES = $$(addprefix $$($(1)_VIEW),.gds .v .lef $$(VIEW_CORNERS:%=_%.lib) $$(VIEW_CORNERS:%=_%.spef) \
	$$(VIEW_MODES:%=_%.sdc)) $$(VIEW_MODES:%=$(VIEWS)/$(1)/logs/$(1)_%_readback.log)
$(1)_HANDOFF_FILES = $$(addprefix $$($(1)_VIEW),_pins.txt _scan_chains.txt)

$$($(1)_VIEW).gds: $(call view_final,$(1)).gds
	mkdir -p $(VIEWS)/$(1)/logs
	cp $$< $$@

$$($(1)_VIEW).v: $(call view_final,$(1)).v
	mkdir -p $(VIEWS)/$(1)/logs
	cp $$< $$@

# The kit has one set of extraction rules, so the flow's SPEF serves every corner.
# Sign-off's own copies divide names with |, and OpenSTA then matches many of
# them to no instance of the netlist.
$$($(1)_VIEW)_SS.spef: $(call view_final,$(1)).spef
	mkdir -p $(VIEWS)/$(1)/logs
	cp $$< $$@

$$($(1)_VIEW)_TT.spef $$($(1)_VIEW)_FF.spef: $$($(1)_VIEW)_SS.spef
	ln -f $$< $$@

$$($(1)_VIEW).lef: $(call view_final,$(1)).odb flow/views_lef.tcl
	mkdir -p $(VIEWS)/$(1)/logs
	VIEW_DB=$$< VIEW_LEF=$$@ $(VIEW_OPENROAD) flow/views_lef.tcl $$(call view_run,$$@)

$$($(1)_VIEW)_%.lib: $(call view_final,$(1)).odb $$($(1)_VIEW)_%.spef constraints/$(1).sdc flow/views.tcl flow/view_limits.tcl flow/view_checks.tcl \
	$(view_corner_needs_$(1))
	@echo "Liberty of $(1) at $$*: $$@"
	@VIEW_LIBS='$$(call view_libs,$(1),$$*)' VIEW_DB=$$< VIEW_SPEF=$$($(1)_VIEW)_$$*.spef \
	  VIEW_SDC=constraints/$(1).sdc VIEW_LIBRARY=$(1)_$$* VIEW_LIB=$$@ \
	  $(VIEW_OPENROAD) flow/views.tcl $$(call view_run,$$@)

$$($(1)_VIEW)_%.sdc: $(call view_final,$(1)).odb $$($(1)_VIEW)_SS.spef constraints/$(1).sdc flow/views_sdc.tcl \
	flow/views_timing.tcl $(view_needs_$(1))
	@echo "SDC of $(1) in $$* mode: $$@"
	@$$(call view_corners,$(1)) VIEW_DB=$$< VIEW_SPEF=$$($(1)_VIEW)_SS.spef VIEW_SDC=constraints/$(1).sdc \
	  VIEW_MODE=$$* VIEW_SDC_OUT=$$@ VIEW_SUMMARY=$(VIEWS)/$(1)/logs/$(1)_$$*_summary.txt \
	  $(VIEW_OPENROAD) flow/views_sdc.tcl $$(call view_run,$$@)

# Each SDC read back alone in OpenSTA with the netlist and SPEF of these views
$(VIEWS)/$(1)/logs/$(1)_%_readback.log: $$($(1)_VIEW)_%.sdc $$($(1)_VIEW).v $$($(1)_VIEW)_SS.spef \
	flow/views_sdc_check.tcl
	@$$(call view_corners,$(1)) VIEW_NETLIST=$$($(1)_VIEW).v VIEW_DESIGN=$(1) VIEW_SPEF=$$($(1)_VIEW)_SS.spef \
	  VIEW_SDC_OUT=$$< VIEW_SUMMARY=$(VIEWS)/$(1)/logs/$(1)_$$*_summary.txt \
	  sta -no_init -no_splash -exit flow/views_sdc_check.tcl > $$@.tmp 2>&1 \
	  || { grep 'read_sdc: \|read back\|written with\|READBACK' $$@.tmp | tail -20; exit 1; }
	@mv $$@.tmp $$@
	@grep -h 'written with\|read back alone\|SDC-READBACK' $$@

$$($(1)_VIEW)_pins.txt: $(call view_final,$(1)).odb scripts/handoff/pin_order.tcl
	mkdir -p $(VIEWS)/$(1)/logs
	PIN_DB=$$< PIN_OUT=$$@ $(VIEW_OPENROAD) scripts/handoff/pin_order.tcl $$(call view_run,$$@)

$$($(1)_VIEW)_scan_chains.txt: $$($(1)_VIEW).v scripts/handoff/scan_chains.py $(view_chain_needs_$(1))
	python3 scripts/handoff/scan_chains.py $$< --module $(1) --lef $(view_lefs_$(1)) $(view_chains_$(1)) --output $$@
endef

$(foreach level,teq_lane osorno_teq,$(eval $(call view_level,$(level))))

# Memory BIST and TAP sequences, with the cycle count of the BIST run on the final netlists
VIEW_BIST_LOG ?= $(FLOW_BUILD)/verify/bist_6_final/clean.log
VIEW_BIST_SOURCES = $(addprefix rtl/top/,teq_tap.sv teq_mbist.sv osorno_teq.sv teq_coef_loader.sv) \
	rtl/lane/teq_mbist_collar.sv rtl/common/teq_sync.sv constraints/osorno_teq.sdc scripts/verify/bist_tb.sv

$(osorno_teq_VIEW)_bist_tap.txt: scripts/handoff/bist_tap.py $(VIEW_BIST_SOURCES) $(VIEW_BIST_LOG)
	mkdir -p $(dir $@)
	python3 scripts/handoff/bist_tap.py --run-log $(VIEW_BIST_LOG) --output $@

.PHONY: views handoff view-files

handoff: $(teq_lane_HANDOFF_FILES) $(osorno_teq_HANDOFF_FILES) $(osorno_teq_VIEW)_bist_tap.txt

view-files: handoff $(teq_lane_VIEW_FILES) $(osorno_teq_VIEW_FILES)

views:
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) view-files
	ls -l $(VIEWS)/teq_lane $(VIEWS)/osorno_teq
