# Sorrel-SRSC: OpenROAD-flow-scripts settings common to every stage; those of
# each stage follow in its own file, so that a change there redoes that stage
# and the ones after it only

export FLOW_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = srsc
export DESIGN_NICKNAME = srsc
export PLATFORM        = asap7

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/srsc_flow.sdc
export SRSC_FLOW_SDC  = $(SDC_FILE)

# SRAM macro views, as the platform ships them
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# RVT comes first, so flops, clock buffers, taps and ties are RVT; LVT and SLVT
# are there for repair
export ASAP7_USE_VT = RVT LVT SLVT

# Synthesis at the slow corner, repair at both, the SRAM in each
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Signals route on M2 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Run control. report_metrics runs report_checks from scan_en, which gates the
# clock ahead of the reference pin once the tree is built, and then never ends.
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
