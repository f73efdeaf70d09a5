# ------------------------------------------------------------------------------
# ci.mk  --  steps of continuous integration
# ------------------------------------------------------------------------------

CI_STEPS ?= signoff-function-rx_port signoff-function-inversion_stf flow early equiv check-floorplan

.PHONY: ci signoff-function-rx_port signoff-function-inversion_stf

ci:
	BUILD=$(BUILD) bash scripts/ci_steps.sh $(CI_STEPS)

# sign-off of sources and bench (mutants join once the bench passes)
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench

signoff-function-rx_port signoff-function-inversion_stf:
	signoff run signoff/$(@:signoff-function-%=%).toml --only $(SIGNOFF_FUNCTION_CHECKS) \
	    --out $(BUILD)/signoff-function/$(@:signoff-function-%=%)
