# ==========================================================================
# Makefile   Saluzzo-RE build, tests, layout and sign-off
# ==========================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include model/model.mk

SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
CONFIGS      := reach_tile reach_engine

# ==========================================================================
# Main targets
# ==========================================================================
.PHONY: all test ci lock design bench mutants coverage early check-floorplan \
        equiv signoff handoff lanes clean

all: handoff

# What CI runs on every landing
test: ci
ci: lock design bench mutants lanes flow-ci early check-floorplan equiv

# ==========================================================================
# Sign-off command, by group
# ==========================================================================
# Every partial run gets a folder of its own, because a run empties it.
lock:
	$(SIGNOFF) lock

design bench mutants coverage:
	for config in $(CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) --only $@ \
	        --out $(BUILD_ROOT)/signoff/$$config.$@; \
	done

early: $(BUILD_ROOT)/reach_tile/place.def $(BUILD_ROOT)/reach_engine/place.def
	for config in $(CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) \
	        --early $(BUILD_ROOT)/$$config/place.def \
	        --out $(BUILD_ROOT)/signoff/$$config.early; \
	done

# ==========================================================================
# Flow in CI
# ==========================================================================
flow-ci: tile-place top-place

check-floorplan: tile-check top-check

# ==========================================================================
# Lane count test
# ==========================================================================
lanes:
	bash tests/lanes/run.sh

# ==========================================================================
# Whole sign-off
# ==========================================================================
# One whole run at a time, the tile first because the top reads its report.
signoff: tile-final top-final
	$(SIGNOFF) run signoff/reach_tile.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/reach_engine.toml -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(BUILD_ROOT)/*
