# ------------------------------------------------------------------------------
# flow.mk  --  synthesis and layout of both levels through placement
# ------------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM      := $(FLOW_HOME)/platforms/asap7
KIT_LIB       := $(PLATFORM)/lib/NLDM
SDC_HELPERS   ?= /opt/signoff
VIEWER        ?= openroad
GDS_RUN       ?= klayout -zz -r

# ==============================================================================
# Kit views
# ==============================================================================

# Synthesis maps to LVT and RVT. The layout steps may also use SLVT, which
# the clock trees take for their buffers and repair where a path needs it.
VT_TAGS       := L R
LAYOUT_VT_TAGS := L R SL
corner_libs    = $(foreach vt,$(2), \
                   $(wildcard $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_*.lib.gz) \
                   $(wildcard $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_*.lib.gz) \
                   $(wildcard $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_*.lib.gz) \
                   $(firstword $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_*.lib.gz))) \
                   $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIBS_SLOW     := $(call corner_libs,SS,$(VT_TAGS))
LAYOUT_LIBS_SLOW    := $(call corner_libs,SS,$(LAYOUT_VT_TAGS))
LAYOUT_LIBS_TYPICAL := $(call corner_libs,TT,$(LAYOUT_VT_TAGS))
LAYOUT_LIBS_FAST    := $(call corner_libs,FF,$(LAYOUT_VT_TAGS))
CORNERS       := slow typical fast

TECH_LEF      := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(foreach vt,$(LAYOUT_VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS      := $(foreach vt,$(LAYOUT_VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

SRAM          := fakeram_256x128
SRAM_LEF      := $(PLATFORM)/lef/$(SRAM).lef
SRAM_LIB      := $(KIT_LIB)/$(SRAM).lib

# ==============================================================================
# Synthesis settings
# ==============================================================================

RTL_SOURCES   := rtl/stf_pkg.sv $(filter-out rtl/stf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
CLOCK_GATE    := ICGx1_ASAP7_75t_R
SYNTH_EFFORT  ?= medium

# Functional constraints once they exist, else clocks only
level_sdc      = $(if $(wildcard constraints/$(1).func.sdc),constraints/$(1).func.sdc,$(FLOW_BUILD)/$(1)/clocks.sdc)

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp holds the sums of a stage's inputs and its settings. It is
# rewritten only when they change, so a stage reruns on new content and
# never on a new date alone.
define update_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); printf '%s\n' '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $@ changed"; fi
endef

.PHONY: flow-force
flow-force:

FLOW_LIB      := flow/lib/common.tcl flow/lib/pins.tcl flow/lib/timing.tcl

# ==============================================================================
# One level
# ==============================================================================

# $(1) level, $(2) black boxes, $(3) macro Liberty, $(4) macro LEFs,
# $(5) hardened block Liberty per corner (pattern with CORNER), $(6) hardened
# block views, $(7) hardened block LEFs, $(8) hardened block layouts
define level_rules

FLOW_ENV_$(1) = FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_PLATFORM=$(PLATFORM) FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_LEF="$(TECH_LEF) $(CELL_LEFS) $(4) $(7)" \
	FLOW_LIBERTY_SLOW="$(LAYOUT_LIBS_SLOW) $(3) $(subst CORNER,slow,$(5))" \
	FLOW_LIBERTY_TYPICAL="$(LAYOUT_LIBS_TYPICAL) $(3) $(subst CORNER,typical,$(5))" \
	FLOW_LIBERTY_FAST="$(LAYOUT_LIBS_FAST) $(3) $(subst CORNER,fast,$(5))" \
	FLOW_SDC=$$(call level_sdc,$(1)) FLOW_SDC_SHIFT=constraints/$(1).shift.sdc FLOW_NETLIST=$(FLOW_BUILD)/$(1)/synth.v

# Synthesis
$(FLOW_BUILD)/$(1)/synth.stamp: flow-force $$(call level_sdc,$(1))
	$$(call update_stamp,$(RTL_SOURCES) $$(call level_sdc,$(1)) $(SYNTH_SCRIPT) $(3), \
	    $(SYNTH_VERSION) $(2) $(DONT_USE) $(CLOCK_GATE) $(SYNTH_EFFORT) $(VT_TAGS) $(SYNTH_PARAMETERS))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.stamp
	@echo "flow: $(1) synthesis"
	@SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(FLOW_BUILD)/$(1)/synth \
	SYNTH_SDC=$$(call level_sdc,$(1)) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_BLACKBOX="$(2)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIBERTY="$(LIBS_SLOW)" SYNTH_MACRO_LIBERTY="$(3)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEFS) $(4)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) > $(FLOW_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(FLOW_BUILD)/$(1)/synth.log

# Floorplan, pins, taps and grid
$(FLOW_BUILD)/$(1)/floorplan.stamp: flow-force $(FLOW_BUILD)/$(1)/synth.v $(6)
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/synth.v $$(call level_sdc,$(1)) $(FLOW_LIB) \
	    flow/lib/step_floorplan.tcl $$(addprefix flow/$(1)/,setup.tcl floorplan.tcl pins.tcl grid.tcl) $(6),$(PNR_VERSION) $(notdir $(LAYOUT_LIBS_SLOW) $(LAYOUT_LIBS_FAST)))

$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.stamp
	@echo "flow: $(1) floorplan"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/floorplan.log flow/lib/step_floorplan.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/floorplan.log; exit 1; }

# Scan flip-flops
$(FLOW_BUILD)/$(1)/scan.stamp: flow-force $(FLOW_BUILD)/$(1)/floorplan.odb
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/floorplan.stamp flow/lib/scan.tcl flow/lib/step_scan.tcl,)

$(FLOW_BUILD)/$(1)/scan.odb: $(FLOW_BUILD)/$(1)/scan.stamp
	@echo "flow: $(1) scan"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/scan.log flow/lib/step_scan.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/scan.log; exit 1; }

# Placement and chain stitching
$(FLOW_BUILD)/$(1)/place.stamp: flow-force $(FLOW_BUILD)/$(1)/scan.odb
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/scan.stamp flow/lib/scan.tcl flow/lib/step_place.tcl,)

$(FLOW_BUILD)/$(1)/place.odb $(FLOW_BUILD)/$(1)/placed.def &: $(FLOW_BUILD)/$(1)/place.stamp
	@echo "flow: $(1) place"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/place.log flow/lib/step_place.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/place.log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/place_timing.rpt | head -12

# Clock trees and timing repair behind them
$(FLOW_BUILD)/$(1)/clock.stamp: flow-force $(FLOW_BUILD)/$(1)/place.odb
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/place.stamp flow/lib/step_clock.tcl flow/lib/clock_balance.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $(PNR_HOOKS),)

$(FLOW_BUILD)/$(1)/clock.odb: $(FLOW_BUILD)/$(1)/clock.stamp
	@echo "flow: $(1) clock"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/clock.log flow/lib/step_clock.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/clock.log; exit 1; }
	@head -8 $(FLOW_BUILD)/$(1)/clock_timing.rpt

# Global routing, repair and detailed routing
$(FLOW_BUILD)/$(1)/route.stamp: flow-force $(FLOW_BUILD)/$(1)/clock.odb
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/clock.stamp flow/lib/step_route.tcl $(PNR_HOOKS),)

$(FLOW_BUILD)/$(1)/route.odb: $(FLOW_BUILD)/$(1)/route.stamp
	@echo "flow: $(1) route"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/route.log flow/lib/step_route.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/route.log; exit 1; }
	@head -4 $(FLOW_BUILD)/$(1)/groute_repaired_timing.rpt

# Functional repair on the routed design
$(FLOW_BUILD)/$(1)/repair.stamp: flow-force $(FLOW_BUILD)/$(1)/route.odb
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/route.stamp flow/lib/step_repair.tcl $(PNR_HOOKS),)

$(FLOW_BUILD)/$(1)/repair.odb: $(FLOW_BUILD)/$(1)/repair.stamp
	@echo "flow: $(1) repair"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/repair.log flow/lib/step_repair.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/repair.log; exit 1; }

# Shift-mode repair
$(FLOW_BUILD)/$(1)/shift.stamp: flow-force $(FLOW_BUILD)/$(1)/repair.odb
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/repair.stamp flow/lib/step_shift.tcl constraints/$(1).shift.sdc $(PNR_HOOKS),)

$(FLOW_BUILD)/$(1)/shift.odb: $(FLOW_BUILD)/$(1)/shift.stamp
	@echo "flow: $(1) shift"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/shift.log flow/lib/step_shift.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/shift.log; exit 1; }

# Hold repair at the fast corner
$(FLOW_BUILD)/$(1)/hold.stamp: flow-force $(FLOW_BUILD)/$(1)/shift.odb
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/shift.stamp flow/lib/step_hold.tcl $(PNR_HOOKS),)

$(FLOW_BUILD)/$(1)/hold.odb: $(FLOW_BUILD)/$(1)/hold.stamp
	@echo "flow: $(1) hold"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/hold.log flow/lib/step_hold.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/hold.log; exit 1; }

# Fill, extraction, netlist and each corner's timing
$(FLOW_BUILD)/$(1)/final.stamp: flow-force $(FLOW_BUILD)/$(1)/hold.odb
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/hold.stamp flow/lib/step_final.tcl flow/lib/step_report.tcl,)

$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v $(FLOW_BUILD)/$(1)/final.spef &: $(FLOW_BUILD)/$(1)/final.stamp
	@echo "flow: $(1) final"
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/final.log flow/lib/step_final.tcl > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(1)/final.log; exit 1; }
	@for corner in slow fast; do \
	    $$(FLOW_ENV_$(1)) FLOW_CORNER=$$$$corner $(PNR_RUN) -log $(FLOW_BUILD)/$(1)/report_$$$$corner.log flow/lib/step_report.tcl > /dev/null \
	        || { tail -20 $(FLOW_BUILD)/$(1)/report_$$$$corner.log; exit 1; }; \
	done
	@head -8 $(FLOW_BUILD)/$(1)/final_timing_slow.rpt
	@grep -h "^hold" $(FLOW_BUILD)/$(1)/final_timing_fast.rpt

# Layout stream: the kit's cells and the hardened blocks merged into the DEF
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def flow/lib/gds.py $(8)
	@echo "flow: $(1) gds"
	@GDS_DEF=$$< GDS_OUT=$$@ GDS_TECH=$(PLATFORM)/KLayout/asap7.lyt \
	GDS_LEF="$(TECH_LEF) $(CELL_LEFS) $(4) $(7)" GDS_CELLS="$(CELL_GDS) $(8)" GDS_EMPTY="$(if $(4),$(SRAM))" \
	$(GDS_RUN) flow/lib/gds.py > $(FLOW_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/gds.log; exit 1; }

.PHONY: synth-$(1) place-$(1) clock-$(1) route-$(1) final-$(1) gds-$(1) run-$(1)
clock-$(1): $(FLOW_BUILD)/$(1)/clock.odb
route-$(1): $(FLOW_BUILD)/$(1)/route.odb
final-$(1): $(FLOW_BUILD)/$(1)/final.def
gds-$(1): $(FLOW_BUILD)/$(1)/final.gds
synth-$(1): $(FLOW_BUILD)/$(1)/synth.v
place-$(1): $(FLOW_BUILD)/$(1)/placed.def

# Any script of the flow on this level, such as a report: make run-LEVEL SCRIPT=file
run-$(1):
	@$$(FLOW_ENV_$(1)) $(PNR_RUN) $(SCRIPT)

endef

# ==============================================================================
# Levels
# ==============================================================================

PARTITION_ABSTRACT := $(FLOW_BUILD)/rx_port/rx_port.lef \
                      $(foreach corner,$(CORNERS),$(FLOW_BUILD)/rx_port/rx_port_$(corner).lib)

$(eval $(call level_rules,rx_port,,,,,,,))
$(eval $(call level_rules,inversion_stf,rx_port,$(SRAM_LIB),$(SRAM_LEF), \
    $(FLOW_BUILD)/rx_port/rx_port_CORNER.lib,$(PARTITION_ABSTRACT),$(FLOW_BUILD)/rx_port/rx_port.lef, \
    $(FLOW_BUILD)/rx_port/final.gds))

# Clocks-only constraints until the real ones exist
$(FLOW_BUILD)/rx_port/clocks.sdc:
	@mkdir -p $(@D)
	@{ echo "create_clock -name core_clk -period 740.7 [get_ports core_clk]"; \
	   for n in 0 1 2 3; do echo "create_clock -name rx_clk_$$n -period 999.7 [get_ports rx_clk_$$n]"; done; \
	   echo "set_case_analysis 0 [get_ports test_mode]"; } > $@

$(FLOW_BUILD)/inversion_stf/clocks.sdc:
	@mkdir -p $(@D)
	@{ echo "create_clock -name core_clk -period 740.7 [get_ports core_clk]"; \
	   echo "create_clock -name cfg_clk -period 1481.4 [get_ports cfg_clk]"; \
	   for n in $$(seq 0 15); do echo "create_clock -name rx_clk_$$n -period 999.7 [get_ports rx_clk_$$n]"; done; \
	   echo "set_case_analysis 0 [get_ports test_mode]"; } > $@

# ==============================================================================
# Partition abstract
# ==============================================================================

# Each corner's timing view comes from a session of its own. The
# constraints leave out set_driving_cell under timing_views, whose cell
# delay the view would otherwise carry into every arc.
$(FLOW_BUILD)/rx_port/abstract.stamp: flow-force $(FLOW_BUILD)/rx_port/final.odb
	$(call update_stamp,$(FLOW_BUILD)/rx_port/final.stamp $(call level_sdc,rx_port) flow/lib/step_abstract.tcl,$(CORNERS))

$(PARTITION_ABSTRACT) &: $(FLOW_BUILD)/rx_port/abstract.stamp
	@for corner in $(CORNERS); do \
	    echo "flow: rx_port abstract $$corner"; \
	    $(FLOW_ENV_rx_port) FLOW_CORNER=$$corner \
	    $(PNR_RUN) -log $(FLOW_BUILD)/rx_port/abstract_$$corner.log flow/lib/step_abstract.tcl > /dev/null \
	        || { tail -20 $(FLOW_BUILD)/rx_port/abstract_$$corner.log; exit 1; }; \
	done

# ==============================================================================
# Entry points
# ==============================================================================

.PHONY: synth place flow check-floorplan pictures early

synth: synth-rx_port synth-inversion_stf
place: place-rx_port place-inversion_stf
route: route-rx_port route-inversion_stf
gds: gds-rx_port gds-inversion_stf
flow: gds

check-floorplan: $(FLOW_BUILD)/rx_port/placed.def $(FLOW_BUILD)/inversion_stf/placed.def
	@for level in $(LEVELS); do \
	    FLOW_LEVEL=$$level FLOW_BUILD=$(FLOW_BUILD)/$$level FLOW_PLATFORM=$(PLATFORM) \
	    FLOW_LEF="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(FLOW_BUILD)/rx_port/rx_port.lef" \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/$$level/check_floorplan.log 2>&1; \
	    status=$$?; \
	    grep -E '^(check_floorplan|  pass|  FAIL)' $(FLOW_BUILD)/$$level/check_floorplan.log; \
	    test $$status -eq 0 || exit 1; \
	done

PICTURES      := doc/img/rx_port_routed.png doc/img/inversion_stf_routed.png doc/img/inversion_stf_small.png

pictures: $(PICTURES)

doc/img/%_routed.png: $(LAYOUT_BUILD)/%/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@echo "flow: picture $@"
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ \
	FLOW_LEF="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(LAYOUT_BUILD)/rx_port/rx_port.lef" \
	$(VIEWER) -gui -exit -no_splash flow/lib/picture.tcl > $(LAYOUT_BUILD)/picture_$*.log 2>&1 || { tail -5 $(FLOW_BUILD)/picture_$*.log; exit 1; }

# Small picture for the README
doc/img/inversion_stf_small.png: $(LAYOUT_BUILD)/inversion_stf/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@echo "flow: picture $@"
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=200 \
	FLOW_LEF="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(LAYOUT_BUILD)/rx_port/rx_port.lef" \
	$(VIEWER) -gui -exit -no_splash flow/lib/picture.tcl > $(LAYOUT_BUILD)/picture_small.log 2>&1 || { tail -5 $(FLOW_BUILD)/picture_small.log; exit 1; }

# Every level is judged, and the target fails if any level fails
early: $(FLOW_BUILD)/rx_port/placed.def $(FLOW_BUILD)/inversion_stf/placed.def
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --early $(FLOW_BUILD)/$$level/placed.def \
	        --out $(BUILD)/signoff/$$level.early || status=1; \
	done; \
	exit $$status

# Routed slack and the router's rule markers, against the pending list
.PHONY: check-flow
check-flow: $(foreach level,$(LEVELS),$(LAYOUT_BUILD)/$(level)/final.def)
	@tclsh scripts/check_flow.tcl $(LAYOUT_BUILD) tb/pending $(LEVELS)
