ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/frontend
VERILATOR := verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style
# The kit's ICG cell has no simulation model, so the unit benches use a behavioural clock gate.
CLOCK_GATE := clock_gate_model.sv
WRAPPERS := $(ROOT)/rtl/sram_ctx_bank.sv $(ROOT)/rtl/sram_256x64.sv $(ROOT)/rtl/sram_128x64.sv \
  $(ROOT)/rtl/sram_256x128.sv

.PHONY: all mbist frontend output reset_x clean

all: mbist output frontend reset_x

# MEMORY BIST
# A run without faults, a stuck output bit forced by the bench, and one faulty model copy per entry
# (fault name, then the fail bits it must give).
MBIST_FAULTS := coef_stuck:030 bank_coupling:003 line_decoder:3c0

mbist:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module mbist_tb -Mdir $(BUILD)/mbist_clean -o sim \
	  $(CLOCK_GATE) $(ROOT)/rtl/mbist_controller.sv $(WRAPPERS) $(ROOT)/macros/*.v mbist_tb.sv
	$(BUILD)/mbist_clean/sim +expect_fail=000 | tee $(BUILD)/mbist_clean.log
	$(BUILD)/mbist_clean/sim +expect_fail=200 +stuck_chroma_hi | tee $(BUILD)/mbist_stuck_chroma_hi.log
	for entry in $(MBIST_FAULTS); do \
	  fault=$${entry%%:*}; expect=$${entry##*:}; \
	  python3 inject_fault.py $$fault $(ROOT)/macros $(BUILD)/macros_$$fault || exit 1; \
	  $(VERILATOR) --top-module mbist_tb -Mdir $(BUILD)/mbist_$$fault -o sim \
	    $(CLOCK_GATE) $(ROOT)/rtl/mbist_controller.sv $(WRAPPERS) $(BUILD)/macros_$$fault/*.v mbist_tb.sv || exit 1; \
	  $(BUILD)/mbist_$$fault/sim +expect_fail=$$expect | tee $(BUILD)/mbist_$$fault.log; \
	done
	! grep -L "MBIST PASS" $(BUILD)/mbist_*.log | grep .

# STREAM FRONT END
# Random streams by seed, a core reset inside a table payload, a run at full input rate, and the
# streams of tests/cases.
FRONTEND_SEEDS := 1 2 3 4 5 6
FRONTEND_BENCH := $(BUILD)/frontend/sim

$(FRONTEND_BENCH): $(CLOCK_GATE) $(ROOT)/rtl/stream_frontend.sv frontend_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module frontend_tb -Mdir $(BUILD)/frontend -o sim \
	  $(CLOCK_GATE) $(ROOT)/rtl/stream_frontend.sv frontend_tb.sv

frontend: $(FRONTEND_BENCH)
	rm -f $(BUILD)/frontend_*.log
	for seed in $(FRONTEND_SEEDS); do \
	  python3 frontend_vectors.py --seed $$seed $(BUILD)/vectors_$$seed || exit 1; \
	  $(FRONTEND_BENCH) +vectors=$(BUILD)/vectors_$$seed +gap=30 +verilator+seed+$$seed \
	    | tee $(BUILD)/frontend_$$seed.log; \
	done
	python3 frontend_vectors.py --seed 11 --reset $(BUILD)/vectors_reset
	$(FRONTEND_BENCH) +vectors=$(BUILD)/vectors_reset +gap=20 | tee $(BUILD)/frontend_reset.log
	python3 frontend_vectors.py --seed 12 $(BUILD)/vectors_full_rate
	$(FRONTEND_BENCH) +vectors=$(BUILD)/vectors_full_rate +full_rate | tee $(BUILD)/frontend_full_rate.log
	for case in $(wildcard $(ROOT)/tests/cases/*.in.hex); do \
	  name=$$(basename $$case .in.hex); \
	  python3 frontend_vectors.py --stream $$case $(BUILD)/case_$$name || exit 1; \
	  $(FRONTEND_BENCH) +vectors=$(BUILD)/case_$$name +gap=20 | tee $(BUILD)/frontend_case_$$name.log; \
	done
	! grep -L "FRONTEND PASS" $(BUILD)/frontend_*.log | grep .

# SAMPLE OUTPUT
output:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module output_tb -Mdir $(BUILD)/output -o sim \
	  $(CLOCK_GATE) $(ROOT)/rtl/sample_output.sv output_tb.sv
	$(BUILD)/output/sim | tee $(BUILD)/output.log
	grep -q "OUTPUT PASS" $(BUILD)/output.log

# FOUR-STATE RESET CHECK
reset_x:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/reset_x $(CLOCK_GATE) $(ROOT)/rtl/stream_frontend.sv \
	  $(ROOT)/rtl/sample_output.sv $(ROOT)/rtl/mbist_controller.sv reset_x_tb.sv
	vvp -n $(BUILD)/reset_x | tee $(BUILD)/reset_x.log
	grep -q "RESET X PASS" $(BUILD)/reset_x.log

clean:
	rm -rf $(BUILD)/mbist_* $(BUILD)/macros_* $(BUILD)/frontend $(BUILD)/vectors_* $(BUILD)/case_* \
	  $(BUILD)/output $(BUILD)/reset_x $(BUILD)/*.log
