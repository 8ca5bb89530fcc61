# Revision 1 register block unit bench: make eco-regs-unit, and
# make eco-regs-unit-planted to see it fail on errors planted in copies of the
# patched teq_regs

BUILD        ?= build
ERU_BUILD     = $(BUILD)/eco_regs_unit
ERU_BENCH    := tests/eco/tb_regs_status.sv
ERU_SRC       = $(ERU_BUILD)/src
ERU_REGS      = $(ERU_SRC)/rtl/top/teq_regs.sv
ERU_RTL       = $(ERU_SRC)/rtl/common/teq_sync.sv $(ERU_SRC)/rtl/common/teq_revision.sv tb/kit_cells.sv
ERU_VFLAGS   := --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                --top-module tb_regs_status
ERU_PLANTS   := bit_0 bit_1 unnamed_read read_new

# Planted errors: each swaps a STATUS bit's error and clear branches, so that
# the clear wins. The expressions take the four lines of the two branches
# together and reorder them.
ERU_PLANT_SED_bit_0 := /^ *if (framing_error) begin/{N;N;N;s/if (framing_error) begin\n\(.*\)\n\( *end else \)if (\(.*\)) begin\n\(.*\)/if (\3) begin\n\4\n\2if (framing_error) begin\n\1/}
ERU_PLANT_SED_bit_1 := /else if (apr_framing_error) begin/{N;N;N;s/\(.*\)\n\(.*\)\n\(.*\)\n\(.*\)/\3\n\4\n\1\n\2/}

# Planted error: the read mux returns STATUS bit 0 on every unnamed address.
# Each '\'' ends the shell's quoted sed script, adds one quote and reopens it.
ERU_PLANT_SED_unnamed_read := s/^\( *default: *read_value = \)'\''0;/\1{15'\''d0, status_framing};/

# Planted error: a read shows an error sampled at its own edge
ERU_PLANT_SED_read_new := s/{14'\''d0, status_apr_framing, status_framing}/{14'\''d0, status_apr_framing_d, status_framing | framing_error}/

.PHONY: eco-regs-unit eco-regs-unit-planted

# Own patched copy of the RTL: make eco-source empties the shared one, and CI
# runs it beside make test.
$(ERU_SRC)/patched: eco/rtl.patch $(wildcard rtl/*/*.sv)
	rm -rf $(ERU_SRC)
	mkdir -p $(ERU_SRC)
	cp -r rtl $(ERU_SRC)/
	patch -d $(ERU_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch > $(ERU_SRC)/patch.log
	touch $@

eco-regs-unit: $(ERU_SRC)/patched
	mkdir -p $(ERU_BUILD)/bench
	verilator $(ERU_VFLAGS) -Mdir $(ERU_BUILD)/bench/obj -o tb $(ERU_BENCH) $(ERU_REGS) $(ERU_RTL) \
	  > $(ERU_BUILD)/bench/build.log 2>&1 || (tail -20 $(ERU_BUILD)/bench/build.log; false)
	$(ERU_BUILD)/bench/obj/tb > $(ERU_BUILD)/bench/sim.log 2>&1 || (grep -m 20 FAIL $(ERU_BUILD)/bench/sim.log; false)
	grep '^clears with an error' $(ERU_BUILD)/bench/sim.log
	grep '^reads with an error' $(ERU_BUILD)/bench/sim.log
	grep '^PASS tb_regs_status' $(ERU_BUILD)/bench/sim.log

# $(1) planted error
define eru_plant
.PHONY: eco-regs-unit-planted-$(1)
eco-regs-unit-planted: eco-regs-unit-planted-$(1)
eco-regs-unit-planted-$(1): $(ERU_SRC)/patched
	rm -rf $(ERU_BUILD)/planted/$(1)
	mkdir -p $(ERU_BUILD)/planted/$(1)
	sed '$(ERU_PLANT_SED_$(1))' $(ERU_REGS) > $(ERU_BUILD)/planted/$(1)/teq_regs.sv
	! cmp -s $(ERU_REGS) $(ERU_BUILD)/planted/$(1)/teq_regs.sv
	verilator $(ERU_VFLAGS) -Mdir $(ERU_BUILD)/planted/$(1)/obj -o tb $(ERU_BENCH) \
	  $(ERU_BUILD)/planted/$(1)/teq_regs.sv $(ERU_RTL) > $(ERU_BUILD)/planted/$(1)/build.log 2>&1 \
	  || (tail -20 $(ERU_BUILD)/planted/$(1)/build.log; false)
	! $(ERU_BUILD)/planted/$(1)/obj/tb > $(ERU_BUILD)/planted/$(1)/sim.log 2>&1
	grep -m 3 '^FAIL' $(ERU_BUILD)/planted/$(1)/sim.log
	@echo "eco-regs-unit-planted: the bench fails on $(1)'s planted error"
endef

$(foreach plant,$(ERU_PLANTS),$(eval $(call eru_plant,$(plant))))

eco-regs-unit-planted:
	@echo "eco-regs-unit-planted: $(words $(ERU_PLANTS)) planted errors caught"

test: eco-regs-unit eco-regs-unit-planted
