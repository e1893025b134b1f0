# ------------------------------------------------------------------------------
# lp.mk -- release 1.6 low-power revision at 1.1 GHz
# ------------------------------------------------------------------------------
# Included by the Makefile after speed/speed.mk. The revision is a layout of
# its own from synthesis on, in the product's slot, with the product's
# constraints and the flow's stage rules called into build/lp.

LP_BUILD   := build/lp
LP_SOURCES := $(LP_BUILD)/src
LP_LAYOUT  := $(LP_BUILD)/saida_pdet
LP_FINAL   := $(LP_BUILD)/spare
LP_DESIGN  := lp/design.json
LP_CONFIG  := signoff/saida_pdet_lp.toml
LP_SDC     := constraints/saida_pdet_func.sdc

# The release 1.2 and 1.4 patches, the bench correction of release 1.5, the
# bench's power scenarios, the revision's own RTL patch, and the fixes of
# release 1.8 to the RTL and the bench
LP_PATCHES := eco/rtl.patch eco/tb.patch metal/rtl.patch metal/tb.patch speed/bench_fix.patch \
              $(wildcard lp/tb.patch lp/rtl.patch fix/rtl.patch lp/tb_fix.patch)

.PHONY: lp-sources lp-synth lp-place lp-cts lp-route lp-gds lp-bench lp-clock-means

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

LP_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/macros/* tb/cells/*)) $(LP_PATCHES)

$(LP_SOURCES)/sources.md5: FORCE
	$(call write_stamp,$(LP_SOURCE_INPUTS))

$(LP_SOURCES)/applied: $(LP_SOURCES)/sources.md5
	rm -rf $(LP_SOURCES)/rtl $(LP_SOURCES)/tb
	cp -r rtl tb $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@find $(LP_SOURCES) -name '*.rej' | grep . && exit 1 || true
	@echo "$(LP_PATCHES)" > $@

lp-sources: $(LP_SOURCES)/applied

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The product's stage rules with the revision's design and settings. The
# settings file holds every figure in which the revision's flow differs from
# the product's.

LP_SETTINGS := $(wildcard lp/settings.tcl)
LP_FLOW      = $(MAKE) --no-print-directory DESIGN_JSON=$(LP_DESIGN) BLOCK_BUILD=$(LP_LAYOUT) \
               SDC_FUNC=$(LP_SDC) FLOW_SETTINGS=$(LP_SETTINGS)

lp-synth: $(LP_SOURCES)/applied
	$(LP_FLOW) synth

lp-place: $(LP_SOURCES)/applied
	$(LP_FLOW) place

lp-cts: $(LP_SOURCES)/applied
	$(LP_FLOW) cts

lp-route: $(LP_SOURCES)/applied
	$(LP_FLOW) route

lp-gds: $(LP_SOURCES)/applied
	$(LP_FLOW) gds

# Spare cell groups on the routed layout, which give the revision's final
# views in build/lp/spare
include lp/spare.mk

# Mean register arrivals at the tree on placement estimates, on the product
# (the default) or on the revision (BLOCK_BUILD=build/lp/saida_pdet). The
# trim's targets were taken this way on the release 1.4 base (run r20).
lp-clock-means: $(BLOCK_BUILD)/4_cts.odb
	FLOW_BUILD=$(BLOCK_BUILD) FLOW_SDC=$(LP_SDC) MEANS_STAGE=4_cts $(PNR) -threads 4 -no_splash -exit lp/clock_means.tcl \
	    | grep -E '^FIGURE'

# The locked bench on the revision's RTL, as the sign-off command runs it
lp-bench: $(LP_SOURCES)/applied
	signoff run $(LP_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/lp-bench

# ------------------------------------------------------------------------------
# Checks and scan shift on the revision's layout
# ------------------------------------------------------------------------------
# The project's own checks, with every read to write-back held to exactly 14
# cycles, and the mean register arrivals compared with release 1.4's (fix/fix.mk
# names its clock report).

LP_RMW_SPAN      := 14
LP_CLOCK_LOG     := $(LP_BUILD)/checks/clock-tree.log

.PHONY: lp-checks lp-scan-check lp-arrivals

lp-checks: $(LP_SOURCES)/applied
	$(MAKE) checks FLOW_STAGES=0 DESIGN_JSON=$(LP_DESIGN) BLOCK_BUILD=$(LP_FINAL) CHECKS_BUILD=$(LP_BUILD)/checks \
	    SDC_FUNC=$(LP_SDC) RMW_SPAN=$(LP_RMW_SPAN) SPARE_CHECK=1

lp-scan-check: lp-spare-scan-check

# The revision's clock report comes from its checks (make lp-checks).
lp-arrivals:
	@test -f $(LP_CLOCK_LOG) || { echo "FAIL $(LP_CLOCK_LOG) is missing: run make lp-checks"; exit 1; }
	python3 scripts/compare_arrivals.py $(RELEASE14_CLOCK_MEANS) $(LP_CLOCK_LOG) --limit-ps $(ARRIVAL_LIMIT)

# ------------------------------------------------------------------------------
# Power profile and bounds
# ------------------------------------------------------------------------------
# A power-only sign-off run on a routed layout, its instances grouped by role
# and unit, and each lever bounded from the product's profile. The profile
# of the revision's own layout comes from its sign-off run.

LP_PROFILE      := $(LP_BUILD)/profile
LP_RECOVER_MW   := 2.8
LP_MACRO_MW     := 51
PROFILE_LEFS    := $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
PROFILE_MACROS  := $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_64x256.lef

# $(1) sign-off folder, $(2) final netlist, $(3) output folder
define power_profile
	@mkdir -p $(3)
	python3 lp/power_profile.py --power $(1)/power/instances.tsv --activity $(1)/activity/activity.tcl \
	    --report $(1)/report.json --netlist $(2) --lef $(PROFILE_LEFS) $(PROFILE_MACROS) --macro-mw $(LP_MACRO_MW) \
	    --table $(3)/instances.tsv --summary $(3)/summary.json > $(3)/profile.txt || { cat $(3)/profile.txt; exit 1; }
	@sed -n '1,/^Register clock pins by clock gate/p' $(3)/profile.txt
	@grep -E '^(FIGURE|PASS|FAIL)' $(3)/profile.txt
endef

.PHONY: lp-profile lp-profile-revision lp-profile-faults

lp-profile: $(PRODUCT_FINAL)/6_final.v $(PRODUCT_SOURCES)/applied
	signoff run $(SIGNOFF_CONFIG) --only power --out $(LP_PROFILE)/product/signoff
	$(call power_profile,$(LP_PROFILE)/product/signoff,$(PRODUCT_FINAL)/6_final.v,$(LP_PROFILE)/product)
	python3 lp/power_bounds.py --summary $(LP_PROFILE)/product/summary.json \
	    --table $(LP_PROFILE)/product/instances.tsv --lef $(PROFILE_LEFS) --target-mw $(LP_RECOVER_MW) \
	    --out $(LP_PROFILE)/product/bounds.json

lp-profile-revision: $(LP_FINAL)/6_final.v
	@test -f $(SIGNOFF_OUT)/saida_pdet_lp/report.json || { echo "FAIL run the revision's sign-off first"; exit 1; }
	$(call power_profile,$(SIGNOFF_OUT)/saida_pdet_lp,$(LP_FINAL)/6_final.v,$(LP_PROFILE)/revision)

# Bad inputs that the profile and the bounds must reject
lp-profile-faults:
	bash tests/cases/profile_faults.sh $(LP_PROFILE)/product/signoff $(PRODUCT_FINAL)/6_final.v \
	    $(LP_PROFILE)/product "$(PROFILE_LEFS) $(PROFILE_MACROS)"

# ------------------------------------------------------------------------------
# Hand-off of the revision's layout
# ------------------------------------------------------------------------------
# The hand-off rules of flow/flow.mk on the revision's final views. The SoC
# takes the revision in the product's slot, so its abstract must be the
# product's byte for byte.

LP_FINAL_VIEWS := $(addprefix $(LP_FINAL)/6_final.,odb def v gds)
LP_HANDOFF     := $(LP_BUILD)/handoff
LP_SIGNOFF     ?= $(SIGNOFF_OUT)/saida_pdet_lp/report.json

.PHONY: lp-handoff lp-handoff-check lp-lef-compare

lp-handoff: $(LP_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(LP_FINAL_VIEWS)) handoff FLOW_STAGES=0 BLOCK_BUILD=$(LP_FINAL) \
	    SDC_FUNC=$(LP_SDC) HANDOFF_CONFIG=$(LP_CONFIG) HANDOFF_BUILD=$(LP_HANDOFF)

lp-handoff-check: $(LP_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(LP_FINAL_VIEWS)) handoff-check FLOW_STAGES=0 BLOCK_BUILD=$(LP_FINAL) \
	    SDC_FUNC=$(LP_SDC) HANDOFF_CONFIG=$(LP_CONFIG) HANDOFF_BUILD=$(LP_HANDOFF) HANDOFF_SIGNOFF=$(LP_SIGNOFF)

lp-lef-compare:
	@test -f $(PRODUCT_HANDOFF)/$(DESIGN_TOP).lef || { echo "FAIL run make final-handoff first"; exit 1; }
	@test -f $(LP_HANDOFF)/$(DESIGN_TOP).lef || { echo "FAIL run make lp-handoff first"; exit 1; }
	python3 scripts/handoff/compare_lef.py $(PRODUCT_HANDOFF)/$(DESIGN_TOP).lef $(LP_HANDOFF)/$(DESIGN_TOP).lef \
	    --top $(DESIGN_TOP)

# The revision's final DEF is listed beside the product's and the speed grade's
FINAL_DEFS += $(LP_FINAL)/6_final.def
include tools/lp_equiv.mk
include lp/lockstep.mk
include lp/scenarios.mk
