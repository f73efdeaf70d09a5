# ==============================================================================
# latency.mk  --  release latency of the paced runs on the RTL
# ==============================================================================

LATENCY_BUILD   ?= $(BUILD)/latency
LATENCY_SEEDS   ?= 25
LATENCY_JOBS    ?= 3
LATENCY_TIMEOUT ?= $(BENCH_TIMEOUT)
LATENCY_RUNS    := paced_plus paced_minus
LATENCY_CASE    := tests/cases/latency.f
LATENCY_FILES    = $(shell grep -v -e '^//' -e '^+' -e '^ *$$' $(LATENCY_CASE) 2>/dev/null)

# Rounds that each paced run sends
LATENCY_ROUNDS  := 12

# The limit is the specification's, read from the top level's targets unless
# given on the command line
LATENCY_LIMIT   ?=
LATENCY_TARGETS  = signoff/$(if $(filter 2.0,$(RELEASE)),inversion_stf_2_0,inversion_stf).limits.toml

.PHONY: check-latency

# ==============================================================================
# Runs
# ==============================================================================

# Each run is one simulator thread, and LATENCY_JOBS of them run side by
# side. A run's exit status is kept beside its log. The bench's own verdict
# is printed but not judged, because the bench fails some seeds on its
# estimated figure alone.
check-latency: SIM_THREADS = 1
check-latency: $(call release_pick,,eco-source,eco-source,v2-source)
	@for file in $(BENCH_SOURCES) $(LATENCY_CASE) $(LATENCY_FILES); do \
	    test -f $$file || { echo "latency: no file $$file"; echo "latency: no runs, LATENCY FAIL"; exit 1; }; \
	done
	@rm -rf $(LATENCY_BUILD)
	@mkdir -p $(LATENCY_BUILD)
	@{ for file in $(BENCH_SOURCES); do echo $$file; done; cat $(LATENCY_CASE); } > $(LATENCY_BUILD)/files.f
	@$(BENCH_LIST) $(LATENCY_RUNS) > $(LATENCY_BUILD)/runs.txt || { echo "latency: no run list, LATENCY FAIL"; exit 1; }
	@for seed in $$(seq 1 $(LATENCY_SEEDS)); do \
	    sed "s/^/$$seed /" $(LATENCY_BUILD)/runs.txt; \
	done > $(LATENCY_BUILD)/jobs.txt

	@start=$$(date +%s); \
	xargs -r -P $(LATENCY_JOBS) -L 1 sh -c 'seed=$$0; name=$$1; shift; \
	    timeout $(LATENCY_TIMEOUT) $(call sim_bench_run,$(LATENCY_BUILD)/files.f,$(BENCH_TOP),$$seed,$(BENCH_TIMESCALE),$$* +seed=$$seed +period_ns=$(BENCH_PERIOD)) \
	        > $(LATENCY_BUILD)/$$name.$$seed.log 2>&1 < /dev/null; \
	    echo $$? > $(LATENCY_BUILD)/$$name.$$seed.exit' < $(LATENCY_BUILD)/jobs.txt; \
	python3 tests/latency/release_latency.py --build $(LATENCY_BUILD) --runs $(LATENCY_RUNS) \
	    --seeds $(LATENCY_SEEDS) --rounds $(LATENCY_ROUNDS) --timeout $(LATENCY_TIMEOUT) \
	    --targets $(LATENCY_TARGETS) $(if $(LATENCY_LIMIT),--limit $(LATENCY_LIMIT)) \
	    --seconds $$(( $$(date +%s) - start ))
