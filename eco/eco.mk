# ==========================================================================
# eco.mk   BIST stop ECO on the release 1.3 tile
# ==========================================================================

# ==========================================================================
# Targets
# ==========================================================================
# eco-base           release 1.3 tile RTL (build/eco/base/rtl)
# eco-tile-synth     tile RTL of rtl/ synthesized as the tile's synthesis
# eco-tile-cone      changed register cones (build/eco/reach_tile/cone.tcl)
# eco-tile-STAGE     eco, v0_repair, fill or final of the ECO'd tile
# eco-tile-final     final database, DEF, netlist, SPEF and GDS
# eco-tile-views     abstract and one Liberty per corner
# eco-top-final      top's final files copied, GDS with the ECO'd tile
# eco-top-flat       flat timing of both levels
# eco-check-all      every own check on the released levels
# eco-check-bist-stop  the bench's BIST stop groups on rtl/
# The release 1.3 tile under build/reach_tile is the start, built by the
# tile's own targets from the release 1.3 RTL. The top is laid out on the
# ECO'd tile by its own targets, and build/eco/reach_engine holds copies of
# its final files, so that build/eco holds both released levels. Every ECO
# stage runs again only when the content of one of its inputs has changed.

ECO_DIR       := $(BUILD_ROOT)/eco
ECO_BASE      := $(ECO_DIR)/base
ECO_BASE_PATCH := eco/release_1_3_tile.patch
ECO_TILE_DIR  := $(ECO_DIR)/reach_tile
ECO_TOP_DIR   := $(ECO_DIR)/reach_engine
ECO_TILE_COPY := $(ECO_TOP_DIR)/tile

ECO_RTL_reach_tile   = $(addprefix rtl/,$(RTL_TILE_FILES))
ECO_RTL_reach_engine = $(RTL_reach_engine)

# Liberty of the kit's cells for the cone comparison
ECO_LIBERTY = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach flavour,LVT RVT SLVT, \
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*)))

# ==========================================================================
# Release 1.3 tile RTL
# ==========================================================================
# A file is rewritten only when its content differs, so the tile's stages
# run again only when the release 1.3 RTL itself has changed. Each make
# call patches in a folder of its own and moves the files in whole, since
# the landing checks run several make calls at once.
$(ECO_BASE)/reverted: $(ECO_RTL_reach_tile) $(ECO_BASE_PATCH) FORCE
	@mkdir -p $(ECO_BASE) $(TILE_BASE_RTL)
	@work=$$(mktemp -d $(ECO_BASE)/work.XXXXXX); \
	mkdir -p $$work/rtl && cp $(ECO_RTL_reach_tile) $$work/rtl/ \
	    && patch -d $$work -p1 --no-backup-if-mismatch -i $(CURDIR)/$(ECO_BASE_PATCH) > $$work/patch.log \
	    || { cat $$work/patch.log; rm -rf $$work; exit 1; }; \
	for file in $(RTL_TILE_FILES); do \
	    cmp -s $$work/rtl/$$file $(TILE_BASE_RTL)/$$file || { mv -f $$work/rtl/$$file $(TILE_BASE_RTL)/$$file; \
	        echo "$(TILE_BASE_RTL)/$$file: release 1.3 copy rewritten"; }; \
	done; \
	rm -rf $$work; touch $@

$(RTL_reach_tile): $(ECO_BASE)/reverted
	@test -s $@

eco-base: $(ECO_BASE)/reverted
.PHONY: eco-base

# ==========================================================================
# Tile
# ==========================================================================
$(ECO_TILE_DIR)/synth.v: $(ECO_RTL_reach_tile) $(SYNTH_SCRIPT) $(wildcard constraints/reach_tile/*.sdc) FORCE
	$(call on_change,$(ECO_RTL_reach_tile) $(SYNTH_SCRIPT) $(wildcard constraints/reach_tile/*.sdc),\
	    SYNTH_BLACKBOXES="" SYNTH_EXTRA_LIBS="" $(SYNTH_RUN) reach_tile $(ECO_TILE_DIR) $(ECO_RTL_reach_tile) \
	    > $(ECO_TILE_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO_TILE_DIR)/logs/synth.log; exit 1; })

# The start is the routed release 1.3 tile, copied only when it differs.
$(ECO_TILE_DIR)/start.odb $(ECO_TILE_DIR)/start.def $(ECO_TILE_DIR)/start.v: $(ECO_TILE_DIR)/start.%: $(TILE_DIR)/final.% FORCE
	@mkdir -p $(@D)/logs
	@cmp -s $< $@ || { cp $< $@; echo "$@: copied from $<"; }

# Six check_ready registers take bist_mode in their next state, and no
# other register input or output of the tile may change.
$(ECO_TILE_DIR)/cone.tcl: $(ECO_TILE_DIR)/start.v $(ECO_TILE_DIR)/synth.v eco/cone_patch.py FORCE
	$(call on_change,$(filter-out FORCE,$^),\
	    python3 eco/cone_patch.py $(ECO_TILE_DIR)/start.v $(ECO_TILE_DIR)/synth.v $@ \
	    --inserted 'scan_out*' --expect 6 --liberty $(ECO_LIBERTY) \
	    > $(ECO_TILE_DIR)/logs/cone.log 2>&1 || { cat $(ECO_TILE_DIR)/logs/cone.log; exit 1; }; \
	    cat $(ECO_TILE_DIR)/logs/cone.log)

ECO_STAGE_INPUTS = $(wildcard flow/reach_tile/settings.tcl) $(FLOW_COMMON) $(wildcard constraints/reach_tile/*.sdc) \
                   $(LAYOUT_HOOKS_reach_tile)

# $(1) stage, $(2) its script, $(3) file of the stage before, $(4) more inputs, $(5) environment
define eco_stage_rules
$(ECO_TILE_DIR)/$(1).odb: $(3) $(2) $(ECO_STAGE_INPUTS) $(4) FORCE
	$$(call on_change,$$(filter-out FORCE,$$^),\
	    LAYOUT_HOOKS=$(LAYOUT_HOOKS_reach_tile) $(5) LEVEL=reach_tile BUILD_DIR=$(ECO_TILE_DIR) \
	    $$(PNR_RUN) $(2) > $(ECO_TILE_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(ECO_TILE_DIR)/logs/$(1).log; exit 1; })

eco-tile-$(1): $(ECO_TILE_DIR)/$(1).odb
.PHONY: eco-tile-$(1)
endef

$(eval $(call eco_stage_rules,eco,eco/tile_cone.tcl,$(ECO_TILE_DIR)/start.odb,$(ECO_TILE_DIR)/cone.tcl))
$(eval $(call eco_stage_rules,v0_repair,flow/reach_tile/v0_repair.tcl,$(ECO_TILE_DIR)/eco.odb,\
    $(STAGE_INPUTS_reach_tile_v0_repair),$(STAGE_ENV_reach_tile_v0_repair)))
$(eval $(call eco_stage_rules,fill,flow/reach_tile/fill.tcl,$(ECO_TILE_DIR)/v0_repair.odb))
$(eval $(call eco_stage_rules,final,flow/reach_tile/final.tcl,$(ECO_TILE_DIR)/fill.odb,$(STAGE_INPUTS_reach_tile_final)))

eco-tile-cone: $(ECO_TILE_DIR)/cone.tcl
eco-tile-synth: $(ECO_TILE_DIR)/synth.v
.PHONY: eco-tile-cone eco-tile-synth

$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/final.odb flow/common/stream.py FORCE
	$(call on_change,$(ECO_TILE_DIR)/final.def flow/common/stream.py $(STREAM_LEFS) $(STREAM_GDS),\
	    $(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(ECO_TILE_DIR)/final.def -rd gds_file=$@ \
	    -rd top=reach_tile -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" -rd empty_cells="$(STREAM_EMPTY)" \
	    > $(ECO_TILE_DIR)/logs/stream.log 2>&1 || { tail -20 $(ECO_TILE_DIR)/logs/stream.log; exit 1; })

# The start's DEF is the start of the sign-off command's [frozen] table.
eco-tile-final: $(ECO_TILE_DIR)/final.gds $(ECO_TILE_DIR)/start.def
.PHONY: eco-tile-final

# Views, each Liberty in a session of its own with one corner loaded. The
# abstract must equal release 1.3's, so that the top's floorplan and
# routing stand.
$(ECO_TILE_DIR)/reach_tile_%.lib: $(ECO_TILE_DIR)/final.odb flow/reach_tile/views.tcl $(FLOW_COMMON) $(FLOW_TIMING) \
        $(wildcard constraints/reach_tile/*.sdc) FORCE
	$(call on_change,$(filter-out FORCE,$^),\
	    VIEW_CORNER=$* LEVEL=reach_tile BUILD_DIR=$(ECO_TILE_DIR) $(PNR_RUN) flow/reach_tile/views.tcl \
	    > $(ECO_TILE_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(ECO_TILE_DIR)/logs/views_$*.log; exit 1; })

$(ECO_TILE_DIR)/reach_tile_%.insertion: $(ECO_TILE_DIR)/reach_tile_%.lib
	@test -s $@ || { echo "$@ is missing: the view of corner $* writes it"; exit 1; }

$(ECO_TILE_DIR)/reach_tile.lef: $(ECO_TILE_DIR)/final.odb flow/reach_tile/abstract.tcl $(TILE_DIR)/reach_tile.lef FORCE
	$(call on_change,$(filter-out FORCE,$^),\
	    LEVEL=reach_tile BUILD_DIR=$(ECO_TILE_DIR) $(PNR_RUN) flow/reach_tile/abstract.tcl \
	    > $(ECO_TILE_DIR)/logs/abstract.log 2>&1 || { tail -20 $(ECO_TILE_DIR)/logs/abstract.log; exit 1; }; \
	    cmp $@ $(TILE_DIR)/reach_tile.lef || { echo "$@ differs from the release 1.3 abstract"; rm -f $@; exit 1; }; \
	    echo "$@: equal to the release 1.3 abstract")

eco-tile-views: $(ECO_TILE_DIR)/reach_tile.lef \
    $(foreach corner,ss tt ff,$(ECO_TILE_DIR)/reach_tile_$(corner).lib $(ECO_TILE_DIR)/reach_tile_$(corner).insertion)
.PHONY: eco-tile-views

# ==========================================================================
# Top
# ==========================================================================
# The top is laid out on the ECO'd tile by its own targets. This folder
# holds copies of its final files and, under tile/, of the ECO'd tile's
# views, so that the views, flat timing and checks read build/eco alone.
ECO_TOP_FILES  := final.odb final.def final.v final.spef
ECO_TILE_FILES := reach_tile.lef reach_tile_ss.lib reach_tile_tt.lib reach_tile_ff.lib \
                  reach_tile_ss.insertion reach_tile_ff.insertion final.gds final.v final.spef

$(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_FILES)): $(ECO_TOP_DIR)/%: $(TOP_DIR)/% FORCE
	@mkdir -p $(@D)/logs
	@cmp -s $< $@ || { cp $< $@; echo "$@: copied from $<"; }

$(addprefix $(ECO_TILE_COPY)/,$(ECO_TILE_FILES)): $(ECO_TILE_COPY)/%: $(ECO_TILE_DIR)/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "$@: copied from $<"; }

$(ECO_TOP_DIR)/final.gds: $(addprefix $(ECO_TOP_DIR)/,$(ECO_TOP_FILES)) $(ECO_TILE_COPY)/final.gds \
        $(ECO_TILE_COPY)/reach_tile.lef flow/common/stream.py FORCE
	$(call on_change,$(ECO_TOP_DIR)/final.def $(ECO_TILE_COPY)/final.gds $(ECO_TILE_COPY)/reach_tile.lef \
	        flow/common/stream.py $(STREAM_LEFS) $(STREAM_GDS),\
	    $(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(ECO_TOP_DIR)/final.def -rd gds_file=$@ \
	    -rd top=reach_engine -rd lefs="$(STREAM_LEFS) $(abspath $(ECO_TILE_COPY)/reach_tile.lef)" \
	    -rd cell_gds="$(STREAM_GDS) $(ECO_TILE_COPY)/final.gds" -rd empty_cells="$(STREAM_EMPTY)" \
	    > $(ECO_TOP_DIR)/logs/stream.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/stream.log; exit 1; })

eco-top-final: $(ECO_TOP_DIR)/final.gds $(addprefix $(ECO_TILE_COPY)/,$(ECO_TILE_FILES))
.PHONY: eco-top-final

# Hand-off views of the top, each Liberty in a session of its own
$(ECO_TOP_DIR)/reach_engine_%.lib: $(ECO_TOP_DIR)/final.odb flow/reach_engine/views.tcl $(ECO_TILE_COPY)/reach_tile_%.lib \
        $(FLOW_COMMON) $(FLOW_TIMING) flow/reach_engine/settings.tcl flow/reach_engine/tile_views.tcl \
        $(wildcard constraints/reach_engine/*.sdc) FORCE
	$(call on_change,$(filter-out FORCE,$^),\
	    VIEW_CORNER=$* LEVEL=reach_engine BUILD_DIR=$(ECO_TOP_DIR) $(PNR_RUN) flow/reach_engine/views.tcl \
	    > $(ECO_TOP_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/views_$*.log; exit 1; })

$(ECO_TOP_DIR)/reach_engine.lef: $(ECO_TOP_DIR)/final.odb flow/reach_engine/abstract.tcl FORCE
	$(call on_change,$(filter-out FORCE,$^),\
	    LEVEL=reach_engine BUILD_DIR=$(ECO_TOP_DIR) $(PNR_RUN) flow/reach_engine/abstract.tcl \
	    > $(ECO_TOP_DIR)/logs/abstract.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/abstract.log; exit 1; })

eco-top-views: $(ECO_TOP_DIR)/reach_engine.lef $(foreach corner,ss tt ff,$(ECO_TOP_DIR)/reach_engine_$(corner).lib)
.PHONY: eco-top-views

# Flat timing of every mode and corner, each in a session of its own
eco-top-flat: eco-top-final
	failed=""; \
	for mode in $(TOP_MODES); do \
	    for corner in $(TOP_CORNERS); do \
	        log=$(ECO_TOP_DIR)/logs/flat_$${mode}_$$corner.log; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TILE_DIR=$(ECO_TILE_COPY) LEVEL=reach_engine BUILD_DIR=$(ECO_TOP_DIR) \
	            $(PNR_RUN) flow/reach_engine/flat_timing.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	        grep "^flat \|rror" $$log; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed in:$$failed"; exit 1; fi
.PHONY: eco-top-flat

# ==========================================================================
# Own checks of the ECO'd levels
# ==========================================================================
# The checks of check-all run on the ECO's folder as their build root, with
# the RTL of rtl/, the placed databases of the top and of the release 1.3
# tile for the floorplan targets, and the drop of the released levels'
# whole runs.
ECO_SIGNOFF_TILE := $(BUILD_ROOT)/signoff/reach_tile_eco
ECO_SIGNOFF_TOP  := $(BUILD_ROOT)/signoff/reach_engine_eco
ECO_CHECKS       := check-equiv check-scan check-xprop check-route check-targets check-ir
ECO_CHECK_ROOT    = BUILD_ROOT=$(ECO_DIR) RTL_reach_tile="$(ECO_RTL_reach_tile)" RTL_reach_engine="$(ECO_RTL_reach_engine)" \
                    CHECK_TOP_PLACED=$(TOP_DIR)/place.odb CHECK_TILE_PLACED=$(TILE_DIR)/power.odb \
                    IR_TILE_REPORT=$(ECO_SIGNOFF_TILE)/report.json IR_TOP_REPORT=$(ECO_SIGNOFF_TOP)/report.json

eco-check-equiv-tile: eco-tile-final
	$(MAKE) --no-print-directory check-equiv-reach_tile $(ECO_CHECK_ROOT)

# Every stop group on rtl/, at 128 and 64 lanes
eco-check-bist-stop:
	bash checks/bist_stop.sh . $(ECO_DIR)/checks/bist_stop

eco-check-bist: eco-top-final
	NETLIST_SIM="$(NETLIST_SIM)" BIST_TIME_LIMIT=$(BIST_TIME_LIMIT) BIST_FAULT_SRAM=$(BIST_FAULT_SRAM) \
	    bash checks/bist_netlist.sh $(ECO_TOP_DIR)/final.v $(ECO_TILE_DIR)/final.v $(ECO_DIR)/checks/bist

eco-check-all: eco-top-final
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECK_ROOT) || status=1; \
	$(MAKE) --no-print-directory eco-check-bist-stop || status=1; \
	$(MAKE) --no-print-directory check-mbist-pulse || status=1; \
	$(MAKE) --no-print-directory eco-check-bist || status=1; \
	exit $$status

.PHONY: eco-check-equiv-tile eco-check-bist-stop eco-check-bist eco-check-all

# ==========================================================================
# IR drop maps of the ECO'd levels
# ==========================================================================
eco-ir-maps: eco-top-final
	$(MAKE) --no-print-directory ir-hot-spots tile-ir-maps top-ir-maps TILE_DIR=$(ECO_TILE_DIR) TOP_DIR=$(ECO_TOP_DIR) TOP_TILE_DIR=$(ECO_TILE_DIR) \
	    TILE_IR_DIR=$(ECO_SIGNOFF_TILE) TOP_IR_DIR=$(ECO_SIGNOFF_TOP)

.PHONY: eco-ir-maps

# ==========================================================================
# Provenance
# ==========================================================================
# The make call that writes an ECO view records its commit beside it, as
# for the release 1.3 views (flow/handoff.mk).
eco-tile-final: $(ECO_TILE_DIR)/final.odb.provenance $(ECO_TILE_DIR)/final.gds.provenance
eco-tile-views: $(addsuffix .provenance,$(ECO_TILE_DIR)/reach_tile.lef \
    $(foreach corner,ss tt ff,$(ECO_TILE_DIR)/reach_tile_$(corner).lib))
eco-top-final: $(ECO_TOP_DIR)/final.odb.provenance $(ECO_TOP_DIR)/final.gds.provenance
eco-top-views: $(addsuffix .provenance,$(ECO_TOP_DIR)/reach_engine.lef \
    $(foreach corner,ss tt ff,$(ECO_TOP_DIR)/reach_engine_$(corner).lib))
