# ==============================================================================
# equiv.mk  --  eqcheck proofs of each level's netlists
# ==============================================================================

EQUIV          := eqcheck
EQUIV_BUILD    ?= $(BUILD)/equiv
EQUIV_FLOW     ?= $(BUILD)/flow
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 900

# Layout databases of the flow; the newest that exists gives the netlist
EQUIV_STAGES   ?= final hold repair route clock place scan floorplan

# Scan outputs are left unconnected in the RTL and stitched in the layout
EQUIV_SCAN_OUT := scan_out

EQUIV_SOURCES_rx_port       = $(shell tclsh tools/equiv/design_info.tcl designs/rx_port.json files)
EQUIV_CLOCKS_rx_port        = $(shell tclsh tools/equiv/design_info.tcl designs/rx_port.json clocks) scan_clk
EQUIV_BOXES_rx_port        :=
EQUIV_LIBERTY_rx_port       = $(LAYOUT_LIBS_SLOW)

EQUIV_SOURCES_inversion_stf = $(shell tclsh tools/equiv/design_info.tcl design.json files)
EQUIV_CLOCKS_inversion_stf  = $(shell tclsh tools/equiv/design_info.tcl design.json clocks) scan_clk
EQUIV_BOXES_inversion_stf  := rx_port
EQUIV_LIBERTY_inversion_stf = $(LAYOUT_LIBS_SLOW) $(SRAM_LIB)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_quote  = $(subst $(equiv_space),$(equiv_comma) ,$(foreach word,$(1),'$(word)'))

# Job file from a template: $(1) level, $(2) template, $(3) job, $(4) golden_x
define equiv_job
	@sed -e 's|@TOP@|$(1)|' -e "s|@GOLDEN_X@|$(4)|" \
	    -e "s|@CLOCKS@|$(call equiv_quote,$(EQUIV_CLOCKS_$(1)))|" \
	    -e "s|@LIBERTY@|$(call equiv_quote,$(EQUIV_LIBERTY_$(1)))|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    $(2) > $(3)
endef

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/. Only
# exit 0 passes. $(1) level, $(2) step, $(3) folder
define equiv_check
	@echo "equiv: $(1) $(2): running the checker"
	@cd $$(realpath $(3)) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	echo "equiv: $(1) $(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# ==============================================================================
# One level
# ==============================================================================

# The layout netlist is proved against the synthesized one with registers
# paired by name, and the synthesized one against the RTL. Against the RTL
# directly, the scan flip-flops leave the checker without a register
# relation, and it gives no answer.
define equiv_rules

EQUIV_DIR_$(1) = $$(EQUIV_BUILD)/$(1)

# Reference, with the ports of the black boxes
$$(EQUIV_DIR_$(1))/ref/ref.v: $$(EQUIV_SOURCES_$(1)) tools/equiv.mk
	@test -n "$$(strip $$(EQUIV_LIBERTY_$(1)))" || { echo "equiv: $(1): no Liberty files"; exit 1; }
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBERTY_$(1))) \
	    $$(addprefix --blackbox ,$$(EQUIV_BOXES_$(1))) $$(addprefix --remove-port ,$$(EQUIV_SCAN_OUT)) \
	    --findings $$(@D)/ref.findings -o $$@ $$(EQUIV_SOURCES_$(1)) > $$(@D)/ref.log 2>&1 \
	    || { rm -f $$@; tail -20 $$(@D)/ref.log; exit 1; }

# Synthesized netlist against the RTL
.PHONY: equiv-$(1)-synth
equiv-$(1)-synth: $$(EQUIV_DIR_$(1))/ref/ref.v
	@rm -rf $$(EQUIV_DIR_$(1))/synth
	@mkdir -p $$(EQUIV_DIR_$(1))/synth/in
	@test -f $$(EQUIV_FLOW)/$(1)/synth.v || { echo "equiv: $(1) synth: no netlist $$(EQUIV_FLOW)/$(1)/synth.v"; exit 1; }
	@echo "equiv: $(1) synth: $$(EQUIV_FLOW)/$(1)/synth.v against the RTL"
	@cp $$(EQUIV_DIR_$(1))/ref/ref.v $$(EQUIV_DIR_$(1))/ref/ref.v.boxes $$(EQUIV_DIR_$(1))/synth/in/
	@tclsh tools/equiv/drop_ports.tcl $(1) $$(EQUIV_FLOW)/$(1)/synth.v $$(EQUIV_DIR_$(1))/synth/in/net.v $$(EQUIV_SCAN_OUT)

	@golden_x=free; \
	if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' $$(EQUIV_DIR_$(1))/ref/ref.findings; then \
	    golden_x=dont_care; echo "equiv: $(1) synth: the RTL leaves values open, each x may take any value"; \
	fi; \
	echo $$$$golden_x > $$(EQUIV_DIR_$(1))/synth/golden_x
	$$(call equiv_job,$(1),tools/equiv/rtl.yaml.in,$$(EQUIV_DIR_$(1))/synth/job.yaml,$$$$(cat $$(EQUIV_DIR_$(1))/synth/golden_x))

	$$(call equiv_check,$(1),synth,$$(EQUIV_DIR_$(1))/synth)

# Layout netlist against the synthesized netlist. The database is looked
# up when the step runs, as the flow may have written it in the same call.
.PHONY: equiv-$(1)-layout equiv-$(1)-layout-check
equiv-$(1)-layout:
	@database=$$$$(cd $$(EQUIV_FLOW)/$(1) 2>/dev/null && ls -t $$(addsuffix .odb,$$(EQUIV_STAGES)) 2>/dev/null | head -1); \
	if [ -z "$$$$database" ]; then \
	    echo "equiv: $(1) layout: no layout database in $$(EQUIV_FLOW)/$(1), only the synthesized netlist is proved"; \
	else \
	    $$(MAKE) --no-print-directory equiv-$(1)-layout-check EQUIV_LAYOUT_DB=$$$$database; \
	fi

equiv-$(1)-layout-check: $$(EQUIV_DIR_$(1))/ref/ref.v
	@test -n "$$(EQUIV_LAYOUT_DB)" || { echo "equiv: $(1) layout: no database named, use equiv-$(1)-layout"; exit 1; }
	@rm -rf $$(EQUIV_DIR_$(1))/layout
	@mkdir -p $$(EQUIV_DIR_$(1))/layout/in
	@test -f $$(EQUIV_FLOW)/$(1)/synth.v || { echo "equiv: $(1) layout: no netlist $$(EQUIV_FLOW)/$(1)/synth.v"; exit 1; }
	@echo "equiv: $(1) layout: $$(EQUIV_FLOW)/$(1)/$$(EQUIV_LAYOUT_DB) against synth.v"
	@cp $$(EQUIV_FLOW)/$(1)/synth.v $$(EQUIV_DIR_$(1))/ref/ref.v.boxes $$(EQUIV_DIR_$(1))/layout/in/
	@EQUIV_DATABASE=$$(EQUIV_FLOW)/$(1)/$$(EQUIV_LAYOUT_DB) EQUIV_NETLIST=$$(EQUIV_DIR_$(1))/layout/in/net.v \
	$$(PNR) -exit -no_init -no_splash -threads $$(EQUIV_THREADS) tools/equiv/write_netlist.tcl \
	    > $$(EQUIV_DIR_$(1))/layout/write_netlist.log 2>&1 \
	    || { tail -20 $$(EQUIV_DIR_$(1))/layout/write_netlist.log; exit 1; }

	$$(call equiv_job,$(1),tools/equiv/layout.yaml.in,$$(EQUIV_DIR_$(1))/layout/job.yaml,free)
	$$(call equiv_check,$(1),layout,$$(EQUIV_DIR_$(1))/layout)

# Both steps, each run even if the other fails
.PHONY: equiv-$(1)
equiv-$(1):
	@status=0; \
	$$(MAKE) --no-print-directory equiv-$(1)-synth || status=1; \
	$$(MAKE) --no-print-directory equiv-$(1)-layout || status=1; \
	if [ $$$$status -eq 0 ]; then echo "equiv: $(1): PASS"; else echo "equiv: $(1): FAIL"; fi; \
	exit $$$$status

endef

$(foreach level,rx_port inversion_stf,$(eval $(call equiv_rules,$(level))))

# One level at a time, to hold the thread count
.PHONY: equiv
equiv:
	@status=0; \
	for level in rx_port inversion_stf; do $(MAKE) --no-print-directory equiv-$$level || status=1; done; \
	exit $$status

# ==============================================================================
# Functional ECO: the spliced netlist against the patched RTL
# ==============================================================================

# The sources are the patched copy that the ECO makefile writes. The proof
# stamp is written only when the checker exits with 0.
EQUIV_ECO_SOURCES_rx_port       = $(shell tclsh tools/equiv/design_info.tcl designs/rx_port_eco.json files)
EQUIV_ECO_SOURCES_inversion_stf = $(shell tclsh tools/equiv/design_info.tcl designs/inversion_stf_eco.json files)

define equiv_eco_rules

$(ECO_BUILD)/$(1)/equiv/ref/ref.v: $(ECO_BUILD)/src/.patched tools/equiv.mk
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBERTY_$(1))) \
	    $$(addprefix --blackbox ,$$(EQUIV_BOXES_$(1))) $$(addprefix --remove-port ,$$(EQUIV_SCAN_OUT)) \
	    --findings $$(@D)/ref.findings -o $$@ $$(EQUIV_ECO_SOURCES_$(1)) > $$(@D)/ref.log 2>&1 \
	    || { rm -f $$@; tail -20 $$(@D)/ref.log; exit 1; }

$(ECO_BUILD)/$(1)/spliced.proved: $(ECO_BUILD)/$(1)/spliced.v $(ECO_BUILD)/$(1)/equiv/ref/ref.v
	@rm -f $$@
	@rm -rf $(ECO_BUILD)/$(1)/equiv/splice
	@mkdir -p $(ECO_BUILD)/$(1)/equiv/splice/in
	@echo "equiv: $(1) spliced netlist against the patched RTL"
	@cp $(ECO_BUILD)/$(1)/equiv/ref/ref.v $(ECO_BUILD)/$(1)/equiv/ref/ref.v.boxes $(ECO_BUILD)/$(1)/equiv/splice/in/
	@tclsh tools/equiv/drop_ports.tcl $(1) $(ECO_BUILD)/$(1)/spliced.v $(ECO_BUILD)/$(1)/equiv/splice/in/net.v $$(EQUIV_SCAN_OUT)
	@golden_x=free; \
	if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' $(ECO_BUILD)/$(1)/equiv/ref/ref.findings; then golden_x=dont_care; fi; \
	echo $$$$golden_x > $(ECO_BUILD)/$(1)/equiv/splice/golden_x
	$$(call equiv_job,$(1),tools/equiv/rtl.yaml.in,$(ECO_BUILD)/$(1)/equiv/splice/job.yaml,$$$$(cat $(ECO_BUILD)/$(1)/equiv/splice/golden_x))
	$$(call equiv_check,$(1),splice,$(ECO_BUILD)/$(1)/equiv/splice)
	@touch $$@

endef

$(foreach level,rx_port inversion_stf,$(eval $(call equiv_eco_rules,$(level))))
