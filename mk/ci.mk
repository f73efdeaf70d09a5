# ------------------------------------------------------------------------------
# ci.mk  --  steps of continuous integration
# ------------------------------------------------------------------------------

# The sign-off of sources and bench at both levels runs beside the flow;
# the checks of the layout follow it.
CI_STEPS ?= signoff-function-rx_port+signoff-function-inversion_stf+flow \
            early+equiv+signoff-function-rx_port_eco+signoff-function-inversion_stf_eco check-floorplan+check-flow

.PHONY: ci signoff-function-rx_port signoff-function-inversion_stf \
        signoff-function-rx_port_eco signoff-function-inversion_stf_eco

ci:
	BUILD=$(BUILD) bash scripts/ci_steps.sh $(CI_STEPS)

# Sign-off of sources, bench, coverage and mutants
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_FUNCTION_JOBS   ?= 4

signoff-function-rx_port signoff-function-inversion_stf:
	signoff run signoff/$(@:signoff-function-%=%).toml --only $(SIGNOFF_FUNCTION_CHECKS) \
	    -j $(SIGNOFF_FUNCTION_JOBS) --out $(BUILD)/signoff-function/$(@:signoff-function-%=%)

# The ECO's patched sources and bench: design and bench checks only. Both
# levels run side by side, so the patched copy is made under a lock: the
# second make then finds it current instead of rebuilding it under the first.
SIGNOFF_ECO_CHECKS ?= lock,design,bench

signoff-function-rx_port_eco signoff-function-inversion_stf_eco:
	@mkdir -p $(ECO_BUILD)
	flock $(ECO_BUILD)/source.lock $(MAKE) --no-print-directory eco-source
	signoff run signoff/$(@:signoff-function-%=%).toml --only $(SIGNOFF_ECO_CHECKS) \
	    -j $(SIGNOFF_FUNCTION_JOBS) --out $(BUILD)/signoff-function/$(@:signoff-function-%=%)
