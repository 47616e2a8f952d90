TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# PROGRAMS
SYNTHESIS_EXE := $(shell command -v gatesyn)
LAYOUT_EXE := $(shell command -v laypnr)
SIMULATOR_EXE := $(shell command -v poppy)
EQUIVALENCE_EXE := $(shell command -v eqcheck)

# SYNTHESIS
# The script takes the file list, the SDC, the output folder, the thread count and the folder
# of the sign-off port helper, which the SDC sources.
SYNTHESIS_SDC_DIR = /opt/signoff
SYNTHESIS_RUN = $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth.tcl

# LAYOUT
# The stock flow runs on the layout program, which takes OpenROAD's command line.
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -threads 8 -exit
