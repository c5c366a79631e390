# ==========================================================================
# tools.mk   tool commands and options for every flow step
# ==========================================================================

# ==========================================================================
# Commands
# ==========================================================================
SYNTH          := gatesyn
PNR            := laypnr
SIM            := poppy
EQUIV          := eqcheck
LAYOUT_VIEWER  := openroad
EXTRACTOR      := openroad

# ==========================================================================
# Threads
# ==========================================================================
# Layout runs are compared at one thread count, and the layouts of the
# sign-off runs were built at 7.
SYNTH_THREADS  ?= 8
PNR_THREADS    ?= 7

# ==========================================================================
# Synthesis
# ==========================================================================
# $(SYNTH_RUN) LEVEL OUT_DIR SOURCES.. with SYNTH_BLACKBOXES and
# SYNTH_EXTRA_LIBS in the environment
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# ==========================================================================
# Place and route
# ==========================================================================
# $(PNR_RUN) SCRIPT. A level's stages source its hook file, which holds
# the settings that only this tool knows. The top takes the tool's
# defaults: with the tile's repair price its tree could no longer bring
# the tiles' registers to the strip flops, and setup at the update inputs
# fell from +8.2 ps to -51.6 ps.
LAYOUT_HOOKS_reach_tile := tools/layout_hooks.tcl
PNR_RUN         = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# Sessions that read timing as sign-off does source the timing hooks, and
# take their parasitics from OpenROAD's extraction of the written DEF,
# which gives the same SPEF as sign-off's. The layout tool's own
# extraction gives the tile 7.7% more capacitance.
export TIMING_HOOKS := tools/timing_hooks.tcl
export EXTRACT_RUN   = $(EXTRACTOR) -exit -no_splash -threads $(PNR_THREADS)

# The top's routed ECO reads the tiles' register arrival flat, in the
# same program and with the same hooks as the flat timing.
export TILE_CLOCK_TIMER = $(PNR_RUN)

# The route audit times each mode in the program that reads it as the
# sign-off command does. openroad reads setup at output ports as sign-off
# does, where the layout tool's timer takes a -reference_pin's early
# arrival with reconvergence credit. In shift mode, with scan_en held at
# 1, openroad passes no clock through an ICG whose SE is 1 and leaves the
# gated registers untimed, where sign-off and the layout tool time them;
# shift is therefore read by the layout tool, with the timing hooks.
# The audit's six sessions of a level run side by side, ROUTE_THREADS each.
ROUTE_THREADS    ?= 2
ROUTE_TIMER       = $(EXTRACTOR) -exit -no_splash -threads $(ROUTE_THREADS)
ROUTE_TIMER_shift = $(PNR) -exit -no_splash -threads $(ROUTE_THREADS)
ROUTE_HOOKS_shift = $(TIMING_HOOKS)

# ==========================================================================
# Simulation and equivalence
# ==========================================================================
SIM_RUN         = $(SIM) sim
EQUIV_RUN       = $(EQUIV) --config

# ==========================================================================
# Pictures
# ==========================================================================
# $(VIEWER_RUN) SCRIPT, without a display
VIEWER_RUN      = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash
