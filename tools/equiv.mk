# ==============================================================================
# equiv.mk  --  equivalence of each level's netlist to the RTL
# ==============================================================================

EQUIV          := eqcheck
EQUIV_BUILD     = $(BUILD)/equiv
EQUIV_FLOW      = $(BUILD)/flow
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 900

# Layout stages in the order of the flow; the newest database that exists
# gives the netlist, else the synthesized one is taken.
EQUIV_STAGES   ?= route cts place scan floorplan

# Scan outputs are left unconnected in the RTL and stitched in the layout
EQUIV_SCAN_OUT := scan_out

EQUIV_SOURCES_rx_port       = $(shell tclsh tools/equiv/design_info.tcl designs/rx_port.json files)
EQUIV_CLOCKS_rx_port        = $(shell tclsh tools/equiv/design_info.tcl designs/rx_port.json clocks) scan_clk
EQUIV_BOXES_rx_port        :=
EQUIV_LIBERTY_rx_port       = $(LIBS_SLOW)

EQUIV_SOURCES_inversion_stf = $(shell tclsh tools/equiv/design_info.tcl design.json files)
EQUIV_CLOCKS_inversion_stf  = $(shell tclsh tools/equiv/design_info.tcl design.json clocks) scan_clk
EQUIV_BOXES_inversion_stf  := rx_port
EQUIV_LIBERTY_inversion_stf = $(LIBS_SLOW) $(SRAM_LIB)

# ==============================================================================
# One level
# ==============================================================================

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
define equiv_rules

.PHONY: equiv-$(1)
equiv-$(1):
	@test -n "$$(strip $$(EQUIV_LIBERTY_$(1)))" || { echo "equiv: $(1): no Liberty files"; exit 1; }
	@mkdir -p $$(EQUIV_BUILD)/$(1)/in
	@rm -f $$(EQUIV_BUILD)/$(1)/in/* $$(EQUIV_BUILD)/$(1)/report.json $$(EQUIV_BUILD)/$(1)/eqcheck.log

	@database=$$(if $$(strip $$(EQUIV_STAGES)),$$$$(cd $$(EQUIV_FLOW)/$(1) 2>/dev/null && ls -t $$(addsuffix .odb,$$(EQUIV_STAGES)) 2>/dev/null | head -1)); \
	if [ -n "$$$$database" ]; then \
	    echo "equiv: $(1): netlist of $$(EQUIV_FLOW)/$(1)/$$$$database"; \
	    EQUIV_DATABASE=$$(EQUIV_FLOW)/$(1)/$$$$database EQUIV_NETLIST=$$(EQUIV_BUILD)/$(1)/netlist.v \
	    $$(PNR) -exit -no_init -no_splash -threads $$(EQUIV_THREADS) tools/equiv/write_netlist.tcl \
	        > $$(EQUIV_BUILD)/$(1)/write_netlist.log 2>&1 \
	        || { tail -20 $$(EQUIV_BUILD)/$(1)/write_netlist.log; exit 1; }; \
	elif [ -f $$(EQUIV_FLOW)/$(1)/synth.v ]; then \
	    echo "equiv: $(1): no layout database, synthesized netlist $$(EQUIV_FLOW)/$(1)/synth.v"; \
	    cp $$(EQUIV_FLOW)/$(1)/synth.v $$(EQUIV_BUILD)/$(1)/netlist.v; \
	else \
	    echo "equiv: $(1): no netlist in $$(EQUIV_FLOW)/$(1)"; exit 1; \
	fi
	@tclsh tools/equiv/drop_ports.tcl $(1) $$(EQUIV_BUILD)/$(1)/netlist.v $$(EQUIV_BUILD)/$(1)/in/net.v $$(EQUIV_SCAN_OUT)

	@$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBERTY_$(1))) \
	    $$(addprefix --blackbox ,$$(EQUIV_BOXES_$(1))) $$(addprefix --remove-port ,$$(EQUIV_SCAN_OUT)) \
	    --findings $$(EQUIV_BUILD)/$(1)/ref.findings -o $$(EQUIV_BUILD)/$(1)/in/ref.v \
	    $$(EQUIV_SOURCES_$(1)) > $$(EQUIV_BUILD)/$(1)/ref.log 2>&1 \
	    || { tail -20 $$(EQUIV_BUILD)/$(1)/ref.log; exit 1; }

	@golden_x=free; \
	if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' $$(EQUIV_BUILD)/$(1)/ref.findings; then \
	    golden_x=dont_care; echo "equiv: $(1): the RTL leaves values open, each x may take any value"; \
	fi; \
	sed -e 's|@TOP@|$(1)|' -e "s|@GOLDEN_X@|$$$$golden_x|" \
	    -e "s|@CLOCKS@|$$(subst $$(equiv_space),$$(equiv_comma) ,$$(foreach clock,$$(EQUIV_CLOCKS_$(1)),'$$(clock)'))|" \
	    -e "s|@LIBERTY@|$$(subst $$(equiv_space),$$(equiv_comma) ,$$(foreach lib,$$(EQUIV_LIBERTY_$(1)),'$$(lib)'))|" \
	    -e 's|@THREADS@|$$(EQUIV_THREADS)|' -e 's|@WALL@|$$(EQUIV_WALL_S)|' \
	    tools/equiv/job.yaml.in > $$(EQUIV_BUILD)/$(1)/job.yaml

	@echo "equiv: $(1): running the checker"
	@cd $$$$(realpath $$(EQUIV_BUILD)/$(1)) || exit 1; \
	start=$$$$(date +%s); \
	$$(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	grep -h "Verdict" eqcheck.out; \
	echo "equiv: $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	exit $$$$status

endef

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

$(foreach level,rx_port inversion_stf,$(eval $(call equiv_rules,$(level))))

# One level at a time, to hold the thread count; both run even if the first fails
.PHONY: equiv
equiv:
	@status=0; \
	for level in rx_port inversion_stf; do $(MAKE) --no-print-directory equiv-$$level || status=1; done; \
	exit $$status
