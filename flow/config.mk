PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

# The hooks are read from copies that change only with their content, so that a touched file
# does not restart the stock flow.
HOOKS = $(FLOW_BUILD)/hooks

export DESIGN_NAME = carmel_lmm
export DESIGN_NICKNAME = carmel_lmm
export PLATFORM = asap7
export FLOW_VARIANT = base
export NUM_CORES = 4

export WORK_HOME = $(FLOW_BUILD)
export PROJECT_ROOT
export FLOW_BUILD

# SYNTHESIS
# The netlist comes from the project's own synthesis step, and the layout reads the two-mode SDC.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/carmel_lmm.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/carmel_lmm_flow.sdc

# LIBRARIES
# LVT first, SLVT for late paths, RVT only for the clock gates and reset flops that the RTL instantiates.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# A 1.2:1 core at 62% of the synthesized cells and macros.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.8333
export CORE_MARGIN = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(HOOKS)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export IO_CONSTRAINTS = $(HOOKS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# MACROS AND REGIONS
export MACRO_PLACEMENT_TCL = $(HOOKS)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL = 20
export WEST_BAND_SHARE = 0.6
export DIRECTORY_DENSITY = 0.62

# POWER GRID
export PDN_TCL = $(HOOKS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export SCAN_CHAINS_CORE = 14
export SCAN_CHAINS_LINK = 1
export SCAN_CHAINS_REG = 1

# REPORTS
export SKIP_REPORT_METRICS = 1
