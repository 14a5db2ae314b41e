# Sign-off: every level rebuilt to GDS, the sign-off command at each level, then the
# project's own checks and the hand-off views. Each part runs even when one before it
# fails, and the last line lists every failure, which is the next work.

SIGNOFF_OUT := $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 6
# --record for a closure run, which writes runs/signoff.csv to be committed; --release
# alone for a release, which compares its figures with that record, so it follows a
# closure run of the same layout (the command refuses the two flags together)
SIGNOFF_FLAGS ?= --record
OWN_CHECKS = tile-check top-scan-check hierarchy-check slvt-check idle-power-check reset-check

.PHONY: signoff signoff-layouts own-checks

signoff-layouts: tile top-views top-final top-route-picture

# The tile's run and then the own checks, which read only the layouts, go beside the
# top's run. The top's levels check, its last, reads the tile's result, which the tile's
# run writes within about an hour, against over three hours for the top's.
signoff: signoff-layouts
	failed=""; \
	rm -f $(BUILD_DIR)/own_failed.txt $(BUILD_DIR)/tile_failed.txt; \
	( echo "signoff: ktc_tile"; \
	  signoff run signoff/ktc_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ktc_tile \
	    > $(BUILD_DIR)/signoff_ktc_tile.log 2>&1 || echo ktc_tile > $(BUILD_DIR)/tile_failed.txt; \
	  echo "signoff: ktc_tile: $$(tail -n 1 $(BUILD_DIR)/signoff_ktc_tile.log)"; \
	  for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD_DIR)/own_$$check.log 2>&1; then \
	      echo "signoff: own check $$check passed"; \
	    else \
	      echo "signoff: own check $$check failed, see $(BUILD_DIR)/own_$$check.log"; echo $$check >> $(BUILD_DIR)/own_failed.txt; \
	    fi; \
	  done ) & beside=$$!; \
	echo "signoff: ktc_top, with the tile's run and the own checks beside it"; \
	signoff run signoff/ktc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ktc_top \
	  | tee $(BUILD_DIR)/signoff_ktc_top.log || failed="$$failed ktc_top"; \
	wait $$beside; \
	[ ! -s $(BUILD_DIR)/tile_failed.txt ] || failed="$$failed ktc_tile"; \
	[ ! -s $(BUILD_DIR)/own_failed.txt ] || failed="$$failed $$(tr '\n' ' ' < $(BUILD_DIR)/own_failed.txt)"; \
	echo "signoff: hand-off views"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for level in ktc_tile ktc_top; do \
	  echo "signoff: $$level: $$(tail -n 1 $(BUILD_DIR)/signoff_$$level.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check ran"

own-checks: $(OWN_CHECKS)
