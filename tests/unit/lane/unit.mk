# Lane unit bench: make unit-lane

LANE_UNIT_DIR   := tests/unit/lane
LANE_UNIT_BUILD := $(BUILD)/unit_lane
LANE_UNIT_SEQ   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

LANE_UNIT_RTL := rtl/lane/teq_lane_pkg.sv \
                 $(filter-out rtl/lane/teq_lane_pkg.sv,$(wildcard rtl/lane/*.sv)) \
                 rtl/common/teq_clock_gate.sv rtl/common/teq_spare_group.sv tb/kit_cells.sv \
                 tb/models/fakeram_256x128.sv tb/models/teq_sram_model.sv

LANE_UNIT_VFLAGS := --cc --exe --build -j 2 --assert -O2 --x-assign unique --x-initial unique \
                    --public-flat-rw -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                    -Wno-TIMESCALEMOD --top-module teq_lane

# The lane's four taps, the planned six and the top of the accepted range
LANE_UNIT_TAPS := 4 6 7

.PHONY: unit-lane

$(LANE_UNIT_BUILD)/taps%/Vteq_lane: $(LANE_UNIT_RTL) $(LANE_UNIT_DIR)/tb_lane.cpp
	mkdir -p $(LANE_UNIT_BUILD)/taps$*
	verilator $(LANE_UNIT_VFLAGS) -GFF_TAPS=$* -Mdir $(LANE_UNIT_BUILD)/taps$* -o Vteq_lane \
	  $(LANE_UNIT_RTL) $(LANE_UNIT_SEQ) $(abspath $(LANE_UNIT_DIR)/tb_lane.cpp) \
	  > $(LANE_UNIT_BUILD)/verilator_taps$*.log 2>&1 \
	  || (tail -30 $(LANE_UNIT_BUILD)/verilator_taps$*.log; false)

# The committed stream case has four taps; other tap counts need their own fit
$(LANE_UNIT_BUILD)/stream_taps%/case.hex: model/make_cases.py model/teq_model.py
	python3 model/make_cases.py --ff-taps $* --out $(LANE_UNIT_BUILD)/stream_taps$* > /dev/null

unit-lane: $(foreach t,$(LANE_UNIT_TAPS),$(LANE_UNIT_BUILD)/taps$(t)/Vteq_lane) \
           $(LANE_UNIT_BUILD)/stream_taps6/case.hex $(LANE_UNIT_BUILD)/stream_taps7/case.hex
	$(LANE_UNIT_DIR)/run_unit.sh $(LANE_UNIT_BUILD)
