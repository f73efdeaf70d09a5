# ==============================================================================
# flow_power.mk  --  release 1.2 power ECO on the release 1.1 layouts
# ==============================================================================

# The ECO's sessions see the release 1.1 ECO's views with the power folder
# in its place, and so the power ECO views of the partition at the top.
# They start from release 1.1's routed database, the sign-off command's
# extraction of it and the flow's own.
power_env = $(subst $(ECO_BUILD)/,$(POWER_BUILD)/,$(call eco_env,$(1))) \
            POWER_START=$(ECO_BUILD)/$(1)/final.odb \
            POWER_SPEF_SLOW=$(POWER_BUILD)/$(1)/start/parasitics/SS.spef \
            POWER_SPEF_FAST=$(POWER_BUILD)/$(1)/start/parasitics/FF.spef \
            POWER_SPEF_FLOW=$(ECO_BUILD)/$(1)/final.spef

# ==============================================================================
# Threshold swaps on one level
# ==============================================================================

# $(1) level, $(2) power ECO views of the hardened blocks, $(3) their LEFs,
# $(4) their layouts, $(5) macro LEFs
define power_layout_rules

# Parasitics of the start layout at each corner, extracted by the sign-off
# command on release 1.1's configuration
$(POWER_BUILD)/$(1)/start.stamp: flow-force $(ECO_BUILD)/$(1)/final.def
	$$(call update_stamp,$(ECO_BUILD)/$(1)/final.def signoff/$(1)_eco.toml,$(shell signoff --version 2>/dev/null))

$(POWER_BUILD)/$(1)/start/parasitics/SS.spef $(POWER_BUILD)/$(1)/start/parasitics/FF.spef &: $(POWER_BUILD)/$(1)/start.stamp
	@echo "power: $(1) start parasitics"
	@signoff run signoff/$(1)_eco.toml --only parasitics -j 4 --out $(POWER_BUILD)/$(1)/start > $(POWER_BUILD)/$(1)/start.log 2>&1 \
	    || { tail -5 $(POWER_BUILD)/$(1)/start.log; exit 1; }

$(POWER_BUILD)/$(1)/swap.stamp: flow-force $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.spef $(POWER_BUILD)/$(1)/start/parasitics/SS.spef $(2)
	$$(call update_stamp,$(ECO_BUILD)/$(1)/final.stamp $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.spef $(2) \
	    $(POWER_BUILD)/$(1)/start.stamp flow/lib/step_power.tcl flow/$(1)/power.tcl $(FLOW_LIB) $$(call level_sdc,$(1)),$(PNR_VERSION))

$(POWER_BUILD)/$(1)/patch.odb: $(POWER_BUILD)/$(1)/swap.stamp
	@echo "power: $(1) threshold swaps"
	@$$(call power_env,$(1)) $(PNR_RUN) -log $(POWER_BUILD)/$(1)/swap.log flow/lib/step_power.tcl > /dev/null \
	    || { tail -20 $(POWER_BUILD)/$(1)/swap.log; exit 1; }
	@cat $(POWER_BUILD)/$(1)/power_batches.txt

# Fill, extraction, netlist and each corner's timing, as for release 1.1
$(POWER_BUILD)/$(1)/final.stamp: flow-force $(POWER_BUILD)/$(1)/patch.odb
	$$(call update_stamp,$(POWER_BUILD)/$(1)/swap.stamp flow/lib/step_eco_final.tcl flow/lib/step_report.tcl,)

$(POWER_BUILD)/$(1)/final.odb $(POWER_BUILD)/$(1)/final.def $(POWER_BUILD)/$(1)/final.v $(POWER_BUILD)/$(1)/final.spef &: $(POWER_BUILD)/$(1)/final.stamp
	@echo "power: $(1) final"
	@$$(call power_env,$(1)) $(PNR_RUN) -log $(POWER_BUILD)/$(1)/final.log flow/lib/step_eco_final.tcl > /dev/null \
	    || { tail -20 $(POWER_BUILD)/$(1)/final.log; exit 1; }
	@for corner in slow fast; do \
	    $$(call power_env,$(1)) FLOW_CORNER=$$$$corner $(PNR_RUN) -log $(POWER_BUILD)/$(1)/report_$$$$corner.log flow/lib/step_report.tcl > /dev/null \
	        || { tail -20 $(POWER_BUILD)/$(1)/report_$$$$corner.log; exit 1; }; \
	done
	@head -8 $(POWER_BUILD)/$(1)/final_timing_slow.rpt
	@grep -h "^hold" $(POWER_BUILD)/$(1)/final_timing_fast.rpt

# Layout stream
$(POWER_BUILD)/$(1)/final.gds: $(POWER_BUILD)/$(1)/final.def flow/lib/gds.py $(4)
	@echo "power: $(1) gds"
	@GDS_DEF=$$< GDS_OUT=$$@ GDS_TECH=$(PLATFORM)/KLayout/asap7.lyt \
	GDS_LEF="$(TECH_LEF) $(CELL_LEFS) $(5) $(3)" GDS_CELLS="$(CELL_GDS) $(4)" GDS_EMPTY="$(if $(5),$(SRAM))" \
	$(GDS_RUN) flow/lib/gds.py > $(POWER_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(POWER_BUILD)/$(1)/gds.log; exit 1; }

.PHONY: power-swap-$(1) power-final-$(1) power-gds-$(1)
power-swap-$(1): $(POWER_BUILD)/$(1)/patch.odb
power-final-$(1): $(POWER_BUILD)/$(1)/final.def
power-gds-$(1): $(POWER_BUILD)/$(1)/final.gds

endef

POWER_PARTITION_ABSTRACT := $(POWER_BUILD)/rx_port/rx_port.lef \
                            $(foreach corner,$(CORNERS),$(POWER_BUILD)/rx_port/rx_port_$(corner).lib)

$(eval $(call power_layout_rules,rx_port,,,,))
$(eval $(call power_layout_rules,inversion_stf,$(POWER_PARTITION_ABSTRACT),$(POWER_BUILD)/rx_port/rx_port.lef, \
    $(POWER_BUILD)/rx_port/final.gds,$(SRAM_LEF)))

# ==============================================================================
# Partition views from the power ECO layout
# ==============================================================================

# One session per corner, as for the earlier releases
$(POWER_BUILD)/rx_port/abstract.stamp: flow-force $(POWER_BUILD)/rx_port/final.odb
	$(call update_stamp,$(POWER_BUILD)/rx_port/final.stamp $(call level_sdc,rx_port) flow/lib/step_abstract.tcl,$(CORNERS))

$(POWER_PARTITION_ABSTRACT) &: $(POWER_BUILD)/rx_port/abstract.stamp
	@for corner in $(CORNERS); do \
	    echo "power: rx_port abstract $$corner"; \
	    $(call power_env,rx_port) FLOW_CORNER=$$corner \
	    $(PNR_RUN) -log $(POWER_BUILD)/rx_port/abstract_$$corner.log flow/lib/step_abstract.tcl > /dev/null \
	        || { tail -20 $(POWER_BUILD)/rx_port/abstract_$$corner.log; exit 1; }; \
	done

# ==============================================================================
# Entry points
# ==============================================================================

.PHONY: power-eco power-views
power-views: $(POWER_PARTITION_ABSTRACT)
power-eco: power-gds-rx_port power-gds-inversion_stf

# Any script of the flow on a level of the power ECO: make power-run-LEVEL SCRIPT=file
$(LEVELS:%=power-run-%): power-run-%:
	@$(call power_env,$*) $(PNR_RUN) $(SCRIPT)
