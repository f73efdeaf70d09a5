# ==============================================================================
# idle_fields.mk  --  partition write-stream fields while wr_valid is 0
# ==============================================================================

IDLE_BUILD   ?= $(BUILD)/idle_fields
IDLE_SEED    ?= 1
IDLE_CASE    := tests/cases/idle_fields.f
IDLE_FILES    = $(shell grep -v -e '^//' -e '^+' -e '^ *$$' $(IDLE_CASE) 2>/dev/null)

# The runs that cut a slice by a PORT_INIT or a reset
IDLE_RUNS    := reinit resets errors wrap

.PHONY: check-idle-fields

# A run passes with the bench's own pass, no field seen while idle, and its
# probe summary printed. The check passes only if the runs together cut at
# least one slice by a fall of ctrl_enable, the case that the rule is for.
check-idle-fields: $(call release_pick,,eco-source,eco-source,v2-source)
	@for file in $(BENCH_SOURCES) $(IDLE_CASE) $(IDLE_FILES); do \
	    test -f $$file || { echo "idle_fields: no file $$file, IDLE FIELDS FAIL"; exit 1; }; \
	done
	@rm -rf $(IDLE_BUILD) && mkdir -p $(IDLE_BUILD)
	@{ for file in $(BENCH_SOURCES); do echo $$file; done; cat $(IDLE_CASE); } > $(IDLE_BUILD)/files.f
	@$(BENCH_LIST) $(IDLE_RUNS) > $(IDLE_BUILD)/runs.txt || { echo "idle_fields: no run list, IDLE FIELDS FAIL"; exit 1; }
	@failures=0; cuts=0; \
	while read -r name plusargs; do \
	    log=$(IDLE_BUILD)/$$name.log; \
	    timeout $(BENCH_TIMEOUT) $(call sim_bench_run,$(IDLE_BUILD)/files.f,$(BENCH_TOP),$(IDLE_SEED),$(BENCH_TIMESCALE),$$plusargs +seed=$(IDLE_SEED) +period_ns=$(BENCH_PERIOD)) \
	        > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    summary=$$(grep -E '^idle_fields: [0-9]+ cycles' $$log | tail -1); \
	    if [ -z "$$summary" ]; then \
	        echo "idle_fields: $$name: no probe summary, exit $$status"; failures=$$((failures + 1)); continue; \
	    fi; \
	    idle=$$(echo "$$summary" | awk '{print $$2}'); \
	    cut=$$(echo "$$summary" | awk '{print $$8}'); \
	    cuts=$$((cuts + cut)); \
	    if [ $$status -ne 0 ] || ! grep -q "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log || [ "$$idle" != 0 ]; then \
	        echo "idle_fields: $$name: FAIL, exit $$status, $$idle cycles with fields while idle, $$cut slices cut"; \
	        grep -m 3 -E '^idle_fields: port|BENCH FAIL' $$log; \
	        failures=$$((failures + 1)); \
	    else \
	        echo "idle_fields: $$name: pass, $$cut slices cut"; \
	    fi; \
	done < $(IDLE_BUILD)/runs.txt; \
	if [ $$cuts -eq 0 ]; then echo "idle_fields: no run cut a slice by ctrl_enable"; failures=$$((failures + 1)); fi; \
	if [ $$failures -ne 0 ]; then echo "idle_fields: IDLE FIELDS FAIL"; exit 1; fi; \
	echo "idle_fields: IDLE FIELDS PASS, $$cuts slices cut"
