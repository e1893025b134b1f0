# ------------------------------------------------------------------------------
# Makefile -- build, checks and sign-off of the detector block
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/saida_pdet.toml
SIGNOFF_OUT    := build/signoff

.DEFAULT_GOAL := place

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include eco/formal.mk
include spare/spare.mk
include metal/metal.mk
include speed/speed.mk
include lp/lp.mk

.PHONY: ci ci-function ci-flow ci-equiv ci-early ci-floorplan ci-eco ci-spare ci-metal ci-speed ci-lp signoff signoff-run scan-check \
        eco-checks \
        clean

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The function checks and the flow run side by side. The flow's last netlist
# is proved against the RTL and the placed database is held to the
# constraints' limits and to the floorplan's own targets. The release 1.2 ECO
# configuration runs its patched bench, and the release 1.3 spare and
# release 1.4 metal-only configurations their lock and design. The release
# 1.5 speed grade and the release 1.6 low-power revision run their lock and
# design, and their flows through global placement with the floorplan check.

ci:
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) ci-equiv ci-early ci-floorplan ci-eco ci-spare ci-metal ci-speed ci-lp

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

ci-flow: place

ci-equiv: equiv

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BLOCK_BUILD)/3_place.def --out $(SIGNOFF_OUT)/ci-early

ci-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco

ci-spare: eco-sources
	signoff run $(SPARE_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/ci-spare

ci-metal: metal-sources
	signoff run $(METAL_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/ci-metal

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
# Every stage to GDS of the release 1.1 base, of the release 1.2 ECO on it, of
# the release 1.3 spare cells on that, of the release 1.4 metal-only fix on
# the spares, of the release 1.5 speed grade and of the low-power revision
# with its spare cells, the whole sign-off run of the six configurations, the
# proof of the fix's gate-level patch, its mask change list, the project's
# own checks and the scan shift simulation on the ECO, spare, fixed, speed
# and low-power layouts, the revision's lockstep run, mean arrivals and
# trained power against release 1.4's, and the final DEF checksums. Each
# result is kept, so that one failure does not hide the others, and the
# target fails if any of them failed. The sign-off runs go one at a time,
# since two of this block side by side fill the machine's memory and three
# were stopped by the kernel (r19), and the checks run beside them.

signoff: gds eco-gds spare-gds spare-layout metal-synth metal-gds metal-layout speed-gds lp-gds lp-spare-gds
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 2 $(SIGNOFF_LANES)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff passed: six configurations, the patch proof, the mask list, checks, scan shift, mean arrivals and trained power"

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
	$(call signoff_step,signoff_saida_pdet_eco,signoff run $(ECO_CONFIG))
	$(call signoff_step,signoff_saida_pdet_spare,signoff run $(SPARE_CONFIG))
	$(call signoff_step,signoff_saida_pdet_metal,signoff run $(METAL_CONFIG))
	$(call signoff_step,signoff_saida_pdet_speed,signoff run $(SPEED_CONFIG))
	$(call signoff_step,signoff_saida_pdet_lp,signoff run $(LP_CONFIG))

signoff-lane-checks:
	$(call signoff_step,equiv-metal-patch,$(MAKE) --no-print-directory equiv-metal-patch)
	$(call signoff_step,mask-changes,$(MAKE) --no-print-directory mask-changes)
	$(call signoff_step,eco-checks,$(MAKE) --no-print-directory eco-checks)
	$(call signoff_step,eco-scan-check,$(MAKE) --no-print-directory eco-scan-check)
	$(call signoff_step,spare-checks,$(MAKE) --no-print-directory spare-checks)
	$(call signoff_step,spare-scan-check,$(MAKE) --no-print-directory spare-scan-check)
	$(call signoff_step,metal-checks,$(MAKE) --no-print-directory metal-checks)
	$(call signoff_step,metal-scan-check,$(MAKE) --no-print-directory metal-scan-check)
	$(call signoff_step,speed-checks,$(MAKE) --no-print-directory speed-checks)
	$(call signoff_step,speed-scan-check,$(MAKE) --no-print-directory speed-scan-check)
	$(call signoff_step,lp-lockstep,$(MAKE) --no-print-directory lp-lockstep)
	$(call signoff_step,lp-checks,$(MAKE) --no-print-directory lp-checks)
	$(call signoff_step,lp-scan-check,$(MAKE) --no-print-directory lp-scan-check)
	$(call signoff_step,lp-arrivals,$(MAKE) --no-print-directory lp-arrivals)
	$(call signoff_step,power-trained,$(MAKE) --no-print-directory power-trained)
	$(call signoff_step,def-checksums,$(MAKE) --no-print-directory def-checksums)

# The project's own checks on the ECO layout and the patched RTL
eco-checks:
	$(MAKE) checks FLOW_STAGES=0 DESIGN_JSON=$(ECO_DESIGN) BLOCK_BUILD=$(ECO_LAYOUT) CHECKS_BUILD=$(ECO_BUILD)/checks

signoff-run:
	signoff run $(SIGNOFF_CONFIG)

scan-check: $(BLOCK_BUILD)/6_final.v
	python3 scripts/scan_shift/scan_shift.py --netlist $(BLOCK_BUILD)/6_final.v \
	    --chains $(BLOCK_BUILD)/scan_chains.txt --work build/scan_shift

clean:
	rm -rf build/*
