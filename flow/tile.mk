# Hardened tile ktc_tile

TILE_TOP := ktc_tile
TILE_DIR := $(BUILD_DIR)/tile
TILE_LOGS := $(TILE_DIR)/logs
TILE_REPORTS := $(TILE_DIR)/reports
TILE_STAMPS := $(TILE_DIR)/stamps
TILE_FLOW := $(ROOT)/flow/tile

# the files of the tile's hierarchy, found from its instances
TILE_RTL := $(shell python3 $(ROOT)/flow/rtl_files.py $(ROOT)/rtl $(TILE_TOP))
TILE_SDC := $(ROOT)/constraints/ktc_tile.func.sdc

# floorplan
TILE_UTILIZATION ?= 68
TILE_CORE_MARGIN ?= 0.54
TILE_STRAP_WIDTH ?= 0.12
TILE_STRAP_SPACING ?= 0.072
TILE_STRAP_PITCH ?= 5.4
TILE_STRAP_OFFSET ?= 1.2

# placement
TILE_PLACE_DENSITY ?= 0.72

export TILE_TOP TILE_SDC TILE_REPORTS TILE_UTILIZATION TILE_CORE_MARGIN
export TILE_STRAP_WIDTH TILE_STRAP_SPACING TILE_STRAP_PITCH TILE_STRAP_OFFSET TILE_PLACE_DENSITY

TILE_SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS) vt=$(VT_LIST) dont_use=$(DONT_USE_CELLS) \
  clock_gate=$(CLOCK_GATE_CELL) utilization=$(TILE_UTILIZATION) margin=$(TILE_CORE_MARGIN) \
  straps=$(TILE_STRAP_WIDTH),$(TILE_STRAP_SPACING),$(TILE_STRAP_PITCH),$(TILE_STRAP_OFFSET) \
  density=$(TILE_PLACE_DENSITY)
TILE_LAYOUT_INPUTS = $(TILE_SDC) $(SIGNOFF_DIR)/sdc.tcl $(TILE_FLOW)/load.tcl

.PHONY: tile tile-synth tile-floorplan tile-place tile-picture tile-clean

tile: tile-place tile-picture
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_2_pdn.odb
tile-place: $(TILE_DIR)/3_4_place.odb $(TILE_REPORTS)/place.rpt
tile-picture: $(ROOT)/runs/ktc_tile_place.png
tile-clean:
	rm -rf $(TILE_DIR)

# synthesis
$(TILE_STAMPS)/1_synth: FORCE
	$(if $(TILE_RTL),,$(error no RTL found for $(TILE_TOP) in rtl/))
	$(call content_stamp,$(TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC) $(SIGNOFF_DIR)/sdc.tcl,$(TILE_SETTINGS))

$(TILE_DIR)/1_synth.v: export SYNTH_TOP = $(TILE_TOP)
$(TILE_DIR)/1_synth.v: export SYNTH_FILES = $(TILE_RTL)
$(TILE_DIR)/1_synth.v: export SYNTH_SDC = $(TILE_SDC)
$(TILE_DIR)/1_synth.v: export SYNTH_LIBS = $(SS_LIBS)
$(TILE_DIR)/1_synth.v: export SYNTH_NETLIST = $(TILE_DIR)/1_synth.v
$(TILE_DIR)/1_synth.v: export SYNTH_REPORTS = $(TILE_REPORTS)/synth
$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/1_synth
	$(call timed_run,$(TILE_LOGS)/1_synth.log,$(SYNTH))

# Layout steps: each reads the previous database and writes its own.
# $(1): step, $(2): script, $(3): input, $(4): outputs
define tile_layout_step
$(TILE_STAMPS)/$(1): $(3) FORCE
	$$(call content_stamp,$(3) $(TILE_FLOW)/$(2) $(TILE_LAYOUT_INPUTS) $(5),$$(TILE_SETTINGS))

$(4): export STAGE_IN = $(3)
$(4): export STAGE_OUT = $(firstword $(4))
$(4): export FLOW_DIR = $(TILE_FLOW)
$(4) &: $(TILE_STAMPS)/$(1)
	$$(call timed_run,$(TILE_LOGS)/$(1).log,$$(PNR) $(TILE_FLOW)/$(2))
endef

$(eval $(call tile_layout_step,2_1_floorplan,floorplan.tcl,$(TILE_DIR)/1_synth.v,$(TILE_DIR)/2_1_floorplan.odb,$(TILE_FLOW)/pins.tcl))
$(eval $(call tile_layout_step,2_2_pdn,pdn.tcl,$(TILE_DIR)/2_1_floorplan.odb,$(TILE_DIR)/2_2_pdn.odb))
$(eval $(call tile_layout_step,3_1_slice,slice_place.tcl,$(TILE_DIR)/2_2_pdn.odb,$(TILE_DIR)/3_1_slice.odb))
$(eval $(call tile_layout_step,3_2_global,global_place.tcl,$(TILE_DIR)/3_1_slice.odb,$(TILE_DIR)/3_2_global.odb))
$(eval $(call tile_layout_step,3_3_resize,resize.tcl,$(TILE_DIR)/3_2_global.odb,$(TILE_DIR)/3_3_resize.odb))
$(eval $(call tile_layout_step,3_4_place,detail_place.tcl,$(TILE_DIR)/3_3_resize.odb,$(TILE_DIR)/3_4_place.odb $(TILE_DIR)/3_4_place.def))
$(eval $(call tile_layout_step,3_5_report,place_report.tcl,$(TILE_DIR)/3_4_place.odb,$(TILE_REPORTS)/place.rpt))

# picture of the placed tile
TILE_PICTURE_RESOLUTION ?= 0.18

$(TILE_STAMPS)/picture: $(TILE_DIR)/3_4_place.def FORCE
	$(call content_stamp,$(TILE_DIR)/3_4_place.def $(TILE_FLOW)/picture.tcl,$(TOOL_VERSIONS) resolution=$(TILE_PICTURE_RESOLUTION))

$(ROOT)/runs/ktc_tile_place.png: export STAGE_IN = $(TILE_DIR)/3_4_place.def
$(ROOT)/runs/ktc_tile_place.png: export STAGE_OUT = $(ROOT)/runs/ktc_tile_place.png
$(ROOT)/runs/ktc_tile_place.png: export PICTURE_RESOLUTION = $(TILE_PICTURE_RESOLUTION)
$(ROOT)/runs/ktc_tile_place.png: $(TILE_STAMPS)/picture
	$(call timed_run,$(TILE_LOGS)/picture.log,$(VIEW) $(TILE_FLOW)/picture.tcl)

# Run a script of your own on a step's database, as in: make tile-script SCRIPT=paths.tcl STEP=3_4_place
STEP ?= 3_4_place
.PHONY: tile-script
tile-script: export STAGE_IN = $(TILE_DIR)/$(STEP).odb
tile-script: export STAGE_OUT = $(TILE_DIR)/scratch.odb
tile-script: export FLOW_DIR = $(TILE_FLOW)
tile-script:
	$(if $(SCRIPT),,$(error name the script with SCRIPT=))
	$(PNR) $(abspath $(SCRIPT))
