# ==============================================================================
# signoff.mk  --  whole sign-off of every level and the project's own checks
# ==============================================================================

SIGNOFF_JOBS ?= 6

# SIGNOFF_ARGS=--release judges the release bars, with nothing left open
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-levels signoff-measures signoff-checks $(SIGNOFF_CONFIGS:%=signoff-%)

# The partition is judged first, because the top's level check reads its
# report from the default folder. Release 1.1 builds release 1.0 and then
# its ECO, and judges the ECO's configurations; release 1.2 builds both
# and then the power ECO, and also measures it at the hot corner.
signoff: flow $(if $(filter 1.0,$(RELEASE)),,eco) $(if $(filter 1.2,$(RELEASE)),power-eco)
	@status=0; \
	$(MAKE) --no-print-directory signoff-levels || status=1; \
	$(MAKE) --no-print-directory signoff-measures || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	echo "signoff: levels and checks finished with status $$status"; \
	exit $$status

signoff-levels:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$$config.log 2>&1 || status=1; \
	    tail -3 $(BUILD)/signoff_$$config.log; \
	done; \
	exit $$status

# A measurement runs only the checks that it is for, so its verdict is
# PARTIAL; it fails only where they fail
signoff-measures:
	@status=0; \
	for config in $(SIGNOFF_MEASURES); do \
	    signoff run signoff/$$config.toml --only $(MEASURE_CHECKS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_$$config.log 2>&1 || status=1; \
	    tail -3 $(BUILD)/signoff_$$config.log; \
	done; \
	exit $$status

$(SIGNOFF_CONFIGS:%=signoff-%): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$*.log 2>&1; \
	    status=$$?; tail -3 $(BUILD)/signoff_$*.log; exit $$status

# The project's own checks of what the sign-off command does not measure
signoff-checks: check-layout scan-sim xprop-sim check-latency check-floorplan check-flow check-views
