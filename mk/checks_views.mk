# ==============================================================================
# checks_views.mk  --  hand-off views against the layout they came from
# ==============================================================================

VIEWS_HANDOFF ?= $(BUILD)/handoff
VIEWS_BUILD   ?= $(BUILD)/views
VIEWS_TIMED   ?= rx_port
VIEWS_MODES   := func shift
VIEWS_THREADS ?= 3
PYTHON_EXE    ?= python3

# Lines of a check's log that the target shows, and the notes of a failure
views_show = grep -h -E '^(pass|FAIL|error:)' $(1); \
	grep -q -E '^(FAIL|error:)' $(1) && grep -h -E '^      ' $(1) | head -n 12

# The views are read where make handoff left them, and the layout database,
# which is never a prerequisite, from the flow's folder. Liberty views are
# compared at every corner, in each mode, for the levels in VIEWS_TIMED.
define views_rules

.PHONY: check-views-$(1)
check-views-$(1): PNR_THREADS = $(VIEWS_THREADS)
check-views-$(1):
	@folder=$(VIEWS_BUILD)/$(1); views=$(VIEWS_HANDOFF)/$(1); status=0; \
	rm -rf $$$$folder; mkdir -p $$$$folder; \
	echo "views: $(1)"; \
	( cd $$$$views && md5sum --quiet -c manifest.md5 ) > $$$$folder/manifest.log 2>&1 || status=1; \
	if [ $$$$status -ne 0 ]; then head -n 5 $$$$folder/manifest.log; echo "FAIL  manifest of $$$$views"; fi; \
	$(PYTHON_EXE) scripts/check_views_gds.py $(1) $$$$views/$(1).lef $$$$views/$(1).gds \
	    $$(PLATFORM)/KLayout/asap7.lyt > $$$$folder/gds.log 2>&1 || status=1; \
	$(call views_show,$$$$folder/gds.log); \
	$$(call layout_env,$(1)) VIEWS_DIR=$$$$views VIEWS_PART=layout \
	    $$(PNR_RUN) scripts/check_views.tcl > $$$$folder/layout.log 2>&1 || status=1; \
	$(call views_show,$$$$folder/layout.log); \
	for corner in $$(if $$(filter $(1),$$(VIEWS_TIMED)),$$(CORNERS)); do \
	    for mode in $(VIEWS_MODES); do \
	        log=$$$$folder/timing_$$$${corner}_$$$${mode}.log; \
	        $$(call layout_env,$(1)) FLOW_CORNER=$$$$corner VIEWS_MODE=$$$$mode VIEWS_MODES="$(VIEWS_MODES)" \
	        VIEWS_WORK=$$$$folder VIEWS_DIR=$$$$views VIEWS_PART=timing \
	            $$(PNR_RUN) scripts/check_views.tcl > $$$$log 2>&1 || status=1; \
	        $(call views_show,$$$$log); \
	    done; \
	done; \
	if [ $$$$status -ne 0 ]; then echo "views: $(1): FAIL, logs in $$$$folder"; exit 1; fi

endef

$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

# Every level runs even if another fails
.PHONY: check-views
check-views: handoff
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory check-views-$$level || status=1; done; \
	if [ $$status -eq 0 ]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; exit 1; fi
