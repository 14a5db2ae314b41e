# Top level ktc_top

TOP_NAME := ktc_top
TOP_DIR := $(BUILD_DIR)/top
TOP_LOGS := $(TOP_DIR)/logs
TOP_REPORTS := $(TOP_DIR)/reports
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_FLOW := $(ROOT)/flow/top
TOP_SCAN_CHAINS := $(TOP_DIR)/scan_chains.tsv

# the top's hierarchy; the tile's own files are read only for its ports
TOP_RTL := $(shell python3 $(ROOT)/flow/rtl_files.py $(ROOT)/rtl $(TOP_NAME) 2>/dev/null)
TOP_FUNC_SDC := $(ROOT)/constraints/ktc_top.func.sdc
TOP_SHIFT_SDC := $(ROOT)/constraints/ktc_top.shift.sdc

# macros: the kit's SRAM, and views of the placed tile made here
SRAM_MASTER := fakeram7_256x256
SRAM_LEF := $(LEF_DIR)/$(SRAM_MASTER).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM_MASTER).lib
TILE_MASTER := ktc_tile
TILE_VIEWS := $(TOP_DIR)/views
TILE_VIEW_LEF := $(TILE_VIEWS)/$(TILE_MASTER).lef
TILE_VIEW_SLOW := $(TILE_VIEWS)/$(TILE_MASTER)_slow.lib
TILE_VIEW_FAST := $(TILE_VIEWS)/$(TILE_MASTER)_fast.lib
TILE_VIEW_TYPICAL := $(TILE_VIEWS)/$(TILE_MASTER)_typical.lib
TILE_VIEW_SOURCE ?= $(TILE_DIR)/6_final.odb
TOP_MACRO_LEFS = $(SRAM_LEF) $(TILE_VIEW_LEF)
TOP_MACRO_LIBS = $(SRAM_LIB) $(TILE_VIEW_SLOW)

# The reset synchronizers need the kit's only flop with an asynchronous clear.
TOP_DONT_USE_CELLS := $(filter-out DFFASRHQNx1_*,$(DONT_USE_CELLS))
# Free the scan flops for the layout steps, so that repair can size them after the swap.
TOP_LAYOUT_DONT_USE_CELLS := $(filter-out SDF*,$(TOP_DONT_USE_CELLS))

# floorplan, in um
TOP_TILE_CHANNEL ?= 12
TOP_FEEDER_CHANNEL ?= 35
TOP_B_PAIR_GAP ?= 5.5
TOP_ROUTING_BAND ?= 35
TOP_A_GAP ?= 12
TOP_EAST_STRIP ?= 40
TOP_SOUTH_STRIP ?= 30
TOP_WRITEBACK_GAP ?= 20
TOP_CORE_MARGIN ?= 1.08
TOP_MACRO_HALO ?= 1

# power grid, in um: bumps every 40 um along each column, VDD and VSS columns 20 um
# apart, each pad 12 um wide over three M9 straps of 1.8 um (the deck's M9 width limit
# is 2 um, and pdngen drops a strap of a group whose gap to the last is 2 um or less)
TOP_BUMP_PITCH ?= 40
TOP_BUMP_PAD ?= 12
TOP_BUMP_STRAP ?= 1.8
TOP_BUMP_STRAPS ?= 3
# M6 straps over each tile, from its halo's edge
TOP_TILE_M6_PITCH ?= 5.4
TOP_TILE_M6_OFFSET ?= 3.636

# placement, and the top's own scan chains with the registers kept off them
TOP_PLACE_DENSITY ?= 0.55
TOP_SCAN_CHAINS_COUNT ?= 4
TOP_SCAN_KEEP ?= u_core_reset_sync.* u_axil_reset_sync.* u_port_reset_sync.*
TOP_SCAN_ENTRY_BUFFER ?= BUFx2_ASAP7_75t_R
# the scan enable's tree: loads a leaf buffer, branches above, and its buffer
TOP_SCAN_ENABLE_FANOUT ?= 24
TOP_SCAN_ENABLE_BRANCHES ?= 6
TOP_SCAN_ENABLE_BUFFER ?= BUFx8_ASAP7_75t_R

export TOP_NAME TOP_REPORTS SRAM_MASTER TILE_MASTER TOP_MACRO_LEFS TOP_MACRO_LIBS
export TOP_TILE_CHANNEL TOP_FEEDER_CHANNEL TOP_B_PAIR_GAP TOP_ROUTING_BAND TOP_A_GAP TOP_EAST_STRIP
export TOP_SOUTH_STRIP TOP_WRITEBACK_GAP TOP_CORE_MARGIN TOP_MACRO_HALO TOP_BUMP_PITCH TOP_BUMP_PAD TOP_BUMP_STRAP TOP_BUMP_STRAPS TOP_TILE_M6_PITCH TOP_TILE_M6_OFFSET TOP_PLACE_DENSITY
export TOP_SCAN_CHAINS TOP_SCAN_CHAINS_COUNT TOP_SCAN_KEEP TOP_SCAN_ENTRY_BUFFER TOP_SCAN_ENABLE_FANOUT TOP_SCAN_ENABLE_BRANCHES TOP_SCAN_ENABLE_BUFFER

TOP_SYNTH_SETTINGS = $(TOOL_VERSIONS) threads=$(THREADS) vt=$(VT_LIST) dont_use=$(TOP_DONT_USE_CELLS) \
  clock_gate=$(CLOCK_GATE_CELL)
TOP_SETTINGS = $(TOP_SYNTH_SETTINGS) channel=$(TOP_TILE_CHANNEL) feeder=$(TOP_FEEDER_CHANNEL) \
  b_gap=$(TOP_B_PAIR_GAP) band=$(TOP_ROUTING_BAND) a_gap=$(TOP_A_GAP) east=$(TOP_EAST_STRIP) \
  south=$(TOP_SOUTH_STRIP) writeback=$(TOP_WRITEBACK_GAP) margin=$(TOP_CORE_MARGIN) \
  halo=$(TOP_MACRO_HALO) bumps=$(TOP_BUMP_PITCH),$(TOP_BUMP_PAD),$(TOP_BUMP_STRAP),$(TOP_BUMP_STRAPS) tile_m6=$(TOP_TILE_M6_PITCH),$(TOP_TILE_M6_OFFSET) density=$(TOP_PLACE_DENSITY) \
  chains=$(TOP_SCAN_CHAINS_COUNT) keep=$(TOP_SCAN_KEEP) entry=$(TOP_SCAN_ENTRY_BUFFER) enable=$(TOP_SCAN_ENABLE_FANOUT),$(TOP_SCAN_ENABLE_BRANCHES),$(TOP_SCAN_ENABLE_BUFFER) layout_dont_use=$(TOP_LAYOUT_DONT_USE_CELLS)
TOP_LAYOUT_INPUTS = $(TOP_FUNC_SDC) $(SIGNOFF_DIR)/sdc.tcl $(TOP_FLOW)/load.tcl $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)

.PHONY: top top-views top-synth top-floorplan top-place top-picture top-early top-scan-check top-clean

top: top-place top-picture
top-views: $(TILE_VIEW_LEF) $(TILE_VIEW_SLOW) $(TILE_VIEW_FAST) $(TILE_VIEW_TYPICAL)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_4_pdn.odb
top-place: $(TOP_DIR)/3_3_place.odb $(TOP_REPORTS)/place.rpt
top-picture: $(ROOT)/runs/ktc_top_place.png
top-clean:
	rm -rf $(TOP_DIR)

# Views of the placed tile, each corner in a session of its own
$(TOP_STAMPS)/views: $(TILE_VIEW_SOURCE) FORCE
	$(call content_stamp,$(TILE_VIEW_SOURCE) $(TILE_SDC) $(TOP_FLOW)/tile_views.tcl,$(TOOL_VERSIONS))

$(TILE_VIEW_LEF) $(TILE_VIEW_SLOW): private export STAGE_IN = $(TILE_VIEW_SOURCE)
$(TILE_VIEW_LEF) $(TILE_VIEW_SLOW): private export VIEW_CORNER = ss
$(TILE_VIEW_LEF) $(TILE_VIEW_SLOW): private export VIEW_LIBS = $(SS_LIBS)
$(TILE_VIEW_LEF) $(TILE_VIEW_SLOW): private export VIEW_LEF = $(TILE_VIEW_LEF)
$(TILE_VIEW_LEF) $(TILE_VIEW_SLOW): private export STAGE_OUT = $(TILE_VIEW_SLOW)
$(TILE_VIEW_LEF) $(TILE_VIEW_SLOW) &: $(TOP_STAMPS)/views
	$(call timed_run,$(TOP_LOGS)/views_slow.log,$(PNR) $(TOP_FLOW)/tile_views.tcl)

$(TILE_VIEW_FAST): private export STAGE_IN = $(TILE_VIEW_SOURCE)
$(TILE_VIEW_FAST): private export VIEW_CORNER = ff
$(TILE_VIEW_FAST): private export VIEW_LIBS = $(FF_LIBS)
$(TILE_VIEW_FAST): private export STAGE_OUT = $(TILE_VIEW_FAST)
$(TILE_VIEW_FAST): $(TOP_STAMPS)/views
	$(call timed_run,$(TOP_LOGS)/views_fast.log,$(PNR) $(TOP_FLOW)/tile_views.tcl)

$(TILE_VIEW_TYPICAL): private export STAGE_IN = $(TILE_VIEW_SOURCE)
$(TILE_VIEW_TYPICAL): private export VIEW_CORNER = tt
$(TILE_VIEW_TYPICAL): private export VIEW_LIBS = $(TT_LIBS)
$(TILE_VIEW_TYPICAL): private export STAGE_OUT = $(TILE_VIEW_TYPICAL)
$(TILE_VIEW_TYPICAL): $(TOP_STAMPS)/views
	$(call timed_run,$(TOP_LOGS)/views_typical.log,$(PNR) $(TOP_FLOW)/tile_views.tcl)

# synthesis, with the tile as a box that its slow view times
$(TOP_STAMPS)/1_synth: $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS) FORCE
	$(if $(TOP_RTL),,$(error no RTL found for $(TOP_NAME) in rtl/))
	$(call content_stamp,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_FUNC_SDC) $(SIGNOFF_DIR)/sdc.tcl $(TOP_MACRO_LIBS),$(TOP_SYNTH_SETTINGS))

$(TOP_DIR)/1_synth.v: private export SYNTH_TOP = $(TOP_NAME)
$(TOP_DIR)/1_synth.v: private export SYNTH_FILES = $(TOP_RTL)
$(TOP_DIR)/1_synth.v: private export SYNTH_SDC = $(TOP_FUNC_SDC)
$(TOP_DIR)/1_synth.v: private export SYNTH_LIBS = $(SS_LIBS)
$(TOP_DIR)/1_synth.v: private export SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS)
$(TOP_DIR)/1_synth.v: private export SYNTH_MACRO_LEFS = $(TOP_MACRO_LEFS)
$(TOP_DIR)/1_synth.v: private export SYNTH_BLACKBOXES = $(TILE_MASTER)
$(TOP_DIR)/1_synth.v: private export DONT_USE_CELLS = $(TOP_DONT_USE_CELLS)
$(TOP_DIR)/1_synth.v: private export SYNTH_NETLIST = $(TOP_DIR)/1_synth.v
$(TOP_DIR)/1_synth.v: private export SYNTH_REPORTS = $(TOP_REPORTS)/synth
$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/1_synth
	$(call timed_run,$(TOP_LOGS)/1_synth.log,$(SYNTH))

# Layout steps: each reads the previous database and writes its own.
# $(1): step, $(2): script, $(3): input, $(4): outputs, $(5): further inputs
define top_layout_step
$(TOP_STAMPS)/$(1): $(3) FORCE
	$$(call content_stamp,$(3) $(TOP_FLOW)/$(2) $(TOP_LAYOUT_INPUTS) $(5),$$(TOP_SETTINGS))

$(4): private export STAGE_IN = $(3)
$(4): private export STAGE_OUT = $(firstword $(4))
$(4): private export FLOW_DIR = $(TOP_FLOW)
$(4): private export TOP_SDC = $(TOP_FUNC_SDC)
$(4): private export DONT_USE_CELLS = $(TOP_LAYOUT_DONT_USE_CELLS)
$(4) &: $(TOP_STAMPS)/$(1)
	$$(call timed_run,$(TOP_LOGS)/$(1).log,$$(PNR) $(TOP_FLOW)/$(2))
endef

$(eval $(call top_layout_step,2_1_floorplan,floorplan.tcl,$(TOP_DIR)/1_synth.v,$(TOP_DIR)/2_1_floorplan.odb))
$(eval $(call top_layout_step,2_2_pins,pins.tcl,$(TOP_DIR)/2_1_floorplan.odb,$(TOP_DIR)/2_2_pins.odb))
$(eval $(call top_layout_step,2_3_scan,scan_swap.tcl,$(TOP_DIR)/2_2_pins.odb,$(TOP_DIR)/2_3_scan.odb))
$(eval $(call top_layout_step,2_4_pdn,pdn.tcl,$(TOP_DIR)/2_3_scan.odb,$(TOP_DIR)/2_4_pdn.odb))
$(eval $(call top_layout_step,3_1_global,global_place.tcl,$(TOP_DIR)/2_4_pdn.odb,$(TOP_DIR)/3_1_global.odb))
$(eval $(call top_layout_step,3_1_stitch,scan_stitch.tcl,$(TOP_DIR)/3_1_global.odb,$(TOP_DIR)/3_1_stitch.odb $(TOP_SCAN_CHAINS)))
$(eval $(call top_layout_step,3_2_resize,resize.tcl,$(TOP_DIR)/3_1_stitch.odb,$(TOP_DIR)/3_2_resize.odb,$(TOP_FLOW)/scan_enable_tree.tcl))
$(eval $(call top_layout_step,3_3_place,detail_place.tcl,$(TOP_DIR)/3_2_resize.odb,$(TOP_DIR)/3_3_place.odb $(TOP_DIR)/3_3_place.def))
$(eval $(call top_layout_step,3_4_report,place_report.tcl,$(TOP_DIR)/3_3_place.odb,$(TOP_REPORTS)/place.rpt))

# picture of the placed top
$(TOP_STAMPS)/picture: $(TOP_DIR)/3_3_place.def FORCE
	$(call content_stamp,$(TOP_DIR)/3_3_place.def $(TOP_FLOW)/picture.tcl,$(TOOL_VERSIONS))

$(ROOT)/runs/ktc_top_place.png: private export STAGE_IN = $(TOP_DIR)/3_3_place.def
$(ROOT)/runs/ktc_top_place.png: private export STAGE_OUT = $(ROOT)/runs/ktc_top_place.png
$(ROOT)/runs/ktc_top_place.png: private export PICTURE_RESOLUTION = 0.6
$(ROOT)/runs/ktc_top_place.png: $(TOP_STAMPS)/picture
	$(call timed_run,$(TOP_LOGS)/picture.log,$(VIEW) $(TOP_FLOW)/picture.tcl)

# constraints and taps of the placed top, ahead of the clock tree
top-early: $(TOP_DIR)/3_3_place.def
	signoff run signoff/ktc_top.toml --early $(TOP_DIR)/3_3_place.def

# Shift through every chain of the routed top, the tile rows through the tile's
# netlist. The check must also fail on a chain order that lacks one flop.
top-scan-check: $(TOP_DIR)/6_final.v $(TILE_DIR)/6_final.v $(TILE_SCAN_CHAINS) $(TOP_SCAN_CHAINS)
	$(TOP_SCAN_SHIFT) $(TOP_DIR)/6_final.v $(TILE_DIR)/6_final.v $(TILE_SCAN_CHAINS) $(TOP_SCAN_CHAINS) $(TOP_DIR)/scan_shift
	awk -F'\t' '!($$1 == 16 && $$2 == 100)' $(TOP_SCAN_CHAINS) > $(TOP_DIR)/scan_chains.short.tsv
	! $(TOP_SCAN_SHIFT) $(TOP_DIR)/6_final.v $(TILE_DIR)/6_final.v $(TILE_SCAN_CHAINS) $(TOP_DIR)/scan_chains.short.tsv $(TOP_DIR)/scan_shift_short
	@echo "the scan shift fails on a chain one flop short of the netlist, as it must"
