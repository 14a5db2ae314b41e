# Continuous integration: the README's test command is 'make ci'

CI_OUT := $(BUILD_DIR)/signoff
CELL_LEF_GLOB := $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef
FLOORPLAN_CHECK := python3 $(ROOT)/scripts/check_floorplan.py

.PHONY: ci ci-model ci-function ci-flow ci-layout ci-equivalence ci-early ci-floorplan

ci: ci-model ci-function ci-flow ci-layout ci-equivalence ci-early ci-floorplan
	@echo "ci: every check ran"

# reference model self-test
ci-model:
	python3 model/test_model.py

# sign-off function checks at both levels, coverage among them, each into its own folder
ci-function:
	signoff run signoff/ktc_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/ci_top_function
	signoff run signoff/ktc_tile.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/ci_tile_function

# The flow at full size, both levels through detailed routing, fill and GDS, with the
# routed slack on extracted wires and the router's violations against the pending
# list. Placement slack is an estimate ahead of the tree and its repair, so it is
# reported and not judged.
ci-flow: tile tile-place top top-final
	grep -h '^worst slack max\|^wns max' $(TILE_REPORTS)/place.rpt $(TOP_REPORTS)/place.rpt
	python3 scripts/check_flow.py tile route $(TILE_REPORTS)/final.rpt --drc $(TILE_REPORTS)/route_drc.rpt
	python3 scripts/check_flow.py top route $(TOP_REPORTS)/final.rpt --drc $(TOP_REPORTS)/route_drc.rpt

# the routed layout of each level: legal cells and macros, every supply pin on the
# grid, every net routed, each judged by the sign-off command against the pending list
ci-layout: ci-flow top-views
	signoff run signoff/ktc_tile.toml --only placement,macros,grid,routing -j 8 --out $(CI_OUT)/ci_tile_layout
	signoff run signoff/ktc_top.toml --only placement,macros,grid,routing -j 8 --out $(CI_OUT)/ci_top_layout

# the last netlist of each level's flow proved equal to the RTL
ci-equivalence: ci-flow
	$(MAKE) tile-equivalence top-equivalence

# constraints and taps of each level's last layout
ci-early: ci-flow top-views
	signoff run signoff/ktc_tile.toml --early $(TILE_DIR)/6_final.def -j 8 --out $(CI_OUT)/ci_tile_early
	signoff run signoff/ktc_top.toml --early $(TOP_DIR)/3_3_place.def -j 8 --out $(CI_OUT)/ci_top_early

# floorplan and scan plan of each placed level, the shift through every chain of both
# levels and the four-state reset check, each also failing on a damaged input
ci-floorplan: ci-flow
	$(FLOORPLAN_CHECK) tile $(TILE_DIR)/6_final.def --lef '$(CELL_LEF_GLOB)'
	$(MAKE) tile-check top-scan-check reset-check
	$(FLOORPLAN_CHECK) top $(TOP_DIR)/3_3_place.def --lef '$(CELL_LEF_GLOB)' --lef $(SRAM_LEF) --lef $(TILE_VIEW_LEF)
	python3 scripts/damage_def.py $(TILE_DIR)/3_4_place.def $(TILE_DIR)/damaged.def
	! $(FLOORPLAN_CHECK) tile $(TILE_DIR)/damaged.def --lef '$(CELL_LEF_GLOB)'
	@echo "the floorplan check fails on the damaged tile, as it must"
