# ------------------------------------------------------------------------------
# Makefile  --  build, test and layout targets of inversion-stf
# ------------------------------------------------------------------------------

BUILD  ?= build
LEVELS := rx_port inversion_stf

.PHONY: all help
all: help

help:
	@echo "targets: model bench check-latency synth place flow early check-floorplan ci signoff handoff"

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
include $(sort $(wildcard mk/*.mk))
