ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/residual
BINARY := $(BUILD)/obj/Vresidual_tb

SOURCES := $(ROOT)/rtl/galah_pkg.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/dequant.sv \
	$(ROOT)/rtl/inverse_transform.sv \
	icg_model.sv \
	residual_tb.sv

# Each case: generator options, then testbench options.
CASES := edge_10bit_flat mixed_8bit_flat mixed_10bit_lists mixed_9bit_lists stress_10bit stress_8bit_flat \
	slow_consumer rate_4x4 rate_8x8 rate_16x16 rate_pcm rate_concealed core_reset

GEN_edge_10bit_flat := --seed 13 --depth 10 --lists flat --edge --mbs 10
RUN_edge_10bit_flat := +mbs=10 +ready_pct=90
GEN_mixed_8bit_flat := --seed 1 --depth 8 --lists flat --mbs 80
RUN_mixed_8bit_flat := +mbs=80 +ready_pct=100
GEN_mixed_10bit_lists := --seed 2 --depth 10 --lists random --mbs 80
RUN_mixed_10bit_lists := +mbs=80 +ready_pct=60 +gap_pct=30
GEN_mixed_9bit_lists := --seed 3 --depth 9 --lists random --mbs 60
RUN_mixed_9bit_lists := +mbs=60 +ready_pct=85 +gap_pct=10
GEN_stress_10bit := --seed 4 --depth 10 --lists random --stress --mbs 80
RUN_stress_10bit := +mbs=80 +ready_pct=40 +gap_pct=20
GEN_stress_8bit_flat := --seed 5 --depth 8 --lists flat --stress --mbs 60
RUN_stress_8bit_flat := +mbs=60 +ready_pct=95
GEN_slow_consumer := --seed 12 --depth 10 --lists random --mbs 30
RUN_slow_consumer := +mbs=30 +ready_pct=5
GEN_rate_4x4 := --seed 6 --depth 10 --lists random --kinds 4x4 --mbs 40
RUN_rate_4x4 := +mbs=40 +max_cycles_per_mb=132
GEN_rate_8x8 := --seed 7 --depth 10 --lists random --kinds 8x8 --mbs 40
RUN_rate_8x8 := +mbs=40 +max_cycles_per_mb=150
GEN_rate_16x16 := --seed 8 --depth 8 --lists random --kinds 16x16 --mbs 40
RUN_rate_16x16 := +mbs=40 +max_cycles_per_mb=132
GEN_rate_pcm := --seed 9 --depth 10 --kinds pcm --mbs 20
RUN_rate_pcm := +mbs=20 +max_cycles_per_mb=132
GEN_rate_concealed := --seed 10 --depth 8 --kinds concealed --mbs 20
RUN_rate_concealed := +mbs=20 +max_cycles_per_mb=132
GEN_core_reset := --seed 11 --depth 10 --lists random --mbs 30
RUN_core_reset := +mbs=30 +ready_pct=80 +reset_at=700

.PHONY: test build clean
test: $(BINARY)
	@rm -f $(BUILD)/results.txt
	@$(foreach case,$(CASES), \
		python3 gen_vectors.py --out $(BUILD)/$(case) $(GEN_$(case)) || exit 1; \
		$(BINARY) +vectors=$(BUILD)/$(case) $(RUN_$(case)) > $(BUILD)/$(case).log 2>&1; \
		grep -E "^(cycles per MB|ERROR)" $(BUILD)/$(case).log | head -4; \
		grep -E "^(PASS|FAIL)" $(BUILD)/$(case).log >> $(BUILD)/results.txt \
			|| echo "FAIL $(case): no result" >> $(BUILD)/results.txt;)
	@cat $(BUILD)/results.txt
	@echo "$$(grep -c ^PASS $(BUILD)/results.txt) passed, $$(grep -c ^FAIL $(BUILD)/results.txt) failed"
	@! grep -q ^FAIL $(BUILD)/results.txt

build: $(BINARY)

$(BINARY): $(SOURCES)
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing --timescale 1ns/100ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module residual_tb -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1 \
		|| (tail -30 $(BUILD)/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/results.txt $(foreach case,$(CASES),$(BUILD)/$(case) $(BUILD)/$(case).log)
