ROOT := $(abspath ../..)
RESULTS ?= $(ROOT)/build/flow/results/asap7/galah_cabac/base

# A placed database, a netlist, or a cell list.
DESIGN ?= $(RESULTS)/3_place.odb

.PHONY: share bad
share:
	python3 slvt_share.py $(DESIGN)

# FAULT CASE
# A cell list with 6 SLVT cells of 19, so this target fails.
bad:
	python3 slvt_share.py $(ROOT)/tests/cases/slvt_over_limit.cells
