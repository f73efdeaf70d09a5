# ==============================================================================
# tools.mk  --  tool commands and their fixed options
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  ?= 8
SYNTH_VERSION   = $(shell $(SYNTH) --version)
SYNTH_RUN       = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

PNR            := laypnr
PNR_THREADS    ?= 8
PNR_VERSION     = $(shell $(PNR) --version)
PNR_RUN         = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_HOOKS      := tools/pnr_hooks.tcl
ECO_HOOKS      := tools/eco_hooks.tcl

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM            := poppy
EQUIV          := eqcheck
