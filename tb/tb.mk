# Top-level testbench, outside signoff, with the Verilator flags that signoff uses
TB_DIR := $(BUILD)/tb/bench
TB_RTL := rtl/lane/teq_lane_pkg.sv \
	$(filter-out rtl/lane/teq_lane_pkg.sv,$(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
TB_SOURCES := tb/cells.sv tb/kit_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/teq_sram_model.sv \
	$(TB_RTL) tb/osorno_teq_tb.sv
TB_PERIOD := 0.889

.PHONY: bench

$(TB_DIR)/obj/bench: $(TB_SOURCES)
	mkdir -p $(TB_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		--cc --main --exe --build -j 2 --prefix Vbench --top-module osorno_teq_tb -o bench \
		--Mdir $(TB_DIR)/obj $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
		|| (grep -A3 '%Error' $(TB_DIR)/build.log; exit 1)

# Every run of the design's bench, each judged on its own log
bench: $(TB_DIR)/obj/bench
	python3 -c 'import json; print("\n".join(json.load(open("designs/osorno_teq.json"))["bench"]["plusargs"]))' \
		> $(TB_DIR)/runs.txt
	@failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(TB_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=$(TB_PERIOD) > $(TB_DIR)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if grep -q '^BENCH PASS' $(TB_DIR)/$$name.log \
			&& ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(TB_DIR)/$$name.log; then \
			printf 'pass  %-48s %6.2f s\n' "$$name" "$$seconds"; \
		else \
			printf 'FAIL  %-48s %6.2f s  %s\n' "$$name" "$$seconds" "$(TB_DIR)/$$name.log"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(TB_DIR)/runs.txt; \
	test $$failed -eq 0

test: bench
