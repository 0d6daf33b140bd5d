FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
DESIGN_JSON ?= design.json
NUM_CORES ?= 8

BUILD := build/flow
RESULTS := $(BUILD)/results/asap7/galah_cabac/$(FLOW_VARIANT)
HASHES := $(BUILD)/hashes/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so the full list goes on the command line. DFFHQx4 has
# no scan twin, so synthesis must not use it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# config.mk computes VERILOG_FILES with a shell call at every expansion, and ORFS expands it many times
# while it reads its makefiles, so the list is given to ORFS here, once.
RTL_FILES := $(shell python3 flow/design_files.py $(DESIGN_JSON))

# ORFS runs the steps of a stage as separate goals of one make, so it is held to one job even when this
# make runs with -j.
ORFS := $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	VERILOG_FILES="$(RTL_FILES)" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

# STAGE INPUTS
NETLIST_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/design_files.py
SYNTH_INPUTS = $(HASHES)/netlist $(RESULTS)/1_2_yosys.v constraints/func.sdc
FLOORPLAN_INPUTS = $(HASHES)/synth $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc flow/config.mk flow/floorplan.mk \
	flow/scan_common.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl
PLACE_INPUTS = $(HASHES)/floorplan flow/config.mk flow/place.mk flow/scan_common.tcl flow/scan_stitch.tcl flow/scan_enable.tcl \
	flow/dma_place.tcl flow/global_place_start.tcl flow/global_place_end.tcl flow/detail_place_end.tcl
CTS_INPUTS = $(HASHES)/place flow/config.mk flow/cts.mk flow/cts_start.tcl flow/cts_end.tcl flow/clock_leaves.tcl flow/scan_enable.tcl flow/shift_hold.tcl \
	flow/corner_slack.tcl constraints/func.sdc
GRT_INPUTS = $(HASHES)/cts flow/config.mk flow/route.mk flow/global_route_start.tcl flow/global_route_end.tcl flow/corner_slack.tcl
ROUTE_INPUTS = $(HASHES)/grt flow/config.mk flow/route.mk flow/detail_route_start.tcl
ECO_INPUTS = $(HASHES)/route flow/config.mk flow/route.mk flow/eco.tcl flow/eco_common.tcl flow/eco_end.tcl \
	flow/eco_extract.tcl flow/shift_hold.tcl flow/corner_slack.tcl
FINAL_INPUTS = $(HASHES)/eco flow/config.mk flow/final.mk flow/final_start.tcl flow/final_end.tcl \
	flow/corner_slack.tcl flow/setup_swaps.tcl flow/eco_common.tcl

.PHONY: all synth floorplan place cts grt route eco final views check-floorplan check-floorplan-bad bumps timing-place ir-estimate FORCE
all: final views

# A stage runs again only when the hash of its inputs' contents changes. The hash file is
# rewritten only then, so its date follows the contents and never the inputs' own dates.
define content-hash
	@mkdir -p $(HASHES)
	@{ cat $(1); echo "$(DONT_USE) $(FLOW_HOME)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# SYNTHESIS
# The netlist depends on the RTL and the settings; the SDC only joins it in the synthesis database.
$(HASHES)/netlist: FORCE
	$(call content-hash,$(NETLIST_INPUTS))

$(RESULTS)/1_2_yosys.v: $(HASHES)/netlist
	$(ORFS) do-yosys-canonicalize do-yosys

$(HASHES)/synth: $(RESULTS)/1_2_yosys.v FORCE
	$(call content-hash,$(SYNTH_INPUTS))

$(RESULTS)/1_synth.odb: $(HASHES)/synth
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(RESULTS)/1_synth.odb

# FLOORPLAN
$(HASHES)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call content-hash,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(HASHES)/floorplan
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(HASHES)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call content-hash,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(HASHES)/place
	$(ORFS) do-place

place: $(RESULTS)/3_place.odb

# CLOCK TREE
$(HASHES)/cts: $(RESULTS)/3_place.odb FORCE
	$(call content-hash,$(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(HASHES)/cts
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# GLOBAL ROUTE
$(HASHES)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call content-hash,$(GRT_INPUTS))

$(RESULTS)/5_1_grt.odb: $(HASHES)/grt
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILLER CELLS
# The routed database keeps the flow's name for it, 5_3_fillcell.odb with 5_1_grt.sdc. The name 5_route.odb,
# which the final stage reads, belongs to the ECO's output.
$(HASHES)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call content-hash,$(ROUTE_INPUTS))

$(RESULTS)/5_3_fillcell.odb: $(HASHES)/route
	$(ORFS) do-5_2_route do-5_3_fillcell

route: $(RESULTS)/5_3_fillcell.odb

# ECO ON THE ROUTED DATABASE
# The stock incremental round (flow/eco.tcl): repair on the extracted parasitics of the routed database,
# legalization of the new and resized cells, and one router call on the whole database with no net held.
# The extraction runs in a session of its own (flow/eco_extract.tcl), because an extraction drops the
# router's patch shapes from the database that its session holds. The end (flow/eco_end.tcl) fails
# unless the router left no marker, no unrouted net and no antenna violation, adds the fillers and writes
# 5_route.odb, which the final stage reads. The stage reads the routed database and never writes it, so
# each run starts again from the router's result.
$(HASHES)/eco: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call content-hash,$(ECO_INPUTS))

$(RESULTS)/5_route.odb: $(HASHES)/eco
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc
	rm -f $(BUILD)/logs/asap7/galah_cabac/$(FLOW_VARIANT)/5_4_eco*.log
	ECO_INPUT="5_3_fillcell.odb 5_1_grt.sdc" ECO_SPEF=5_4_eco_before.spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_end.tcl RUN_LOG_NAME_STEM=5_4_eco_end

eco: $(RESULTS)/5_route.odb

# FINAL DATABASE, REPORT AND GDS
$(HASHES)/final: $(RESULTS)/5_route.odb FORCE
	$(call content-hash,$(FINAL_INPUTS))

# The final stage first chooses threshold swaps for setup on the ECO's routed extraction
# (flow/setup_swaps.tcl), which its report step applies (flow/final_start.tcl).
$(RESULTS)/6_final.gds: $(HASHES)/final
	mkdir -p $(BUILD)/reports/asap7/galah_cabac/$(FLOW_VARIANT)
	PLATFORM_DIR=$(PLATFORM_DIR) WC_LIBS="$(WC_LIBS)" DATABASE=$(RESULTS)/5_route.odb SDC=$(RESULTS)/5_route.sdc \
		SPEF=$(BUILD)/objects/asap7/galah_cabac/$(FLOW_VARIANT)/5_4_eco_after.spef \
		SWAPS=$(BUILD)/objects/asap7/galah_cabac/$(FLOW_VARIANT)/setup_swaps.txt \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/setup_swaps.tcl \
		> $(BUILD)/reports/asap7/galah_cabac/$(FLOW_VARIANT)/setup_swaps.log 2>&1 \
		|| { tail -n 20 $(BUILD)/reports/asap7/galah_cabac/$(FLOW_VARIANT)/setup_swaps.log; exit 1; }
	$(ORFS) do-finish do-gds

final: $(RESULTS)/6_final.gds

# FLOORPLAN AND SCAN CHECK
CHECK_FLOORPLAN := openroad -python -no_splash -exit flow/check_floorplan.py
BAD_FLOORPLAN := $(BUILD)/bad_floorplan/$(FLOW_VARIANT)

check-floorplan: $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_place.odb --config flow/config.mk

# The bad case must fail each of the checks that it breaks; this target passes only when it does.
check-floorplan-bad: $(RESULTS)/3_place.odb
	mkdir -p $(BAD_FLOORPLAN)
	GOOD_PLACED=$(RESULTS)/3_place.odb GOOD_CONFIG=flow/config.mk BAD_FOLDER=$(BAD_FLOORPLAN) \
		openroad -no_splash -exit tests/cases/floorplan/bad_placement.tcl > $(BAD_FLOORPLAN).log 2>&1
	@if $(CHECK_FLOORPLAN) --floorplan $(RESULTS)/2_floorplan.odb --placed $(BAD_FLOORPLAN)/3_place.odb \
		--final $(BAD_FLOORPLAN)/6_final.odb --config $(BAD_FLOORPLAN)/config.mk > $(BAD_FLOORPLAN)/check.log 2>&1; then \
		cat $(BAD_FLOORPLAN)/check.log; echo "check_floorplan.py passed the bad case"; exit 1; fi
	@cat $(BAD_FLOORPLAN)/check.log
	@for name in "macros placed" "macros unmoved" "edge keep-outs" "pin sides" "scan chains" "routing layers"; do \
		grep -q "^FAIL $$name" $(BAD_FLOORPLAN)/check.log || { echo "the bad case did not fail '$$name'"; exit 1; }; \
	done
	@grep -q "u_coef_buf0.u_macro moved .* in the final database" $(BAD_FLOORPLAN)/check.log \
		|| { echo "the bad case did not find the buffer moved in its final database"; exit 1; }
	@echo "check_floorplan.py failed the bad case as it should"

# BUMP FEEDS
# The sign-off grid is fed from the bumps over the die, at every M9 strap under a pad. The feed points
# come from the final database, whose mesh sign-off reads. The file is committed, and this target remakes
# it after the outline or the mesh changes.
bumps: $(RESULTS)/6_final.gds
	openroad -python -no_splash -exit flow/bumps.py $(RESULTS)/6_final.odb signoff/galah_cabac.bumps.toml

# PLACED TIMING
# Slack at the slow corner by clock, failing endpoints by unit and the worst paths, into the reports folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
WC_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(MACRO_LIBS)
TIMING_REPORT := $(BUILD)/reports/asap7/galah_cabac/$(FLOW_VARIANT)/3_place_timing.rpt

timing-place: $(RESULTS)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) WC_LIBS="$(WC_LIBS)" DATABASE=$(RESULTS)/3_place.odb \
		SDC=$(RESULTS)/3_place.sdc PATHS=20 openroad -no_splash -exit -threads $(NUM_CORES) flow/report_timing.tcl \
		| grep -v "STA-1140" > $(TIMING_REPORT)
	@sed -n '/WNS/p' $(TIMING_REPORT)

# CLOCK TREE BY STAGE
# The worst register clock-pin slew at the typical corner, where sign-off judges it, and each clock's
# insertion delay and skew, on the tree stage's and the global route's estimates and on the extraction
# of the routed database that the ECO reads (flow/clock_report.tcl). Each stage gets a log and a list of
# every clock pin in the reports folder.
REPORTS := $(BUILD)/reports/asap7/galah_cabac/$(FLOW_VARIANT)
OBJECTS := $(BUILD)/objects/asap7/galah_cabac/$(FLOW_VARIANT)
TT_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)) $(MACRO_LIBS)
CLOCK_REPORT = LIBS="$(TT_LIBS)" SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_splash -exit -threads $(NUM_CORES) flow/clock_report.tcl

# $(1): stage name, $(2): database, $(3): placement, global_routing or a SPEF
define clock-report
	STAGE=$(1) DATABASE=$(2) PARASITICS=$(3) PINS=$(REPORTS)/clock_pins_$(1).txt $(CLOCK_REPORT) \
		> $(REPORTS)/clock_$(1).log 2>&1 || { tail -n 20 $(REPORTS)/clock_$(1).log; exit 1; }
	grep "^CLOCK $(1) " $(REPORTS)/clock_$(1).log | grep -v "^CLOCK $(1)   "
endef

.PHONY: clock-report
clock-report: $(RESULTS)/5_route.odb
	$(call clock-report,tree,$(RESULTS)/4_cts.odb,placement)
	$(call clock-report,grt,$(RESULTS)/5_1_grt.odb,global_routing)
	$(call clock-report,routed,$(RESULTS)/5_3_fillcell.odb,$(OBJECTS)/5_4_eco_before.spef)

# STAGE TIMES
# Wall-clock time and peak memory of each stage to the final GDS, and the router's markers after each
# iteration, from the logs of the build folder (flow/stage_times.py).
.PHONY: stage-times
stage-times: $(RESULTS)/6_final.gds
	python3 flow/stage_times.py $(BUILD)/logs/asap7/galah_cabac/$(FLOW_VARIANT)

# SLACK FROM GLOBAL ROUTE TO ROUTING
# The same endpoints' setup slack at the slow corner and hold slack at the fast one, on the global
# route's estimate and on the routed database's extraction, in the flow's two-corner session
# (flow/endpoint_slack.tcl), and their spread (flow/slack_spread.py), from which the global-route
# repair's margins are set.
BC_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) $(MACRO_LIBS)
ENDPOINT_SLACK = SLOW_LIBS="$(WC_LIBS)" FAST_LIBS="$(BC_LIBS)" SDC=$(RESULTS)/5_1_grt.sdc SETUP_BELOW=120 HOLD_BELOW=80 \
	FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit -threads $(NUM_CORES) flow/endpoint_slack.tcl

.PHONY: slack-spread
slack-spread: $(RESULTS)/5_route.odb
	DATABASE=$(RESULTS)/5_1_grt.odb PARASITICS=global_routing OUTPUT=$(REPORTS)/slack_grt.txt $(ENDPOINT_SLACK) \
		> $(REPORTS)/slack_grt.log 2>&1 || { tail -n 20 $(REPORTS)/slack_grt.log; exit 1; }
	DATABASE=$(RESULTS)/5_3_fillcell.odb PARASITICS=$(OBJECTS)/5_4_eco_before.spef OUTPUT=$(REPORTS)/slack_routed.txt \
		$(ENDPOINT_SLACK) > $(REPORTS)/slack_routed.log 2>&1 || { tail -n 20 $(REPORTS)/slack_routed.log; exit 1; }
	python3 flow/slack_spread.py $(REPORTS)/slack_grt.txt $(REPORTS)/slack_routed.txt

# HAND-OFF VIEWS
# Every view of the final database goes into one folder, and the target fails unless each is there, not
# empty and, for the abstract, holds every port on its edge. The SPEF serves both corners, because ASAP7
# ships one set of extraction rules (one process corner). Each Liberty model is written in a session of
# its own with only that corner's libraries, and from the functional SDC without set_driving_cell,
# because write_timing_model counts the clock port's driving cell into every arc.
VIEWS ?= build/views/$(FLOW_VARIANT)
VIEW_LOGS ?= build/views/logs/$(FLOW_VARIANT)
TIMING_MODEL = PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(RESULTS)/6_final.odb SDC=$(VIEW_LOGS)/model.sdc \
	SPEF=$(VIEWS)/galah_cabac.spef VIEWS=$(VIEWS) openroad -no_splash -exit -threads $(NUM_CORES) flow/timing_model.tcl

# SDC VIEWS
# The port delays of the mode SDCs count from a register's clock arrival, which differs between
# corners, so each mode has a view for each corner with that arrival written in as a number. The view
# is then read in a plain sta session with the view netlist, the corner's Liberty and the view SPEF,
# and its slack from every input, to every output and at every register must equal the slack under the
# mode's own SDC in the session that wrote it.
SDC_VIEW = PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/galah_cabac.spef \
	openroad -no_splash -exit -threads $(NUM_CORES) flow/sdc_view.tcl
SDC_VIEW_CHECK = NETLIST=$(VIEWS)/galah_cabac.v SPEF=$(VIEWS)/galah_cabac.spef \
	sta -no_splash -exit -threads $(NUM_CORES) flow/sdc_view_check.tcl

# $(1): mode, $(2): corner, $(3): the corner's libraries
define sdc-view
	LIBS="$(3)" SDC=constraints/$(1).sdc CORNER=$(2) OUTPUT=$(VIEWS)/galah_cabac_$(1)_$(2).sdc \
		SLACKS=$(VIEW_LOGS)/slack_$(1)_$(2)_block.txt $(SDC_VIEW) > $(VIEW_LOGS)/sdc_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(VIEW_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	LIBS="$(3)" VIEW=$(VIEWS)/galah_cabac_$(1)_$(2).sdc SLACKS=$(VIEW_LOGS)/slack_$(1)_$(2)_view.txt \
		$(SDC_VIEW_CHECK) > $(VIEW_LOGS)/sdc_check_$(1)_$(2).log 2>&1 || { tail -n 20 $(VIEW_LOGS)/sdc_check_$(1)_$(2).log; exit 1; }
	python3 flow/compare_port_slack.py "$(1) $(2)" $(VIEW_LOGS)/slack_$(1)_$(2)_block.txt $(VIEW_LOGS)/slack_$(1)_$(2)_view.txt \
		$(VIEWS)/galah_cabac_$(1)_$(2).sdc > $(VIEW_LOGS)/sdc_compare_$(1)_$(2).log 2>&1; \
		status=$$?; cat $(VIEW_LOGS)/sdc_compare_$(1)_$(2).log; exit $$status
endef

views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS) $(VIEW_LOGS)
	mkdir -p $(VIEWS) $(VIEW_LOGS)
	cp $(RESULTS)/6_final.odb $(VIEWS)/galah_cabac.odb
	cp $(RESULTS)/6_final.gds $(VIEWS)/galah_cabac.gds
	DATABASE=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/views.tcl > $(VIEW_LOGS)/views.log 2>&1 \
		|| { tail -n 20 $(VIEW_LOGS)/views.log; exit 1; }
	$(call sdc-view,func,slow,$(WC_LIBS))
	$(call sdc-view,func,fast,$(BC_LIBS))
	$(call sdc-view,shift,slow,$(WC_LIBS))
	$(call sdc-view,shift,fast,$(BC_LIBS))
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEW_LOGS)/model.sdc
	LIBS="$(WC_LIBS)" CORNER=slow $(TIMING_MODEL) > $(VIEW_LOGS)/model_slow.log 2>&1 \
		|| { tail -n 20 $(VIEW_LOGS)/model_slow.log; exit 1; }
	LIBS="$(BC_LIBS)" CORNER=fast $(TIMING_MODEL) > $(VIEW_LOGS)/model_fast.log 2>&1 \
		|| { tail -n 20 $(VIEW_LOGS)/model_fast.log; exit 1; }
	python3 flow/check_views.py $(VIEWS)
	$(MAKE) --no-print-directory check-sdc-views-bad

# The bad view moves the -max output delay of dma_out by 1 ps. Its comparison must fail, and only on the
# setup slack of dma_out, so that a failure for another reason (a view that does not read) shows.
BAD_SDC_VIEW := $(VIEW_LOGS)/bad_sdc

.PHONY: check-sdc-views-bad
check-sdc-views-bad:
	@test -s $(VIEWS)/galah_cabac_func_slow.sdc -a -s $(VIEW_LOGS)/slack_func_slow_block.txt \
		|| { echo "no SDC view of func at slow in $(VIEWS): run make views"; exit 1; }
	rm -rf $(BAD_SDC_VIEW)
	mkdir -p $(BAD_SDC_VIEW)
	python3 tests/cases/sdc_view/bad_view.py $(VIEWS)/galah_cabac_func_slow.sdc $(BAD_SDC_VIEW)/galah_cabac_func_slow.sdc
	LIBS="$(WC_LIBS)" VIEW=$(BAD_SDC_VIEW)/galah_cabac_func_slow.sdc SLACKS=$(BAD_SDC_VIEW)/slack_view.txt \
		$(SDC_VIEW_CHECK) > $(BAD_SDC_VIEW)/sta.log 2>&1 || { tail -n 20 $(BAD_SDC_VIEW)/sta.log; exit 1; }
	@if python3 flow/compare_port_slack.py "func slow, bad view" $(VIEW_LOGS)/slack_func_slow_block.txt \
		$(BAD_SDC_VIEW)/slack_view.txt $(BAD_SDC_VIEW)/galah_cabac_func_slow.sdc > $(BAD_SDC_VIEW)/check.log 2>&1; then \
		cat $(BAD_SDC_VIEW)/check.log; echo "compare_port_slack.py passed the bad view"; exit 1; fi
	@grep "^SDC VIEW FAIL" $(BAD_SDC_VIEW)/check.log | head -n 3
	@grep -q "^SDC VIEW FAIL func slow, bad view: dma_out\[[0-9]*\] setup slack" $(BAD_SDC_VIEW)/check.log \
		|| { echo "the bad view did not fail on the setup slack of dma_out"; exit 1; }
	@! grep "^SDC VIEW FAIL" $(BAD_SDC_VIEW)/check.log | grep -v ": dma_out\[[0-9]*\] setup slack\|: and [0-9]* more$$" \
		|| { echo "the bad view failed for another reason too"; exit 1; }
	@echo "compare_port_slack.py failed the bad view as it should"

# LAYOUT PICTURES
# Generated by flow/layout_image.tcl from the placed and the routed database, and committed under runs/.
.PHONY: images
images: runs/layout_place.png runs/layout_route.png

runs/layout_place.png: $(RESULTS)/3_place.odb flow/layout_image.tcl flow/shrink_image.py
	QT_QPA_PLATFORM=offscreen DATABASE=$< IMAGE=$@ FLOW_DIR=$(CURDIR)/flow openroad -no_splash -exit flow/layout_image.tcl

runs/layout_route.png: $(RESULTS)/6_final.gds flow/layout_image.tcl flow/shrink_image.py
	QT_QPA_PLATFORM=offscreen DATABASE=$(RESULTS)/6_final.odb IMAGE=$@ FLOW_DIR=$(CURDIR)/flow openroad -no_splash -exit flow/layout_image.tcl

# IR MAPS
# Drawn by flow/ir_map.py from the voltages of sign-off's last ir check, one picture a rail, and committed
# under runs/ with the name of the step that they show (IR_STEP). The macro outlines come from the
# database that the check read (IR_DATABASE).
SIGNOFF_OUT := build/signoff/galah_cabac
IR_STEP ?= after
IR_CAPTION ?= $(IR_STEP) the grid's hot-spot sections
IR_DATABASE ?= $(RESULTS)/6_final.odb
IR_MAP_DIR := build/ir_maps
# Sign-off's ir check holds VDD at 0.7 V and VSS at 0 V, so a VSS node's drop is its rise above 0 V.
IR_SUPPLY_V := 0.7
# Every drop map runs from 0 to the limit, 2.4% of 0.7 V, so that steps and rails share one scale.
IR_LIMIT_MV := 16.8
IR_SCALE_MV ?= $(IR_LIMIT_MV)

.PHONY: ir-maps
ir-maps:
	mkdir -p $(IR_MAP_DIR)
	openroad -python -no_splash -exit flow/macro_boxes.py $(IR_DATABASE) $(IR_MAP_DIR)/$(IR_STEP)_macros.csv
	for net in VDD VSS; do \
		ground=; [ $$net = VDD ] || ground=--ground; \
		python3 flow/ir_map.py $(SIGNOFF_OUT)/ir/$$net.voltage.csv runs/ir_$(IR_STEP)_$$net.png \
			--supply-v $(IR_SUPPLY_V) $$ground --scale-mv $(IR_SCALE_MV) --limit-mv $(IR_LIMIT_MV) \
			--macros $(IR_MAP_DIR)/$(IR_STEP)_macros.csv --title "$$net static IR drop, $(IR_CAPTION)" || exit 1; \
	done

# GRID ESTIMATE
# The flow's own drop analysis on the placed database (flow/ir_estimate.tcl). It sizes the grid before
# routing and signs off nothing. Its power comes from the virus activity that sign-off's power check
# wrote for the last final database of the same RTL, at the typical corner that sign-off uses, and
# from the specification's macro powers. After `make activity` alone, set
# ESTIMATE_ACTIVITY=build/signoff_power/virus/activity/activity.tcl.
ESTIMATE_DIR := $(BUILD)/ir_estimate/$(FLOW_VARIANT)
ESTIMATE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

.PHONY: ir-estimate
ir-estimate: $(RESULTS)/3_place.odb
	@test -s $(ESTIMATE_ACTIVITY) || { echo "ir-estimate: no virus activity $(ESTIMATE_ACTIVITY) (make signoff)"; exit 1; }
	ESTIMATE_DIR=$(CURDIR)/$(ESTIMATE_DIR) ACTIVITY=$(abspath $(ESTIMATE_ACTIVITY)) \
		LIMITS=$(CURDIR)/signoff/galah_cabac.limits.toml \
		$(ORFS) CORNER=TC CORNERS= run RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate

# IR MAP BEFORE THE HOT SPOTS
# A copy of the final database gets the grid of flow/pdn.tcl without its hot-spot sections
# (flow/ir_before.tcl), and goes through sign-off's power and ir checks with the feed points of its own
# M9 straps. Its maps are drawn as the "before" step, sign-off's own maps are the "after" step, and the
# difference maps come from both. The drop before may exceed the limit, so the target fails only when
# the check leaves no map.
BEFORE_VARIANT := $(FLOW_VARIANT)_before
BEFORE_RESULTS := $(BUILD)/results/asap7/galah_cabac/$(BEFORE_VARIANT)
BEFORE_OUT := build/signoff_before

.PHONY: ir-before
ir-before: $(RESULTS)/6_final.gds
	mkdir -p $(BEFORE_RESULTS)
	DATABASE=$(RESULTS)/6_final.odb OUTPUT=$(BEFORE_RESULTS)/6_final.odb GRID=flow/pdn.tcl \
		openroad -no_splash -exit flow/ir_before.tcl > $(BEFORE_RESULTS)/ir_before.log 2>&1 \
		|| { tail -n 20 $(BEFORE_RESULTS)/ir_before.log; exit 1; }
	grep -c "PDN-0195" $(BEFORE_RESULTS)/ir_before.log || true
	openroad -python -no_splash -exit flow/bumps.py $(BEFORE_RESULTS)/6_final.odb $(BEFORE_RESULTS)/bumps.toml
	signoff run signoff/galah_cabac.toml --only power,ir -j $(POWER_CORES) --out $(BEFORE_OUT) \
		-D variant=$(BEFORE_VARIANT) -D bumps=$(BEFORE_RESULTS)/bumps.toml; \
	$(MAKE) ir-maps SIGNOFF_OUT=$(BEFORE_OUT) IR_STEP=before IR_DATABASE=$(BEFORE_RESULTS)/6_final.odb
	$(MAKE) ir-difference

# The drop before minus the drop after, node by node, against sign-off's last ir check. Both rails
# share one scale, wide enough for the largest change that the section made (3.0 mV on VSS, signoff-12).
IR_DIFFERENCE_MV ?= 4

.PHONY: ir-difference
ir-difference:
	mkdir -p $(IR_MAP_DIR)
	openroad -python -no_splash -exit flow/macro_boxes.py $(RESULTS)/6_final.odb $(IR_MAP_DIR)/after_macros.csv
	for net in VDD VSS; do \
		ground=; [ $$net = VDD ] || ground=--ground; \
		python3 flow/ir_map.py $(BEFORE_OUT)/ir/$$net.voltage.csv runs/ir_difference_$$net.png \
			--minus $(SIGNOFF_OUT)/ir/$$net.voltage.csv --supply-v $(IR_SUPPLY_V) $$ground --scale-mv $(IR_DIFFERENCE_MV) \
			--macros $(IR_MAP_DIR)/after_macros.csv \
			--title "$$net drop before minus after the grid's hot-spot sections" || exit 1; \
	done

# POWER RUNS
# Sign-off's power check alone, on the final database, with the virus or the sustained run as its
# workload, each into a folder of its own. Sign-off simulates the run on the netlist that it writes from
# the database and counts every pin's toggles over the window that the bench prints. The virus run's
# activity/activity.tcl is the activity that goes with the virus stream.
POWER_OUT := build/signoff_power
POWER_CORES ?= 4
POWER_RUN := signoff run signoff/galah_cabac.toml --only power -j $(POWER_CORES) -D variant=$(FLOW_VARIANT)

.PHONY: activity power-sustained power-compare
activity:
	$(POWER_RUN) -D power_run=virus --out $(POWER_OUT)/virus
	@test -s $(POWER_OUT)/virus/activity/activity.tcl || { echo "sign-off wrote no activity file"; exit 1; }
	@echo "virus activity: $(POWER_OUT)/virus/activity/activity.tcl"

power-sustained:
	$(POWER_RUN) -D power_run=sustained --out $(POWER_OUT)/sustained

# The virus must draw more than the sustained run on the same database. Its figure comes from
# `make activity`, or from the whole sign-off run, which passes its own report.
VIRUS_REPORT ?= $(POWER_OUT)/virus/report.json

power-compare: power-sustained
	python3 flow/power_compare.py $(VIRUS_REPORT) $(POWER_OUT)/sustained/report.json

# POWER AND IR OF EACH VIRUS STREAM
# Sign-off's power and ir checks on the final database with the tuned virus or with the recipe stream,
# each into a folder of its own, so that the two streams' power and drop compare on one database. The
# recipe stream is not one of design.json's bench runs, so sign-off runs it by its plusargs
# (workload_prefix). Neither target builds the database, and each stops at once when it is missing.
POWER_IR_RUN := signoff run signoff/galah_cabac.toml --only power,ir -j $(POWER_CORES) -D variant=$(FLOW_VARIANT)
FINAL_ODB := $(RESULTS)/6_final.odb

.PHONY: power-ir-virus power-ir-recipe
power-ir-virus:
	@test -s $(FINAL_ODB) || { echo "power-ir-virus: no final database $(FINAL_ODB) (make final)"; exit 1; }
	$(POWER_IR_RUN) -D power_run=virus --out $(POWER_OUT)/virus_ir

power-ir-recipe:
	@test -s $(FINAL_ODB) || { echo "power-ir-recipe: no final database $(FINAL_ODB) (make final)"; exit 1; }
	$(POWER_IR_RUN) -D power_run=virus_recipe -D workload_prefix=+ --out $(POWER_OUT)/virus_recipe_ir

# WHOLE SIGN-OFF
# Sign-off's own run on the final database, then the project's checks on the same database. Every part
# runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv; --release applies the release bars.
SIGNOFF_FLAGS ?=
FINAL_REPORTS := $(BUILD)/reports/asap7/galah_cabac/$(FLOW_VARIANT)

.PHONY: signoff
signoff: $(RESULTS)/6_final.gds
	@failed=""; \
	signoff run signoff/galah_cabac.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) -C tests/fourstate rtl || failed="$$failed four-state-rtl"; \
	$(MAKE) -C tests/fourstate netlist NETLIST=$(CURDIR)/$(RESULTS)/6_final.odb || failed="$$failed four-state-netlist"; \
	$(MAKE) -C tests/scan shift NETLIST=$(CURDIR)/$(RESULTS)/6_final.odb REPORT=$(CURDIR)/$(FINAL_REPORTS)/scan_chains.rpt \
		|| failed="$$failed scan-shift"; \
	$(MAKE) -C tests/vt share DESIGN=$(CURDIR)/$(RESULTS)/6_final.odb || failed="$$failed slvt-share"; \
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_place.odb \
		--final $(RESULTS)/6_final.odb --config flow/config.mk || failed="$$failed floorplan"; \
	$(MAKE) ir-maps || failed="$$failed ir-maps"; \
	$(MAKE) ir-before || failed="$$failed ir-before"; \
	$(MAKE) power-compare VIRUS_REPORT=$(SIGNOFF_OUT)/report.json || failed="$$failed power-compare"; \
	$(MAKE) check-faults || failed="$$failed check-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# MODEL AND CASES
.PHONY: cases model-test unit ci fourstate fourstate-netlist scan-shift slvt-share check-faults
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover model

# BENCH RUNS BESIDE SIGN-OFF
# design.json holds twelve bench runs, the most that sign-off's bench check takes, so the recipe virus
# runs on a Verilator build of the same bench here. Any other test runs the same way (BENCH_TEST=virus).
BENCH_BUILD := build/bench
BENCH_TEST ?= virus_recipe
BENCH_BINARY := $(BENCH_BUILD)/obj/Vgalah_cabac_tb
BENCH_SOURCES := $(RTL_FILES) $(wildcard $(CURDIR)/macros/*.v) $(CURDIR)/tests/cells/ICGx1_ASAP7_75t_L.v \
	$(CURDIR)/tb/galah_cabac_tb.sv

$(BENCH_BINARY): $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module galah_cabac_tb -Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| { tail -n 30 $(BENCH_BUILD)/verilator.log; exit 1; }

.PHONY: bench
bench: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(BENCH_TEST) > $(BENCH_BUILD)/$(BENCH_TEST).log 2>&1; cat $(BENCH_BUILD)/$(BENCH_TEST).log
	grep -q "^BENCH PASS" $(BENCH_BUILD)/$(BENCH_TEST).log
	! grep -q "^BENCH FAIL\|^%Error" $(BENCH_BUILD)/$(BENCH_TEST).log

# UNIT BENCHES
unit:
	$(MAKE) -C tests/unit/engine test
	sh tests/unit/parser/run.sh
	$(MAKE) -C tests/unit/frontend all
	$(MAKE) -C tests/unit/residual test
	$(MAKE) -C tests/unit/predict test

# OWN CHECKS
fourstate:
	$(MAKE) -C tests/fourstate rtl

fourstate-netlist:
	$(MAKE) -C tests/fourstate netlist NETLIST=$(CURDIR)/$(RESULTS)/6_final.odb

scan-shift: $(RESULTS)/3_place.odb
	$(MAKE) -C tests/scan shift NETLIST=$(CURDIR)/$(RESULTS)/3_place.odb \
		REPORT=$(CURDIR)/$(BUILD)/reports/asap7/galah_cabac/$(FLOW_VARIANT)/scan_chains.rpt

slvt-share: $(RESULTS)/3_place.odb
	$(MAKE) -C tests/vt share DESIGN=$(CURDIR)/$(RESULTS)/3_place.odb

# Each own check must fail on its bad input; a target that fails for another reason shows in its log.
# Each must fail for the reason its bad input plants, not because it could not run, so the failure line
# is looked for in its output.
FAULTS := build/scripts/faults

check-faults: $(RESULTS)/3_place.odb
	mkdir -p $(FAULTS)
	! $(MAKE) -C tests/fourstate bad > $(FAULTS)/fourstate.log 2>&1
	grep "^FOURSTATE FAIL .* is x" $(FAULTS)/fourstate.log
	! $(MAKE) -C tests/vt bad > $(FAULTS)/vt.log 2>&1
	grep "^SLVT FAIL share above" $(FAULTS)/vt.log
	! $(MAKE) -C tests/scan bad NETLIST=$(CURDIR)/$(RESULTS)/3_place.odb > $(FAULTS)/scan.log 2>&1
	grep "^SCAN FAIL scan_out\[" $(FAULTS)/scan.log
	! python3 flow/ir_map.py tests/cases/ir_no_nodes.csv $(FAULTS)/ir_bad.png > $(FAULTS)/ir.log 2>&1
	grep "no nodes" $(FAULTS)/ir.log
	! python3 flow/power_compare.py tests/cases/power_compare/virus.json tests/cases/power_compare/sustained.json \
		> $(FAULTS)/power.log 2>&1
	grep "^POWER FAIL virus draws" $(FAULTS)/power.log

# CONTINUOUS INTEGRATION
# Sign-off's lock, design, bench, mutant and coverage checks; the flow through placement; the early
# sign-off run on the placed database; the floorplan and scan targets, and their bad input.
CI_CORES ?= 8
CI_SHARE := $(shell expr $(CI_CORES) - 1 \| 1)
CI_FLOW := SKIP_REPORT_METRICS=1

.PHONY: ci-rtl ci-early

# Synthesis and the floorplan use one thread, so the sign-off checks of the RTL run beside them on the
# other cores. Placement waits until those checks have passed and then has every core, and the early
# run shares them with the floorplan checks after it. CI reads no stage report, so ORFS skips its
# metric reports, which change no database.
ci:
	$(MAKE) -k -j 2 ci-rtl floorplan NUM_CORES=1 $(CI_FLOW)
	$(MAKE) -k -j 2 ci-early check-floorplan check-floorplan-bad NUM_CORES=$(CI_CORES) $(CI_FLOW)

ci-rtl:
	signoff run signoff/galah_cabac.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci -j $(CI_SHARE)

ci-early: $(RESULTS)/3_place.odb
	signoff run signoff/galah_cabac.toml --early $(RESULTS)/3_place.odb --out build/signoff_early -j $(CI_SHARE)
