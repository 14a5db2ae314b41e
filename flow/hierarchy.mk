# Timing across the hierarchy

# This file is read before top.mk, so whatever names the top's files is set with '='
# and used in recipes alone.
HIERARCHY_DIR := $(BUILD_DIR)/checks/hierarchy
HIERARCHY_TOP_SPEF = $(HIERARCHY_DIR)/$(TOP_NAME).spef
HIERARCHY_DAMAGED_SPEF = $(HIERARCHY_DIR)/$(TOP_NAME).damaged.spef
HIERARCHY_TILE_SPEF_SLOW = $(TILE_DIR)/$(TILE_TOP)_slow.spef
HIERARCHY_TILE_SPEF_FAST = $(TILE_DIR)/$(TILE_TOP)_fast.spef
HIERARCHY_NETLISTS = $(TILE_DIR)/6_final.v $(TOP_DIR)/6_final.v
HIERARCHY_SDC = func $(TOP_FUNC_SDC) shift $(TOP_SHIFT_SDC)

# targets of the core clock at every corner, in ps
HIERARCHY_MAX_INSERTION ?= 640
HIERARCHY_MAX_SKEW ?= 120

# factor on the resistance and capacitance of the clock nets in the damaged top
HIERARCHY_DAMAGE ?= 10

export HIERARCHY_NETLISTS HIERARCHY_SDC HIERARCHY_MAX_INSERTION HIERARCHY_MAX_SKEW

.PHONY: hierarchy-check

# Time one corner in a session of its own, since one session with several corners
# mixes their views. $(1): corner, $(2): its Liberty, $(3): tile SPEF, $(4): top SPEF,
# $(5): name of the log and report
define hierarchy_timing
HIERARCHY_CORNER=$(1) HIERARCHY_LIBS='$(2) $(SRAM_LIB)' HIERARCHY_TILE_SPEF=$(3) HIERARCHY_TOP_SPEF=$(4) \
  HIERARCHY_REPORT=$(HIERARCHY_DIR)/$(5).rpt $(PNR) $(ROOT)/scripts/hierarchy_timing.tcl > $(HIERARCHY_DIR)/$(5).log 2>&1
endef

# Time the routed top and its tiles flat at SS and FF, and beside them a copy of
# the top whose clock nets carry HIERARCHY_DAMAGE times their resistance and
# capacitance. All three runs finish before any verdict is read, so that the
# damaged one is seen to fail even while the real layout misses a target, and it
# must miss the insertion target, not merely fail.
hierarchy-check: top-final top-views tile-views
	$(call timed_run,$(HIERARCHY_DIR)/extract.log,STAGE_IN=$(TOP_DIR)/6_final.def STAGE_OUT=$(HIERARCHY_TOP_SPEF) \
	  $(PNR) $(ROOT)/scripts/hierarchy_extract.tcl)
	awk -v factor=$(HIERARCHY_DAMAGE) ' \
	  /^\*NAME_MAP/ { names = 1 } \
	  /^\*(PORTS|D_NET)/ { names = 0 } \
	  names && /^\*[0-9]+ / && $$2 ~ /clk/ { clock[$$1] = 1 } \
	  /^\*D_NET/ { damaged = ($$2 in clock) || $$2 ~ /clk/; if (damaged) $$3 *= factor; section = "" } \
	  /^\*(CONN|CAP|RES)$$/ { section = $$1 } \
	  /^\*END/ { damaged = 0 } \
	  damaged && section ~ /CAP|RES/ && /^[0-9]/ { $$NF *= factor } \
	  { print }' $(HIERARCHY_TOP_SPEF) > $(HIERARCHY_DAMAGED_SPEF)
	@echo "timing the top with its tiles at SS and FF, and the damaged top at SS"
	@$(call hierarchy_timing,ss,$(SS_LIBS),$(HIERARCHY_TILE_SPEF_SLOW),$(HIERARCHY_TOP_SPEF),timing_ss) & \
	  $(call hierarchy_timing,ff,$(FF_LIBS),$(HIERARCHY_TILE_SPEF_FAST),$(HIERARCHY_TOP_SPEF),timing_ff) & \
	  $(call hierarchy_timing,ss,$(SS_LIBS),$(HIERARCHY_TILE_SPEF_SLOW),$(HIERARCHY_DAMAGED_SPEF),damaged_ss) & \
	  wait
	grep -h '^flat \|^cannot\|^missed\|^run time\|^HIERARCHY' $(HIERARCHY_DIR)/timing_ss.log $(HIERARCHY_DIR)/timing_ff.log \
	  | grep -v '^flat sram [^l]\|^flat timing'
	! grep -qx 'HIERARCHY TIMING PASS' $(HIERARCHY_DIR)/damaged_ss.log
	grep '^flat clk insertion func ss: .* FAIL$$' $(HIERARCHY_DIR)/damaged_ss.log
	@echo "the hierarchy check fails on a top with $(HIERARCHY_DAMAGE) times the R and C on its clock nets, as it must"
	grep -qx 'HIERARCHY TIMING PASS' $(HIERARCHY_DIR)/timing_ss.log
	grep -qx 'HIERARCHY TIMING PASS' $(HIERARCHY_DIR)/timing_ff.log
	@echo "hierarchy check passed at SS and FF, reports in $(HIERARCHY_DIR)"
