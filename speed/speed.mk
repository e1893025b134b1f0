# ------------------------------------------------------------------------------
# speed.mk -- speed grade at clk_core 1.2 GHz
# ------------------------------------------------------------------------------
# Included by the Makefile after scripts/checks.mk. The speed grade is a layout
# of its own from synthesis on, in the product's slot, with the flow's stage
# rules called into build/speed.

SPEED_BUILD   := build/speed
SPEED_SOURCES := $(SPEED_BUILD)/src
SPEED_LAYOUT  := $(SPEED_BUILD)/saida_pdet
SPEED_DESIGN  := speed/design.json
SPEED_CONFIG  := signoff/saida_pdet_speed.toml
SPEED_SDC     := speed/saida_pdet_func.sdc

# The release 1.2 and 1.4 patches, the bench correction of release 1.5, the
# fixes of release 1.9 to the RTL and the bench, and the speed grade's own RTL
# patch where there is one
SPEED_PATCHES := eco/rtl.patch eco/tb.patch metal/rtl.patch metal/tb.patch speed/bench_fix.patch \
                 fix/rtl.patch fix/tb.patch $(wildcard speed/rtl.patch)

.PHONY: speed-sources speed-synth speed-place speed-gds speed-bench

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

SPEED_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/macros/* tb/cells/*)) $(SPEED_PATCHES)

$(SPEED_SOURCES)/sources.md5: FORCE
	$(call write_stamp,$(SPEED_SOURCE_INPUTS))

$(SPEED_SOURCES)/applied: $(SPEED_SOURCES)/sources.md5
	rm -rf $(SPEED_SOURCES)/rtl $(SPEED_SOURCES)/tb
	cp -r rtl tb $(SPEED_SOURCES)/
	for patch in $(SPEED_PATCHES); do \
	    patch -d $(SPEED_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@find $(SPEED_SOURCES) -name '*.rej' | grep . && exit 1 || true
	@echo "$(SPEED_PATCHES)" > $@

speed-sources: $(SPEED_SOURCES)/applied

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The product's stage rules with the speed grade's design, constraints and
# settings. The settings file holds every figure in which the speed grade's
# flow differs from the product's.

SPEED_SETTINGS := speed/settings.tcl
SPEED_FLOW      = $(MAKE) --no-print-directory DESIGN_JSON=$(SPEED_DESIGN) BLOCK_BUILD=$(SPEED_LAYOUT) \
                  SDC_FUNC=$(SPEED_SDC) FLOW_SETTINGS=$(SPEED_SETTINGS)

speed-synth: $(SPEED_SOURCES)/applied
	$(SPEED_FLOW) synth

speed-place: $(SPEED_SOURCES)/applied
	$(SPEED_FLOW) place

speed-gds: $(SPEED_SOURCES)/applied
	$(SPEED_FLOW) gds

# The release 1.4 bench on the speed grade's RTL, as the sign-off command
# runs it
speed-bench: $(SPEED_SOURCES)/applied
	signoff run $(SPEED_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/speed-bench

# ------------------------------------------------------------------------------
# Gap profile
# ------------------------------------------------------------------------------
# Failing endpoints by path class at SS under the speed grade's constraints:
# first on the product's routed layout with its own parasitics, which gives
# the work list, then on any stage of the speed layout (placement estimates
# before routing, extracted wires after it).

SPEED_GAP       := $(SPEED_BUILD)/gap
SPEED_GAP_STAGE  = FLOW_BUILD=$(SPEED_GAP) FLOW_SDC=$(SPEED_SDC) GAP_DB=$(1).odb GAP_SPEF=$(2) GAP_REPORT=$(3) \
                   $(PNR) -threads 4 -no_splash -exit speed/gap_profile.tcl

.PHONY: speed-gap-profile

speed-gap-profile: $(PRODUCT_FINAL)/6_final.odb $(PRODUCT_FINAL)/6_final.spef
	@mkdir -p $(SPEED_GAP)
	$(call SPEED_GAP_STAGE,$(PRODUCT_FINAL)/6_final,$(PRODUCT_FINAL)/6_final.spef,$(SPEED_GAP)/product.txt) \
	    > $(SPEED_GAP)/product.log 2>&1 || { tail -n 20 $(SPEED_GAP)/product.log; exit 1; }
	@cat $(SPEED_GAP)/product.txt

speed-gap-%: $(SPEED_LAYOUT)/%.odb
	@mkdir -p $(SPEED_GAP)
	$(call SPEED_GAP_STAGE,$(SPEED_LAYOUT)/$*,$(wildcard $(SPEED_LAYOUT)/$*.spef),$(SPEED_GAP)/$*.txt) \
	    > $(SPEED_GAP)/$*.log 2>&1 || { tail -n 20 $(SPEED_GAP)/$*.log; exit 1; }
	@cat $(SPEED_GAP)/$*.txt

# ------------------------------------------------------------------------------
# Checks and scan shift on the speed layout
# ------------------------------------------------------------------------------
# The project's own checks with the speed grade's RTL and constraints. The
# cycle table is the product's, so every read to write-back takes exactly 14
# cycles.

SPEED_RMW_SPAN := 14

.PHONY: speed-checks speed-scan-check

speed-checks: $(SPEED_SOURCES)/applied
	$(MAKE) checks FLOW_STAGES=0 DESIGN_JSON=$(SPEED_DESIGN) BLOCK_BUILD=$(SPEED_LAYOUT) CHECKS_BUILD=$(SPEED_BUILD)/checks \
	    SDC_FUNC=$(SPEED_SDC) RMW_SPAN=$(SPEED_RMW_SPAN)

speed-scan-check: $(SPEED_LAYOUT)/6_final.v
	python3 scripts/scan_shift/scan_shift.py --netlist $(SPEED_LAYOUT)/6_final.v \
	    --chains $(SPEED_LAYOUT)/scan_chains.txt --work $(SPEED_BUILD)/scan_shift

# ------------------------------------------------------------------------------
# Hand-off of the speed layout
# ------------------------------------------------------------------------------
# The hand-off rules of flow/flow.mk on the speed grade's final views, with
# its own constraints, and the abstract compared with the product's: the
# SoC takes the speed grade in the product's slot, so size, pins and pin
# shapes must be the same.

SPEED_FINAL_VIEWS := $(addprefix $(SPEED_LAYOUT)/6_final.,odb def v gds)
SPEED_HANDOFF     := $(SPEED_BUILD)/handoff
SPEED_SIGNOFF     ?= $(SIGNOFF_OUT)/saida_pdet_speed/report.json

.PHONY: speed-handoff speed-handoff-check speed-lef-compare speed-lef-faults

speed-handoff: $(SPEED_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(SPEED_FINAL_VIEWS)) handoff FLOW_STAGES=0 BLOCK_BUILD=$(SPEED_LAYOUT) \
	    SDC_FUNC=$(SPEED_SDC) HANDOFF_CONFIG=$(SPEED_CONFIG) HANDOFF_BUILD=$(SPEED_HANDOFF)

speed-handoff-check: $(SPEED_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(SPEED_FINAL_VIEWS)) handoff-check FLOW_STAGES=0 BLOCK_BUILD=$(SPEED_LAYOUT) \
	    SDC_FUNC=$(SPEED_SDC) HANDOFF_CONFIG=$(SPEED_CONFIG) HANDOFF_BUILD=$(SPEED_HANDOFF) HANDOFF_SIGNOFF=$(SPEED_SIGNOFF)

speed-lef-compare:
	@test -f $(PRODUCT_HANDOFF)/$(DESIGN_TOP).lef || { echo "FAIL run make final-handoff first"; exit 1; }
	@test -f $(SPEED_HANDOFF)/$(DESIGN_TOP).lef || { echo "FAIL run make speed-handoff first"; exit 1; }
	python3 scripts/handoff/compare_lef.py $(PRODUCT_HANDOFF)/$(DESIGN_TOP).lef $(SPEED_HANDOFF)/$(DESIGN_TOP).lef \
	    --top $(DESIGN_TOP)

speed-lef-faults:
	bash tests/cases/lef_compare_faults.sh $(PRODUCT_HANDOFF)/$(DESIGN_TOP).lef

# ------------------------------------------------------------------------------
# Final DEF checksums
# ------------------------------------------------------------------------------
# A released layout must rebuild byte for byte whatever a later configuration
# changes. The checksums stand in runs/def_checksums.txt; a later layout's is
# written beside them.

DEF_CHECKSUMS  ?= runs/def_checksums.txt
FINAL_DEFS     := $(PRODUCT_LAYOUT)/6_final.def $(PRODUCT_FINAL)/6_final.def $(SPEED_LAYOUT)/6_final.def

.PHONY: def-checksums

def-checksums:
	@mkdir -p $(SIGNOFF_OUT)
	@md5sum $(FINAL_DEFS) | tee $(SIGNOFF_OUT)/def_checksums.txt
	@status=0; \
	while read sum file; do \
	    case "$$sum" in \#*) continue;; esac; \
	    now=$$(md5sum < $$file 2>/dev/null | cut -c1-32); \
	    if [ "$$now" != "$$sum" ]; then echo "FAIL $$file: $${now:-missing}, kept as $$sum"; status=1; fi; \
	done < $(DEF_CHECKSUMS); \
	if [ $$status -eq 0 ]; then echo "PASS the released final DEFs are unchanged"; fi; \
	exit $$status
