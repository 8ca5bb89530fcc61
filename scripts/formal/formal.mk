# Sequential equivalence of the surviving mutants with the RTL (SBY, abc pdr)

FORMAL_BUILD = $(abspath $(BUILD))/formal
FORMAL_DIR = scripts/formal
FORMAL_SOURCES = $(wildcard rtl/*/*.sv) tb/cells.sv tb/kit_cells.sv \
	$(addprefix $(FORMAL_DIR)/,miter.tcl harness.sv macros.sv access.v mutant.sby)

# The controls must fail. The bench catches mutant 106, and mutant 8 fails
# under a reset shorter than the specification's minimum.
FORMAL_PROOFS = mutant_4 mutant_8 mutant_103
FORMAL_CONTROLS = mutant_106 mutant_8_short_reset
FORMAL_RUNS = $(FORMAL_PROOFS) $(FORMAL_CONTROLS)

.PHONY: formal-mutants $(addprefix formal-,$(FORMAL_RUNS))

formal-mutants: $(addprefix formal-,$(FORMAL_RUNS))
	@printf '%-22s %-8s %-8s %s\n' run result expected seconds
	@for name in $(FORMAL_RUNS); do \
		printf '%-22s %-8s %-8s %s\n' $$name $$(cat $(FORMAL_BUILD)/$$name/result) \
			$$(cat $(FORMAL_BUILD)/$$name/expected) $$(cat $(FORMAL_BUILD)/$$name/seconds); \
	done

# Black boxes
# A unit that the patch leaves alone is the same in both copies. It is cut
# out, its inputs are compared like ports, and its outputs become inputs
# shared by both copies, which holds because both copies start in the same
# state. teq_llr_slice sits inside teq_llr_merger and goes with it.
FORMAL_TOP_BLACKBOXES = teq_ffe teq_canceller teq_gain teq_cordic teq_demapper teq_llr_fifo \
	teq_soft_mapper teq_lane_ctrl teq_distributor teq_llr_merger teq_seg_slice \
	teq_apr_splitter teq_ring_node teq_regs teq_tap
FORMAL_LANE_BLACKBOXES = teq_ffe teq_canceller teq_gain teq_soft_mapper teq_lane_ctrl \
	teq_sample_buffer teq_stats_fifo teq_mbist_collar

# Start in reset
# Nothing is specified before the first core reset, so the top's proofs start
# with the reset synchronizer and its registered copies low. Every unit is
# then in reset from the first cycle, as after a power-up with rst_n low.
FORMAL_TOP_RESET_PATH = u_core_reset_sync.meta u_core_reset_sync.stable u_samples_reset.rst_n_out \
	u_control_reset.rst_n_out u_middle_reset.rst_n_out g_lane_reset*.u_lane_reset.rst_n_out \
	u_lane*.lane_rst_n

# BIST bus registers between the controller and the SRAMs
# They follow their input on every cycle, also while the bus is idle. A macro
# ignores its address while ce_in is low and its write data unless we_in is
# high too (macros.sv), and the collars and the 64-word SRAMs' comparators use
# the data only on a read.
FORMAL_ADDRESS_PIPE = u_mbist.top_bist_addr u_mbist.spine_addr g_bist_slice*.u_bist_slice.bist_addr \
	u_lane*.u_mbist_collar.sram_bist_addr
FORMAL_DATA_PIPE = u_mbist.top_bist_data u_mbist.spine_data g_bist_slice*.u_bist_slice.bist_data \
	u_lane*.u_mbist_collar.sram_bist_data u_lane*.u_mbist_collar.data_sram \
	u_lane*.u_mbist_collar.data_register u_coef_loader.u_*_sram.expect_issued \
	u_coef_loader.u_*_sram.expect_now

# Mutant 4 loads address with 0 in IDLE instead of CLEAR, so address and its
# bus registers differ between a run's end and the next run's first write.
formal-mutant_4: FORMAL_PATCH = mutant_4
formal-mutant_4: FORMAL_TOP = osorno_teq
formal-mutant_4: FORMAL_BLACKBOXES = $(FORMAL_TOP_BLACKBOXES)
formal-mutant_4: FORMAL_RESET_PATH = $(FORMAL_TOP_RESET_PATH)
formal-mutant_4: FORMAL_DIFFER = u_mbist.address $(FORMAL_ADDRESS_PIPE)

# Mutant 103 toggles element[1] in IDLE and DRAIN, which moves op_data and
# so the data bus registers there.
formal-mutant_103: FORMAL_PATCH = mutant_103
formal-mutant_103: FORMAL_TOP = osorno_teq
formal-mutant_103: FORMAL_BLACKBOXES = $(FORMAL_TOP_BLACKBOXES)
formal-mutant_103: FORMAL_RESET_PATH = $(FORMAL_TOP_RESET_PATH)
formal-mutant_103: FORMAL_DIFFER = u_mbist.element $(FORMAL_DATA_PIPE)

formal-mutant_106: FORMAL_PATCH = mutant_106
formal-mutant_106: FORMAL_TOP = osorno_teq
formal-mutant_106: FORMAL_BLACKBOXES = $(FORMAL_TOP_BLACKBOXES)
formal-mutant_106: FORMAL_RESET_PATH = $(FORMAL_TOP_RESET_PATH)
formal-mutant_106: FORMAL_EXPECTED = FAIL

# Mutant 8 sits in lane 3, so the lane is its scope. The lane's rst_n is the
# top's synchronized core reset, delayed but never shortened, so it is low for
# at least the specification's 16 cycles. The valid pipe keeps shifting in
# reset, and while the FIFO's write pointer is held at 0 that can write
# entry 0, which the next write after reset overwrites before any read.
formal-mutant_8 formal-mutant_8_short_reset: FORMAL_PATCH = mutant_8
formal-mutant_8 formal-mutant_8_short_reset: FORMAL_TOP = teq_lane
formal-mutant_8 formal-mutant_8_short_reset: FORMAL_BLACKBOXES = $(FORMAL_LANE_BLACKBOXES)
formal-mutant_8 formal-mutant_8_short_reset: FORMAL_DIFFER = u_demapper.valid_pipe u_llr_fifo.g_entry[0].value
formal-mutant_8_short_reset: FORMAL_RESET_CYCLES = 8
formal-mutant_8_short_reset: FORMAL_EXPECTED = FAIL

FORMAL_RESET_CYCLES ?= 16
FORMAL_EXPECTED ?= PASS
FORMAL_DIFFER ?=
FORMAL_RESET_PATH ?=

$(addprefix formal-,$(FORMAL_RUNS)): formal-%: $(FORMAL_SOURCES)
	rm -rf $(FORMAL_BUILD)/$*
	mkdir -p $(FORMAL_BUILD)/$*
	cp -r rtl $(FORMAL_BUILD)/$*/rtl
	patch -s -d $(FORMAL_BUILD)/$* -p1 < $(FORMAL_DIR)/$(FORMAL_PATCH).patch
	echo $(FORMAL_EXPECTED) > $(FORMAL_BUILD)/$*/expected
	cp $(FORMAL_DIR)/mutant.sby $(FORMAL_BUILD)/$*/
	start=$$(date +%s); \
	FORMAL_TOP='$(FORMAL_TOP)' FORMAL_BLACKBOXES='$(FORMAL_BLACKBOXES)' FORMAL_DIFFER='$(FORMAL_DIFFER)' \
	FORMAL_RESET_PATH='$(FORMAL_RESET_PATH)' FORMAL_RESET_CYCLES=$(FORMAL_RESET_CYCLES) \
	FORMAL_MODEL=$(FORMAL_BUILD)/$*/model FORMAL_GATE_RTL=$(FORMAL_BUILD)/$*/rtl TMPDIR=/tmp \
		yosys -q -l $(FORMAL_BUILD)/$*/miter.log -c $(FORMAL_DIR)/miter.tcl > /dev/null \
	&& (cd $(FORMAL_BUILD)/$* && TMPDIR=/tmp sby -f mutant.sby > sby.log 2>&1); \
	echo $$(( $$(date +%s) - start )) > $(FORMAL_BUILD)/$*/seconds
	@grep -E 'summary|DONE' $(FORMAL_BUILD)/$*/sby.log || true
	@result=$$(awk '{print $$1; exit}' $(FORMAL_BUILD)/$*/mutant/status 2>/dev/null); \
	echo $${result:-ERROR} > $(FORMAL_BUILD)/$*/result; \
	test "$${result}" = "$(FORMAL_EXPECTED)" \
		|| (echo "$*: SBY gave $${result:-no result}, expected $(FORMAL_EXPECTED)"; exit 1)
