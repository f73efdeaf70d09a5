# ------------------------------------------------------------------------------
# Makefile  --  build, test and layout targets of inversion-stf
# ------------------------------------------------------------------------------

BUILD  ?= build
LEVELS := rx_port inversion_stf

# Release whose layouts the sign-off, the checks and the hand-off read:
# 1.1 is the functional ECO on the layouts of 1.0, and 1.2 the power ECO
# on those of 1.1
RELEASE      ?= 1.2
FLOW_BUILD   := $(BUILD)/flow
ECO_BUILD    := $(BUILD)/eco
POWER_BUILD  := $(BUILD)/power
LAYOUT_BUILD  = $(if $(filter 1.0,$(RELEASE)),$(FLOW_BUILD),$(if $(filter 1.1,$(RELEASE)),$(ECO_BUILD),$(POWER_BUILD)))
layout_env    = $(if $(filter 1.0,$(RELEASE)),$(FLOW_ENV_$(1)),$(if $(filter 1.1,$(RELEASE)),$(call eco_env,$(1)),$(call power_env,$(1))))
DESIGN_JSON   = $(if $(filter 1.0,$(RELEASE)),design.json,designs/inversion_stf_eco.json)
SIGNOFF_CONFIGS = $(if $(filter 1.0,$(RELEASE)),$(LEVELS),$(if $(filter 1.1,$(RELEASE)),$(LEVELS:%=%_eco),$(LEVELS:%=%_power)))

# Measurements beside the sign-off: power and IR drop at the hot corner,
# and the placement and frozen checks, whose figures the goals also read.
# The top's locked goals read the bench's figures too.
SIGNOFF_MEASURES = $(if $(filter 1.2,$(RELEASE)),$(LEVELS:%=%_power_hot))
MEASURE_CHECKS  := power,ir,placement,frozen,goals
MEASURE_CHECKS_inversion_stf_power_hot := power,ir,placement,frozen,bench,goals

.PHONY: all help
all: help

help:
	@echo "targets: model bench check-latency synth place flow early check-floorplan ci signoff handoff"

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
include $(sort $(wildcard mk/*.mk))
