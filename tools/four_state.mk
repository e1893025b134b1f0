# ------------------------------------------------------------------------------
# four_state.mk -- four-state reset run of the block in poppy
# ------------------------------------------------------------------------------
# Included by scripts/checks.mk, which gives FOUR_STATE_FILES, CHECKS_BUILD
# and run_check. poppy starts every register and memory at X unless told
# otherwise, which is the point of this run.

FOUR_STATE_SEED ?= 1

check-four-state:
	@mkdir -p $(CHECKS_BUILD)
	@printf '%s\n' $(FOUR_STATE_FILES) > $(CHECKS_BUILD)/four_state.f
	$(call run_check,four-state,600,poppy sim -f $(CHECKS_BUILD)/four_state.f --top four_state_tb \
	    --seed $(FOUR_STATE_SEED) --threads 4)
