# ==============================================================================
# checks_layout.mk  --  clock, Gray bus, SLVT and flat timing checks
# ==============================================================================

# The checks read the routed layout (final.odb, final.v, final.spef). Before
# routing, CHECK_STAGE=clock reads the clock tree databases with placement
# estimates instead. RELEASE selects the layouts of a release.
CHECK_STAGE    ?= final
CHECK_CORNERS  := slow fast
CHECK_MODES    := func shift
CHECK_THREADS  ?= 4
CHECK_LOGS      = $(LAYOUT_BUILD)/checks
CHECK_LINES    := ^(check_clocks|flat_timing|clock_stage_views|pass|FAIL|error|CLOCKS|FLAT|      )

CLOCK_CHECKS   := $(foreach level,$(LEVELS),$(foreach corner,$(CHECK_CORNERS),check-clocks-$(level)-$(corner)))
FLAT_CHECKS    := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-timing-$(mode)-$(corner)))
STAGE_VIEWS    := $(foreach level,$(LEVELS),clock-stage-views-$(level))

.PHONY: check-layout check-clocks flat-timing clock-stage-views $(CLOCK_CHECKS) $(FLAT_CHECKS) $(STAGE_VIEWS)

check-layout: check-clocks flat-timing
check-clocks: $(CLOCK_CHECKS)
flat-timing: $(FLAT_CHECKS)
clock-stage-views: $(STAGE_VIEWS)

$(CLOCK_CHECKS) $(FLAT_CHECKS) $(STAGE_VIEWS): PNR_THREADS = $(CHECK_THREADS)

# ------------------------------------------------------------------------------
# Clock trees, Gray buses and SLVT share, one session per level and corner
# ------------------------------------------------------------------------------

# Corners are never mixed in one session, because the latencies that the
# second corner reports are then wrong
$(CLOCK_CHECKS): check-clocks-%:
	@mkdir -p $(CHECK_LOGS)
	@$(call layout_env,$(word 1,$(subst -, ,$*))) FLOW_CORNER=$(word 2,$(subst -, ,$*)) CHECK_STAGE=$(CHECK_STAGE) \
	    $(PNR_RUN) scripts/check_clocks.tcl > $(CHECK_LOGS)/clocks_$*.log 2>&1; \
	    status=$$?; \
	    grep -E '$(CHECK_LINES)' $(CHECK_LOGS)/clocks_$*.log; \
	    exit $$status

# ------------------------------------------------------------------------------
# Flat timing, one session per mode and corner
# ------------------------------------------------------------------------------

# The kit's cells and the banks only: the partition is read from its netlist
FLAT_LIBERTY = FLOW_LIBERTY_SLOW="$(LAYOUT_LIBS_SLOW) $(SRAM_LIB)" FLOW_LIBERTY_FAST="$(LAYOUT_LIBS_FAST) $(SRAM_LIB)"

$(FLAT_CHECKS): flat-timing-%: $(if $(filter clock,$(CHECK_STAGE)),clock-stage-views)
	@mkdir -p $(CHECK_LOGS)
	@$(call layout_env,inversion_stf) $(FLAT_LIBERTY) CHECK_MODE=$(word 1,$(subst -, ,$*)) \
	    FLOW_CORNER=$(word 2,$(subst -, ,$*)) CHECK_STAGE=$(CHECK_STAGE) CHECK_PATHS=$(CHECK_LOGS)/flat_$*.rpt \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(CHECK_LOGS)/flat_$*.log 2>&1; \
	    status=$$?; \
	    grep -E '$(CHECK_LINES)' $(CHECK_LOGS)/flat_$*.log; \
	    exit $$status

# ------------------------------------------------------------------------------
# Netlist and estimated SPEF of the clock tree databases
# ------------------------------------------------------------------------------

$(STAGE_VIEWS): clock-stage-views-%:
	@mkdir -p $(CHECK_LOGS)
	@$(call layout_env,$*) $(PNR_RUN) scripts/clock_stage_views.tcl > $(CHECK_LOGS)/clock_stage_views_$*.log 2>&1; \
	    status=$$?; \
	    grep -E '$(CHECK_LINES)' $(CHECK_LOGS)/clock_stage_views_$*.log; \
	    exit $$status
