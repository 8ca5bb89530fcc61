# Netlist checks outside signoff: four-state reset, scan shift, memory BIST on the netlist, flat timing

VERIFY_BUILD = $(abspath $(BUILD))/verify

# Netlists
# VERIFY_STAGE names the databases the netlists are written from (6_final, or 3_place before
# routing), or synth for the synthesized netlists.
VERIFY_STAGE ?= 6_final
ifeq ($(VERIFY_STAGE),synth)
VERIFY_LANE_NETLIST ?= $(BUILD)/teq_lane/1_2_yosys.v
VERIFY_TOP_NETLIST ?= $(BUILD)/osorno_teq/1_2_yosys.v
else
VERIFY_LANE_NETLIST ?= $(VERIFY_BUILD)/$(VERIFY_STAGE)/teq_lane.v
VERIFY_TOP_NETLIST ?= $(VERIFY_BUILD)/$(VERIFY_STAGE)/osorno_teq.v
endif

$(VERIFY_BUILD)/$(VERIFY_STAGE)/teq_lane.v: $(BUILD)/teq_lane/$(VERIFY_STAGE).odb
	mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -threads 1 -exit scripts/verify/write_netlist.tcl

# VERIFY_TOP_DB can name an ECO's database
VERIFY_TOP_DB ?= $(BUILD)/osorno_teq/$(VERIFY_STAGE).odb
$(VERIFY_BUILD)/$(VERIFY_STAGE)/osorno_teq.v: $(VERIFY_TOP_DB)
	mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -threads 1 -exit scripts/verify/write_netlist.tcl

VERIFY_NETLISTS = $(VERIFY_TOP_NETLIST) $(VERIFY_LANE_NETLIST)

# Cell models
# Yosys turns the kit's Liberty functions into Verilog for every cell of the three flavors.
# Liberty gives the clock gates no function, so each gets the testbench's ICG model.
VERIFY_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VERIFY_LIBS = $(foreach vt,RVT LVT SLVT,$(VERIFY_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(VERIFY_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(VERIFY_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(VERIFY_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(VERIFY_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
VERIFY_CELLS = $(VERIFY_BUILD)/cells/asap7_cells.v $(VERIFY_BUILD)/cells/asap7_clock_gates.sv
VERIFY_MODELS ?= tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/teq_sram_model.sv

$(VERIFY_BUILD)/cells/asap7_cells.v:
	mkdir -p $(dir $@)
	yosys -q -p '$(foreach lib,$(VERIFY_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

$(VERIFY_BUILD)/cells/asap7_clock_gates.sv: tb/cells.sv
	mkdir -p $(dir $@)
	for cell in $$(sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' $(VERIFY_LIB_DIR)/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib); do \
	  sed "s/ICGx1_ASAP7_75t_R/$$cell/" tb/cells.sv; \
	done > $@

# Simulators
# A gate-level run takes seconds, so Verilator's C++ is built without optimization, which cut
# the whole-chip build from 17 to under 5 minutes.
# VERIFY_RTL_ROOT can name a patched copy of the sources
VERIFY_RTL_ROOT ?= .
VERIFY_RTL = $(VERIFY_RTL_ROOT)/rtl/lane/teq_lane_pkg.sv $(filter-out $(VERIFY_RTL_ROOT)/rtl/lane/teq_lane_pkg.sv, \
	$(wildcard $(VERIFY_RTL_ROOT)/rtl/common/*.sv $(VERIFY_RTL_ROOT)/rtl/lane/*.sv $(VERIFY_RTL_ROOT)/rtl/top/*.sv))
VERIFY_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --binary -j 2 -o sim \
	-MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0'

# Passes when the log has the check's PASS line and no failure or simulator error
verify_judge = grep -q '^$(1) PASS' $(2) && ! grep -q '^$(1) FAIL\|%Error' $(2)

.PHONY: verify verify-reset-rtl verify-reset verify-scan verify-scan-lane verify-scan-top
.PHONY: verify-bist verify-sta

verify: verify-reset-rtl verify-reset verify-scan verify-bist verify-sta

# Four-state reset check (Icarus)
# VERIFY_RESET_ARGS takes plusargs, e.g. +skip_reset=rst_n, which must fail.
VERIFY_RESET_ARGS ?=

$(VERIFY_BUILD)/reset_rtl/sim: $(VERIFY_RTL) $(VERIFY_MODELS) tb/cells.sv tb/kit_cells.sv scripts/verify/reset_x_tb.sv
	mkdir -p $(dir $@)
	iverilog -g2012 -gsupported-assertions -s reset_x_tb -o $@ tb/cells.sv tb/kit_cells.sv $(VERIFY_MODELS) $(VERIFY_RTL) \
	  scripts/verify/reset_x_tb.sv > $(dir $@)build.log 2>&1 || (grep -i error $(dir $@)build.log; exit 1)

$(VERIFY_BUILD)/reset_$(VERIFY_STAGE)/sim: $(VERIFY_NETLISTS) $(VERIFY_CELLS) $(VERIFY_MODELS) scripts/verify/reset_x_tb.sv
	mkdir -p $(dir $@)
	iverilog -g2012 -s reset_x_tb -o $@ $(VERIFY_CELLS) $(VERIFY_MODELS) $(VERIFY_NETLISTS) \
	  scripts/verify/reset_x_tb.sv > $(dir $@)build.log 2>&1 || (grep -i error $(dir $@)build.log; exit 1)

verify-reset-rtl: $(VERIFY_BUILD)/reset_rtl/sim
	vvp -n $< $(VERIFY_RESET_ARGS) > $(dir $<)run.log 2>&1; tail -n 20 $(dir $<)run.log | grep -v '^ERROR\|Time:'
	$(call verify_judge,RESET-X,$(dir $<)run.log)

verify-reset: $(VERIFY_BUILD)/reset_$(VERIFY_STAGE)/sim
	vvp -n $< $(VERIFY_RESET_ARGS) > $(dir $<)run.log 2>&1; tail -n 20 $(dir $<)run.log
	$(call verify_judge,RESET-X,$(dir $<)run.log)

# Scan shift (Verilator)
# The chain lists give each chain's stages in shift order, with a last column that is 1 where
# the path from a stage to the next inverts. A lockup latch (DLL) is a stage but adds no cycle.
# VERIFY_SCAN_BREAK=<chain>:<order> ties the SI of that lane stage low in a copy of the netlist,
# which must fail.
VERIFY_LANE_CHAINS ?= $(BUILD)/teq_lane/teq_lane_scan_chains.txt
VERIFY_TOP_CHAINS ?= $(BUILD)/osorno_teq/osorno_teq_scan_chains.txt
VERIFY_SCAN_BREAK ?=
VERIFY_SCAN = $(VERIFY_BUILD)/scan_$(VERIFY_STAGE)$(if $(VERIFY_SCAN_BREAK),_broken)

chain_summary = awk '!/^\#/ && NF { if ($$4 !~ /^DLL/) flops[$$1]++; parity[$$1] = (parity[$$1] + $$NF) % 2 } \
	END { for (chain in flops) print chain, flops[chain], parity[chain] }' $(1)
chain_words = awk -v offset=$(1) '{ printf "@%x %s%07x\n", $$1 + offset, $$3 ? "8" : "0", $$2 }'

$(VERIFY_SCAN)/lane.v: $(VERIFY_LANE_NETLIST) $(VERIFY_LANE_CHAINS)
	mkdir -p $(dir $@)
	target=$$(echo '$(VERIFY_SCAN_BREAK)' | tr ':' ' ' | { read chain order; \
	  awk -v chain="$$chain" -v order="$$order" '$$1 == chain && $$2 == order { print $$3 }' $(VERIFY_LANE_CHAINS); } \
	  | sed 's/\\\([][]\)/\1/g'); \
	test -z '$(VERIFY_SCAN_BREAK)' -o -n "$$target" || { echo "no stage $(VERIFY_SCAN_BREAK) in the lane chains"; exit 1; }; \
	SCAN_BREAK="$$target" awk 'BEGIN { target = ENVIRON["SCAN_BREAK"] } \
	  target != "" && (index($$0, " " target " ") || index($$0, " \\" target " ")) { armed = 1 } \
	  armed && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); armed = 0; broken = 1 } { print } \
	  END { if (target != "" && !broken) { print "no instance " target > "/dev/stderr"; exit 1 } }' $< > $@

$(VERIFY_SCAN)/lane_chains.hex: $(VERIFY_LANE_CHAINS)
	mkdir -p $(dir $@)
	$(call chain_summary,$<) | $(call chain_words,0) > $@

$(VERIFY_SCAN)/top_chains.hex: $(VERIFY_LANE_CHAINS) $(VERIFY_TOP_CHAINS)
	mkdir -p $(dir $@)
	for lane in 0 1 2 3; do \
	  $(call chain_summary,$(VERIFY_LANE_CHAINS)) | $(call chain_words,$$((16 * lane))); \
	done > $@
	$(call chain_summary,$(VERIFY_TOP_CHAINS)) | $(call chain_words,0) >> $@

$(VERIFY_SCAN)/lane/sim: $(VERIFY_SCAN)/lane.v $(VERIFY_CELLS) $(VERIFY_MODELS) scripts/verify/scan_tb.sv
	$(VERIFY_VERILATOR) -DSCAN_LANE --top-module scan_tb --Mdir $(dir $@) $(VERIFY_CELLS) $(VERIFY_MODELS) \
	  $(VERIFY_SCAN)/lane.v scripts/verify/scan_tb.sv > $(VERIFY_SCAN)/lane_build.log 2>&1 \
	  || (grep -A3 '%Error' $(VERIFY_SCAN)/lane_build.log; exit 1)

$(VERIFY_SCAN)/top/sim: $(VERIFY_SCAN)/lane.v $(VERIFY_TOP_NETLIST) $(VERIFY_CELLS) $(VERIFY_MODELS) scripts/verify/scan_tb.sv
	$(VERIFY_VERILATOR) --top-module scan_tb --Mdir $(dir $@) $(VERIFY_CELLS) $(VERIFY_MODELS) \
	  $(VERIFY_TOP_NETLIST) $(VERIFY_SCAN)/lane.v scripts/verify/scan_tb.sv > $(VERIFY_SCAN)/top_build.log 2>&1 \
	  || (grep -A3 '%Error' $(VERIFY_SCAN)/top_build.log; exit 1)

verify-scan: verify-scan-lane verify-scan-top

verify-scan-lane: $(VERIFY_SCAN)/lane/sim $(VERIFY_SCAN)/lane_chains.hex
	$< +chains=$(VERIFY_SCAN)/lane_chains.hex > $(VERIFY_SCAN)/lane.log 2>&1; grep -v '^- ' $(VERIFY_SCAN)/lane.log
	$(call verify_judge,SCAN,$(VERIFY_SCAN)/lane.log)

verify-scan-top: $(VERIFY_SCAN)/top/sim $(VERIFY_SCAN)/top_chains.hex
	$< +chains=$(VERIFY_SCAN)/top_chains.hex > $(VERIFY_SCAN)/top.log 2>&1; grep -v '^- ' $(VERIFY_SCAN)/top.log
	$(call verify_judge,SCAN,$(VERIFY_SCAN)/top.log)

# Memory BIST through the TAP (Verilator)
# The fault run sticks one bit of one lane's statistics SRAM, which must set fail bit 3L+2
# alone. The path fragment is matched against the model's %m, which reads
# u_lane2.u_stats_fifo.u_sram.u_macro in the synthesized netlist and
# u_lane2.u_stats_fifo/u_sram/u_macro once a layout has flattened the lane.
VERIFY_BIST_FAULT ?= u_lane2.u_stats_fifo
VERIFY_BIST_FAULT_EXPECT ?= 0100
VERIFY_BIST = $(VERIFY_BUILD)/bist_$(VERIFY_STAGE)

$(VERIFY_BIST)/sim: $(VERIFY_NETLISTS) $(VERIFY_CELLS) $(VERIFY_MODELS) scripts/verify/bist_tb.sv
	mkdir -p $(dir $@)
	$(VERIFY_VERILATOR) --top-module bist_tb --Mdir $(dir $@) $(VERIFY_CELLS) $(VERIFY_MODELS) \
	  $(VERIFY_NETLISTS) scripts/verify/bist_tb.sv > $(dir $@)build.log 2>&1 \
	  || (grep -A3 '%Error' $(dir $@)build.log; exit 1)

verify-bist: $(VERIFY_BIST)/sim
	$< +verilator+seed+1 > $(VERIFY_BIST)/clean.log 2>&1; grep -v '^- ' $(VERIFY_BIST)/clean.log
	$(call verify_judge,BIST,$(VERIFY_BIST)/clean.log)
	$< +verilator+seed+1 +fault_sram=$(VERIFY_BIST_FAULT) +expect_fail=$(VERIFY_BIST_FAULT_EXPECT) \
	  > $(VERIFY_BIST)/fault.log 2>&1; grep -v '^- ' $(VERIFY_BIST)/fault.log
	$(call verify_judge,BIST,$(VERIFY_BIST)/fault.log)

# Flat timing (OpenSTA), one session a corner
# Parasitics are the sign-off extraction's (SS.spef and FF.spef). VERIFY_PARASITICS=0 times the netlists without
# them, which is only an estimate, and a missing SPEF fails otherwise.
VERIFY_PARASITICS ?= 1
VERIFY_SPEF_DIR_LANE ?= $(BUILD)/signoff/teq_lane/parasitics
VERIFY_SPEF_DIR_TOP ?= $(BUILD)/signoff/osorno_teq/parasitics
VERIFY_SDC ?= constraints/osorno_teq.sdc
VERIFY_STA = $(VERIFY_BUILD)/sta_$(VERIFY_STAGE)

verify-sta: $(VERIFY_NETLISTS)
	mkdir -p $(VERIFY_STA)
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%%:*}; extraction=$${pair##*:}; \
	  STA_CORNER=$$corner STA_LANE_NETLIST=$(VERIFY_LANE_NETLIST) STA_TOP_NETLIST=$(VERIFY_TOP_NETLIST) \
	  STA_SDC=$(VERIFY_SDC) STA_PROPAGATE=$(if $(filter synth %place,$(VERIFY_STAGE)),0,1) \
	  STA_LANE_SPEF=$(if $(filter 1,$(VERIFY_PARASITICS)),$(VERIFY_SPEF_DIR_LANE)/$$extraction.spef) \
	  STA_TOP_SPEF=$(if $(filter 1,$(VERIFY_PARASITICS)),$(VERIFY_SPEF_DIR_TOP)/$$extraction.spef) \
	    sta -no_init -no_splash -threads 2 -exit scripts/verify/flat_sta.tcl \
	    > $(VERIFY_STA)/$$corner.log 2>&1; \
	  grep 'func: setup\|port budgets\| port: \|lane edge\|FLAT-STA\|Error' $(VERIFY_STA)/$$corner.log; \
	done
	$(call verify_judge,FLAT-STA,$(VERIFY_STA)/slow.log)
	$(call verify_judge,FLAT-STA,$(VERIFY_STA)/fast.log)
