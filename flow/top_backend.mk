# Top level ktc_top from the clock tree to the final database

# the tile's fast view, for hold at FF
TOP_FAST_MACRO_LIBS = $(SRAM_LIB) $(TILE_VIEW_FAST)

# Clock tree, at SS: buffers, skew and cluster size in ps and sinks
TOP_CLOCK_BUFFERS ?= BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
TOP_CLOCK_MAX_SKEW ?= 40
TOP_CLOCK_CLUSTER ?= 32
TOP_SRAM_LEAD ?= 50
# the tile's own insertion at SS (min and max in ps, from its final report), with which
# the reports estimate the spread of tile and top registers; the flat check measures it
TOP_TILE_INSERTION_SS ?= 143 192
TOP_SRAM_BUFFER_DELAY ?= 40
TOP_SRAM_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_SL

# Repair margins in ps, and the routing layers; M8 and M9 carry the power grid. The
# hold margin covers the tile's views, whose hold figures leave out the 5% derate on
# the tile's own tree and paths.
TOP_SETUP_MARGIN ?= 10
TOP_HOLD_MARGIN ?= 15
# Setup margin on the global routes, which is the margin the routed top keeps in sign-off
TOP_ROUTE_SETUP_MARGIN ?= 30
TOP_SIGNAL_LAYERS ?= M2-M7
TOP_CLOCK_LAYERS ?= M4-M7

# The ECO on the routed top: drivers of pins within this many percent of the slew limit
# (ps, the kit's Liberty limit that sign-off reads) move to a faster flavour
TOP_ECO_SLEW_MARGIN ?= 5
TOP_ECO_SLEW_LIMIT ?= 320

TOP_FILL_CELLS ?= $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))

export SRAM_MASTER TILE_MASTER TOP_FAST_MACRO_LIBS TOP_CLOCK_BUFFERS TOP_CLOCK_MAX_SKEW TOP_CLOCK_CLUSTER
export TOP_TILE_INSERTION_SS TOP_SRAM_LEAD TOP_SRAM_BUFFER_DELAY TOP_SRAM_CLOCK_BUFFER
export TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_ROUTE_SETUP_MARGIN TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_FILL_CELLS
export TOP_ECO_SLEW_MARGIN TOP_ECO_SLEW_LIMIT

TOP_BACKEND_SETTINGS = clock=$(TOP_CLOCK_BUFFERS),$(TOP_CLOCK_MAX_SKEW),$(TOP_CLOCK_CLUSTER) \
  sram=$(TOP_SRAM_LEAD),$(TOP_SRAM_BUFFER_DELAY),$(TOP_SRAM_CLOCK_BUFFER) margins=$(TOP_SETUP_MARGIN),$(TOP_HOLD_MARGIN),$(TOP_ROUTE_SETUP_MARGIN) \
  layers=$(TOP_SIGNAL_LAYERS),$(TOP_CLOCK_LAYERS) fill=$(TOP_FILL_CELLS) eco=$(TOP_ECO_SLEW_MARGIN),$(TOP_ECO_SLEW_LIMIT)

# The stages' own settings go to a file of their own, rewritten only when they change,
# which each stage's stamp reads as an input.
TOP_BACKEND_SETTINGS_FILE := $(TOP_STAMPS)/backend_settings
TOP_BACKEND_INPUTS = $(TOP_FLOW)/load_corners.tcl $(TILE_VIEW_FAST) $(TOP_BACKEND_SETTINGS_FILE)
TOP_BACKEND_STAMPS = $(addprefix $(TOP_STAMPS)/,4_1_cts 4_2_repair 5_1_grt 5_2_route 5_3_eco 6_1_fill 6_2_final 6_3_report)
$(TOP_BACKEND_STAMPS): $(TOP_BACKEND_SETTINGS_FILE) $(TILE_VIEW_FAST)

$(TOP_BACKEND_SETTINGS_FILE): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '$(TOP_BACKEND_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: top-cts top-route top-final

top-cts: $(TOP_DIR)/4_2_repair.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(TOP_REPORTS)/final.rpt

$(eval $(call top_layout_step,4_1_cts,cts.tcl,$(TOP_DIR)/3_3_place.odb,$(TOP_DIR)/4_1_cts.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_layout_step,4_2_repair,cts_repair.tcl,$(TOP_DIR)/4_1_cts.odb,$(TOP_DIR)/4_2_repair.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_layout_step,5_1_grt,global_route.tcl,$(TOP_DIR)/4_2_repair.odb,$(TOP_DIR)/5_1_grt.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_layout_step,5_2_route,detail_route.tcl,$(TOP_DIR)/5_1_grt.odb,$(TOP_DIR)/5_2_route.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_layout_step,5_3_eco,eco.tcl,$(TOP_DIR)/5_2_route.odb,$(TOP_DIR)/5_3_eco.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_layout_step,6_1_fill,fill.tcl,$(TOP_DIR)/5_3_eco.odb,$(TOP_DIR)/6_1_fill.odb,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_layout_step,6_2_final,final.tcl,$(TOP_DIR)/6_1_fill.odb,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v,$(TOP_BACKEND_INPUTS)))
$(eval $(call top_layout_step,6_3_report,final_report.tcl,$(TOP_DIR)/6_final.odb,$(TOP_REPORTS)/final.rpt,$(TOP_BACKEND_INPUTS)))

# Stream the top with the routed tile and the kit's cell layouts, in KLayout
TOP_GDS_FILES = $(TILE_GDS_FILES) $(TILE_DIR)/6_final.gds
TOP_GDS_EMPTY_CELLS = fakeram7_.*

$(TOP_STAMPS)/6_gds: $(TOP_DIR)/6_final.def $(TILE_DIR)/6_final.gds FORCE
	$(call content_stamp,$(TOP_DIR)/6_final.def $(TOP_FLOW)/stream.py $(TOP_GDS_FILES),$(TOOL_VERSIONS) empty=$(TOP_GDS_EMPTY_CELLS))

$(TOP_DIR)/6_final.gds: private export STAGE_IN = $(TOP_DIR)/6_final.def
$(TOP_DIR)/6_final.gds: private export STAGE_OUT = $(TOP_DIR)/6_final.gds
$(TOP_DIR)/6_final.gds: private export GDS_FILES = $(TOP_GDS_FILES)
$(TOP_DIR)/6_final.gds: private export GDS_EMPTY_CELLS = $(TOP_GDS_EMPTY_CELLS)
$(TOP_DIR)/6_final.gds: private export LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/6_gds
	$(call timed_run,$(TOP_LOGS)/6_gds.log,$(KLAYOUT) -zz -r $(TOP_FLOW)/stream.py)

# picture of the routed top
.PHONY: top-route-picture
top-route-picture: $(ROOT)/runs/ktc_top_route.png

$(TOP_STAMPS)/route_picture: $(TOP_DIR)/6_final.def FORCE
	$(call content_stamp,$(TOP_DIR)/6_final.def $(TOP_FLOW)/route_picture.tcl,$(TOOL_VERSIONS))

$(ROOT)/runs/ktc_top_route.png: private export STAGE_IN = $(TOP_DIR)/6_final.def
$(ROOT)/runs/ktc_top_route.png: private export STAGE_OUT = $(ROOT)/runs/ktc_top_route.png
$(ROOT)/runs/ktc_top_route.png: private export PICTURE_RESOLUTION = 0.6
$(ROOT)/runs/ktc_top_route.png: $(TOP_STAMPS)/route_picture
	$(call timed_run,$(TOP_LOGS)/route_picture.log,$(VIEW) $(TOP_FLOW)/route_picture.tcl)
