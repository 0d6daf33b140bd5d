ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/predict
VERILATOR := verilator --binary --timing --timescale 1ns/100ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style
CASES := mixed8 mixed10 depths nxn4 nxn8 nxn8_uncoded large conceal pcm narrow wide
# Each pacing is the percentage of cycles with a residual offered and with the output ready.
PACINGS := 100:100 60:100 100:50 70:35

SOURCES := $(ROOT)/rtl/galah_pkg.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/recon_add_clip.sv \
	$(ROOT)/rtl/neighbor_lines.sv \
	$(ROOT)/rtl/intra_predictor.sv \
	$(ROOT)/rtl/sram_256x128.sv \
	$(ROOT)/macros/fakeram_256x128.v \
	icg_model.sv \
	predict_tb.sv

# Icarus is four-state, so these runs also show that no unknown value reaches a sample or a control output.
ICARUS_CASES := mixed8 narrow conceal pcm nxn8

.PHONY: test icarus cases clean
test: $(BUILD)/lanes4/sim $(BUILD)/lanes2/sim $(BUILD)/lanes8/sim cases
	rm -f $(BUILD)/run_*.log
	for name in $(CASES); do \
	  for pacing in $(PACINGS); do \
	    $(BUILD)/lanes4/sim +case=$(BUILD)/cases/$$name +valid=$${pacing%%:*} +ready=$${pacing##*:} +seed=7 \
	      > $(BUILD)/run_4_$${name}_$${pacing%%:*}_$${pacing##*:}.log; \
	  done; \
	  $(BUILD)/lanes4/sim +case=$(BUILD)/cases/wide +reset_at=3000 +next=$(BUILD)/cases/$$name +valid=80 +ready=70 \
	    > $(BUILD)/run_4_$${name}_reset.log; \
	  for lanes in 2 8; do \
	    $(BUILD)/lanes$$lanes/sim +case=$(BUILD)/cases/$$name +seed=3 > $(BUILD)/run_$${lanes}_$${name}_100_100.log; \
	    $(BUILD)/lanes$$lanes/sim +case=$(BUILD)/cases/$$name +valid=70 +ready=40 +seed=5 > $(BUILD)/run_$${lanes}_$${name}_70_40.log; \
	  done; \
	done
	@grep -h -E "^(PASS|FAIL|ERROR|cycles)" $(BUILD)/run_*.log | sort | uniq -c | sort -k2 | grep -v "^ *[0-9]* cycles" || true
	@python3 -c "import glob,sys; bad=[f for f in glob.glob('$(BUILD)/run_*.log') if not open(f).read().count('PASS ')]; print('\n'.join('FAIL ' + f for f in bad)); print('%d runs, %d failed' % (len(glob.glob('$(BUILD)/run_*.log')), len(bad))); sys.exit(1 if bad else 0)"

icarus: cases
	iverilog -g2012 -o $(BUILD)/icarus_sim -s predict_tb $(SOURCES) 2>&1 | grep -v "sorry: constant selects" || true
	rm -f $(BUILD)/icarus_*.log
	for name in $(ICARUS_CASES); do \
	  vvp -n $(BUILD)/icarus_sim +case=$(BUILD)/cases/$$name +valid=70 +ready=60 > $(BUILD)/icarus_$$name.log; \
	done
	@grep -h -E "^(PASS|FAIL|ERROR)" $(BUILD)/icarus_*.log
	@! grep -L "^PASS " $(BUILD)/icarus_*.log | grep .

cases:
	python3 ref_predict.py $(BUILD)/cases

$(BUILD)/lanes%/sim: $(SOURCES)
	mkdir -p $(BUILD)/lanes$*
	$(VERILATOR) -GLANES=$* --top-module predict_tb -Mdir $(BUILD)/lanes$* -o sim $(SOURCES) > $(BUILD)/lanes$*/verilator.log 2>&1 \
	  || (tail -30 $(BUILD)/lanes$*/verilator.log; exit 1)

clean:
	rm -rf $(BUILD)/lanes2 $(BUILD)/lanes4 $(BUILD)/lanes8 $(BUILD)/cases $(BUILD)/run_*.log
