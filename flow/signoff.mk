# Sign-off: every level rebuilt to GDS, the sign-off command at each level, tile
# first, then the project's own checks. Each part runs even when one before it
# fails, and the last line lists every failure, which is the next work.

SIGNOFF_OUT := $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 8
OWN_CHECKS = tile-check top-scan-check hierarchy-check slvt-check idle-power-check reset-check

.PHONY: signoff signoff-layouts own-checks

signoff-layouts: tile top-views top-final top-route-picture

signoff: signoff-layouts
	failed=""; \
	for level in ktc_tile ktc_top; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level \
	    | tee $(BUILD_DIR)/signoff_$$level.log || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for level in ktc_tile ktc_top; do \
	  echo "signoff: $$level: $$(tail -n 1 $(BUILD_DIR)/signoff_$$level.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check ran"

own-checks: $(OWN_CHECKS)
