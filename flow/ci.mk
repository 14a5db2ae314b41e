# Continuous integration: the README's test command is 'make ci'

CI_OUT := $(BUILD_DIR)/signoff
CELL_LEF_GLOB := $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef
FLOORPLAN_CHECK := python3 $(ROOT)/scripts/check_floorplan.py
CI_PART = $(ROOT)/scripts/ci_part.sh $(CI_OUT)/ci_times.txt

# Threads of each sign-off run, and parts of CI run side by side. The flow keeps its
# own thread count (THREADS), so its results do not depend on these.
CI_SIGNOFF_JOBS ?= 4
CI_PARALLEL ?= 4

.PHONY: ci ci-parts ci-model ci-function ci-function-top ci-function-tile ci-links ci-reset
.PHONY: ci-tile-flow ci-tile-layout ci-tile-equivalence ci-tile-early ci-tile-floorplan
.PHONY: ci-top-flow ci-top-layout ci-top-equivalence ci-top-early ci-top-floorplan
.PHONY: ci-flow ci-layout ci-equivalence ci-early ci-floorplan

# Run the parts side by side: the function checks of both levels, the four-state
# reset check, the tile's flow and checks, and the top's flow and checks, which
# start once the tile's views exist. Each part's wall time goes to ci_times.txt.
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/ci_times.txt
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(CI_PARALLEL) ci-parts; \
	  status=$$?; \
	  echo "ci: all parts $$(( $$(date +%s) - start )) s" | tee -a $(CI_OUT)/ci_times.txt; \
	  sort -k 3 -n $(CI_OUT)/ci_times.txt; \
	  exit $$status
	@echo "ci: every check ran"

ci-parts: ci-model ci-function ci-links ci-reset ci-flow ci-layout ci-equivalence ci-early ci-floorplan

ci-flow: ci-tile-flow ci-top-flow
ci-layout: ci-tile-layout ci-top-layout
ci-equivalence: ci-tile-equivalence ci-top-equivalence
ci-early: ci-tile-early ci-top-early
ci-floorplan: ci-tile-floorplan ci-top-floorplan

# reference model self-test
ci-model:
	$(CI_PART) model python3 model/test_model.py

# sign-off function checks at both levels, coverage among them, each into its own folder
ci-function: ci-function-top ci-function-tile

ci-function-top:
	$(CI_PART) function-top signoff run signoff/ktc_top.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/ci_top_function

ci-function-tile:
	$(CI_PART) function-tile signoff run signoff/ktc_tile.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/ci_tile_function

# The white-box runs: the clock gate probe and the link faults, which reach inside the
# design and so stand in benches of their own. The sign-off command runs only the probe.
ci-links:
	$(CI_PART) links env BENCH_BUILD=$(BUILD_DIR)/bench BENCH_JOBS=4 tools/run_bench.sh --white-box

# four-state reset check of the RTL, which needs no layout
ci-reset:
	$(CI_PART) reset $(MAKE) --no-print-directory reset-check

# The flow at full size, both levels through detailed routing, fill and GDS, with the
# routed slack on extracted wires and the router's violations against the pending
# list. Placement slack is an estimate ahead of the tree and its repair, so it is
# reported and not judged. The slice check and the scan shift run here too, since
# they make the flow's stages up to date, which only one make may do at a time.
ci-tile-flow:
	$(CI_PART) tile-flow $(MAKE) --no-print-directory tile tile-place
	grep -h '^worst slack max\|^wns max' $(TILE_REPORTS)/place.rpt
	python3 scripts/check_flow.py tile route $(TILE_REPORTS)/final.rpt --drc $(TILE_REPORTS)/route_drc.rpt
	$(CI_PART) tile-check $(MAKE) --no-print-directory tile-check

ci-top-flow: ci-tile-flow
	$(CI_PART) top-flow $(MAKE) --no-print-directory top top-final top-views
	grep -h '^worst slack max\|^wns max' $(TOP_REPORTS)/place.rpt
	python3 scripts/check_flow.py top route $(TOP_REPORTS)/final.rpt --drc $(TOP_REPORTS)/route_drc.rpt
	$(CI_PART) top-scan-check $(MAKE) --no-print-directory top-scan-check

# the routed layout of each level: legal cells and macros, every supply pin on the
# grid, every net routed, each judged by the sign-off command against the pending list
ci-tile-layout: ci-tile-flow
	$(CI_PART) tile-layout signoff run signoff/ktc_tile.toml --only placement,macros,grid,routing -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/ci_tile_layout

ci-top-layout: ci-top-flow
	$(CI_PART) top-layout signoff run signoff/ktc_top.toml --only placement,macros,grid,routing -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/ci_top_layout

# the last netlist of each level's flow proved equal to the RTL
ci-tile-equivalence: ci-tile-flow
	$(CI_PART) tile-equivalence $(MAKE) --no-print-directory tile-equivalence

ci-top-equivalence: ci-top-flow
	$(CI_PART) top-equivalence $(MAKE) --no-print-directory top-equivalence

# Constraints and taps of each level's last layout. The top's early run reads the
# whole layout as the layout check does, so it waits for that one, to keep two such
# runs from holding memory at once.
ci-tile-early: ci-tile-flow
	$(CI_PART) tile-early signoff run signoff/ktc_tile.toml --early $(TILE_DIR)/6_final.def -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/ci_tile_early

ci-top-early: ci-top-flow ci-top-layout
	$(CI_PART) top-early signoff run signoff/ktc_top.toml --early $(TOP_DIR)/3_3_place.def -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/ci_top_early

# floorplan and scan plan of each placed level, the tile's also failing on a damaged
# input
ci-tile-floorplan: ci-tile-flow
	$(CI_PART) tile-floorplan $(FLOORPLAN_CHECK) tile $(TILE_DIR)/6_final.def --lef '$(CELL_LEF_GLOB)'
	python3 scripts/damage_def.py $(TILE_DIR)/3_4_place.def $(TILE_DIR)/damaged.def
	! $(FLOORPLAN_CHECK) tile $(TILE_DIR)/damaged.def --lef '$(CELL_LEF_GLOB)'
	@echo "the floorplan check fails on the damaged tile, as it must"

ci-top-floorplan: ci-top-flow
	$(CI_PART) top-floorplan $(FLOORPLAN_CHECK) top $(TOP_DIR)/3_3_place.def --lef '$(CELL_LEF_GLOB)' --lef $(SRAM_LEF) --lef $(TILE_VIEW_LEF)
