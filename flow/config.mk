PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

# The hooks are read from copies that change only with their content, so that a touched file
# does not restart the stock flow.
HOOKS = $(FLOW_BUILD)/hooks

export DESIGN_NAME = carmel_lmm
export DESIGN_NICKNAME = carmel_lmm
export PLATFORM = asap7
export FLOW_VARIANT = base
export NUM_CORES = 8

export WORK_HOME = $(FLOW_BUILD)
export PROJECT_ROOT
export FLOW_BUILD

# SYNTHESIS
# The netlist comes from the project's own synthesis step, and the layout reads the two-mode SDC.
# FLOW_SDC keeps its path for the hooks, because the stock flow unsets SDC_FILE after the floorplan.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/carmel_lmm.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/carmel_lmm_flow.sdc
export FLOW_SDC = $(PROJECT_ROOT)/constraints/carmel_lmm_flow.sdc

# LIBRARIES
# LVT first, SLVT for late paths and the clock tree, RVT only for the reset flops that the RTL
# instantiates.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# REPORTS
export SKIP_REPORT_METRICS = 1

# STAGES
include $(PROJECT_ROOT)/flow/floorplan.mk
include $(PROJECT_ROOT)/flow/place.mk
include $(PROJECT_ROOT)/flow/cts.mk
include $(PROJECT_ROOT)/flow/spares.mk
include $(PROJECT_ROOT)/flow/route.mk
include $(PROJECT_ROOT)/flow/finish.mk
