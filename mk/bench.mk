# ==============================================================================
# bench.mk  --  runs of the top-level testbench
# ==============================================================================

BENCH_BUILD   ?= $(BUILD)/bench
BENCH_SEED    ?= 1
BENCH_PERIOD  ?= 0.7407
BENCH_TIMEOUT ?= 300
RUNS          ?=

BENCH_TOP         = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_TIMESCALE   = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["timescale"])')
BENCH_RTL         = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_FILES       = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# Kit cells instantiated by the clock muxes, and in release 2.0 by the clock gates
BENCH_CELL_MODELS = $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
                      $(if $(filter 2.0,$(RELEASE)),asap7sc7p5t_SEQ_RVT_TT_220101.v))

BENCH_SOURCES     = $(BENCH_RTL) sim/fakeram_256x128.v $(BENCH_CELL_MODELS) $(BENCH_FILES)

# One line for each run, its name and plusargs: every run of the design's list,
# or those named in RUNS. A run is named after its +test value. A name that the
# list lacks runs as +test=NAME, which is how the listed misses are run, and the
# testbench fails a test that it does not know.
BENCH_LIST = python3 -c 'import json, sys; \
    entries = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
    runs = {entry.split("+test=")[-1].split()[0]: entry for entry in entries}; \
    [print(name, runs.get(name, "+test=" + name)) for name in sys.argv[1:] or runs]'

.PHONY: bench

# ==============================================================================
# Runs
# ==============================================================================

# Every run is built and run on its own, one after the other, and all of them
# run even if one fails. A run passes only with BENCH PASS in its log, no
# BENCH FAIL and exit 0.
bench: $(call release_pick,,eco-source,eco-source,v2-source)
	@for file in $(BENCH_SOURCES); do \
	    test -f $$file || { echo "bench: no file $$file"; exit 1; }; \
	done
	@mkdir -p $(BENCH_BUILD)
	@for file in $(BENCH_SOURCES); do echo $$file; done > $(BENCH_BUILD)/files.f
	@$(BENCH_LIST) $(RUNS) > $(BENCH_BUILD)/runs.txt || { echo "bench: no run list in $(DESIGN_JSON)"; exit 1; }

	@count=0; failures=0; failed=; \
	while read -r name plusargs; do \
	    count=$$((count + 1)); \
	    log=$(BENCH_BUILD)/$$name.log; \
	    rm -f $$log; \
	    start=$$(date +%s); \
	    timeout $(BENCH_TIMEOUT) $(call sim_bench_run,$(BENCH_BUILD)/files.f,$(BENCH_TOP),$(BENCH_SEED),$(BENCH_TIMESCALE),$$plusargs +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)) \
	        > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ] && grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "bench: $$name: pass after $$seconds s"; \
	        continue; \
	    fi; \
	    failures=$$((failures + 1)); \
	    failed="$$failed $$name"; \
	    if [ $$status -eq 124 ]; then \
	        cause="no result within $(BENCH_TIMEOUT) s"; \
	    else \
	        cause=$$(grep -m 1 "BENCH FAIL" $$log || grep -m 1 -E "(error|ERROR|Error)" $$log || echo "no BENCH PASS"); \
	    fi; \
	    echo "bench: $$name: FAIL after $$seconds s, exit $$status, $$cause"; \
	    echo "bench: $$name: log in $$log"; \
	done < $(BENCH_BUILD)/runs.txt; \
	if [ $$count -eq 0 ]; then echo "bench: FAIL, no runs"; exit 1; fi; \
	if [ $$failures -gt 0 ]; then echo "bench: FAIL, $$failures of $$count runs failed:$$failed"; exit 1; fi; \
	echo "bench: PASS, $$count of $$count runs"
