ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/scripts/fourstate

# Empty for the RTL; a netlist (.v) or a database (.odb) to write one from.
NETLIST ?=

CELLS := $(ROOT)/build/scripts/cells/asap7_cells.v
RTL := $(shell python3 $(ROOT)/flow/design_files.py $(ROOT)/design.json)
MODELS := $(wildcard $(ROOT)/macros/*.v) $(ROOT)/tests/cells/ICGx1_ASAP7_75t_L.v
STREAM := +stream=$(ROOT)/tests/cases/config.in.hex +expected=$(ROOT)/tests/cases/config.out.hex

# Icarus prints a "sorry" line for every constant select in an always_comb, and these say nothing
# about the result, so they are dropped from the log shown.
define simulate
	mkdir -p $(BUILD)/$(1)
	rm -f $(BUILD)/$(1)/sim.vvp
	iverilog -g2012 -s fourstate_tb -o $(BUILD)/$(1)/sim.vvp fourstate_tb.sv $(2) > $(BUILD)/$(1)/compile.log 2>&1; \
	  status=$$?; grep -v "sorry: constant selects" $(BUILD)/$(1)/compile.log; exit $$status
	vvp -n $(BUILD)/$(1)/sim.vvp $(STREAM) | tee $(BUILD)/$(1)/sim.log
	grep -q "^FOURSTATE PASS" $(BUILD)/$(1)/sim.log
endef

.PHONY: rtl netlist bad cells clean
rtl:
	$(call simulate,rtl,$(RTL) $(MODELS))

# NETLIST
cells: $(CELLS)

$(CELLS): $(ROOT)/tests/cells/liberty_models.py
	python3 $< --out $@

netlist: $(CELLS)
	test -n "$(NETLIST)" || (echo "FOURSTATE FAIL give NETLIST=file.v or file.odb" && exit 1)
	mkdir -p $(BUILD)/netlist
	case "$(NETLIST)" in \
	  *.odb) printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(NETLIST)) $(BUILD)/netlist/galah_cabac.v > $(BUILD)/netlist/write.tcl && \
	         openroad -no_init -threads 2 -exit $(BUILD)/netlist/write.tcl > $(BUILD)/netlist/write.log ;; \
	  *) cp $(abspath $(NETLIST)) $(BUILD)/netlist/galah_cabac.v ;; \
	esac
	$(call simulate,netlist,$(CELLS) $(BUILD)/netlist/galah_cabac.v $(MODELS))

# FAULT CASE
# A reset synchronizer that never asserts must leave outputs unknown, so this target fails.
bad:
	$(call simulate,bad,$(filter-out %/reset_sync.sv,$(RTL)) $(ROOT)/tests/cases/reset_sync_stuck.sv $(MODELS))

clean:
	rm -rf $(BUILD)
