# ------------------------------------------------------------------------------
# Makefile  --  build, test and layout targets of inversion-stf
# ------------------------------------------------------------------------------

BUILD  ?= build
LEVELS := rx_port inversion_stf

# Release whose layouts the sign-off, the checks and the hand-off read:
# 1.1 is the functional ECO on the layouts of 1.0
RELEASE      ?= 1.1
FLOW_BUILD   := $(BUILD)/flow
ECO_BUILD    := $(BUILD)/eco
LAYOUT_BUILD  = $(if $(filter 1.0,$(RELEASE)),$(FLOW_BUILD),$(ECO_BUILD))
layout_env    = $(if $(filter 1.0,$(RELEASE)),$(FLOW_ENV_$(1)),$(call eco_env,$(1)))
DESIGN_JSON   = $(if $(filter 1.0,$(RELEASE)),design.json,designs/inversion_stf_eco.json)
SIGNOFF_CONFIGS = $(if $(filter 1.0,$(RELEASE)),$(LEVELS),$(LEVELS:%=%_eco))

.PHONY: all help
all: help

help:
	@echo "targets: model bench check-latency synth place flow early check-floorplan ci signoff handoff"

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
include $(sort $(wildcard mk/*.mk))
