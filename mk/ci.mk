# ------------------------------------------------------------------------------
# ci.mk  --  steps of continuous integration
# ------------------------------------------------------------------------------

# CI judges release 2.0 alone, from its own sources: the sign-off of sources
# and bench at both levels beside the layout flow, which runs to detailed
# routing and the routed results; the early sign-off and the equivalence
# proofs of the flow's netlists follow it, and then the floorplan and
# routed-results checks and the partitions' write-stream fields while idle.
# The earlier releases are judged by make signoff RELEASE=1.2, 1.1 and 1.0.
CI_STEPS ?= signoff-function-rx_port_2_0+signoff-function-inversion_stf_2_0+v2-ci-flow \
            v2-early+equiv-2.0 v2-check-floorplan+v2-check-flow+check-idle-fields

.PHONY: ci signoff-function-rx_port signoff-function-inversion_stf \
        signoff-function-rx_port_eco signoff-function-inversion_stf_eco \
        signoff-function-rx_port_2_0 signoff-function-inversion_stf_2_0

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

# Release 2.0's sources with the locked bench and its patches. Both levels
# run side by side, so the bench copy is made under a lock, as above.
signoff-function-rx_port_2_0 signoff-function-inversion_stf_2_0:
	@mkdir -p $(V2_BUILD)
	flock $(V2_BUILD)/source.lock $(MAKE) --no-print-directory v2-source
	signoff run signoff/$(@:signoff-function-%=%).toml --only $(SIGNOFF_FUNCTION_CHECKS) \
	    -j $(SIGNOFF_FUNCTION_JOBS) --out $(BUILD)/signoff-function/$(@:signoff-function-%=%)
