# Keflavik-TC implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := tile
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# make build/ when a clean checkout lacks it, or follow a link whose target is gone
BUILD_DIR := $(ROOT)/build
$(shell if [ -L '$(BUILD_DIR)' ]; then mkdir -p "$$(readlink -m '$(BUILD_DIR)')"; elif [ ! -d '$(BUILD_DIR)' ]; then mkdir -p '$(BUILD_DIR)'; fi)

include tools/tools.mk
include flow/common.mk
include flow/tile.mk
include $(filter-out flow/common.mk flow/tile.mk,$(wildcard flow/*.mk))

.PHONY: FORCE
FORCE:
