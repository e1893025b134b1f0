# ------------------------------------------------------------------------------
# fix.mk -- patched sources of the product's release 1.9
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk. The product's RTL and bench
# are the locked ones with the patches of releases 1.2, 1.4, 1.5 and 1.9,
# applied to copies in build/src, and the flow's stage rules lay them out
# in build/saida_pdet with the settings below.

PRODUCT_SOURCES  := build/src
PRODUCT_SETTINGS := fix/settings.tcl
PRODUCT_PATCHES  := eco/rtl.patch eco/tb.patch metal/rtl.patch metal/tb.patch speed/bench_fix.patch \
                    fix/rtl.patch $(wildcard fix/tb.patch)

.PHONY: sources

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

PRODUCT_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/macros/* tb/cells/*)) $(PRODUCT_PATCHES)

$(PRODUCT_SOURCES)/sources.md5: FORCE
	$(call write_stamp,$(PRODUCT_SOURCE_INPUTS))

$(PRODUCT_SOURCES)/applied: $(PRODUCT_SOURCES)/sources.md5
	rm -rf $(PRODUCT_SOURCES)/rtl $(PRODUCT_SOURCES)/tb
	cp -r rtl tb $(PRODUCT_SOURCES)/
	for patch in $(PRODUCT_PATCHES); do \
	    patch -d $(PRODUCT_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@find $(PRODUCT_SOURCES) -name '*.rej' | grep . && exit 1 || true
	@echo "$(PRODUCT_PATCHES)" > $@

sources: $(PRODUCT_SOURCES)/applied

# The product's synthesis reads the copies, so they are made first. Other
# configurations name their own design description.
ifeq ($(DESIGN_JSON),design.json)
$(FLOW_STAMPS)/synth.md5: $(PRODUCT_SOURCES)/applied
endif

# ------------------------------------------------------------------------------
# Spare cells and final views
# ------------------------------------------------------------------------------
# The routed layout in build/saida_pdet takes the spare groups of release
# 1.3's plan, which give the product's final views in build/spare.

PRODUCT_LAYOUT := build/saida_pdet
PRODUCT_FINAL  := build/spare

include fix/spare.mk

# ------------------------------------------------------------------------------
# Checks on the final layout
# ------------------------------------------------------------------------------
# The project's own checks with the spare check, every read to write-back held
# to exactly 14 cycles, and the mean register arrivals held to release 1.4's,
# to which the SoC balances its tree. Release 1.4's clock report is kept in
# the run records, since its layout is no longer built.

PRODUCT_CHECKS        := $(PRODUCT_FINAL)/checks
PRODUCT_RMW_SPAN      := 14
ARRIVAL_LIMIT         := 10
RELEASE14_CLOCK_MEANS := runs/excerpts/r22_release14_clock_means.txt

.PHONY: final-checks arrivals arrival-faults

final-checks: $(PRODUCT_SOURCES)/applied
	$(MAKE) checks FLOW_STAGES=0 BLOCK_BUILD=$(PRODUCT_FINAL) CHECKS_BUILD=$(PRODUCT_CHECKS) \
	    RMW_SPAN=$(PRODUCT_RMW_SPAN) SPARE_CHECK=1

# The clock report comes from the checks (make final-checks).
arrivals:
	@test -f $(PRODUCT_CHECKS)/clock-tree.log || { echo "FAIL $(PRODUCT_CHECKS)/clock-tree.log is missing: run make final-checks"; exit 1; }
	python3 scripts/compare_arrivals.py $(RELEASE14_CLOCK_MEANS) $(PRODUCT_CHECKS)/clock-tree.log --limit-ps $(ARRIVAL_LIMIT)

arrival-faults:
	bash tests/cases/arrival_faults.sh $(RELEASE14_CLOCK_MEANS)

# ------------------------------------------------------------------------------
# Hand-off of the final layout
# ------------------------------------------------------------------------------
# The hand-off rules of flow/flow.mk on the product's final views, with the
# spare cells.

PRODUCT_FINAL_VIEWS := $(addprefix $(PRODUCT_FINAL)/6_final.,odb def v gds)
PRODUCT_HANDOFF     := $(PRODUCT_FINAL)/handoff

.PHONY: final-handoff final-handoff-check

final-handoff: $(PRODUCT_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(PRODUCT_FINAL_VIEWS)) handoff FLOW_STAGES=0 \
	    BLOCK_BUILD=$(PRODUCT_FINAL) HANDOFF_BUILD=$(PRODUCT_HANDOFF)

final-handoff-check: $(PRODUCT_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(PRODUCT_FINAL_VIEWS)) handoff-check FLOW_STAGES=0 \
	    BLOCK_BUILD=$(PRODUCT_FINAL) HANDOFF_BUILD=$(PRODUCT_HANDOFF)
