# ------------------------------------------------------------------------------
# Makefile -- build, checks and sign-off of the detector block
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/saida_pdet.toml
SIGNOFF_OUT    := build/signoff

.DEFAULT_GOAL := place

# The product's layout settings, which the other configurations replace
# with their own
FLOW_SETTINGS ?= fix/settings.tcl

include flow/flow.mk
include fix/fix.mk
include scripts/checks.mk
include speed/speed.mk
include lp/lp.mk

.PHONY: ci ci-function ci-flow ci-equiv ci-early ci-floorplan ci-speed ci-lp signoff signoff-run scan-check clean

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The function checks and the flow run side by side. The flow's last netlist
# is proved against the RTL and the placed database is held to the
# constraints' limits and to the floorplan's own targets. The speed grade and
# the low-power revision run their lock and design, and their flows through
# global placement with the floorplan check.

ci:
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) ci-equiv ci-early ci-floorplan ci-speed ci-lp

ci-function: sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

ci-flow: place

ci-equiv: equiv

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BLOCK_BUILD)/3_place.def --out $(SIGNOFF_OUT)/ci-early

ci-speed: speed-place
	signoff run $(SPEED_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/ci-speed
	python3 scripts/check_floorplan.py --def $(SPEED_LAYOUT)/3_place.def --setup $(BLOCK_DIR)/setup.tcl flow/lib/platform.tcl \
	    --chains $(SPEED_LAYOUT)/3_place_chains.txt

ci-lp: lp-place
	signoff run $(LP_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/ci-lp
	python3 scripts/check_floorplan.py --def $(LP_LAYOUT)/3_place.def --setup $(BLOCK_DIR)/setup.tcl flow/lib/platform.tcl \
	    --chains $(LP_LAYOUT)/3_place_chains.txt

ci-floorplan: place
	python3 scripts/check_floorplan.py --def $(BLOCK_BUILD)/3_place.def --setup $(BLOCK_DIR)/setup.tcl flow/lib/platform.tcl \
	    --chains $(BLOCK_BUILD)/3_place_chains.txt
	bash tests/cases/floorplan_faults.sh $(BLOCK_BUILD)/3_place.def $(BLOCK_BUILD)/3_place_chains.txt \
	    $(BLOCK_DIR)/setup.tcl flow/lib/platform.tcl

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every stage to GDS of the product with its spare cells, of the speed grade
# and of the low-power revision with its spare cells, the whole sign-off run
# of the three configurations, the project's own checks and the scan shift
# simulation on each final layout, the mean arrivals of the product and the
# revision against release 1.4's, the revision's lockstep run and its trained
# power against the product's, and the final DEF checksums. Each result is
# kept, so that one failure does not hide the others, and the target fails if
# any of them failed. The sign-off runs go one at a time, since two of this
# block side by side fill the machine's memory and three were stopped by the
# kernel (r19), and the checks run beside them.

signoff: gds spare-gds speed-gds lp-gds lp-spare-gds
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 2 $(SIGNOFF_LANES)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff passed: three configurations, checks, scan shift, mean arrivals, lockstep and trained power"

# Two lanes, the sign-off runs and the project's checks, run side by side,
# each step after the other within its lane, and every step's output goes to
# a log of its own in SIGNOFF_OUT.
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
SIGNOFF_LANES  := signoff-lane-runs signoff-lane-checks

define signoff_step
	@echo "start $(1)"; \
	if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then echo "done  $(1)"; \
	else echo "FAIL  $(1) (log $(SIGNOFF_OUT)/$(1).log)"; echo $(1) >> $(SIGNOFF_FAILED); fi; \
	grep -E '^SIGNOFF|PASS$$|FAIL' $(SIGNOFF_OUT)/$(1).log | tail -n 3
endef

.PHONY: $(SIGNOFF_LANES)

signoff-lane-runs:
	$(call signoff_step,signoff_saida_pdet,signoff run $(SIGNOFF_CONFIG))
	$(call signoff_step,signoff_saida_pdet_speed,signoff run $(SPEED_CONFIG))
	$(call signoff_step,signoff_saida_pdet_lp,signoff run $(LP_CONFIG))

signoff-lane-checks:
	$(call signoff_step,final-checks,$(MAKE) --no-print-directory final-checks)
	$(call signoff_step,spare-scan-check,$(MAKE) --no-print-directory spare-scan-check)
	$(call signoff_step,arrivals,$(MAKE) --no-print-directory arrivals)
	$(call signoff_step,speed-checks,$(MAKE) --no-print-directory speed-checks)
	$(call signoff_step,speed-scan-check,$(MAKE) --no-print-directory speed-scan-check)
	$(call signoff_step,lp-lockstep,$(MAKE) --no-print-directory lp-lockstep)
	$(call signoff_step,lp-checks,$(MAKE) --no-print-directory lp-checks)
	$(call signoff_step,lp-scan-check,$(MAKE) --no-print-directory lp-scan-check)
	$(call signoff_step,lp-arrivals,$(MAKE) --no-print-directory lp-arrivals)
	$(call signoff_step,power-trained,$(MAKE) --no-print-directory power-trained)
	$(call signoff_step,def-checksums,$(MAKE) --no-print-directory def-checksums)

signoff-run:
	signoff run $(SIGNOFF_CONFIG)

scan-check: $(BLOCK_BUILD)/6_final.v
	python3 scripts/scan_shift/scan_shift.py --netlist $(BLOCK_BUILD)/6_final.v \
	    --chains $(BLOCK_BUILD)/scan_chains.txt --work build/scan_shift

clean:
	rm -rf build/*
