# ==============================================================================
# checks.mk  --  scan shift and reset simulations of the netlists
# ==============================================================================

SIM_CHECK_BUILD   ?= $(BUILD)/checks
SIM_CHECK_FLOW    ?= $(LAYOUT_BUILD)
SIM_CHECK_TIMEOUT ?= 1800
SIM_CHECK_SEED    ?= 1
SIM_CHECK_LEVELS  := rx_port inversion_stf
FLOW_HOME         ?= /opt/orfs/flow
SIM_CELL_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACRO_MODELS  := sim/fakeram_256x128.v

# Netlist of each level: the routed one by default, or one written from the
# database of another stage (SIM_CHECK_STAGE=place), or any file given directly
SIM_CHECK_STAGE   ?= final
sim_check_netlist  = $(if $(filter final,$(SIM_CHECK_STAGE)),$(SIM_CHECK_FLOW)/$(1)/final.v,$(SIM_CHECK_BUILD)/netlist/$(1)/$(SIM_CHECK_STAGE).v)
SIM_CHECK_NETLIST_rx_port       ?= $(call sim_check_netlist,rx_port)
SIM_CHECK_NETLIST_inversion_stf ?= $(call sim_check_netlist,inversion_stf)

.PHONY: sim-models scan-sim xprop-sim xprop-sim-rtl xprop-sim-netlist

# ==============================================================================
# Cell models
# ==============================================================================

# The kit has models of its RVT cells only. The LVT and SLVT cells of the
# netlists share their function, so each file is copied once more for each.
# dff.v is left out because it repeats three flip-flops of the SEQ file.
sim-models:
	@test -d $(SIM_CELL_MODELS) || { echo "checks: no cell models in $(SIM_CELL_MODELS)"; exit 1; }
	@mkdir -p $(SIM_CHECK_BUILD)/cells
	@for file in $(SIM_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(SIM_CELL_MODELS)/empty.v; do \
	    name=$$(basename $$file .v); \
	    cp $$file $(SIM_CHECK_BUILD)/cells/$$name.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(SIM_CHECK_BUILD)/cells/$${name}_lvt.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(SIM_CHECK_BUILD)/cells/$${name}_slvt.v; \
	done
	@ls $(SIM_CHECK_BUILD)/cells/*.v > $(SIM_CHECK_BUILD)/cells/models.f

# Netlist of a placed or clocked database, rewritten when the database is
# newer. The database is never a prerequisite, so these checks never start
# the flow.
.PHONY: $(SIM_CHECK_LEVELS:%=sim-netlist-%)
$(SIM_CHECK_LEVELS:%=sim-netlist-%): PNR_THREADS = $(SIM_THREADS)
$(SIM_CHECK_LEVELS:%=sim-netlist-%): sim-netlist-%:
	@database=$(SIM_CHECK_FLOW)/$*/$(SIM_CHECK_STAGE).odb; netlist=$(call sim_check_netlist,$*); \
	test -f $$database || { echo "checks: no database $$database"; exit 1; }; \
	if [ ! -f $$netlist ] || [ $$database -nt $$netlist ]; then \
	    mkdir -p $$(dirname $$netlist); \
	    echo "checks: $$netlist from $$database"; \
	    CHECK_DATABASE=$$database CHECK_NETLIST=$$netlist $(PNR_RUN) tests/scan/write_netlist.tcl \
	        > $$netlist.log 2>&1 || { tail -20 $$netlist.log; rm -f $$netlist; exit 1; }; \
	fi

# ==============================================================================
# Scan shift
# ==============================================================================

SCAN_PARTITIONS_inversion_stf    = $(SIM_CHECK_NETLIST_rx_port)
SCAN_NETLIST_STEPS_inversion_stf := sim-netlist-rx_port
SCAN_MACROS_inversion_stf         = $(SIM_MACRO_MODELS)

# The chains are traced in the netlist first, which gives each chain's
# length and writes the testbench's wrapper of the level. A chain that the
# trace finds broken still goes to the simulator, to show how it fails.
define scan_rules

.PHONY: scan-sim-$(1)
scan-sim-$(1): sim-models $(if $(filter-out final,$(SIM_CHECK_STAGE)),sim-netlist-$(1) $(SCAN_NETLIST_STEPS_$(1)))
	@folder=$(SIM_CHECK_BUILD)/scan/$(1); \
	rm -rf $$$$folder; mkdir -p $$$$folder; \
	for file in $(SIM_CHECK_NETLIST_$(1)) $(SCAN_PARTITIONS_$(1)); do \
	    test -f $$$$file || { echo "scan: $(1): no netlist $$$$file"; exit 1; }; \
	done; \
	python3 tests/scan/scan_chains.py --models $(SIM_CHECK_BUILD)/cells \
	    $(addprefix --extra-model ,$(SCAN_MACROS_$(1))) $(addprefix --partition ,$(SCAN_PARTITIONS_$(1))) \
	    --top $(1) --wrapper $$$$folder/scan_dut.sv $(SIM_CHECK_NETLIST_$(1)) > $$$$folder/trace.log; \
	trace=$$$$?; \
	grep -v " ok$$$$" $$$$folder/trace.log; \
	if [ $$$$trace -gt 1 ]; then echo "scan: $(1): FAIL, the netlist could not be traced"; exit 1; fi; \
	{ cat $(SIM_CHECK_BUILD)/cells/models.f; \
	  for file in $(SCAN_MACROS_$(1)) $(SCAN_PARTITIONS_$(1)) $(SIM_CHECK_NETLIST_$(1)) $$$$folder/scan_dut.sv; do echo $$$$file; done; \
	  cat tests/cases/scan_shift.f; } > $$$$folder/files.f; \
	start=$$$$(date +%s); \
	timeout $(SIM_CHECK_TIMEOUT) $(call sim_run,$$$$folder/files.f,scan_shift_tb,$(SIM_CHECK_SEED)) > $$$$folder/sim.log 2>&1; \
	sim=$$$$?; \
	grep -E "^scan: " $$$$folder/sim.log; \
	echo "scan: $(1): simulation exit $$$$sim after $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$sim -eq 124 ]; then echo "scan: $(1): no result within $(SIM_CHECK_TIMEOUT) s"; fi; \
	if [ $$$$trace -ne 0 ] || [ $$$$sim -ne 0 ] || ! grep -q -E "^scan: .*SCAN PASS" $$$$folder/sim.log; then \
	    grep -E "(error|ERROR):" $$$$folder/sim.log | head -5; \
	    echo "scan: $(1): FAIL, log in $$$$folder/sim.log"; exit 1; \
	fi

endef

$(foreach level,$(SIM_CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# Every level runs even if another fails
scan-sim:
	@status=0; \
	for level in $(SIM_CHECK_LEVELS); do $(MAKE) --no-print-directory scan-sim-$$level || status=1; done; \
	if [ $$status -eq 0 ]; then echo "SCAN PASS"; else echo "SCAN FAIL"; exit 1; fi

# ==============================================================================
# Four-state reset
# ==============================================================================

XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# $(1) name, $(2) design files
define xprop_run
	@folder=$(SIM_CHECK_BUILD)/xprop/$(1); \
	rm -rf $$folder; mkdir -p $$folder; \
	for file in $(2); do \
	    test -f $$file || { echo "xprop: $(1): no file $$file"; exit 1; }; \
	done; \
	{ cat $(SIM_CHECK_BUILD)/cells/models.f; for file in $(2); do echo $$file; done; \
	  cat tests/cases/xprop.f; } > $$folder/files.f; \
	start=$$(date +%s); \
	timeout $(SIM_CHECK_TIMEOUT) $(call sim_run,$$folder/files.f,xprop_tb,$(SIM_CHECK_SEED)) > $$folder/sim.log 2>&1; \
	sim=$$?; \
	grep -E "^xprop: " $$folder/sim.log; \
	echo "xprop: $(1): simulation exit $$sim after $$(( $$(date +%s) - start )) s"; \
	if [ $$sim -eq 124 ]; then echo "xprop: $(1): no result within $(SIM_CHECK_TIMEOUT) s"; fi; \
	if [ $$sim -ne 0 ] || ! grep -q -E "^xprop: .*XPROP PASS" $$folder/sim.log; then \
	    grep -E "(error|ERROR):" $$folder/sim.log | head -5; \
	    echo "xprop: $(1): FAIL, log in $$folder/sim.log"; exit 1; \
	fi
endef

xprop-sim-rtl: sim-models
	@test -n "$(strip $(XPROP_RTL))" || { echo "xprop: rtl: no sources in $(DESIGN_JSON)"; exit 1; }
	$(call xprop_run,rtl,$(XPROP_RTL) $(SIM_MACRO_MODELS))

# The partitions run as their own netlist under the module name rx_port
xprop-sim-netlist: sim-models $(if $(filter-out final,$(SIM_CHECK_STAGE)),sim-netlist-rx_port sim-netlist-inversion_stf)
	$(call xprop_run,netlist,$(SIM_MACRO_MODELS) $(SIM_CHECK_NETLIST_rx_port) $(SIM_CHECK_NETLIST_inversion_stf))

xprop-sim:
	@status=0; \
	for step in rtl netlist; do $(MAKE) --no-print-directory xprop-sim-$$step || status=1; done; \
	if [ $$status -eq 0 ]; then echo "XPROP PASS"; else echo "XPROP FAIL"; exit 1; fi
