# ==============================================================================
# signoff.mk  --  whole sign-off of every level and the project's own checks
# ==============================================================================

SIGNOFF_JOBS ?= 6

# SIGNOFF_ARGS=--release judges the release bars, with nothing left open
SIGNOFF_ARGS ?=

SIGNOFF_STATUS := $(BUILD)/signoff_status
SIGNOFF_FIRST   = $(firstword $(SIGNOFF_CONFIGS))
SIGNOFF_REST    = $(wordlist 2,$(words $(SIGNOFF_CONFIGS)),$(SIGNOFF_CONFIGS))

.PHONY: signoff signoff-all signoff-levels signoff-measures signoff-checks \
        $(SIGNOFF_CONFIGS:%=signoff-%) $(SIGNOFF_MEASURES:%=measure-%)

# Release 1.1 builds release 1.0 and then its ECO, and judges the ECO's
# configurations; release 1.2 builds both and then the power ECO, and also
# measures it at the hot corner. Release 2.0 builds from its own sources
# alone. Two runs go side by side: the project's checks beside the
# partition, and each measurement beside the next level. The bench copy is
# made first, because the checks would otherwise make it anew while a
# sign-off run reads it.
signoff: $(call release_pick,flow,flow eco,flow eco power-eco power-views,v2-flow v2-power-eco v2-power-views v2-source)
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-all || status=1; \
	for file in $(SIGNOFF_STATUS)/*; do \
	    test -e "$$file" || continue; \
	    test "$$(cat $$file)" = 0 || { echo "signoff: $$(basename $$file) exit $$(cat $$file)"; status=1; }; \
	done; \
	echo "signoff: levels, measurements and checks finished with status $$status"; \
	exit $$status

signoff-all: signoff-levels signoff-measures signoff-checks

signoff-levels: $(SIGNOFF_CONFIGS:%=signoff-%)

# The top comes after the partition, because its level check reads the
# partition's report. A failed run is recorded and the others go on.
$(SIGNOFF_REST:%=signoff-%): signoff-$(SIGNOFF_FIRST)

$(SIGNOFF_CONFIGS:%=signoff-%): signoff-%:
	@mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$*.log 2>&1; \
	    echo $$? > $(SIGNOFF_STATUS)/$*; tail -3 $(BUILD)/signoff_$*.log

# A measurement runs only the checks that it is for, so its verdict is
# PARTIAL. Each follows the level that it measures, and the top's reads
# the partition's.
signoff-measures: $(SIGNOFF_MEASURES:%=measure-%)

$(SIGNOFF_MEASURES:%=measure-%): measure-%:
	@mkdir -p $(SIGNOFF_STATUS)
	@signoff run signoff/$*.toml --only $(or $(MEASURE_CHECKS_$*),$(MEASURE_CHECKS)) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_$*.log 2>&1; \
	    echo $$? > $(SIGNOFF_STATUS)/$*; tail -3 $(BUILD)/signoff_$*.log

measure-rx_port_power_hot: signoff-rx_port_power
measure-inversion_stf_power_hot: signoff-inversion_stf_power measure-rx_port_power_hot
measure-rx_port_2_0_hot: signoff-rx_port_2_0
measure-inversion_stf_2_0_hot: signoff-inversion_stf_2_0 measure-rx_port_2_0_hot

# The project's own checks of what the sign-off command does not measure
signoff-checks: check-layout scan-sim xprop-sim check-latency check-idle-fields \
                $(call release_pick,check-floorplan,check-floorplan,check-floorplan,v2-check-floorplan) check-flow check-views
