# ==========================================================================
# handoff.mk   hand-off views of both levels and their manifest
# ==========================================================================

HANDOFF_LEVELS  := reach_tile reach_engine
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift bist
TCLSH           := tclsh

# ==========================================================================
# Provenance
# ==========================================================================
# Every view gets a record of the commit and tree state that built it. Both
# are read once when make starts, and so is the start time, in ns. A file
# older than that start was built by an earlier call, whose commit is not
# known and is recorded as unknown.
HANDOFF_START  := $(shell date +%s%N)
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null || echo unknown)
HANDOFF_TREE   := $(shell if ! git rev-parse HEAD > /dev/null 2>&1; then echo unknown; \
                      elif [ -z "$$(git status --porcelain)" ]; then echo clean; else echo modified; fi)

$(BUILD_ROOT)/%.provenance: $(BUILD_ROOT)/%
	@if [ $$(stat -c %.9Y $< | tr -d .) -ge $(HANDOFF_START) ]; then \
	    printf 'commit %s\ntree   %s\nbuilt  %s\n' $(HANDOFF_COMMIT) $(HANDOFF_TREE) "$$(date -u -r $< '+%F %R UTC')"; \
	else \
	    printf 'commit unknown\ntree   unknown\nbuilt  %s\n' "$$(date -u -r $< '+%F %R UTC')"; \
	fi > $@

# The final stage writes the DEF, netlist and SPEF beside final.odb, so its
# record covers them.
tile-final: $(TILE_DIR)/final.odb.provenance $(TILE_DIR)/final.gds.provenance
top-final: $(TOP_DIR)/final.odb.provenance $(TOP_DIR)/final.gds.provenance
tile-views: $(addsuffix .provenance,$(TILE_DIR)/reach_tile.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/reach_tile_$(corner).lib))
top-views: $(addsuffix .provenance,$(TOP_DIR)/reach_engine.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/reach_engine_$(corner).lib))

# ==========================================================================
# Parasitics and constraints
# ==========================================================================
# One extraction per level, written under each corner's name. Each mode's
# constraints are written from a session that has read the final database,
# the ss and ff parasitics and the mode's own SDC.
# $(1) level, $(2) the build folder that holds it
define handoff_rules
$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)/handoff_$(corner).spef) &: \
        $(2)/$(1)/final.odb $(2)/$(1)/final.spef flow/handoff/spef.tcl
	LEVEL=$(1) BUILD_DIR=$(2)/$(1) $$(PNR_RUN) flow/handoff/spef.tcl \
	    > $(2)/$(1)/logs/handoff_spef.log 2>&1 || { tail -20 $(2)/$(1)/logs/handoff_spef.log; exit 1; }

$(2)/$(1)/handoff_%.sdc: $(2)/$(1)/final.odb $(2)/$(1)/handoff_ss.spef \
        $(2)/$(1)/handoff_ff.spef flow/handoff/sdc.tcl flow/common/platform.tcl \
        $$(wildcard constraints/$(1)/*.sdc) $(call HANDOFF_SDC_EXTRA_$(1),$(2))
	HANDOFF_MODE=$$* LEVEL=$(1) BUILD_DIR=$(2)/$(1) $$(PNR_RUN) flow/handoff/sdc.tcl \
	    > $(2)/$(1)/logs/handoff_$$*.log 2>&1 || { tail -20 $(2)/$(1)/logs/handoff_$$*.log; exit 1; }

HANDOFF_INPUTS_$(2) += $(addprefix $(2)/$(1)/,final.odb final.gds $(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib handoff_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),handoff_$(mode).sdc))
endef

# The top's session also reads the tile's ss and ff views.
HANDOFF_SDC_EXTRA_reach_engine = flow/reach_engine/settings.tcl flow/reach_engine/tile_views.tcl \
                                 $(1)/reach_engine/tile/reach_tile_ss.lib $(1)/reach_engine/tile/reach_tile_ff.lib

# The released levels stand in the ECO's folder. The views of the top's own
# folder are built by the same rules, for work before the release.
HANDOFF_ROOTS := $(BUILD_ROOT) $(ECO_DIR)
$(foreach root,$(HANDOFF_ROOTS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level),$(root)))))

HANDOFF_ROOT   := $(ECO_DIR)
HANDOFF_SUFFIX := _eco
HANDOFF_INPUTS := $(HANDOFF_INPUTS_$(HANDOFF_ROOT))

# ==========================================================================
# Hand-off set
# ==========================================================================
# The tile's files come first, because the top's rules only copy them.
handoff: $(HANDOFF_INPUTS) $(addsuffix .provenance,$(HANDOFF_INPUTS)) flow/handoff/manifest.tcl
	rm -rf $(HANDOFF_DIR)
	HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_TREE=$(HANDOFF_TREE) HANDOFF_REPORT_ROOT=$(BUILD_ROOT)/signoff \
	    HANDOFF_REPORT_SUFFIX=$(HANDOFF_SUFFIX) $(TCLSH) flow/handoff/manifest.tcl $(HANDOFF_ROOT) $(HANDOFF_DIR) "$(HANDOFF_LEVELS)" \
	    "$(HANDOFF_CORNERS)" "$(HANDOFF_MODES)"
