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

# Job file from a template: $(1) level, $(2) template, $(3) job, $(4) golden_x,
# $(5) clocks where they are not the level's own
define equiv_job
	@sed -e 's|@TOP@|$(1)|' -e "s|@GOLDEN_X@|$(4)|" \
	    -e "s|@CLOCKS@|$(call equiv_quote,$(or $(5),$(EQUIV_CLOCKS_$(1))))|" \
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
# $(1) level, $(2) target stem, $(3) build folder, $(4) flow folder,
# $(5) name of the source list, $(6) name of the stage list, $(7) name of
# the clock list, $(8) not empty where a missing layout database fails
define equiv_rules

# Reference, with the ports of the black boxes
$(3)/$(1)/ref/ref.v: $$($(5)) tools/equiv.mk
	@test -n "$$(strip $$(EQUIV_LIBERTY_$(1)))" || { echo "equiv: $(1): no Liberty files"; exit 1; }
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBERTY_$(1))) \
	    $$(addprefix --blackbox ,$$(EQUIV_BOXES_$(1))) $$(addprefix --remove-port ,$$(EQUIV_SCAN_OUT)) \
	    --findings $$(@D)/ref.findings -o $$@ $$($(5)) > $$(@D)/ref.log 2>&1 \
	    || { rm -f $$@; tail -20 $$(@D)/ref.log; exit 1; }

# Synthesized netlist against the RTL
.PHONY: $(2)-$(1)-synth
$(2)-$(1)-synth: $(3)/$(1)/ref/ref.v
	@rm -rf $(3)/$(1)/synth
	@mkdir -p $(3)/$(1)/synth/in
	@test -f $(4)/$(1)/synth.v || { echo "equiv: $(1) synth: no netlist $(4)/$(1)/synth.v"; exit 1; }
	@echo "equiv: $(1) synth: $(4)/$(1)/synth.v against the RTL"
	@cp $(3)/$(1)/ref/ref.v $(3)/$(1)/ref/ref.v.boxes $(3)/$(1)/synth/in/
	@tclsh tools/equiv/drop_ports.tcl $(1) $(4)/$(1)/synth.v $(3)/$(1)/synth/in/net.v $$(EQUIV_SCAN_OUT)

	@golden_x=free; \
	if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' $(3)/$(1)/ref/ref.findings; then \
	    golden_x=dont_care; echo "equiv: $(1) synth: the RTL leaves values open, each x may take any value"; \
	fi; \
	echo $$$$golden_x > $(3)/$(1)/synth/golden_x
	$$(call equiv_job,$(1),tools/equiv/rtl.yaml.in,$(3)/$(1)/synth/job.yaml,$$$$(cat $(3)/$(1)/synth/golden_x),$$($(7)))

	$$(call equiv_check,$(1),synth,$(3)/$(1)/synth)

# Layout netlist against the synthesized netlist. The database is looked
# up when the step runs, as the flow may have written it in the same call.
.PHONY: $(2)-$(1)-layout $(2)-$(1)-layout-check
$(2)-$(1)-layout:
	@database=$$$$(cd $(4)/$(1) 2>/dev/null && ls -t $$(addsuffix .odb,$$($(6))) 2>/dev/null | head -1); \
	if [ -z "$$$$database" ]; then \
	    echo "equiv: $(1) layout: no layout database in $(4)/$(1)$(if $(8),,$(equiv_comma) only the synthesized netlist is proved)"; \
	    $(if $(8),exit 1;) \
	else \
	    $$(MAKE) --no-print-directory $(2)-$(1)-layout-check EQUIV_LAYOUT_DB=$$$$database; \
	fi

$(2)-$(1)-layout-check: $(3)/$(1)/ref/ref.v
	@test -n "$$(EQUIV_LAYOUT_DB)" || { echo "equiv: $(1) layout: no database named, use $(2)-$(1)-layout"; exit 1; }
	@rm -rf $(3)/$(1)/layout
	@mkdir -p $(3)/$(1)/layout/in
	@test -f $(4)/$(1)/synth.v || { echo "equiv: $(1) layout: no netlist $(4)/$(1)/synth.v"; exit 1; }
	@echo "equiv: $(1) layout: $(4)/$(1)/$$(EQUIV_LAYOUT_DB) against synth.v"
	@cp $(4)/$(1)/synth.v $(3)/$(1)/ref/ref.v.boxes $(3)/$(1)/layout/in/
	@EQUIV_DATABASE=$(4)/$(1)/$$(EQUIV_LAYOUT_DB) EQUIV_NETLIST=$(3)/$(1)/layout/in/net.v \
	$$(PNR) -exit -no_init -no_splash -threads $$(EQUIV_THREADS) tools/equiv/write_netlist.tcl \
	    > $(3)/$(1)/layout/write_netlist.log 2>&1 \
	    || { tail -20 $(3)/$(1)/layout/write_netlist.log; exit 1; }

	$$(call equiv_job,$(1),tools/equiv/layout.yaml.in,$(3)/$(1)/layout/job.yaml,free,$$($(7)))
	$$(call equiv_check,$(1),layout,$(3)/$(1)/layout)

# Both steps, each run even if the other fails
.PHONY: $(2)-$(1)
$(2)-$(1):
	@status=0; \
	$$(MAKE) --no-print-directory $(2)-$(1)-synth || status=1; \
	$$(MAKE) --no-print-directory $(2)-$(1)-layout || status=1; \
	if [ $$$$status -eq 0 ]; then echo "equiv: $(1): PASS"; else echo "equiv: $(1): FAIL"; fi; \
	exit $$$$status

endef

$(foreach level,rx_port inversion_stf,$(eval $(call equiv_rules,$(level),equiv,$$(EQUIV_BUILD),$$(EQUIV_FLOW),EQUIV_SOURCES_$(level),EQUIV_STAGES,EQUIV_CLOCKS_$(level))))

# One level at a time, to hold the thread count
.PHONY: equiv
equiv:
	@status=0; \
	for level in rx_port inversion_stf; do $(MAKE) --no-print-directory equiv-$$level || status=1; done; \
	exit $$status

# ==============================================================================
# Release 2.0
# ==============================================================================

EQUIV_2_0_BUILD   ?= $(BUILD)/equiv_2_0
EQUIV_2_0_FLOW    ?= $(BUILD)/flow_2_0
EQUIV_2_0_STAGES  ?= final hold shift repair route clock place scan floorplan

EQUIV_2_0_SOURCES_rx_port       = $(shell tclsh tools/equiv/design_info.tcl designs/rx_port_2_0.json files)
EQUIV_2_0_CLOCKS_rx_port        = $(shell tclsh tools/equiv/design_info.tcl designs/rx_port_2_0.json clocks) scan_clk
EQUIV_2_0_SOURCES_inversion_stf = $(shell tclsh tools/equiv/design_info.tcl designs/inversion_stf_2_0.json files)
EQUIV_2_0_CLOCKS_inversion_stf  = $(shell tclsh tools/equiv/design_info.tcl designs/inversion_stf_2_0.json clocks) scan_clk

$(foreach level,rx_port inversion_stf,$(eval $(call equiv_rules,$(level),equiv-2.0,$$(EQUIV_2_0_BUILD),$$(EQUIV_2_0_FLOW),EQUIV_2_0_SOURCES_$(level),EQUIV_2_0_STAGES,EQUIV_2_0_CLOCKS_$(level),fail)))

.PHONY: equiv-2.0
equiv-2.0:
	@status=0; \
	for level in rx_port inversion_stf; do $(MAKE) --no-print-directory equiv-2.0-$$level || status=1; done; \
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

# ==============================================================================
# Release 2.0 against release 1.2
# ==============================================================================

# Releases 1.1 and 1.2 share one function, that of the ECO's patched RTL,
# which is the golden here. The 2.0 RTL is the candidate, written as generic
# gates before any rewrite, because the checker takes word-level cells in the
# golden only. Both jobs have to pass: registers paired with each word's
# clock gate standing for its enable, and registers free with the gates read
# as cells.
EQUIV_AGAINST_BUILD   ?= $(EQUIV_2_0_BUILD)/against_1_2
EQUIV_AGAINST_JOBS    := gated_paired gated_free
EQUIV_AGAINST_NAME    ?= 1.2
EQUIV_AGAINST_READY   ?= $(ECO_BUILD)/src/.patched
EQUIV_AGAINST_SOURCES ?= $(EQUIV_ECO_SOURCES_rx_port)

$(EQUIV_AGAINST_BUILD)/ref/ref.v: $(EQUIV_AGAINST_READY) tools/equiv.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(SYNTH) ref --top rx_port $(addprefix --lib ,$(EQUIV_LIBERTY_rx_port)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUT)) \
	    --findings $(@D)/ref.findings -o $@ $(EQUIV_AGAINST_SOURCES) > $(@D)/ref.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/ref.log; exit 1; }

$(EQUIV_AGAINST_BUILD)/gates/rx_port.gates.v: $(EQUIV_2_0_SOURCES_rx_port) tools/equiv/gates.tcl tools/equiv.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_LIBERTY="$(EQUIV_LIBERTY_rx_port)" EQUIV_TOP=rx_port \
	EQUIV_SOURCES="$(EQUIV_2_0_SOURCES_rx_port)" EQUIV_GATES=$(abspath $@) \
	$(SYNTH) tools/equiv/gates.tcl > $(@D)/gates.log 2>&1 || { rm -f $@; tail -20 $(@D)/gates.log; exit 1; }
	@test -s $@ || { echo "equiv: rx_port 2.0 gates: no netlist written"; exit 1; }

# One job: $(1) template name
define equiv_against_rules

.PHONY: equiv-2.0-against-1.2-$(1)
equiv-2.0-against-1.2-$(1): $(EQUIV_AGAINST_BUILD)/ref/ref.v $(EQUIV_AGAINST_BUILD)/gates/rx_port.gates.v
	@rm -rf $(EQUIV_AGAINST_BUILD)/$(1)
	@mkdir -p $(EQUIV_AGAINST_BUILD)/$(1)/in
	@echo "equiv: rx_port $(1): the 2.0 RTL against the $(EQUIV_AGAINST_NAME) RTL"
	@cp $(EQUIV_AGAINST_BUILD)/ref/ref.v $(EQUIV_AGAINST_BUILD)/ref/ref.v.boxes $(EQUIV_AGAINST_BUILD)/$(1)/in/
	@tclsh tools/equiv/drop_ports.tcl rx_port $(EQUIV_AGAINST_BUILD)/gates/rx_port.gates.v \
	    $(EQUIV_AGAINST_BUILD)/$(1)/in/net.v $$(EQUIV_SCAN_OUT)
	@golden_x=free; \
	if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_AGAINST_BUILD)/ref/ref.findings; then golden_x=dont_care; fi; \
	echo $$$$golden_x > $(EQUIV_AGAINST_BUILD)/$(1)/golden_x
	$$(call equiv_job,rx_port,tools/equiv/$(1).yaml.in,$(EQUIV_AGAINST_BUILD)/$(1)/job.yaml,$$$$(cat $(EQUIV_AGAINST_BUILD)/$(1)/golden_x),$$(EQUIV_2_0_CLOCKS_rx_port))
	$$(call equiv_check,rx_port,$(1),$(EQUIV_AGAINST_BUILD)/$(1))

endef

$(foreach job,$(EQUIV_AGAINST_JOBS),$(eval $(call equiv_against_rules,$(job))))

.PHONY: equiv-2.0-against-1.2
equiv-2.0-against-1.2:
	@status=0; \
	for job in $(EQUIV_AGAINST_JOBS); do $(MAKE) --no-print-directory equiv-2.0-against-1.2-$$job || status=1; done; \
	if [ $$status -eq 0 ]; then echo "equiv: rx_port 2.0 against $(EQUIV_AGAINST_NAME): PASS"; else echo "equiv: rx_port 2.0 against $(EQUIV_AGAINST_NAME): FAIL"; fi; \
	exit $$status

# The 2.0 partition against the release 1.x sources with the port fixes,
# which 2.0 carries and release 1.2 does not
.PHONY: equiv-2.0-against-fixes-1
equiv-2.0-against-fixes-1: fixes-1-source
	@$(MAKE) --no-print-directory equiv-2.0-against-1.2 EQUIV_AGAINST_NAME="1.x with the port fixes" \
	    EQUIV_AGAINST_BUILD=$(EQUIV_2_0_BUILD)/against_fixes_1 EQUIV_AGAINST_READY=$(FIX1_SOURCE)/.patched \
	    EQUIV_AGAINST_SOURCES="$(subst $(ECO_SOURCE)/,$(FIX1_SOURCE)/,$(EQUIV_ECO_SOURCES_rx_port))"
