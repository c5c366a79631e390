# ==========================================================================
# Makefile   Saluzzo-RE build, tests, layout and sign-off
# ==========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include checks/checks.mk
include model/model.mk

SIGNOFF      := signoff
SIGNOFF_JOBS ?= 8
CONFIGS      := reach_tile reach_engine
HANDOFF_DIR  := $(BUILD_ROOT)/handoff

.PHONY: all test lock design bench mutants coverage early check-floorplan \
        equiv signoff handoff lanes clean

all: handoff

# ==========================================================================
# Landing checks
# ==========================================================================
# Two groups run side by side, the sign-off checks of the RTL and bench
# with the lane count test in one, and in the other the layout through
# detailed routing and the routed ECO. The checks that read only the placed
# levels and the tile's final layout start once the top is placed and run
# side by side with the top's tree, routing and ECO, and the top's route
# audit follows the ECO. Every step runs even when an earlier one fails,
# each with a log of its own, and the summary line counts them. A group's
# log is printed once it ends. The function checks include the BIST stop
# groups and the short test_mbist pulses at other lane counts. The tile's
# layout steps run its release 1.3 flow, the ECO and its views, on which
# the top is placed, and the proof of the ECO'd netlist against rtl/ runs
# beside the top's routing.
CI_FUNCTION_STEPS := lock lanes function-reach_tile function-reach_engine eco-check-bist-stop check-mbist-pulse
CI_LAYOUT_STEPS   := tile-eco eco-tile-views top-place
CI_PLACED_STEPS   := early check-floorplan check-route-reach_tile check-equiv check-targets eco-check-equiv-tile
CI_TOP_STEPS      := top-eco
CI_ROUTED_STEPS   := check-route-reach_engine
CI_GROUPS         := function layout placed top routed
CI_LOG_DIR        := $(BUILD_ROOT)/ci

define run_steps
passed=0; failed=0; failures=""; \
for step in $(1); do \
    echo "==== $$step"; \
    if $(MAKE) --no-print-directory $$step; then \
        passed=$$((passed + 1)); \
    else \
        failed=$$((failed + 1)); failures="$$failures $$step"; \
    fi; \
done; \
echo "$$passed $$failed$$failures" > $(2)
endef

define run_parallel_steps
jobs=""; \
for step in $(1); do \
    ( $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1; \
      echo $$? > $(CI_LOG_DIR)/$$step.status ) & \
    jobs="$$jobs $$!"; \
done; \
wait $$jobs || true; \
passed=0; failed=0; failures=""; \
for step in $(1); do \
    echo "==== $$step"; cat $(CI_LOG_DIR)/$$step.log; \
    if [ "$$(cat $(CI_LOG_DIR)/$$step.status 2>/dev/null)" = 0 ]; then \
        passed=$$((passed + 1)); \
    else \
        failed=$$((failed + 1)); failures="$$failures $$step"; \
    fi; \
done; \
echo "$$passed $$failed$$failures" > $(2)
endef

test:
	@mkdir -p $(CI_LOG_DIR)
	@rm -f $(CI_LOG_DIR)/*.count $(CI_LOG_DIR)/*.status
	@( $(call run_steps,$(CI_FUNCTION_STEPS),$(CI_LOG_DIR)/function.count) ) \
	    > $(CI_LOG_DIR)/function.log 2>&1 & \
	function_job=$$!; \
	$(call run_steps,$(CI_LAYOUT_STEPS),$(CI_LOG_DIR)/layout.count); \
	( $(call run_parallel_steps,$(CI_PLACED_STEPS),$(CI_LOG_DIR)/placed.count) ) \
	    > $(CI_LOG_DIR)/placed.log 2>&1 & \
	placed_job=$$!; \
	$(call run_steps,$(CI_TOP_STEPS),$(CI_LOG_DIR)/top.count); \
	$(call run_parallel_steps,$(CI_ROUTED_STEPS),$(CI_LOG_DIR)/routed.count); \
	wait $$placed_job || true; \
	cat $(CI_LOG_DIR)/placed.log; \
	wait $$function_job || true; \
	cat $(CI_LOG_DIR)/function.log; \
	passed=0; failed=0; failures=""; \
	for group in $(CI_GROUPS); do \
	    if [ ! -s $(CI_LOG_DIR)/$$group.count ]; then \
	        echo "$$group group: no result"; failed=$$((failed + 1)); failures="$$failures $$group"; \
	        continue; \
	    fi; \
	    read group_passed group_failed group_failures < $(CI_LOG_DIR)/$$group.count; \
	    passed=$$((passed + group_passed)); failed=$$((failed + group_failed)); \
	    failures="$$failures $$group_failures"; \
	done; \
	[ $$failed -eq 0 ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ==========================================================================
# Sign-off command, by group
# ==========================================================================
# Every partial run gets a folder of its own, because a run empties it.
lock:
	$(SIGNOFF) lock

# The landing's function checks of one level, in one run
function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD_ROOT)/signoff/$*.function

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

check-floorplan: tile-check top-check

equiv: check-equiv

# ==========================================================================
# Lane count test
# ==========================================================================
lanes:
	bash tests/lanes/run.sh

# ==========================================================================
# Whole sign-off
# ==========================================================================
# Both levels are built to GDS first, and a build failure stops the run.
# Then one whole run at a time, the tile first because the top reads its
# report, every own check, the flat timing and the IR maps and hot spots
# of both levels from the whole runs. Each step runs even when an earlier one
# fails, its verdict and duration go to the summary, and the target fails
# if any step failed. SIGNOFF_FLAGS=--release asks for the release bars.
SIGNOFF_FLAGS   ?=
SIGNOFF_SUMMARY := $(BUILD_ROOT)/signoff/summary.txt

# A level's whole run is kept while it passed, its report covers every
# check, every input that it lists is unchanged, and so are the level's
# configuration, its pending rows and the flags. A failed run is made again.
signoff_base       = $(patsubst %_eco,%,$(1))
signoff_config_sum = { echo "$(SIGNOFF_FLAGS)"; cat signoff/$(1).toml signoff/$(call signoff_base,$(1)).limits.toml \
    $(wildcard signoff/$(call signoff_base,$(1)).bumps.toml); grep -hE '^($(1)|\*)[:-]' signoff/pending $(wildcard tb/pending) || true; } \
    | sha256sum | cut -c1-64

signoff-%:
	@mkdir -p $(BUILD_ROOT)/signoff
	@sum=$$($(call signoff_config_sum,$*)); \
	if [ "$$sum" = "$$(cat $(BUILD_ROOT)/signoff/$*.config 2>/dev/null)" ] \
	    && grep -aqE '^SIGNOFF (PASS|OPEN)' $(BUILD_ROOT)/signoff/$*.run.log 2>/dev/null \
	    && python3 flow/common/report_current.py $(BUILD_ROOT)/signoff/$*/report.json; then \
	    echo "$*: the whole run of $$(date -u -r $(BUILD_ROOT)/signoff/$*/report.json '+%Y-%m-%d %H:%M UTC') is current"; \
	    grep -aE '^SIGNOFF [A-Z]+' $(BUILD_ROOT)/signoff/$*.run.log | tail -1; \
	    grep -aqE '^SIGNOFF (PASS|OPEN)' $(BUILD_ROOT)/signoff/$*.run.log; \
	else \
	    rm -f $(BUILD_ROOT)/signoff/$*.config; \
	    status=0; \
	    $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD_ROOT)/signoff/$*.run.log 2>&1 || status=$$?; \
	    cat $(BUILD_ROOT)/signoff/$*.run.log; \
	    echo $$sum > $(BUILD_ROOT)/signoff/$*.config; \
	    exit $$status; \
	fi

define signoff_step
start=$$(date +%s); \
if $(2) > $(BUILD_ROOT)/signoff/$(1).log 2>&1; then result=passed; else result=failed; failed="$$failed $(1)"; fi; \
verdict=$$(grep -aE '^SIGNOFF [A-Z]+' $(BUILD_ROOT)/signoff/$(1).log | tail -1 || true); \
printf "%-16s %-7s %6d s  %s\n" $(1) $$result $$(( $$(date +%s) - start )) "$$verdict" | tee -a $(SIGNOFF_SUMMARY);
endef

# The release is the release 1.3 tile with the ECO of eco/, and the top
# laid out on it. Both are signed off from build/eco.
SIGNOFF_RELEASE := 1.5
SIGNOFF_BUILD   := eco-tile-final eco-tile-views top-final eco-top-final
SIGNOFF_TILE    := reach_tile_eco
SIGNOFF_TOP     := reach_engine_eco
SIGNOFF_CHECKS  := eco-check-all
SIGNOFF_FLAT    := eco-top-flat
SIGNOFF_MAPS    := eco-ir-maps

signoff:
	@mkdir -p $(BUILD_ROOT)/signoff
	@echo "release $(SIGNOFF_RELEASE), commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' (with changes)'), started $$(date -u '+%Y-%m-%d %H:%M UTC')" \
	    > $(SIGNOFF_SUMMARY)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD) > $(BUILD_ROOT)/signoff/build.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/signoff/build.log; echo "build failed" | tee -a $(SIGNOFF_SUMMARY); exit 1; }; \
	printf "%-16s %-7s %6d s\n" build passed $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_SUMMARY)
	@failed=""; \
	$(call signoff_step,$(SIGNOFF_TILE),$(MAKE) --no-print-directory signoff-$(SIGNOFF_TILE)) \
	$(call signoff_step,$(SIGNOFF_TOP),$(MAKE) --no-print-directory signoff-$(SIGNOFF_TOP)) \
	$(call signoff_step,$(SIGNOFF_CHECKS),$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS)) \
	$(call signoff_step,$(SIGNOFF_FLAT),$(MAKE) --no-print-directory $(SIGNOFF_FLAT)) \
	$(call signoff_step,ir-maps,$(MAKE) --no-print-directory $(SIGNOFF_MAPS)) \
	echo "ended $$(date -u '+%Y-%m-%d %H:%M UTC')" >> $(SIGNOFF_SUMMARY); \
	[ -z "$$failed" ] || { echo "failed steps:$$failed"; exit 1; }

# ==========================================================================
# Hand-off views
# ==========================================================================
# Views, parasitics and constraints of both levels, with their manifest
include flow/handoff.mk

clean:
	rm -rf $(BUILD_ROOT)/*
