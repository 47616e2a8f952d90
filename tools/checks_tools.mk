TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOOLS_DIR)/tools.mk

# FOUR-STATE SIMULATION
# $(call FOUR_STATE_SIM,top module,include folders,sources) compiles and runs in one step, and
# exits non-zero on a compile error, $error or a failed assertion. Sources without a
# timescale run in ns.
FOUR_STATE_SIM = $(or $(SIMULATOR_EXE),$(error the four-state simulator is not on PATH)) sim \
    --threads 4 --build-threads 4 --timescale 1ns/1ps --top $(1) $(addprefix -I ,$(2)) $(3)

# ROUTE CHECKS
# The layout program's own check of the wires for opens, dead ends and rings, by metal alone. It
# returns the fault count and lists the faults in the session log.
export ROUTE_OPEN_CHECK = check_wiring -verbose

# The check sessions keep to four threads, beside the flow's own runs.
CHECKS_LAYOUT_RUN = $(LAYOUT_EXE) -no_init -threads 4 -exit
