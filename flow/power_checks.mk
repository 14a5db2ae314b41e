# Own checks of the routed partition: SLVT share and idle power

# This file is read before top.mk, so the top's files are named in recipes alone.
POWER_CHECK_DIR := $(BUILD_DIR)/checks/power
SLVT_LIMIT ?= 28
IDLE_POWER_LIMIT ?= 14
IDLE_CYCLES ?= 2000

.PHONY: slvt-check idle-power-check

# SLVT share of the logic cells in each level and in the whole partition. The check
# must also fail on a copy of the tile's netlist with every cell renamed to SLVT.
slvt-check: tile-final top-final
	python3 $(ROOT)/scripts/check_slvt.py --limit $(SLVT_LIMIT) $(TILE_DIR)/6_final.v $(TOP_DIR)/6_final.v
	@mkdir -p $(POWER_CHECK_DIR)
	sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(R|L) /\1SL /' $(TILE_DIR)/6_final.v > $(POWER_CHECK_DIR)/tile_all_slvt.v
	! python3 $(ROOT)/scripts/check_slvt.py --limit $(SLVT_LIMIT) $(POWER_CHECK_DIR)/tile_all_slvt.v $(TOP_DIR)/6_final.v
	@echo "the SLVT check fails on a tile whose cells are all SLVT, as it must"

# Standard-cell power of an idle window against a busy one of the workload run, on
# the final netlists at the typical corner, with the tile's parasitics from its views
# and the top's extracted here. The check must also fail when the busy window's
# activity is given as the idle one.
IDLE_POWER = TILE_NETLIST=$(TILE_DIR)/6_final.v TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SDC=$(TOP_FUNC_SDC) \
  TILE_SPEF=$(TILE_DIR)/$(TILE_TOP)_slow.spef TOP_SPEF=$(POWER_CHECK_DIR)/$(TOP_NAME).spef \
  POWER_LIBS='$(TT_LIBS) $(SRAM_LIB)' IDLE_POWER_LIMIT=$(IDLE_POWER_LIMIT) IDLE_CYCLES=$(IDLE_CYCLES) \
  $(ROOT)/tools/idle_power.sh

idle-power-check: tile-views top-final
	$(call timed_run,$(POWER_CHECK_DIR)/extract.log,STAGE_IN=$(TOP_DIR)/6_final.def \
	  STAGE_OUT=$(POWER_CHECK_DIR)/$(TOP_NAME).spef $(PNR) $(ROOT)/scripts/hierarchy_extract.tcl)
	$(IDLE_POWER) $(POWER_CHECK_DIR)/idle
	! $(IDLE_POWER) $(POWER_CHECK_DIR)/idle $(POWER_CHECK_DIR)/idle/busy.saif $(POWER_CHECK_DIR)/idle/busy.saif
	@echo "the idle power check fails with the busy window's activity as the idle one, as it must"
