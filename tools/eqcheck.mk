# Equivalence checks

EQCHECK_EXE ?= eqcheck
EQCHECK_SCRIPT := $(ROOT)/tools/eqcheck.sh
EQCHECK_WALL ?= 3600

# eqcheck refuses any path through a symbolic link, and build/ may be one.
EQCHECK_DIR = $(shell readlink -m $(BUILD_DIR))/eqcheck

# The netlists proved are written from the last layout database of each level, or
# point these at a netlist (.v) to prove it as it is.
TILE_EQUIVALENCE_SOURCE ?= $(TILE_DIR)/6_final.odb
TOP_EQUIVALENCE_SOURCE ?= $(TOP_DIR)/6_final.odb

# hints of the synthesis run that made each netlist
TILE_EQCHECK_HINTS ?= $(TILE_DIR)/1_synth.v.hints
TOP_EQCHECK_HINTS ?= $(TOP_DIR)/1_synth.v.hints

# scan flops of the kit, and the ports that the chains add meaning to
EQCHECK_SCAN_CELLS ?= SDF*
EQCHECK_SCAN_ENABLE ?= scan_en
EQCHECK_SCAN_OUTPUTS ?= scan_out

export EQCHECK_EXE SYNTH_EXE EQCHECK_WALL EQCHECK_SCAN_CELLS EQCHECK_SCAN_ENABLE EQCHECK_SCAN_OUTPUTS

.PHONY: tile-equivalence top-equivalence

# tile, with its inferred clock gates taken as enables
tile-equivalence: private export EQCHECK_TOP = $(TILE_TOP)
tile-equivalence: private export EQCHECK_SOURCE = $(TILE_EQUIVALENCE_SOURCE)
tile-equivalence: private export EQCHECK_HINTS = $(TILE_EQCHECK_HINTS)
tile-equivalence: private export EQCHECK_RTL = $(TILE_RTL)
tile-equivalence: private export EQCHECK_LIBS = $(SS_LIBS)
tile-equivalence: private export EQCHECK_LEFS = $(TECH_LEF) $(CELL_LEFS)
tile-equivalence: private export EQCHECK_CLOCKS = clk
tile-equivalence: private export EQCHECK_CLOCK_GATES = as_enables
tile-equivalence: private export EQCHECK_WORK = $(EQCHECK_DIR)/tile
tile-equivalence: private export EQCHECK_PNR = $(PNR)
tile-equivalence:
	@$(EQCHECK_SCRIPT)

# Top, with the tiles and SRAMs compared at their pins. The tiles are read as their
# slow views, as in synthesis, so that the checker can read the synthesis stages.
# The register block runs on the divided clock, so the control rule is off, and
# glitches and crossings between the two clocks are left to timing.
top-equivalence: private export EQCHECK_TOP = $(TOP_NAME)
top-equivalence: private export EQCHECK_SOURCE = $(TOP_EQUIVALENCE_SOURCE)
top-equivalence: private export EQCHECK_HINTS = $(TOP_EQCHECK_HINTS)
top-equivalence: private export EQCHECK_RTL = $(TOP_RTL)
top-equivalence: private export EQCHECK_LIBS = $(SS_LIBS)
top-equivalence: private export EQCHECK_MACRO_LIBS = $(TOP_MACRO_LIBS)
top-equivalence: private export EQCHECK_BLACKBOXES = $(TILE_MASTER)
top-equivalence: private export EQCHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)
top-equivalence: private export EQCHECK_CLOCKS = clk
top-equivalence: private export EQCHECK_CONTROL_RULE = off
top-equivalence: private export EQCHECK_CLOCK_GATES = as_enables
top-equivalence: private export EQCHECK_WORK = $(EQCHECK_DIR)/top
top-equivalence: private export EQCHECK_PNR = $(PNR)
top-equivalence:
	@$(EQCHECK_SCRIPT)
