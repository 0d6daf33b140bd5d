export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = galah_cabac
export DESIGN_NICKNAME = galah_cabac

# SOURCES
# The RTL list is the one that design.json gives sign-off.
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES ?= $(shell python3 $(FLOW_DIR)/design_files.py $(DESIGN_JSON))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT and SLVT is left for repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) is slow at the slow corner; plain gates and ABC's delay script map faster.
# Flip-flops keep the names and encoding of their RTL registers, because sign-off pairs them with the
# RTL by name. Without these options Yosys recodes state machines, moves the address registers of the
# lookup tables behind the tables, and maps unpacked arrays through memories with widened words.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -nofsm -nordff
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ROUTING LAYERS
# Signals stay on M2 to M7; M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# RUNS
export NUM_CORES ?= 4
export OR_SEED = 4217
export SKIP_REPORT_METRICS ?= 0

# STAGES
# Each stage's settings have a file of their own, so that a change there reruns only that stage on.
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk
