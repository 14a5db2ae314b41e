# Hardened tile ktc_tile

TILE_TOP := ktc_tile
TILE_DIR := $(BUILD_DIR)/tile
TILE_LOGS := $(TILE_DIR)/logs
TILE_REPORTS := $(TILE_DIR)/reports
TILE_STAMPS := $(TILE_DIR)/stamps
TILE_FLOW := $(ROOT)/flow/tile
TILE_SLICE_SITES := $(TILE_DIR)/slice_sites.tsv
TILE_SCAN_CHAINS := $(TILE_DIR)/scan_chains.tsv
TILE_ABSTRACT := $(TILE_DIR)/$(TILE_TOP).lef
TILE_LIB_SLOW := $(TILE_DIR)/$(TILE_TOP)_slow.lib
TILE_LIB_FAST := $(TILE_DIR)/$(TILE_TOP)_fast.lib
TILE_VIEW_SDC := $(TILE_DIR)/$(TILE_TOP).views.sdc

# the files of the tile's hierarchy, found from its instances
TILE_RTL := $(shell python3 $(ROOT)/flow/rtl_files.py $(ROOT)/rtl $(TILE_TOP))
TILE_SDC := $(ROOT)/constraints/ktc_tile.func.sdc
TILE_SHIFT_SDC := $(ROOT)/constraints/ktc_tile.shift.sdc

# floorplan
TILE_UTILIZATION ?= 68
TILE_CORE_MARGIN ?= 0.54
TILE_STRAP_WIDTH ?= 0.12
TILE_STRAP_SPACING ?= 0.072
TILE_STRAP_PITCH ?= 5.4
TILE_STRAP_OFFSET ?= 1.2

# placement and scan
TILE_PLACE_DENSITY ?= 0.72
TILE_SCAN_CHAINS_COUNT ?= 4

# clock tree, at SS: buffers, the larger clock gates that the tree may size to, skew in ps
TILE_CLOCK_BUFFERS ?= BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
TILE_CLOCK_GATE_SIZES ?= ICGx2_ASAP7_75t_* ICGx3_ASAP7_75t_* ICGx4_ASAP7_75t_* ICGx5_ASAP7_75t_*
TILE_CLOCK_MAX_SKEW ?= 30
TILE_CLOCK_CLUSTER ?= 32

# repair margins after the tree in ps, and the routing layers
TILE_SETUP_MARGIN ?= 10
TILE_HOLD_MARGIN ?= 5
TILE_SIGNAL_LAYERS ?= M2-M5
TILE_CLOCK_LAYERS ?= M4-M5

# Fill with plain fillers alone: decap cells put in after routing can break the
# spacing to the wires.
TILE_FILL_CELLS ?= $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))

export TILE_TOP TILE_SDC TILE_REPORTS TILE_UTILIZATION TILE_CORE_MARGIN
export TILE_STRAP_WIDTH TILE_STRAP_SPACING TILE_STRAP_PITCH TILE_STRAP_OFFSET TILE_PLACE_DENSITY
export TILE_SLICE_SITES TILE_SCAN_CHAINS TILE_SCAN_CHAINS_COUNT
export TILE_CLOCK_BUFFERS TILE_CLOCK_GATE_SIZES TILE_CLOCK_MAX_SKEW TILE_CLOCK_CLUSTER
export TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_SIGNAL_LAYERS TILE_CLOCK_LAYERS TILE_FILL_CELLS

TILE_SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS) vt=$(VT_LIST) dont_use=$(DONT_USE_CELLS) \
  clock_gate=$(CLOCK_GATE_CELL) utilization=$(TILE_UTILIZATION) margin=$(TILE_CORE_MARGIN) \
  straps=$(TILE_STRAP_WIDTH),$(TILE_STRAP_SPACING),$(TILE_STRAP_PITCH),$(TILE_STRAP_OFFSET) \
  density=$(TILE_PLACE_DENSITY) chains=$(TILE_SCAN_CHAINS_COUNT) clock=$(TILE_CLOCK_BUFFERS),$(TILE_CLOCK_GATE_SIZES),$(TILE_CLOCK_MAX_SKEW),$(TILE_CLOCK_CLUSTER) \
  margins=$(TILE_SETUP_MARGIN),$(TILE_HOLD_MARGIN) layers=$(TILE_SIGNAL_LAYERS),$(TILE_CLOCK_LAYERS) \
  fill=$(TILE_FILL_CELLS)
TILE_LAYOUT_INPUTS = $(TILE_SDC) $(SIGNOFF_DIR)/sdc.tcl $(TILE_FLOW)/load.tcl

.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-check
.PHONY: tile-picture tile-clean

tile: tile-final tile-views tile-picture
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_4_slice.odb
tile-place: $(TILE_DIR)/3_4_place.odb $(TILE_REPORTS)/place.rpt
tile-cts: $(TILE_DIR)/4_2_repair.odb
tile-route: $(TILE_DIR)/5_2_route.odb
tile-final: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.gds $(TILE_REPORTS)/final.rpt $(TILE_REPORTS)/final_shift.rpt
tile-views: $(TILE_ABSTRACT) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
tile-picture: $(ROOT)/runs/ktc_tile_place.png $(ROOT)/runs/ktc_tile_route.png
tile-clean:
	rm -rf $(TILE_DIR)

# synthesis
$(TILE_STAMPS)/1_synth: FORCE
	$(if $(TILE_RTL),,$(error no RTL found for $(TILE_TOP) in rtl/))
	$(call content_stamp,$(TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC) $(SIGNOFF_DIR)/sdc.tcl,$(TILE_SETTINGS))

$(TILE_DIR)/1_synth.v: private export SYNTH_TOP = $(TILE_TOP)
$(TILE_DIR)/1_synth.v: private export SYNTH_FILES = $(TILE_RTL)
$(TILE_DIR)/1_synth.v: private export SYNTH_SDC = $(TILE_SDC)
$(TILE_DIR)/1_synth.v: private export SYNTH_LIBS = $(SS_LIBS)
$(TILE_DIR)/1_synth.v: private export SYNTH_NETLIST = $(TILE_DIR)/1_synth.v
$(TILE_DIR)/1_synth.v: private export SYNTH_REPORTS = $(TILE_REPORTS)/synth
$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/1_synth
	$(call timed_run,$(TILE_LOGS)/1_synth.log,$(SYNTH))

# Layout steps: each reads the previous database and writes its own.
# $(1): step, $(2): script, $(3): input, $(4): outputs
define tile_layout_step
$(TILE_STAMPS)/$(1): $(3) FORCE
	$$(call content_stamp,$(3) $(TILE_FLOW)/$(2) $(TILE_LAYOUT_INPUTS) $(5),$$(TILE_SETTINGS))

$(4): private export STAGE_IN = $(3)
$(4): private export STAGE_OUT = $(firstword $(4))
$(4): private export FLOW_DIR = $(TILE_FLOW)
$(4) &: $(TILE_STAMPS)/$(1)
	$$(call timed_run,$(TILE_LOGS)/$(1).log,$$(PNR) $(TILE_FLOW)/$(2))
endef

$(eval $(call tile_layout_step,2_1_floorplan,floorplan.tcl,$(TILE_DIR)/1_synth.v,$(TILE_DIR)/2_1_floorplan.odb,$(TILE_FLOW)/pins.tcl))
$(eval $(call tile_layout_step,2_2_scan,scan_swap.tcl,$(TILE_DIR)/2_1_floorplan.odb,$(TILE_DIR)/2_2_scan.odb))
$(eval $(call tile_layout_step,2_3_pdn,pdn.tcl,$(TILE_DIR)/2_2_scan.odb,$(TILE_DIR)/2_3_pdn.odb))
$(eval $(call tile_layout_step,2_4_slice,slice_place.tcl,$(TILE_DIR)/2_3_pdn.odb,$(TILE_DIR)/2_4_slice.odb $(TILE_SLICE_SITES)))
$(eval $(call tile_layout_step,3_1_global,global_place.tcl,$(TILE_DIR)/2_4_slice.odb,$(TILE_DIR)/3_1_global.odb))
$(eval $(call tile_layout_step,3_2_stitch,scan_stitch.tcl,$(TILE_DIR)/3_1_global.odb,$(TILE_DIR)/3_2_stitch.odb $(TILE_SCAN_CHAINS)))
$(eval $(call tile_layout_step,3_3_resize,resize.tcl,$(TILE_DIR)/3_2_stitch.odb,$(TILE_DIR)/3_3_resize.odb))
$(eval $(call tile_layout_step,3_4_place,detail_place.tcl,$(TILE_DIR)/3_3_resize.odb,$(TILE_DIR)/3_4_place.odb $(TILE_DIR)/3_4_place.def))
$(eval $(call tile_layout_step,3_5_report,place_report.tcl,$(TILE_DIR)/3_4_place.odb,$(TILE_REPORTS)/place.rpt))
$(eval $(call tile_layout_step,4_1_cts,cts.tcl,$(TILE_DIR)/3_4_place.odb,$(TILE_DIR)/4_1_cts.odb))
$(eval $(call tile_layout_step,4_2_repair,cts_repair.tcl,$(TILE_DIR)/4_1_cts.odb,$(TILE_DIR)/4_2_repair.odb))
$(eval $(call tile_layout_step,5_1_grt,global_route.tcl,$(TILE_DIR)/4_2_repair.odb,$(TILE_DIR)/5_1_grt.odb))
$(eval $(call tile_layout_step,5_2_route,detail_route.tcl,$(TILE_DIR)/5_1_grt.odb,$(TILE_DIR)/5_2_route.odb))
$(eval $(call tile_layout_step,6_1_fill,fill.tcl,$(TILE_DIR)/5_2_route.odb,$(TILE_DIR)/6_1_fill.odb))
$(eval $(call tile_layout_step,6_2_final,final.tcl,$(TILE_DIR)/6_1_fill.odb,$(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v))
$(eval $(call tile_layout_step,6_3_report,final_report.tcl,$(TILE_DIR)/6_final.odb,$(TILE_REPORTS)/final.rpt))
$(eval $(call tile_layout_step,6_4_shift_report,final_report.tcl,$(TILE_DIR)/6_final.odb,$(TILE_REPORTS)/final_shift.rpt,$(TILE_SHIFT_SDC)))
$(TILE_REPORTS)/final_shift.rpt: private export TILE_SDC = $(TILE_SHIFT_SDC)

# Stream the layout with the kit's cell layouts, in KLayout
TILE_GDS_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT ?= klayout

$(TILE_STAMPS)/6_gds: $(TILE_DIR)/6_final.def FORCE
	$(call content_stamp,$(TILE_DIR)/6_final.def $(TILE_FLOW)/stream.py $(TILE_GDS_FILES),$(TOOL_VERSIONS))

$(TILE_DIR)/6_final.gds: private export STAGE_IN = $(TILE_DIR)/6_final.def
$(TILE_DIR)/6_final.gds: private export STAGE_OUT = $(TILE_DIR)/6_final.gds
$(TILE_DIR)/6_final.gds: private export GDS_FILES = $(TILE_GDS_FILES)
$(TILE_DIR)/6_final.gds: private export LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
$(TILE_DIR)/6_final.gds: $(TILE_STAMPS)/6_gds
	$(call timed_run,$(TILE_LOGS)/6_gds.log,$(KLAYOUT) -zz -r $(TILE_FLOW)/stream.py)

# Views of the routed tile for the top: the abstract, and each corner's timing in a
# session of its own, from constraints without the port drivers
$(TILE_VIEW_SDC): $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(TILE_STAMPS)/views: $(TILE_DIR)/6_final.odb $(TILE_VIEW_SDC) FORCE
	$(call content_stamp,$(TILE_DIR)/6_final.odb $(TILE_VIEW_SDC) $(TILE_FLOW)/views.tcl $(SIGNOFF_DIR)/sdc.tcl,$(TOOL_VERSIONS))

$(TILE_ABSTRACT) $(TILE_LIB_SLOW): private export STAGE_IN = $(TILE_DIR)/6_final.odb
$(TILE_ABSTRACT) $(TILE_LIB_SLOW): private export STAGE_OUT = $(TILE_LIB_SLOW)
$(TILE_ABSTRACT) $(TILE_LIB_SLOW): private export VIEW_CORNER = slow
$(TILE_ABSTRACT) $(TILE_LIB_SLOW): private export VIEW_LIBS = $(SS_LIBS)
$(TILE_ABSTRACT) $(TILE_LIB_SLOW): private export VIEW_SDC = $(TILE_VIEW_SDC)
$(TILE_ABSTRACT) $(TILE_LIB_SLOW): private export VIEW_LEF = $(TILE_ABSTRACT)
$(TILE_ABSTRACT) $(TILE_LIB_SLOW): private export FLOW_DIR = $(TILE_FLOW)
$(TILE_ABSTRACT) $(TILE_LIB_SLOW) &: $(TILE_STAMPS)/views
	$(call timed_run,$(TILE_LOGS)/views_slow.log,$(PNR) $(TILE_FLOW)/views.tcl)

$(TILE_LIB_FAST): private export STAGE_IN = $(TILE_DIR)/6_final.odb
$(TILE_LIB_FAST): private export STAGE_OUT = $(TILE_LIB_FAST)
$(TILE_LIB_FAST): private export VIEW_CORNER = fast
$(TILE_LIB_FAST): private export VIEW_LIBS = $(FF_LIBS)
$(TILE_LIB_FAST): private export VIEW_SDC = $(TILE_VIEW_SDC)
$(TILE_LIB_FAST): private export FLOW_DIR = $(TILE_FLOW)
$(TILE_LIB_FAST): $(TILE_STAMPS)/views
	$(call timed_run,$(TILE_LOGS)/views_fast.log,$(PNR) $(TILE_FLOW)/views.tcl)

# Own checks of the routed tile: slice sites, and a shift through every chain. Each
# check must also fail on a damaged input: a site list with one register a site off,
# and a chain order that lacks one flop.
TILE_CHECK_CELL_LEFS = $(foreach lef,$(CELL_LEFS),--lef $(lef))

tile-check: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_SLICE_SITES) $(TILE_SCAN_CHAINS)
	python3 $(ROOT)/scripts/check_slices.py $(TILE_SLICE_SITES) $(TILE_DIR)/6_final.def $(TILE_CHECK_CELL_LEFS)
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$3 = sprintf("%.3f", $$3 + 0.054) } 1' $(TILE_SLICE_SITES) > $(TILE_DIR)/slice_sites.moved.tsv
	! python3 $(ROOT)/scripts/check_slices.py $(TILE_DIR)/slice_sites.moved.tsv $(TILE_DIR)/6_final.def $(TILE_CHECK_CELL_LEFS)
	@echo "the slice check fails on a register moved by one site, as it must"
	$(SCAN_SHIFT) $(TILE_DIR)/6_final.v $(TILE_SCAN_CHAINS) $(TILE_DIR)/scan_shift
	awk -F'\t' '!($$1 == 0 && $$2 == 100)' $(TILE_SCAN_CHAINS) > $(TILE_DIR)/scan_chains.short.tsv
	! $(SCAN_SHIFT) $(TILE_DIR)/6_final.v $(TILE_DIR)/scan_chains.short.tsv $(TILE_DIR)/scan_shift_short
	@echo "the scan shift fails on a chain one flop short of the netlist, as it must"

# picture of the placed tile
TILE_PICTURE_RESOLUTION ?= 0.18

$(TILE_STAMPS)/picture: $(TILE_DIR)/3_4_place.def FORCE
	$(call content_stamp,$(TILE_DIR)/3_4_place.def $(TILE_FLOW)/picture.tcl,$(TOOL_VERSIONS) resolution=$(TILE_PICTURE_RESOLUTION))

$(ROOT)/runs/ktc_tile_place.png: private export STAGE_IN = $(TILE_DIR)/3_4_place.def
$(ROOT)/runs/ktc_tile_place.png: private export STAGE_OUT = $(ROOT)/runs/ktc_tile_place.png
$(ROOT)/runs/ktc_tile_place.png: private export PICTURE_RESOLUTION = $(TILE_PICTURE_RESOLUTION)
$(ROOT)/runs/ktc_tile_place.png: $(TILE_STAMPS)/picture
	$(call timed_run,$(TILE_LOGS)/picture.log,$(VIEW) $(TILE_FLOW)/picture.tcl)

# picture of the routed tile
TILE_ROUTE_PICTURE_RESOLUTION ?= 0.25

$(TILE_STAMPS)/route_picture: $(TILE_DIR)/6_final.def FORCE
	$(call content_stamp,$(TILE_DIR)/6_final.def $(TILE_FLOW)/route_picture.tcl,$(TOOL_VERSIONS) resolution=$(TILE_ROUTE_PICTURE_RESOLUTION))

$(ROOT)/runs/ktc_tile_route.png: private export STAGE_IN = $(TILE_DIR)/6_final.def
$(ROOT)/runs/ktc_tile_route.png: private export STAGE_OUT = $(ROOT)/runs/ktc_tile_route.png
$(ROOT)/runs/ktc_tile_route.png: private export PICTURE_RESOLUTION = $(TILE_ROUTE_PICTURE_RESOLUTION)
$(ROOT)/runs/ktc_tile_route.png: $(TILE_STAMPS)/route_picture
	$(call timed_run,$(TILE_LOGS)/route_picture.log,$(VIEW) $(TILE_FLOW)/route_picture.tcl)

# Run a script of your own on a step's database, as in: make tile-script SCRIPT=paths.tcl STEP=3_4_place
STEP ?= 3_4_place
.PHONY: tile-script
tile-script: private export STAGE_IN = $(TILE_DIR)/$(STEP).odb
tile-script: private export STAGE_OUT = $(TILE_DIR)/scratch.odb
tile-script: private export FLOW_DIR = $(TILE_FLOW)
tile-script:
	$(if $(SCRIPT),,$(error name the script with SCRIPT=))
	$(PNR) $(abspath $(SCRIPT))
