# ==============================================================================
# flow_eco.mk  --  release 1.1 functional ECO on the release 1.0 layouts
# ==============================================================================

ECO_SOURCE    := $(ECO_BUILD)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_TREES     := rtl tb tests sim
ECO_INPUTS     = $(sort $(shell find $(ECO_TREES) -type f)) $(ECO_PATCHES)

# ==============================================================================
# Patched copy of the sources
# ==============================================================================

# The release 1.0 sources stay as they are. The copy under the ECO folder
# gets every patch of eco/, in name order, and is rebuilt when a source or
# a patch changes.
$(ECO_BUILD)/src.stamp: flow-force
	$(call update_stamp,$(ECO_INPUTS),)

$(ECO_SOURCE)/.patched: $(ECO_BUILD)/src.stamp
	@echo "eco: patched sources"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_TREES) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

ECO_RTL_SOURCES = $(ECO_SOURCE)/rtl/stf_pkg.sv \
                  $(filter-out $(ECO_SOURCE)/rtl/stf_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/.patched

# ==============================================================================
# Synthesis of the patched RTL, with the release settings
# ==============================================================================

# $(1) level, $(2) black boxes, $(3) macro Liberty, $(4) macro LEFs
define eco_synth_rules

$(ECO_BUILD)/$(1)/synth.stamp: flow-force $(ECO_SOURCE)/.patched
	$$(call update_stamp,$$(ECO_RTL_SOURCES) $$(call level_sdc,$(1)) $(SYNTH_SCRIPT) $(3), \
	    $(SYNTH_VERSION) $(2) $(DONT_USE) $(CLOCK_GATE) $(SYNTH_EFFORT) $(VT_TAGS) $(SYNTH_PARAMETERS))

$(ECO_BUILD)/$(1)/synth.v: $(ECO_BUILD)/$(1)/synth.stamp
	@echo "eco: $(1) synthesis"
	@SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(ECO_BUILD)/$(1)/synth \
	SYNTH_SDC=$$(call level_sdc,$(1)) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_SOURCES="$$(ECO_RTL_SOURCES)" SYNTH_BLACKBOX="$(2)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_LIBERTY="$(LIBS_SLOW)" SYNTH_MACRO_LIBERTY="$(3)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEFS) $(4)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) > $(ECO_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/synth.log; exit 1; }

.PHONY: eco-synth-$(1)
eco-synth-$(1): $(ECO_BUILD)/$(1)/synth.v

endef

$(eval $(call eco_synth_rules,rx_port,,,))
$(eval $(call eco_synth_rules,inversion_stf,rx_port,$(SRAM_LIB),$(SRAM_LEF)))

# ==============================================================================
# Layout ECO of one level
# ==============================================================================

# The ECO's sessions see the same views as the release flow, with the ECO
# folder in place of the release folder, and so the ECO views of the
# partition at the top
eco_env = $(subst FLOW_HOOKS=$(PNR_HOOKS),FLOW_HOOKS=$(ECO_HOOKS),$(subst $(FLOW_BUILD)/,$(ECO_BUILD)/,$(FLOW_ENV_$(1)))) \
          ECO_START=$(FLOW_BUILD)/$(1)/final.odb

# $(1) level, $(2) ECO views of the hardened blocks, $(3) their LEFs,
# $(4) their layouts, $(5) macro LEFs, $(6) Verilog of blocks and macros
define eco_layout_rules

# Scan chains of the released layout
$(ECO_BUILD)/$(1)/scan_map.txt: $(FLOW_BUILD)/$(1)/final.odb flow/lib/functional_eco.tcl flow/lib/step_eco_map.tcl $(2)
	@echo "eco: $(1) scan map"
	@mkdir -p $$(@D)
	@$$(call eco_env,$(1)) $(PNR_RUN) -log $(ECO_BUILD)/$(1)/scan_map.log flow/lib/step_eco_map.tcl > /dev/null \
	    || { tail -20 $(ECO_BUILD)/$(1)/scan_map.log; exit 1; }

# Release netlist with the cones of the changed registers copied in from
# the patched netlist, and proved against the patched RTL
$(ECO_BUILD)/$(1)/spliced.v: $(FLOW_BUILD)/$(1)/synth.v $(ECO_BUILD)/$(1)/synth.v flow/lib/eco_splice.py $(6)
	@echo "eco: $(1) spliced netlist"
	@python3 flow/lib/eco_splice.py --release $(FLOW_BUILD)/$(1)/synth.v --patched $(ECO_BUILD)/$(1)/synth.v \
	    $(if $(6),--boxes $(6)) --report $(ECO_BUILD)/$(1)/splice.txt --out $$@

# Spliced netlist with the released flip-flop kinds and chains
$(ECO_BUILD)/$(1)/patched.v: $(ECO_BUILD)/$(1)/spliced.proved $(ECO_BUILD)/$(1)/scan_map.txt flow/lib/scan.tcl \
        flow/lib/functional_eco.tcl flow/lib/step_eco_netlist.tcl
	@echo "eco: $(1) patched netlist"
	@$$(call eco_env,$(1)) $(PNR_RUN) -log $(ECO_BUILD)/$(1)/patched.log flow/lib/step_eco_netlist.tcl > /dev/null \
	    || { tail -20 $(ECO_BUILD)/$(1)/patched.log; exit 1; }

# Patch placed and routed on the released layout
$(ECO_BUILD)/$(1)/patch.stamp: flow-force $(ECO_BUILD)/$(1)/patched.v $(2)
	$$(call update_stamp,$(FLOW_BUILD)/$(1)/final.stamp $(ECO_BUILD)/$(1)/patched.v $(2) \
	    flow/lib/step_eco_patch.tcl flow/$(1)/patch.tcl $(FLOW_LIB) $(PNR_HOOKS) $(ECO_HOOKS),$(PNR_VERSION))

$(ECO_BUILD)/$(1)/patch.odb: $(ECO_BUILD)/$(1)/patch.stamp
	@echo "eco: $(1) patch"
	@$$(call eco_env,$(1)) $(PNR_RUN) -log $(ECO_BUILD)/$(1)/patch.log flow/lib/step_eco_patch.tcl > /dev/null \
	    || { tail -20 $(ECO_BUILD)/$(1)/patch.log; exit 1; }
	@head -8 $(ECO_BUILD)/$(1)/patch_timing.rpt

# Fill, extraction, netlist and each corner's timing
$(ECO_BUILD)/$(1)/final.stamp: flow-force $(ECO_BUILD)/$(1)/patch.odb
	$$(call update_stamp,$(ECO_BUILD)/$(1)/patch.stamp flow/lib/step_eco_final.tcl flow/lib/step_report.tcl,)

$(ECO_BUILD)/$(1)/final.odb $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.v $(ECO_BUILD)/$(1)/final.spef &: $(ECO_BUILD)/$(1)/final.stamp
	@echo "eco: $(1) final"
	@$$(call eco_env,$(1)) $(PNR_RUN) -log $(ECO_BUILD)/$(1)/final.log flow/lib/step_eco_final.tcl > /dev/null \
	    || { tail -20 $(ECO_BUILD)/$(1)/final.log; exit 1; }
	@for corner in slow fast; do \
	    $$(call eco_env,$(1)) FLOW_CORNER=$$$$corner $(PNR_RUN) -log $(ECO_BUILD)/$(1)/report_$$$$corner.log flow/lib/step_report.tcl > /dev/null \
	        || { tail -20 $(ECO_BUILD)/$(1)/report_$$$$corner.log; exit 1; }; \
	done
	@head -8 $(ECO_BUILD)/$(1)/final_timing_slow.rpt
	@grep -h "^hold" $(ECO_BUILD)/$(1)/final_timing_fast.rpt

# Layout stream
$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/final.def flow/lib/gds.py $(4)
	@echo "eco: $(1) gds"
	@GDS_DEF=$$< GDS_OUT=$$@ GDS_TECH=$(PLATFORM)/KLayout/asap7.lyt \
	GDS_LEF="$(TECH_LEF) $(CELL_LEFS) $(5) $(3)" GDS_CELLS="$(CELL_GDS) $(4)" GDS_EMPTY="$(if $(5),$(SRAM))" \
	$(GDS_RUN) flow/lib/gds.py > $(ECO_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/gds.log; exit 1; }

.PHONY: eco-netlist-$(1) eco-patch-$(1) eco-final-$(1) eco-gds-$(1)
eco-netlist-$(1): $(ECO_BUILD)/$(1)/patched.v
eco-patch-$(1): $(ECO_BUILD)/$(1)/patch.odb
eco-final-$(1): $(ECO_BUILD)/$(1)/final.def
eco-gds-$(1): $(ECO_BUILD)/$(1)/final.gds

endef

ECO_PARTITION_ABSTRACT := $(ECO_BUILD)/rx_port/rx_port.lef \
                          $(foreach corner,$(CORNERS),$(ECO_BUILD)/rx_port/rx_port_$(corner).lib)

$(eval $(call eco_layout_rules,rx_port,,,,,))
$(eval $(call eco_layout_rules,inversion_stf,$(ECO_PARTITION_ABSTRACT),$(ECO_BUILD)/rx_port/rx_port.lef, \
    $(ECO_BUILD)/rx_port/final.gds,$(SRAM_LEF),$(ECO_BUILD)/rx_port/synth.v sim/fakeram_256x128.v))

# ==============================================================================
# Partition views from the ECO layout
# ==============================================================================

# One session per corner, as for the release
$(ECO_BUILD)/rx_port/abstract.stamp: flow-force $(ECO_BUILD)/rx_port/final.odb
	$(call update_stamp,$(ECO_BUILD)/rx_port/final.stamp $(call level_sdc,rx_port) flow/lib/step_abstract.tcl,$(CORNERS))

$(ECO_PARTITION_ABSTRACT) &: $(ECO_BUILD)/rx_port/abstract.stamp
	@for corner in $(CORNERS); do \
	    echo "eco: rx_port abstract $$corner"; \
	    $(call eco_env,rx_port) FLOW_CORNER=$$corner \
	    $(PNR_RUN) -log $(ECO_BUILD)/rx_port/abstract_$$corner.log flow/lib/step_abstract.tcl > /dev/null \
	        || { tail -20 $(ECO_BUILD)/rx_port/abstract_$$corner.log; exit 1; }; \
	done

# ==============================================================================
# Entry points
# ==============================================================================

.PHONY: eco eco-views
eco-views: $(ECO_PARTITION_ABSTRACT)
eco: eco-gds-rx_port eco-gds-inversion_stf
