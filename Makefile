# ------------------------------------------------------------------------------
# Makefile  --  build, test and layout targets of inversion-stf
# ------------------------------------------------------------------------------

BUILD  ?= build
LEVELS := rx_port inversion_stf

# Release whose layouts the sign-off, the checks and the hand-off read:
# 1.1 is the functional ECO on the layouts of 1.0, 1.2 the power ECO on
# those of 1.1, and 2.0 a new implementation from sources of its own
RELEASE      ?= 2.0
FLOW_BUILD   := $(BUILD)/flow
ECO_BUILD    := $(BUILD)/eco
POWER_BUILD  := $(BUILD)/power
V2_BUILD     := $(BUILD)/flow_2_0
V2_POWER     := $(V2_BUILD)/power
# The layouts of release 2.0 that the sign-off, the checks and the hand-off
# read: the threshold swaps, the flow's last stage; V2_LAYOUT=$(V2_BUILD)
# reads the routed layouts ahead of them
V2_LAYOUT    ?= $(V2_POWER)
release_pick  = $(if $(filter 1.0,$(RELEASE)),$(1),$(if $(filter 1.1,$(RELEASE)),$(2),$(if $(filter 1.2,$(RELEASE)),$(3),$(4))))
LAYOUT_BUILD  = $(call release_pick,$(FLOW_BUILD),$(ECO_BUILD),$(POWER_BUILD),$(V2_LAYOUT))
layout_env    = $(call release_pick,$(FLOW_ENV_$(1)),$(call eco_env,$(1)),$(call power_env,$(1)),$(call v2_layout_env,$(1)))
DESIGN_JSON   = $(call release_pick,design.json,designs/inversion_stf_eco.json,designs/inversion_stf_eco.json,designs/inversion_stf_2_0.json)
SIGNOFF_CONFIGS = $(call release_pick,$(LEVELS),$(LEVELS:%=%_eco),$(LEVELS:%=%_power),$(LEVELS:%=%_2_0))

# Measurements beside the sign-off: power and IR drop at the hot corner,
# and the placement and frozen checks, whose figures the goals also read.
# The top's locked goals read the bench's figures too.
SIGNOFF_MEASURES = $(call release_pick,,,$(LEVELS:%=%_power_hot),$(LEVELS:%=%_2_0_hot))
MEASURE_CHECKS  := power,ir,placement,frozen,goals
MEASURE_CHECKS_inversion_stf_power_hot := power,ir,placement,frozen,bench,goals
MEASURE_CHECKS_rx_port_2_0_hot         := power,ir,placement,goals
MEASURE_CHECKS_inversion_stf_2_0_hot   := power,ir,placement,bench,goals

.PHONY: all help
all: help

help:
	@echo "targets: model bench check-latency synth place flow early check-floorplan ci signoff handoff"

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
include $(sort $(wildcard mk/*.mk))
