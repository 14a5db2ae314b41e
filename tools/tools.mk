# Tool commands

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT ?= $(ROOT)/tools/synth.tcl
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -n 1)

# place and route, with OpenROAD's commands
PNR_EXE ?= laypnr
PNR = $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null | head -n 1)

# pictures, from DEF, since OpenROAD can't read the router's databases
VIEW_EXE ?= openroad
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -threads $(THREADS) -no_init -no_splash -exit

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION)

# equivalence checks
include tools/eqcheck.mk

# scan shift simulation of a netlist, in poppy
SCAN_SHIFT = $(ROOT)/tools/scan_shift.sh
TOP_SCAN_SHIFT = $(ROOT)/tools/top_scan_shift.sh
include tools/reset_check.mk
