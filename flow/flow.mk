# ==========================================================================
# flow.mk   synthesis and layout stages of every level
# ==========================================================================

# ==========================================================================
# Targets
# ==========================================================================
# PREFIX-synth          synthesized netlist (build/LEVEL/synth.v)
# PREFIX-STAGE          any stage of STAGES_LEVEL, as build/LEVEL/STAGE.odb
# PREFIX-place          placed and repaired, with place.def
# PREFIX-cts            clock tree
# PREFIX-route          detailed route
# PREFIX-final          final database, DEF, GDS, netlist and SPEF
# PREFIX-views          abstract and one Liberty per corner (tile only)
# PREFIX-picture        pictures of the placed and the routed level
# PREFIX-check          floorplan and scan targets on the placed level
# PREFIX is tile for reach_tile. A stage runs again only when the content
# of one of its inputs has changed, whatever the files' dates.

BUILD_ROOT     ?= build
FLOW_COMMON    := $(wildcard flow/common/*.tcl)
FLOW_TIMING    := $(wildcard flow/timing/*.tcl) $(TIMING_HOOKS)
KLAYOUT        := klayout
PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7

# ==========================================================================
# Stream
# ==========================================================================
# The kit has no layout of the SRAM, so its cell stays empty in the GDS.
STREAM_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS      = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
STREAM_EMPTY   := fakeram_256x128

# ==========================================================================
# Levels
# ==========================================================================
LEVELS                  += reach_tile
PREFIX_reach_tile       := tile
# The tile's layout is release 1.3's with the ECO of eco/ on it, so the
# tile's own flow synthesizes the release 1.3 RTL, which eco/ rebuilds from
# rtl/. The ECO synthesizes rtl/ itself.
RTL_TILE_FILES           = reach_tile.sv clock_buffer.sv clock_gate.sv $(notdir $(wildcard rtl/tile_*.sv))
TILE_BASE_RTL           := $(BUILD_ROOT)/eco/base/rtl
RTL_reach_tile           = $(addprefix $(TILE_BASE_RTL)/,$(RTL_TILE_FILES))
BLACKBOXES_reach_tile   :=
EXTRA_LIBS_reach_tile   :=
STAGES_reach_tile       := floorplan scan_swap power global_place scan_stitch place \
                           cts global_route detail_route eco v0_repair fill final

# The V0 repair streams the layout with the kit's cells to find its cuts.
STAGE_INPUTS_reach_tile_v0_repair := flow/common/v0_repair.tcl flow/common/stream.py flow/common/v0_sites.py
STAGE_INPUTS_reach_tile_final      = $(FLOW_TIMING)
STAGE_ENV_reach_tile_v0_repair     = KLAYOUT="$(KLAYOUT)" STREAM_LEFS="$(STREAM_LEFS)" \
                                     STREAM_GDS="$(STREAM_GDS)" STREAM_EMPTY="$(STREAM_EMPTY)"

# ==========================================================================
# Top level
# ==========================================================================
# PREFIX top is reach_engine. Its synthesis reads every RTL file and keeps
# reach_tile as a black box, timed by the tile's slow view.
RTL_TOP_ONLY             = $(wildcard rtl/reach_engine.sv rtl/engine_*.sv rtl/ring_*.sv \
                               rtl/*_crossing.sv rtl/memory_bist.sv rtl/reset_control.sv rtl/reset_bypass.sv \
                               rtl/synchronizer.sv rtl/row_sram.sv)
LEVELS                  += reach_engine
PREFIX_reach_engine     := top
RTL_reach_engine         = $(wildcard rtl/*.sv)
BLACKBOXES_reach_engine := reach_tile
EXTRA_LIBS_reach_engine  = $(BUILD_ROOT)/reach_engine/tile/reach_tile_ss.lib
STAGES_reach_engine     := floorplan scan_swap power global_place scan_stitch place \
                           cts global_route detail_route v0_repair eco fill final
STAGE_INPUTS_reach_engine_cts      = flow/reach_engine/tile_clock.tcl \
                                     $(foreach corner,ss ff,$(BUILD_ROOT)/reach_engine/tile/reach_tile_$(corner).insertion)
STAGE_INPUTS_reach_engine_eco      = $(FLOW_TIMING) $(STAGE_INPUTS_reach_engine_cts) flow/reach_engine/tile_clock_flat.tcl \
                                     $(foreach file,final.v final.spef,$(BUILD_ROOT)/reach_engine/tile/$(file))
STAGE_INPUTS_reach_engine_final    = $(FLOW_TIMING)

# The top's V0 repair streams the strip with the tiles left empty, since
# the tile's own stage has searched their layout. It runs before the
# routed ECO, which times the repaired wires, and the ECO searches again
# after its own routing.
STAGE_INPUTS_reach_engine_v0_repair = $(STAGE_INPUTS_reach_tile_v0_repair)
STAGE_ENV_reach_engine_v0_repair    = KLAYOUT="$(KLAYOUT)" STREAM_LEFS="$(STREAM_LEFS) $(abspath $(BUILD_ROOT)/reach_engine/tile/reach_tile.lef)" \
                                      STREAM_GDS="$(STREAM_GDS)" STREAM_EMPTY="$(STREAM_EMPTY)|reach_tile"
STAGE_INPUTS_reach_engine_eco      += $(STAGE_INPUTS_reach_engine_v0_repair)
STAGE_ENV_reach_engine_eco          = $(STAGE_ENV_reach_engine_v0_repair)

# ==========================================================================
# Content check
# ==========================================================================
# $(call on_change,INPUTS,COMMAND): runs COMMAND unless the target exists
# and the hash of the inputs' names and contents equals the one stored
# beside it by the last run that passed.
define on_change
	@mkdir -p $(@D)/logs
	@sum=$$(sha256sum $(1) | sha256sum | cut -c1-64); \
	if [ -e $@ ] && [ "$$sum" = "$$(cat $@.inputs 2>/dev/null)" ]; then \
	    echo "$@: inputs unchanged"; \
	else \
	    rm -f $@.inputs; \
	    echo "$@: running"; \
	    start=$$(date +%s); \
	    ( $(2) ) || exit 1; \
	    echo "$@: $$(( $$(date +%s) - start )) s"; \
	    echo $$sum > $@.inputs; \
	fi
endef

# ==========================================================================
# Synthesis
# ==========================================================================
define synth_rules
$(BUILD_ROOT)/$(1)/synth.v: $$(RTL_$(1)) $(SYNTH_SCRIPT) $$(wildcard constraints/$(1)/*.sdc) FORCE
	$$(call on_change,$$(filter-out FORCE,$$^),\
	    SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_EXTRA_LIBS="$$(EXTRA_LIBS_$(1))" \
	    $$(SYNTH_RUN) $(1) $(BUILD_ROOT)/$(1) $$(RTL_$(1)) > $(BUILD_ROOT)/$(1)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/logs/synth.log; exit 1; })

$(PREFIX_$(1))-synth: $(BUILD_ROOT)/$(1)/synth.v
.PHONY: $(PREFIX_$(1))-synth
endef

# ==========================================================================
# Layout stages
# ==========================================================================
# $(1) level, $(2) stage, $(3) file of the stage before
define stage_rules
$(BUILD_ROOT)/$(1)/$(2).odb: $(3) flow/$(1)/$(2).tcl $$(wildcard flow/$(1)/settings.tcl) $(FLOW_COMMON) \
        $$(wildcard constraints/$(1)/*.sdc) $(LAYOUT_HOOKS_$(1)) $(STAGE_INPUTS_$(1)_$(2)) FORCE
	$$(call on_change,$$(filter-out FORCE,$$^),\
	    $(if $(LAYOUT_HOOKS_$(1)),LAYOUT_HOOKS=$(LAYOUT_HOOKS_$(1))) $(STAGE_ENV_$(1)_$(2)) LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) $$(PNR_RUN) flow/$(1)/$(2).tcl \
	    > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; })

$(PREFIX_$(1))-$(2): $(BUILD_ROOT)/$(1)/$(2).odb
.PHONY: $(PREFIX_$(1))-$(2)
endef

define level_rules
$(call synth_rules,$(1))
$(foreach stage,$(STAGES_$(1)),$(eval $(call stage_rules,$(1),$(stage),$(if $(filter $(stage),$(firstword $(STAGES_$(1)))),$(BUILD_ROOT)/$(1)/synth.v,$(BUILD_ROOT)/$(1)/$(word $(words $(previous_$(1))),$(previous_$(1))).odb))) $(eval previous_$(1) += $(stage)))

$(PREFIX_$(1))-route: $(PREFIX_$(1))-detail_route
$(PREFIX_$(1))-picture: $(BUILD_ROOT)/$(1)/place.png $(if $(filter final,$(STAGES_$(1))),$(BUILD_ROOT)/$(1)/final.png)
$(PREFIX_$(1))-check: $(BUILD_ROOT)/$(1)/place.odb
	LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) $$(PNR_RUN) flow/check_floorplan.tcl
.PHONY: $(PREFIX_$(1))-route $(PREFIX_$(1))-picture $(PREFIX_$(1))-check

$(BUILD_ROOT)/$(1)/place.png: $(BUILD_ROOT)/$(1)/place.odb flow/common/picture.tcl
	PICTURE_DEF=$(BUILD_ROOT)/$(1)/place.def PICTURE_FILE=$$@ $$(VIEWER_RUN) flow/common/picture.tcl \
	    > $(BUILD_ROOT)/$(1)/logs/picture.log 2>&1

$(BUILD_ROOT)/$(1)/final.gds: $(BUILD_ROOT)/$(1)/final.odb flow/common/stream.py FORCE
	$$(call on_change,$(BUILD_ROOT)/$(1)/final.def flow/common/stream.py $$(STREAM_LEFS) $$(STREAM_LEFS_$(1)) $$(STREAM_GDS) $$(STREAM_GDS_$(1)),\
	    $$(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(BUILD_ROOT)/$(1)/final.def -rd gds_file=$$@ \
	    -rd top=$(1) -rd lefs="$$(STREAM_LEFS) $$(STREAM_LEFS_$(1))" \
	    -rd cell_gds="$$(STREAM_GDS) $$(STREAM_GDS_$(1))" -rd empty_cells="$$(STREAM_EMPTY)" \
	    > $(BUILD_ROOT)/$(1)/logs/stream.log 2>&1 || { tail -20 $(BUILD_ROOT)/$(1)/logs/stream.log; exit 1; })

$(PREFIX_$(1))-final: $(BUILD_ROOT)/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

FORCE:
.PHONY: FORCE

# ==========================================================================
# Tile views
# ==========================================================================
# Each Liberty is written in a session of its own with one corner loaded.
TILE_DIR := $(BUILD_ROOT)/reach_tile

$(TILE_DIR)/reach_tile_%.lib: $(TILE_DIR)/final.odb flow/reach_tile/views.tcl $(FLOW_COMMON) $(FLOW_TIMING) \
        $(wildcard constraints/reach_tile/*.sdc)
	VIEW_CORNER=$* LEVEL=reach_tile BUILD_DIR=$(TILE_DIR) $(PNR_RUN) flow/reach_tile/views.tcl \
	    > $(TILE_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(TILE_DIR)/logs/views_$*.log; exit 1; }

# The mean register insertion of each corner is written with its view.
$(TILE_DIR)/reach_tile_%.insertion: $(TILE_DIR)/reach_tile_%.lib
	@test -s $@ || { echo "$@ is missing: the view of corner $* writes it"; exit 1; }

$(TILE_DIR)/reach_tile.lef: $(TILE_DIR)/final.odb flow/reach_tile/abstract.tcl
	LEVEL=reach_tile BUILD_DIR=$(TILE_DIR) $(PNR_RUN) flow/reach_tile/abstract.tcl \
	    > $(TILE_DIR)/logs/abstract.log 2>&1 || { tail -20 $(TILE_DIR)/logs/abstract.log; exit 1; }

tile-views: $(TILE_DIR)/reach_tile.lef $(foreach corner,ss tt ff,$(TILE_DIR)/reach_tile_$(corner).lib $(TILE_DIR)/reach_tile_$(corner).insertion)
.PHONY: tile-views

$(TILE_DIR)/final.png: $(TILE_DIR)/final.odb flow/common/picture.tcl
	PICTURE_DEF=$(TILE_DIR)/final.def PICTURE_FILE=$@ $(VIEWER_RUN) flow/common/picture.tcl \
	    > $(TILE_DIR)/logs/final_picture.log 2>&1

# ==========================================================================
# Top level inputs
# ==========================================================================
# The top reads a copy of the tile's files in its own build folder. A copy
# is rewritten only when its content differs, and the tile's rules are
# never asked, so a tile file with a newer date but the same content
# starts no tile stage and no top stage. The tile is built by its own
# targets (eco-tile-final, eco-tile-views), since the top is laid out
# with the ECO'd tile. TOP_TILE_DIR may point at another copy of a tile's
# build folder.
TOP_DIR        := $(BUILD_ROOT)/reach_engine
TOP_TILE_DIR   ?= $(BUILD_ROOT)/eco/reach_tile
TILE_COPY_DIR  := $(TOP_DIR)/tile
TILE_COPIES    := reach_tile.lef reach_tile_ss.lib reach_tile_tt.lib reach_tile_ff.lib \
                  reach_tile_ss.insertion reach_tile_ff.insertion final.gds final.v final.spef
TILE_VIEWS      = $(addprefix $(TILE_COPY_DIR)/,reach_tile.lef reach_tile_ss.lib reach_tile_ff.lib)

$(addprefix $(TILE_COPY_DIR)/,$(TILE_COPIES)): $(TILE_COPY_DIR)/%: FORCE
	@if [ ! -e $(TOP_TILE_DIR)/$* ]; then \
	    echo "$(TOP_TILE_DIR)/$* is missing: build the tile first (make eco-tile-final eco-tile-views)"; exit 1; \
	fi
	@mkdir -p $(@D)
	@cmp -s $(TOP_TILE_DIR)/$* $@ || { cp $(TOP_TILE_DIR)/$* $@; echo "$@: copied from $(TOP_TILE_DIR)"; }

top-tile-copy: $(addprefix $(TILE_COPY_DIR)/,$(TILE_COPIES))
.PHONY: top-tile-copy

# Every top stage reads the tile's abstract and views as well.
$(TOP_DIR)/synth.v: $(EXTRA_LIBS_reach_engine)
$(foreach stage,$(STAGES_reach_engine),$(TOP_DIR)/$(stage).odb): \
    flow/reach_engine/tile_views.tcl $(TILE_VIEWS)
$(foreach stage,$(STAGES_reach_engine),$(TOP_DIR)/$(stage).odb): \
    flow/reach_engine/checks.tcl

# ==========================================================================
# Top level views and pictures
# ==========================================================================
# The tile's abstract and GDS go into the top's stream.
TOP_KLAYOUT              ?= klayout
TOP_TILE_LEF              = $(TILE_COPY_DIR)/reach_tile.lef
TOP_TILE_GDS              = $(TILE_COPY_DIR)/final.gds
STREAM_LEFS_reach_engine  = $(abspath $(TOP_TILE_LEF))
STREAM_GDS_reach_engine   = $(TOP_TILE_GDS)
$(TOP_DIR)/final.gds: $(TOP_TILE_GDS)

# Hand-off views of the top: an abstract and one Liberty per corner, each
# Liberty in a session of its own with one corner loaded.
$(TOP_DIR)/reach_engine_%.lib: $(TOP_DIR)/final.odb flow/reach_engine/views.tcl $(TILE_COPY_DIR)/reach_tile_%.lib \
        $(FLOW_COMMON) $(FLOW_TIMING) flow/reach_engine/settings.tcl flow/reach_engine/tile_views.tcl $(wildcard constraints/reach_engine/*.sdc)
	VIEW_CORNER=$* LEVEL=reach_engine BUILD_DIR=$(TOP_DIR) $(PNR_RUN) flow/reach_engine/views.tcl \
	    > $(TOP_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(TOP_DIR)/logs/views_$*.log; exit 1; }

$(TOP_DIR)/reach_engine.lef: $(TOP_DIR)/final.odb flow/reach_engine/abstract.tcl
	LEVEL=reach_engine BUILD_DIR=$(TOP_DIR) $(PNR_RUN) flow/reach_engine/abstract.tcl \
	    > $(TOP_DIR)/logs/abstract.log 2>&1 || { tail -20 $(TOP_DIR)/logs/abstract.log; exit 1; }

top-views: $(TOP_DIR)/reach_engine.lef $(foreach corner,ss tt ff,$(TOP_DIR)/reach_engine_$(corner).lib)
.PHONY: top-views

# The common picture script knows only the kit's cells, so the top has a
# script of its own that also reads the tile's abstract.
$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/reach_engine/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_TILE_LEF=$(TOP_TILE_LEF) PICTURE_FILE=$@ \
	    $(VIEWER_RUN) flow/reach_engine/picture.tcl > $(TOP_DIR)/logs/final_picture.log 2>&1

$(TOP_DIR)/congestion.png: $(TOP_DIR)/global_route.odb flow/reach_engine/heat_map.py
	$(TOP_KLAYOUT) -zz -r flow/reach_engine/heat_map.py -rd kind=congestion -rd guide=$(TOP_DIR)/route.guide \
	    -rd tech=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef -rd def=$(TOP_DIR)/global_route.def \
	    -rd tile_lef=$(TOP_TILE_LEF) -rd out=$@ > $(TOP_DIR)/logs/congestion_picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/congestion_picture.log; exit 1; }

top-global_route top-route: $(TOP_DIR)/congestion.png
top-final: $(TOP_DIR)/final.png

# ==========================================================================
# Flat timing across both levels
# ==========================================================================
# Every mode and corner in a session of its own, on the final netlists and
# parasitics of the top and the tile. A session that loads both corners
# picks the port budgets' reference register against both at once, where
# sign-off picks it for each corner alone.
TOP_MODES   := func shift bist
TOP_CORNERS := ss ff

top-flat: $(TOP_DIR)/final.odb $(TILE_COPY_DIR)/final.v $(TILE_COPY_DIR)/final.spef
	failed=""; \
	for mode in $(TOP_MODES); do \
	    for corner in $(TOP_CORNERS); do \
	        log=$(TOP_DIR)/logs/flat_$${mode}_$$corner.log; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TILE_DIR=$(TILE_COPY_DIR) LEVEL=reach_engine BUILD_DIR=$(TOP_DIR) \
	            $(PNR_RUN) flow/reach_engine/flat_timing.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	        grep "^flat \|rror" $$log; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed in:$$failed"; exit 1; fi
.PHONY: top-flat

# ==========================================================================
# Bump points for sign-off
# ==========================================================================
# The power stage writes the feed points under every bump. The sign-off
# configuration includes a committed copy, which this rule brings up to
# date whenever the grid is rebuilt.
signoff/reach_engine.bumps.toml: $(TOP_DIR)/power.odb
	{ printf '%s\n' \
	    '# ==========================================================================' \
	    '# reach_engine.bumps.toml   VDD and VSS bump feed points on M9' \
	    '# ==========================================================================' \
	    '# Generated by make top-bumps from build/reach_engine/power_sources.toml,' \
	    '# which flow/reach_engine/power.tcl writes. Do not edit by hand.' \
	    '[power]'; \
	  cat $(TOP_DIR)/power_sources.toml; } > $@

top-bumps: signoff/reach_engine.bumps.toml
top-final: signoff/reach_engine.bumps.toml
.PHONY: top-bumps

# ==========================================================================
# IR drop maps and hot spots
# ==========================================================================
# Drawn from the voltage files of a sign-off run of power and ir. That run
# takes the typical corner, so drop counts from its 0.7 V supply.
TOP_IR_DIR   ?= $(BUILD_ROOT)/signoff/reach_engine
TILE_IR_DIR  ?= $(BUILD_ROOT)/signoff/reach_tile
TOP_IR_VOLTS := 0.7
IR_LIBERTY    = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach flavour,LVT RVT SLVT, \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*)))
IR_HOT_SPOTS  = python3 flow/common/ir_hot_spots.py --supply $(TOP_IR_VOLTS) --liberty $(IR_LIBERTY)

# Worst drop of each rail overall and per cell group, as a table and as
# the points that the maps mark.
$(TILE_DIR)/ir_hot_spots.csv: $(TILE_IR_DIR)/ir/VDD.voltage.csv $(TILE_IR_DIR)/ir/VSS.voltage.csv \
        flow/common/ir_hot_spots.py
	rm -f $@
	$(IR_HOT_SPOTS) --level tile --def $(TILE_DIR)/final.def --ir-dir $(TILE_IR_DIR)/ir --marks $@ \
	    > $(TILE_DIR)/ir_hot_spots.rst || { cat $(TILE_DIR)/ir_hot_spots.rst; exit 1; }

$(TOP_DIR)/ir_hot_spots.csv: $(TOP_IR_DIR)/ir/VDD.voltage.csv $(TOP_IR_DIR)/ir/VSS.voltage.csv \
        flow/common/ir_hot_spots.py
	rm -f $@
	$(IR_HOT_SPOTS) --level top --def $(TOP_DIR)/final.def --ir-dir $(TOP_IR_DIR)/ir \
	    --block-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_TILE_LEF) --marks $@ \
	    > $(TOP_DIR)/ir_hot_spots.rst || { cat $(TOP_DIR)/ir_hot_spots.rst; exit 1; }

ir-hot-spots: $(TILE_DIR)/ir_hot_spots.csv $(TOP_DIR)/ir_hot_spots.csv
	@cat $(TILE_DIR)/ir_hot_spots.rst $(TOP_DIR)/ir_hot_spots.rst
.PHONY: ir-hot-spots

$(TOP_DIR)/ir_%.png: $(TOP_IR_DIR)/ir/%.voltage.csv $(TOP_DIR)/ir_hot_spots.csv flow/reach_engine/heat_map.py
	$(TOP_KLAYOUT) -zz -r flow/reach_engine/heat_map.py -rd kind=ir -rd voltage=$< -rd net=$* \
	    -rd supply=$(TOP_IR_VOLTS) -rd def=$(TOP_DIR)/final.def -rd tile_lef=$(TOP_TILE_LEF) \
	    -rd marks=$(TOP_DIR)/ir_hot_spots.csv -rd out=$@ \
	    > $(TOP_DIR)/logs/ir_$*_picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/ir_$*_picture.log; exit 1; }

top-ir-maps: $(TOP_DIR)/ir_VDD.png $(TOP_DIR)/ir_VSS.png
.PHONY: top-ir-maps

# The tile is 29 um wide, so its maps take a 1 um grid and 1500 px along
# its height, with the key and scale beside it.
$(TILE_DIR)/ir_%.png: $(TILE_IR_DIR)/ir/%.voltage.csv $(TILE_DIR)/ir_hot_spots.csv flow/reach_engine/heat_map.py
	$(TOP_KLAYOUT) -zz -r flow/reach_engine/heat_map.py -rd kind=ir -rd voltage=$< -rd net=$* \
	    -rd supply=$(TOP_IR_VOLTS) -rd def=$(TILE_DIR)/final.def -rd grid=1 -rd size=1500 \
	    -rd marks=$(TILE_DIR)/ir_hot_spots.csv -rd out=$@ \
	    > $(TILE_DIR)/logs/ir_$*_picture.log 2>&1 || { tail -20 $(TILE_DIR)/logs/ir_$*_picture.log; exit 1; }

tile-ir-maps: $(TILE_DIR)/ir_VDD.png $(TILE_DIR)/ir_VSS.png
.PHONY: tile-ir-maps
