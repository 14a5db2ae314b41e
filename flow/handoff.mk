# Hand-off views of the tile and the top

# This file is read before top.mk, so whatever names the top's files is set with '='
# and used in recipes alone. The hand-off reads the final databases and views as they
# stand and never starts a stage of the flow, so run 'make tile top-final' first.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/checks/handoff
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_SLICE_DIR := $(HANDOFF_DIR)/slice_place
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.csv
HANDOFF_PORT_CHECK := python3 $(ROOT)/scripts/check_ports.py

# supply pin layer and highest blocked metal of each abstract
HANDOFF_TILE_SUPPLY_LAYER ?= M5
HANDOFF_TILE_OBSTRUCTION_TOP ?= M5
HANDOFF_TOP_SUPPLY_LAYER ?= M9
HANDOFF_TOP_OBSTRUCTION_TOP ?= M8

# the top's own views, written here
HANDOFF_TOP_LEF := $(HANDOFF_DIR)/ktc_top.lef
HANDOFF_TOP_LIB_SLOW := $(HANDOFF_DIR)/ktc_top_ss.lib
HANDOFF_TOP_LIB_FAST := $(HANDOFF_DIR)/ktc_top_ff.lib
HANDOFF_TOP_VIEW_SDC := $(HANDOFF_WORK)/ktc_top.views.sdc
HANDOFF_TOP_NOTE := estimate: the SRAMs inside have a typical view only

# views of the flow taken as they are, each as source:name
HANDOFF_COPIES = \
  $(TILE_DIR)/6_final.gds:ktc_tile.gds \
  $(TILE_ABSTRACT):ktc_tile.lef \
  $(TILE_LIB_SLOW):ktc_tile_ss.lib \
  $(TILE_LIB_FAST):ktc_tile_ff.lib \
  $(TILE_DIR)/6_final.v:ktc_tile.v \
  $(TILE_REPORTS)/final.spef:ktc_tile.spef \
  $(TILE_SDC):ktc_tile.func.sdc \
  $(TILE_SHIFT_SDC):ktc_tile.shift.sdc \
  $(TOP_DIR)/6_final.gds:ktc_top.gds \
  $(TOP_DIR)/6_final.v:ktc_top.v \
  $(TOP_REPORTS)/final.spef:ktc_top.spef \
  $(TOP_FUNC_SDC):ktc_top.func.sdc \
  $(TOP_SHIFT_SDC):ktc_top.shift.sdc \
  $(ROOT)/flow/handoff/README.txt:README.txt
HANDOFF_INPUTS = $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair)))) \
  $(TOP_DIR)/6_final.odb $(TOP_MACRO_LIBS) $(TOP_FAST_MACRO_LIBS)

# the tile's slice placement and the steps ahead of it
HANDOFF_SLICE_SCRIPTS := load.tcl floorplan.tcl pins.tcl scan_swap.tcl pdn.tcl slice_place.tcl
HANDOFF_SLICE_SETTINGS = SITE TRACKS_TCL RC_TCL TAP_CELL TAP_DISTANCE TECH_LEF CELL_LEFS SS_LIBS FF_LIBS \
  DONT_USE_CELLS TILE_TOP TILE_UTILIZATION TILE_CORE_MARGIN TILE_STRAP_WIDTH TILE_STRAP_SPACING \
  TILE_STRAP_PITCH TILE_STRAP_OFFSET THREADS PNR

# One row of the manifest: file, level, view, corner or mode, note. The commit is
# the shell's, and no field may hold a comma or a quote.
handoff_row = printf '%s,%s,%s,%s,%s,%s\n' '$(1)' '$(2)' '$(3)' '$(4)' "$$commit" '$(5)';

.PHONY: handoff handoff-inputs

# Every input must be there, and a manifest of an earlier run goes at once, so that
# a failed run leaves none.
handoff-inputs:
	@missing=""; \
	  for file in $(HANDOFF_INPUTS); do [ -s "$$file" ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then \
	    echo "handoff: missing views:$$missing"; echo "handoff: run 'make tile top-final' first"; exit 1; \
	  fi
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(HANDOFF_MANIFEST)

# constraints of the top's views, without the port drivers
$(HANDOFF_TOP_VIEW_SDC): FORCE
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $(TOP_FUNC_SDC) > $@.new
	@if grep -q set_driving_cell $@.new; then echo "handoff: set_driving_cell left in $@.new"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(HANDOFF_STAMPS)/top_views: handoff-inputs $(HANDOFF_TOP_VIEW_SDC) FORCE
	$(call content_stamp,$(TOP_DIR)/6_final.odb $(TOP_REPORTS)/final.spef $(HANDOFF_TOP_VIEW_SDC) $(TOP_FLOW)/views.tcl \
	  $(SIGNOFF_DIR)/sdc.tcl $(SS_LIBS) $(FF_LIBS) $(TOP_MACRO_LIBS) $(TOP_FAST_MACRO_LIBS),$(TOOL_VERSIONS) \
	  obstruction=$(HANDOFF_TOP_OBSTRUCTION_TOP) note=$(HANDOFF_TOP_NOTE))

# Views of the routed top, each corner in a session of its own, with the parasitics
# of its final report
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export STAGE_IN = $(TOP_DIR)/6_final.odb
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export STAGE_OUT = $(HANDOFF_TOP_LIB_SLOW)
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export VIEW_CORNER = ss
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export VIEW_LIBS = $(SS_LIBS) $(TOP_MACRO_LIBS)
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export VIEW_SDC = $(HANDOFF_TOP_VIEW_SDC)
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export VIEW_SPEF = $(TOP_REPORTS)/final.spef
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export VIEW_NOTE = $(HANDOFF_TOP_NOTE)
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export VIEW_LEF = $(HANDOFF_TOP_LEF)
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW): private export VIEW_OBSTRUCTION_TOP = $(HANDOFF_TOP_OBSTRUCTION_TOP)
$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW) &: $(HANDOFF_STAMPS)/top_views
	$(call timed_run,$(HANDOFF_WORK)/views_ss.log,$(PNR) $(TOP_FLOW)/views.tcl)

$(HANDOFF_TOP_LIB_FAST): private export STAGE_IN = $(TOP_DIR)/6_final.odb
$(HANDOFF_TOP_LIB_FAST): private export STAGE_OUT = $(HANDOFF_TOP_LIB_FAST)
$(HANDOFF_TOP_LIB_FAST): private export VIEW_CORNER = ff
$(HANDOFF_TOP_LIB_FAST): private export VIEW_LIBS = $(FF_LIBS) $(TOP_FAST_MACRO_LIBS)
$(HANDOFF_TOP_LIB_FAST): private export VIEW_SDC = $(HANDOFF_TOP_VIEW_SDC)
$(HANDOFF_TOP_LIB_FAST): private export VIEW_SPEF = $(TOP_REPORTS)/final.spef
$(HANDOFF_TOP_LIB_FAST): private export VIEW_NOTE = $(HANDOFF_TOP_NOTE)
$(HANDOFF_TOP_LIB_FAST): $(HANDOFF_STAMPS)/top_views
	$(call timed_run,$(HANDOFF_WORK)/views_ff.log,$(PNR) $(TOP_FLOW)/views.tcl)

# Copy the flow's views and the slice placement, compare the ports of every abstract,
# Liberty file and netlist with the RTL, and write the manifest. The port check must
# also fail on a copy of the tile's abstract with one pin renamed.
handoff: handoff-inputs $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIB_SLOW) $(HANDOFF_TOP_LIB_FAST)
	@echo "copying the views of the flow to $(HANDOFF_DIR)"
	@for pair in $(HANDOFF_COPIES); do cp "$${pair%%:*}" "$(HANDOFF_DIR)/$${pair##*:}"; done
	rm -rf $(HANDOFF_SLICE_DIR)
	mkdir -p $(HANDOFF_SLICE_DIR)
	cp $(addprefix $(TILE_FLOW)/,$(HANDOFF_SLICE_SCRIPTS)) $(TILE_SDC) $(HANDOFF_SLICE_DIR)/
	@{ echo '# Settings of the tile flow for its slice placement'; \
	  echo 'export FLOW_DIR="$$(cd "$$(dirname "$${BASH_SOURCE[0]}")" && pwd)"'; \
	  echo 'export TILE_SDC="$$FLOW_DIR/$(notdir $(TILE_SDC))"'; \
	  echo 'export TILE_REPORTS="$${TILE_REPORTS:-$$PWD/reports}"'; \
	  $(foreach name,$(HANDOFF_SLICE_SETTINGS),printf "export %s='%s'\n" $(name) '$($(name))';) \
	} > $(HANDOFF_SLICE_DIR)/settings.sh

	$(HANDOFF_PORT_CHECK) --module $(TILE_TOP) \
	  --supply-layer $(HANDOFF_TILE_SUPPLY_LAYER) --obstruction-top $(HANDOFF_TILE_OBSTRUCTION_TOP) \
	  $(addprefix $(HANDOFF_DIR)/,ktc_tile.lef ktc_tile_ss.lib ktc_tile_ff.lib ktc_tile.v) --rtl $(TILE_RTL)
	$(HANDOFF_PORT_CHECK) --module $(TOP_NAME) \
	  --supply-layer $(HANDOFF_TOP_SUPPLY_LAYER) --obstruction-top $(HANDOFF_TOP_OBSTRUCTION_TOP) \
	  $(addprefix $(HANDOFF_DIR)/,ktc_top.lef ktc_top_ss.lib ktc_top_ff.lib ktc_top.v) --rtl $(TOP_RTL)

	sed 's/^\(  \(PIN\|END\) \)tile_row\[1\]$$/\1tile_rows[1]/' $(HANDOFF_DIR)/ktc_tile.lef > $(HANDOFF_WORK)/ktc_tile.renamed.lef
	! cmp -s $(HANDOFF_DIR)/ktc_tile.lef $(HANDOFF_WORK)/ktc_tile.renamed.lef
	! $(HANDOFF_PORT_CHECK) --module $(TILE_TOP) $(HANDOFF_WORK)/ktc_tile.renamed.lef --rtl $(TILE_RTL) > $(HANDOFF_WORK)/renamed.log
	cat $(HANDOFF_WORK)/renamed.log
	grep -qF 'ports missing: tile_row[1]' $(HANDOFF_WORK)/renamed.log
	@echo "the port check fails on an abstract with one pin renamed, as it must"

	@commit=$$(git -C $(ROOT) rev-parse HEAD); \
	  if [ -n "$$(git -C $(ROOT) --no-optional-locks status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	  { echo 'file,level,view,corner_or_mode,commit,note'; \
	    $(call handoff_row,ktc_tile.gds,ktc_tile,layout,-,) \
	    $(call handoff_row,ktc_tile.lef,ktc_tile,abstract,-,supply pins on $(HANDOFF_TILE_SUPPLY_LAYER) and obstructions from M1 to $(HANDOFF_TILE_OBSTRUCTION_TOP)) \
	    $(call handoff_row,ktc_tile_ss.lib,ktc_tile,timing,SS,) \
	    $(call handoff_row,ktc_tile_ff.lib,ktc_tile,timing,FF,) \
	    $(call handoff_row,ktc_tile.v,ktc_tile,netlist,-,with scan chains) \
	    $(call handoff_row,ktc_tile.spef,ktc_tile,parasitics,SS TT FF,one extraction from the single rule set of the kit) \
	    $(call handoff_row,ktc_tile.func.sdc,ktc_tile,constraints,func,) \
	    $(call handoff_row,ktc_tile.shift.sdc,ktc_tile,constraints,shift,) \
	    $(call handoff_row,ktc_top.gds,ktc_top,layout,-,with the tile merged and the SRAM cells empty) \
	    $(call handoff_row,ktc_top.lef,ktc_top,abstract,-,supply pins on $(HANDOFF_TOP_SUPPLY_LAYER) and obstructions from M1 to $(HANDOFF_TOP_OBSTRUCTION_TOP)) \
	    $(call handoff_row,ktc_top_ss.lib,ktc_top,timing,SS,$(HANDOFF_TOP_NOTE)) \
	    $(call handoff_row,ktc_top_ff.lib,ktc_top,timing,FF,$(HANDOFF_TOP_NOTE)) \
	    $(call handoff_row,ktc_top.v,ktc_top,netlist,-,with scan chains) \
	    $(call handoff_row,ktc_top.spef,ktc_top,parasitics,SS TT FF,one extraction from the single rule set of the kit) \
	    $(call handoff_row,ktc_top.func.sdc,ktc_top,constraints,func,) \
	    $(call handoff_row,ktc_top.shift.sdc,ktc_top,constraints,shift,) \
	    $(foreach script,$(HANDOFF_SLICE_SCRIPTS),$(call handoff_row,slice_place/$(script),ktc_tile,slice placement,-,)) \
	    $(call handoff_row,slice_place/$(notdir $(TILE_SDC)),ktc_tile,constraints,func,read by the slice placement) \
	    $(call handoff_row,slice_place/settings.sh,ktc_tile,slice placement,-,) \
	    $(call handoff_row,README.txt,-,document,-,) \
	  } > $(HANDOFF_MANIFEST).new
	@cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST.csv*' | sed 's|^\./||' | sort > $(HANDOFF_WORK)/files.txt
	@tail -n +2 $(HANDOFF_MANIFEST).new | cut -d, -f1 | sort > $(HANDOFF_WORK)/rows.txt
	@if ! diff $(HANDOFF_WORK)/rows.txt $(HANDOFF_WORK)/files.txt; then \
	  echo "handoff: the manifest and $(HANDOFF_DIR) disagree ('<' only in the manifest, '>' only in the folder)"; exit 1; \
	fi
	@cd $(HANDOFF_DIR) && for file in $$(cat $(HANDOFF_WORK)/rows.txt); do \
	  [ -s "$$file" ] || { echo "handoff: $$file is empty"; exit 1; }; done
	mv -f $(HANDOFF_MANIFEST).new $(HANDOFF_MANIFEST)
	@echo "handoff: $$(wc -l < $(HANDOFF_WORK)/rows.txt) files in $(HANDOFF_DIR), listed in $(notdir $(HANDOFF_MANIFEST))"
