# ==============================================================================
# signoff.mk  --  whole sign-off of every level and the project's own checks
# ==============================================================================

SIGNOFF_JOBS ?= 6

# SIGNOFF_ARGS=--release judges the release bars, with nothing left open
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-levels signoff-checks $(LEVELS:%=signoff-%)

# The partition is judged first, because the top's level check reads its
# report from the default folder
signoff: flow
	@status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	echo "signoff: levels and checks finished with status $$status"; \
	exit $$status

signoff-levels:
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$$level.log 2>&1 || status=1; \
	    tail -3 $(BUILD)/signoff_$$level.log; \
	done; \
	exit $$status

$(LEVELS:%=signoff-%): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$*.log 2>&1; \
	    status=$$?; tail -3 $(BUILD)/signoff_$*.log; exit $$status

# The project's own checks of what the sign-off command does not measure
signoff-checks: check-layout scan-sim xprop-sim check-latency check-floorplan check-flow check-views
