# ==============================================================================
# flow_2_0.mk  --  release 2.0 sources, synthesis and layout
# ==============================================================================

# Release 2.0 builds from its own RTL, level files and build folder, and
# shares with releases 1.0 to 1.2 only the flow library, the kit views and
# the synthesis settings. Constraints are shared where 2.0 has none of its own.
V2_RTL        := rtl_2_0/stf_pkg.sv $(filter-out rtl_2_0/stf_pkg.sv,$(sort $(wildcard rtl_2_0/*.sv)))
v2_sdc         = $(firstword $(wildcard constraints/$(1)_2_0.$(2).sdc) constraints/$(1).$(2).sdc)
v2_level_dir   = flow/$(1)_2_0

# ==============================================================================
# Testbench
# ==============================================================================

# The locked testbench with the release 1.1 bench patches and the tests of the
# port fixes, in 2.0's own folder
V2_SOURCE     := $(V2_BUILD)/src
V2_TB_PATCHES := $(sort $(wildcard eco/tb_*.patch)) $(wildcard eco/port_fixes/tb_*.patch)

$(V2_BUILD)/src.stamp: flow-force
	$(call update_stamp,$(sort $(wildcard tb/*)) $(V2_TB_PATCHES),)

$(V2_SOURCE)/.patched: $(V2_BUILD)/src.stamp
	@echo "flow 2.0: testbench sources"
	@rm -rf $(V2_SOURCE) && mkdir -p $(V2_SOURCE)
	@cp -r tb $(V2_SOURCE)/
	@for patch in $(V2_TB_PATCHES); do \
	    patch -s -p1 -d $(V2_SOURCE) < $$patch || { echo "flow 2.0: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: v2-source
v2-source: $(V2_SOURCE)/.patched

# ==============================================================================
# One level
# ==============================================================================

# A layout stage: $(1) level, $(2) stage, $(3) stage before, $(4) step
# script, $(5) further inputs
define v2_stage

$(V2_BUILD)/$(1)/$(2).stamp: flow-force $(V2_BUILD)/$(1)/$(3).odb
	$$(call update_stamp,$(V2_BUILD)/$(1)/$(3).stamp $(4) $(5),)

$(V2_BUILD)/$(1)/$(2).odb: $(V2_BUILD)/$(1)/$(2).stamp
	@echo "flow 2.0: $(1) $(2)"
	@$$(V2_ENV_$(1)) $(PNR_RUN) -log $(V2_BUILD)/$(1)/$(2).log $(4) > /dev/null \
	    || { tail -20 $(V2_BUILD)/$(1)/$(2).log; exit 1; }

endef

# $(1) level, $(2) black boxes, $(3) macro Liberty, $(4) macro LEFs,
# $(5) hardened block Liberty per corner (pattern with CORNER), $(6) hardened
# block views, $(7) hardened block LEFs, $(8) hardened block layouts
define v2_level_rules

V2_ENV_$(1) = FLOW_LEVEL=$(1) FLOW_LEVEL_DIR=$(call v2_level_dir,$(1)) FLOW_BUILD=$(V2_BUILD)/$(1) \
	FLOW_PLATFORM=$(PLATFORM) FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_LEF="$(TECH_LEF) $(CELL_LEFS) $(4) $(7)" \
	FLOW_LIBERTY_SLOW="$(LAYOUT_LIBS_SLOW) $(3) $(subst CORNER,slow,$(5))" \
	FLOW_LIBERTY_TYPICAL="$(LAYOUT_LIBS_TYPICAL) $(3) $(subst CORNER,typical,$(5))" \
	FLOW_LIBERTY_FAST="$(LAYOUT_LIBS_FAST) $(3) $(subst CORNER,fast,$(5))" \
	FLOW_SDC=$(call v2_sdc,$(1),func) FLOW_SDC_SHIFT=$(call v2_sdc,$(1),shift) \
	FLOW_NETLIST=$(V2_BUILD)/$(1)/synth.v

# Synthesis
$(V2_BUILD)/$(1)/synth.stamp: flow-force
	$$(call update_stamp,$(V2_RTL) $(call v2_sdc,$(1),func) $(SYNTH_SCRIPT) $(3), \
	    $(SYNTH_VERSION) $(2) $(DONT_USE) $(CLOCK_GATE) $(SYNTH_EFFORT) $(VT_TAGS) $(SYNTH_PARAMETERS))

$(V2_BUILD)/$(1)/synth.v: $(V2_BUILD)/$(1)/synth.stamp
	@echo "flow 2.0: $(1) synthesis"
	@SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(V2_BUILD)/$(1)/synth \
	SYNTH_SDC=$(call v2_sdc,$(1),func) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_SOURCES="$(V2_RTL)" SYNTH_BLACKBOX="$(2)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIBERTY="$(LIBS_SLOW)" SYNTH_MACRO_LIBERTY="$(3)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEFS) $(4)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) > $(V2_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(V2_BUILD)/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040\|SEQ-011" $(V2_BUILD)/$(1)/synth.log

# Floorplan, pins, taps and grid
$(V2_BUILD)/$(1)/floorplan.stamp: flow-force $(V2_BUILD)/$(1)/synth.v $(6)
	$$(call update_stamp,$(V2_BUILD)/$(1)/synth.v $(call v2_sdc,$(1),func) $(FLOW_LIB) flow/lib/step_floorplan.tcl \
	    $$(addprefix $(call v2_level_dir,$(1))/,setup.tcl floorplan.tcl pins.tcl grid.tcl) $(6), \
	    $(PNR_VERSION) $(notdir $(LAYOUT_LIBS_SLOW) $(LAYOUT_LIBS_FAST)))

$(V2_BUILD)/$(1)/floorplan.odb: $(V2_BUILD)/$(1)/floorplan.stamp
	@echo "flow 2.0: $(1) floorplan"
	@$$(V2_ENV_$(1)) $(PNR_RUN) -log $(V2_BUILD)/$(1)/floorplan.log flow/lib/step_floorplan.tcl > /dev/null \
	    || { tail -20 $(V2_BUILD)/$(1)/floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(V2_BUILD)/$(1)/floorplan.log

$(call v2_stage,$(1),scan,floorplan,flow/lib/step_scan.tcl,flow/lib/scan.tcl)
$(call v2_stage,$(1),place,scan,flow/lib/step_place.tcl,flow/lib/scan.tcl)
$(call v2_stage,$(1),clock,place,flow/lib/step_clock.tcl,flow/lib/clock_balance.tcl \
    $(call v2_level_dir,$(1))/clock.tcl $(call v2_level_dir,$(1))/eco.tcl $(PNR_HOOKS))
$(call v2_stage,$(1),route,clock,flow/lib/step_route.tcl,$(PNR_HOOKS))
$(call v2_stage,$(1),repair,route,flow/lib/step_repair.tcl,$(PNR_HOOKS))
$(call v2_stage,$(1),shift,repair,flow/lib/step_shift.tcl,$(call v2_sdc,$(1),shift) $(PNR_HOOKS))
$(call v2_stage,$(1),hold,shift,flow/lib/step_hold.tcl,$(PNR_HOOKS))

$(V2_BUILD)/$(1)/placed.def: $(V2_BUILD)/$(1)/place.odb
	@head -12 $(V2_BUILD)/$(1)/place_timing.rpt

# Fill, extraction, netlist and each corner's timing
$(V2_BUILD)/$(1)/final.stamp: flow-force $(V2_BUILD)/$(1)/hold.odb
	$$(call update_stamp,$(V2_BUILD)/$(1)/hold.stamp flow/lib/step_final.tcl flow/lib/step_report.tcl,)

$(V2_BUILD)/$(1)/final.odb $(V2_BUILD)/$(1)/final.def $(V2_BUILD)/$(1)/final.v $(V2_BUILD)/$(1)/final.spef &: $(V2_BUILD)/$(1)/final.stamp
	@echo "flow 2.0: $(1) final"
	@$$(V2_ENV_$(1)) $(PNR_RUN) -log $(V2_BUILD)/$(1)/final.log flow/lib/step_final.tcl > /dev/null \
	    || { tail -20 $(V2_BUILD)/$(1)/final.log; exit 1; }
	@for corner in slow fast; do \
	    $$(V2_ENV_$(1)) FLOW_CORNER=$$$$corner $(PNR_RUN) -log $(V2_BUILD)/$(1)/report_$$$$corner.log flow/lib/step_report.tcl > /dev/null \
	        || { tail -20 $(V2_BUILD)/$(1)/report_$$$$corner.log; exit 1; }; \
	done
	@head -8 $(V2_BUILD)/$(1)/final_timing_slow.rpt
	@grep -h "^hold" $(V2_BUILD)/$(1)/final_timing_fast.rpt

# Layout stream: the kit's cells and the hardened blocks merged into the DEF
$(V2_BUILD)/$(1)/final.gds: $(V2_BUILD)/$(1)/final.def flow/lib/gds.py $(8)
	@echo "flow 2.0: $(1) gds"
	@GDS_DEF=$$< GDS_OUT=$$@ GDS_TECH=$(PLATFORM)/KLayout/asap7.lyt \
	GDS_LEF="$(TECH_LEF) $(CELL_LEFS) $(4) $(7)" GDS_CELLS="$(CELL_GDS) $(8)" GDS_EMPTY="$(if $(4),$(SRAM))" \
	$(GDS_RUN) flow/lib/gds.py > $(V2_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(V2_BUILD)/$(1)/gds.log; exit 1; }

.PHONY: v2-synth-$(1) v2-place-$(1) v2-clock-$(1) v2-route-$(1) v2-final-$(1) v2-gds-$(1) v2-run-$(1)
v2-synth-$(1): $(V2_BUILD)/$(1)/synth.v
v2-floorplan-$(1): $(V2_BUILD)/$(1)/floorplan.odb
v2-place-$(1): $(V2_BUILD)/$(1)/placed.def
v2-clock-$(1): $(V2_BUILD)/$(1)/clock.odb
v2-route-$(1): $(V2_BUILD)/$(1)/route.odb
v2-final-$(1): $(V2_BUILD)/$(1)/final.def
v2-gds-$(1): $(V2_BUILD)/$(1)/final.gds

# Any script of the flow on this level, such as a report: make v2-run-LEVEL SCRIPT=file
v2-run-$(1):
	@$$(V2_ENV_$(1)) $(PNR_RUN) $(SCRIPT)

endef

# ==============================================================================
# Levels
# ==============================================================================

V2_PARTITION_ABSTRACT := $(V2_BUILD)/rx_port/rx_port.lef \
                         $(foreach corner,$(CORNERS),$(V2_BUILD)/rx_port/rx_port_$(corner).lib)

$(eval $(call v2_level_rules,rx_port,,,,,,,))
$(eval $(call v2_level_rules,inversion_stf,rx_port,$(SRAM_LIB),$(SRAM_LEF), \
    $(V2_BUILD)/rx_port/rx_port_CORNER.lib,$(V2_PARTITION_ABSTRACT),$(V2_BUILD)/rx_port/rx_port.lef, \
    $(V2_BUILD)/rx_port/final.gds))

# ==============================================================================
# Partition abstract
# ==============================================================================

# Each corner's timing view comes from a session of its own
$(V2_BUILD)/rx_port/abstract.stamp: flow-force $(V2_BUILD)/rx_port/final.odb
	$(call update_stamp,$(V2_BUILD)/rx_port/final.stamp $(call v2_sdc,rx_port,func) flow/lib/step_abstract.tcl,$(CORNERS))

$(V2_PARTITION_ABSTRACT) &: $(V2_BUILD)/rx_port/abstract.stamp
	@for corner in $(CORNERS); do \
	    echo "flow 2.0: rx_port abstract $$corner"; \
	    $(V2_ENV_rx_port) FLOW_CORNER=$$corner \
	    $(PNR_RUN) -log $(V2_BUILD)/rx_port/abstract_$$corner.log flow/lib/step_abstract.tcl > /dev/null \
	        || { tail -20 $(V2_BUILD)/rx_port/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: v2-synth v2-place v2-route v2-flow
v2-synth: v2-synth-rx_port v2-synth-inversion_stf
v2-place: v2-place-rx_port v2-place-inversion_stf
v2-route: v2-route-rx_port v2-route-inversion_stf
v2-flow: v2-gds-rx_port v2-gds-inversion_stf

# ==============================================================================
# Floorplan check and early sign-off
# ==============================================================================

.PHONY: v2-check-floorplan v2-early

v2-check-floorplan: $(V2_BUILD)/rx_port/placed.def $(V2_BUILD)/inversion_stf/placed.def
	@for level in $(LEVELS); do \
	    FLOW_LEVEL=$$level FLOW_BUILD=$(V2_BUILD)/$$level FLOW_PLATFORM=$(PLATFORM) CHECK_SETUP=flow/$${level}_2_0/setup.tcl \
	    FLOW_LEF="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(V2_BUILD)/rx_port/rx_port.lef" \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(V2_BUILD)/$$level/check_floorplan.log 2>&1; \
	    status=$$?; \
	    grep -E '^(check_floorplan|  pass|  FAIL)' $(V2_BUILD)/$$level/check_floorplan.log; \
	    test $$status -eq 0 || exit 1; \
	done

# Every level is judged, and the target fails if any level fails
v2-early: $(V2_BUILD)/rx_port/placed.def $(V2_BUILD)/inversion_stf/placed.def
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$${level}_2_0.toml -D layout=$(V2_BUILD) --early $(V2_BUILD)/$$level/placed.def \
	        --out $(BUILD)/signoff/$${level}_2_0.early || status=1; \
	done; \
	exit $$status

# ==============================================================================
# Threshold swaps, the last stage of each level
# ==============================================================================

# The swaps of release 1.2 on 2.0's routed layouts, each with its own
# sign-off slack as the floor. Sessions see the routed views with the swap
# folder in their place, and so the swapped partition's views at the top.
v2_power_env = $(subst $(V2_BUILD)/,$(V2_POWER)/,$(V2_ENV_$(1))) \
               POWER_START=$(V2_BUILD)/$(1)/final.odb \
               POWER_SPEF_SLOW=$(V2_POWER)/$(1)/start/parasitics/SS.spef \
               POWER_SPEF_FAST=$(V2_POWER)/$(1)/start/parasitics/FF.spef \
               POWER_SPEF_FLOW=$(V2_BUILD)/$(1)/final.spef

# Sessions on the layouts that V2_LAYOUT names
v2_layout_env = $(if $(filter $(V2_BUILD),$(V2_LAYOUT)),$(V2_ENV_$(1)),$(call v2_power_env,$(1)))

# $(1) level, $(2) swapped views of the hardened blocks, $(3) their LEFs,
# $(4) their layouts, $(5) macro LEFs
define v2_power_rules

# Parasitics of the routed layout at each corner, extracted by the sign-off
# command on the level's own configuration, and its slack, which gives the
# swaps their floors
$(V2_POWER)/$(1)/start.stamp: flow-force $(V2_BUILD)/$(1)/final.def
	$$(call update_stamp,$(V2_BUILD)/$(1)/final.def signoff/$(1)_2_0.toml,$(shell signoff --version 2>/dev/null))

$(V2_POWER)/$(1)/start/parasitics/SS.spef $(V2_POWER)/$(1)/start/parasitics/FF.spef &: $(V2_POWER)/$(1)/start.stamp
	@echo "flow 2.0: $(1) sign-off parasitics"
	@signoff run signoff/$(1)_2_0.toml -D layout=$(V2_BUILD) --only parasitics,slack -j 4 --out $(V2_POWER)/$(1)/start \
	    > $(V2_POWER)/$(1)/start.log 2>&1; \
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	    $(V2_POWER)/$(1)/start/report.json || { tail -5 $(V2_POWER)/$(1)/start.log; exit 1; }
	@grep -E "^(PASS|FAIL) +slack" $(V2_POWER)/$(1)/start.log

$(V2_POWER)/$(1)/swap.stamp: flow-force $(V2_BUILD)/$(1)/final.def $(V2_BUILD)/$(1)/final.spef $(V2_POWER)/$(1)/start/parasitics/SS.spef $(2)
	$$(call update_stamp,$(V2_BUILD)/$(1)/final.stamp $(V2_BUILD)/$(1)/final.def $(V2_BUILD)/$(1)/final.spef $(2) \
	    $(V2_POWER)/$(1)/start.stamp flow/lib/step_power.tcl $(call v2_level_dir,$(1))/power.tcl $(FLOW_LIB) \
	    $(call v2_sdc,$(1),func),$(PNR_VERSION))

$(V2_POWER)/$(1)/patch.odb: $(V2_POWER)/$(1)/swap.stamp
	@echo "flow 2.0: $(1) threshold swaps"
	@$$(call v2_power_env,$(1)) $(PNR_RUN) -log $(V2_POWER)/$(1)/swap.log flow/lib/step_power.tcl > /dev/null \
	    || { tail -20 $(V2_POWER)/$(1)/swap.log; exit 1; }
	@cat $(V2_POWER)/$(1)/power_batches.txt

# Fill, extraction, netlist and each corner's timing
$(V2_POWER)/$(1)/final.stamp: flow-force $(V2_POWER)/$(1)/patch.odb
	$$(call update_stamp,$(V2_POWER)/$(1)/swap.stamp flow/lib/step_eco_final.tcl flow/lib/step_report.tcl,)

$(V2_POWER)/$(1)/final.odb $(V2_POWER)/$(1)/final.def $(V2_POWER)/$(1)/final.v $(V2_POWER)/$(1)/final.spef &: $(V2_POWER)/$(1)/final.stamp
	@echo "flow 2.0: $(1) swapped layout"
	@$$(call v2_power_env,$(1)) $(PNR_RUN) -log $(V2_POWER)/$(1)/final.log flow/lib/step_eco_final.tcl > /dev/null \
	    || { tail -20 $(V2_POWER)/$(1)/final.log; exit 1; }
	@for corner in slow fast; do \
	    $$(call v2_power_env,$(1)) FLOW_CORNER=$$$$corner $(PNR_RUN) -log $(V2_POWER)/$(1)/report_$$$$corner.log flow/lib/step_report.tcl > /dev/null \
	        || { tail -20 $(V2_POWER)/$(1)/report_$$$$corner.log; exit 1; }; \
	done
	@head -8 $(V2_POWER)/$(1)/final_timing_slow.rpt
	@grep -h "^hold" $(V2_POWER)/$(1)/final_timing_fast.rpt

$(V2_POWER)/$(1)/final.gds: $(V2_POWER)/$(1)/final.def flow/lib/gds.py $(4)
	@echo "flow 2.0: $(1) swapped layout gds"
	@GDS_DEF=$$< GDS_OUT=$$@ GDS_TECH=$(PLATFORM)/KLayout/asap7.lyt \
	GDS_LEF="$(TECH_LEF) $(CELL_LEFS) $(5) $(3)" GDS_CELLS="$(CELL_GDS) $(4)" GDS_EMPTY="$(if $(5),$(SRAM))" \
	$(GDS_RUN) flow/lib/gds.py > $(V2_POWER)/$(1)/gds.log 2>&1 || { tail -20 $(V2_POWER)/$(1)/gds.log; exit 1; }

.PHONY: v2-power-swap-$(1) v2-power-gds-$(1) v2-power-run-$(1)
v2-power-swap-$(1): $(V2_POWER)/$(1)/patch.odb
v2-power-gds-$(1): $(V2_POWER)/$(1)/final.gds

v2-power-run-$(1):
	@$$(call v2_power_env,$(1)) $(PNR_RUN) $(SCRIPT)

endef

V2_POWER_ABSTRACT := $(V2_POWER)/rx_port/rx_port.lef \
                     $(foreach corner,$(CORNERS),$(V2_POWER)/rx_port/rx_port_$(corner).lib)

$(eval $(call v2_power_rules,rx_port,,,,))
$(eval $(call v2_power_rules,inversion_stf,$(V2_POWER_ABSTRACT),$(V2_POWER)/rx_port/rx_port.lef, \
    $(V2_POWER)/rx_port/final.gds,$(SRAM_LEF)))

$(V2_POWER)/rx_port/abstract.stamp: flow-force $(V2_POWER)/rx_port/final.odb
	$(call update_stamp,$(V2_POWER)/rx_port/final.stamp $(call v2_sdc,rx_port,func) flow/lib/step_abstract.tcl,$(CORNERS))

$(V2_POWER_ABSTRACT) &: $(V2_POWER)/rx_port/abstract.stamp
	@for corner in $(CORNERS); do \
	    echo "flow 2.0: swapped rx_port abstract $$corner"; \
	    $(call v2_power_env,rx_port) FLOW_CORNER=$$corner \
	    $(PNR_RUN) -log $(V2_POWER)/rx_port/abstract_$$corner.log flow/lib/step_abstract.tcl > /dev/null \
	        || { tail -20 $(V2_POWER)/rx_port/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: v2-power-eco v2-power-views v2-views
v2-views: $(V2_PARTITION_ABSTRACT)
v2-power-views: $(V2_POWER_ABSTRACT)
v2-power-eco: v2-power-gds-rx_port v2-power-gds-inversion_stf

# ==============================================================================
# Continuous integration
# ==============================================================================

# Both levels through detailed routing, fill and extraction, and the routed
# slack and the router's rule markers against the pending list
.PHONY: v2-ci-flow v2-check-flow
v2-ci-flow: v2-final-rx_port v2-final-inversion_stf

v2-check-flow: $(foreach level,$(LEVELS),$(V2_BUILD)/$(level)/final.def)
	@tclsh scripts/check_flow.tcl $(V2_BUILD) tb/pending $(LEVELS)

# ==============================================================================
# Pictures
# ==============================================================================

V2_PICTURES := doc/img/rx_port_2_0_routed.png doc/img/inversion_stf_2_0_routed.png doc/img/rx_port_2_0_rx_clk_0.png
V2_PICTURE_LEF = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(V2_LAYOUT)/rx_port/rx_port.lef

.PHONY: v2-pictures
v2-pictures: $(V2_PICTURES)

doc/img/%_2_0_routed.png: $(V2_LAYOUT)/%/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@echo "flow 2.0: picture $@"
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_LEF="$(V2_PICTURE_LEF)" \
	$(VIEWER) -gui -exit -no_splash flow/lib/picture.tcl > $(V2_BUILD)/picture_$*.log 2>&1 || { tail -5 $(V2_BUILD)/picture_$*.log; exit 1; }

# Lane 0's gated tree, from the clock pin through the clock mux, the buffers
# and the 64 word gates to the word flip-flops, over lane 0's fence
doc/img/rx_port_2_0_rx_clk_0.png: $(V2_LAYOUT)/rx_port/final.def flow/lib/picture_clock.tcl
	@mkdir -p $(@D)
	@echo "flow 2.0: picture $@"
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_LEF="$(V2_PICTURE_LEF)" \
	FLOW_CLOCK_ROOT=rx_clk_0 FLOW_IMAGE_AREA="0 72.0 64.0 99.36" \
	$(VIEWER) -gui -exit -no_splash flow/lib/picture_clock.tcl > $(V2_BUILD)/picture_rx_clk_0.log 2>&1 || { tail -5 $(V2_BUILD)/picture_rx_clk_0.log; exit 1; }

# ==============================================================================
# IR feed points
# ==============================================================================

# The feed points of the top's sign-off configuration follow the M9 straps of
# its routed layout. They are generated into the committed configuration
# file when the outline or the grid changes.
.PHONY: v2-bumps
v2-bumps: $(V2_BUILD)/inversion_stf/final.def scripts/bump_sources.tcl
	@tclsh scripts/bump_sources.tcl $< signoff/inversion_stf_2_0.bumps.toml
