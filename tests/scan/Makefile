ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/scripts/scan
CELLS := $(ROOT)/build/scripts/cells/asap7_cells.v
RESULTS ?= $(ROOT)/build/flow/results/asap7/galah_cabac/base
REPORTS ?= $(ROOT)/build/flow/reports/asap7/galah_cabac/base

# The stitched netlist, or the placed database to write it from, and the stitching's chain report.
NETLIST ?= $(RESULTS)/3_place.odb
REPORT ?= $(REPORTS)/scan_chains.rpt

.PHONY: shift bad cells clean
shift: $(CELLS)
	python3 scan_shift.py $(NETLIST) $(if $(REPORT),--report $(REPORT)) --cells $(CELLS) --build $(BUILD)/shift

# FAULT CASE
# The same netlist with one scan input tied, so this target fails.
bad: $(CELLS)
	python3 scan_shift.py $(NETLIST) --faults $(ROOT)/tests/cases/scan_tied_si.txt --cells $(CELLS) --build $(BUILD)/bad

cells: $(CELLS)

$(CELLS): $(ROOT)/tests/cells/liberty_models.py
	python3 $< --out $@

clean:
	rm -rf $(BUILD)
