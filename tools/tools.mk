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
# $(PNR_RUN) SCRIPT. Every stage sources the hook file, which holds the
# settings that only this tool knows.
LAYOUT_HOOKS   := tools/layout_hooks.tcl
PNR_RUN         = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -exit -no_splash -threads $(PNR_THREADS)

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
