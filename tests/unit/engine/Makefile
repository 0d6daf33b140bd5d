ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/engine
SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
ICARUS_SEEDS ?= 101 102 103 104
SLICES ?= 6
BINS ?= 600

SOURCES := $(ROOT)/rtl/galah_pkg.sv \
	$(ROOT)/rtl/arith_decoder.sv \
	$(ROOT)/rtl/context_store.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/sram_ctx_bank.sv \
	$(ROOT)/rtl/sram_256x64.sv \
	$(ROOT)/macros/fakeregfile_64x64.v \
	$(ROOT)/macros/fakeram_256x64.v \
	icg_model.sv \
	engine_tb.sv

VERILATOR_BINARY := $(BUILD)/obj/Vengine_tb
ICARUS_IMAGE := $(BUILD)/engine_tb.vvp

# Each seed runs its own generated stream. A seed's log keeps its scenario counts,
# and summary.py fails the run when a seed fails or a cache scenario never occurred.
define run-seed
	python3 engine_vectors.py --seed $(2) --slices $(SLICES) --bins $(BINS) --out $(BUILD)/vectors_$(2) > /dev/null
	$(1) +vectors=$(BUILD)/vectors_$(2) +seed=$(2) > $(BUILD)/seed_$(2).log 2>&1; grep -E "^(PASS|FAIL|ERROR)" $(BUILD)/seed_$(2).log | head -5

endef

.PHONY: test verilator icarus clean
test: verilator icarus
	@python3 summary.py $(addprefix $(BUILD)/seed_,$(addsuffix .log,$(SEEDS) $(ICARUS_SEEDS)))

verilator: $(VERILATOR_BINARY)
	@$(foreach seed,$(SEEDS),$(call run-seed,$(VERILATOR_BINARY),$(seed)))

icarus: $(ICARUS_IMAGE)
	@$(foreach seed,$(ICARUS_SEEDS),$(call run-seed,vvp -n $(ICARUS_IMAGE),$(seed)))

$(VERILATOR_BINARY): $(SOURCES)
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing --timescale 1ns/100ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module engine_tb -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -30 $(BUILD)/verilator.log; exit 1)

$(ICARUS_IMAGE): $(SOURCES)
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $(SOURCES) > $(BUILD)/iverilog.log 2>&1 || (tail -30 $(BUILD)/iverilog.log; exit 1)

clean:
	rm -rf $(BUILD)/obj $(ICARUS_IMAGE) $(BUILD)/vectors_* $(BUILD)/seed_*.log
