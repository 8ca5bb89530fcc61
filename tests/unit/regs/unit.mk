# Register block unit bench: make regs-unit, and make regs-unit-planted to see
# it fail on errors planted in copies of teq_regs

RU_BUILD     = $(BUILD)/regs_unit
RU_BENCH    := tests/unit/regs/tb_regs_status.sv
RU_REGS     := rtl/top/teq_regs.sv
RU_RTL      := rtl/common/teq_sync.sv rtl/common/teq_revision.sv rtl/common/teq_clock_gate.sv tb/kit_cells.sv tb/cells.sv
RU_VFLAGS   := --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
               -Wno-MODDUP --top-module tb_regs_status
RU_PLANTS   := bit_0 bit_1 unnamed_read read_new

# Planted errors: each swaps a STATUS bit's error and clear branches, so that
# the clear wins. The expressions take the four lines of the two branches
# together and reorder them.
RU_PLANT_SED_bit_0 := /^ *if (framing_error) begin/{N;N;N;s/if (framing_error) begin\n\(.*\)\n\( *end else \)if (\(.*\)) begin\n\(.*\)/if (\3) begin\n\4\n\2if (framing_error) begin\n\1/}
RU_PLANT_SED_bit_1 := /^ *if (apr_framing_error) begin/{N;N;N;s/if (apr_framing_error) begin\n\(.*\)\n\( *end else \)if (\(.*\)) begin\n\(.*\)/if (\3) begin\n\4\n\2if (apr_framing_error) begin\n\1/}

# Planted error: the read mux returns STATUS bit 0 on every unnamed address.
# Each '\'' ends the shell's quoted sed script, adds one quote and reopens it.
RU_PLANT_SED_unnamed_read := s/^\( *default: *read_value = \)'\''0;/\1{15'\''d0, status_framing};/

# Planted error: a read shows an error sampled at its own edge
RU_PLANT_SED_read_new := s/{14'\''d0, status_apr_framing, status_framing}/{14'\''d0, status_apr_framing | apr_framing_error, status_framing | framing_error}/

.PHONY: regs-unit regs-unit-planted

regs-unit:
	mkdir -p $(RU_BUILD)/bench
	verilator $(RU_VFLAGS) -Mdir $(RU_BUILD)/bench/obj -o tb $(RU_BENCH) $(RU_REGS) $(RU_RTL) \
	  > $(RU_BUILD)/bench/build.log 2>&1 || (tail -20 $(RU_BUILD)/bench/build.log; false)
	$(RU_BUILD)/bench/obj/tb > $(RU_BUILD)/bench/sim.log 2>&1 || (grep -m 20 FAIL $(RU_BUILD)/bench/sim.log; false)
	grep '^clears with an error' $(RU_BUILD)/bench/sim.log
	grep '^reads with an error' $(RU_BUILD)/bench/sim.log
	grep '^PASS tb_regs_status' $(RU_BUILD)/bench/sim.log

# $(1) planted error
define ru_plant
.PHONY: regs-unit-planted-$(1)
regs-unit-planted: regs-unit-planted-$(1)
regs-unit-planted-$(1):
	rm -rf $(RU_BUILD)/planted/$(1)
	mkdir -p $(RU_BUILD)/planted/$(1)
	sed '$(RU_PLANT_SED_$(1))' $(RU_REGS) > $(RU_BUILD)/planted/$(1)/teq_regs.sv
	! cmp -s $(RU_REGS) $(RU_BUILD)/planted/$(1)/teq_regs.sv
	verilator $(RU_VFLAGS) -Mdir $(RU_BUILD)/planted/$(1)/obj -o tb $(RU_BENCH) \
	  $(RU_BUILD)/planted/$(1)/teq_regs.sv $(RU_RTL) > $(RU_BUILD)/planted/$(1)/build.log 2>&1 \
	  || (tail -20 $(RU_BUILD)/planted/$(1)/build.log; false)
	! $(RU_BUILD)/planted/$(1)/obj/tb > $(RU_BUILD)/planted/$(1)/sim.log 2>&1
	grep -m 3 '^FAIL' $(RU_BUILD)/planted/$(1)/sim.log
	@echo "regs-unit-planted: the bench fails on $(1)'s planted error"
endef

$(foreach plant,$(RU_PLANTS),$(eval $(call ru_plant,$(plant))))

regs-unit-planted:
	@echo "regs-unit-planted: $(words $(RU_PLANTS)) planted errors caught"

test: regs-unit regs-unit-planted
