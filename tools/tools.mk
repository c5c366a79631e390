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
SYNTH_THREADS  ?= 8
PNR_THREADS    ?= 8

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
# $(PNR_RUN) SCRIPT
PNR_RUN         = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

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
