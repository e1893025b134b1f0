# ------------------------------------------------------------------------------
# scenarios.mk -- power by scenario on three layouts
# ------------------------------------------------------------------------------
# Included by lp/lp.mk. Sign-off's power check alone, once for each scenario
# of signoff/scenarios/ on the product, the speed grade and the revision, each
# run with its own output folder, then the static IR drop at each layout's
# highest-power scenario. The product and the speed grade take the revision's
# bench, which adds the idle and trained tests, through a copy of their design
# description; the revision's own already holds it.

SCENARIOS        := idle workload trained
SCENARIO_LAYOUTS := product speed revision
SCENARIO_BUILD   := build/scenarios
SCENARIO_OUT     := $(SIGNOFF_OUT)/scenarios
SCENARIO_JOBS    := 3
SCENARIO_IR_PCT  := 3.0

scenario_config_product   := $(SIGNOFF_CONFIG) -D design=$(SCENARIO_BUILD)/product.json
scenario_config_speed     := $(SPEED_CONFIG) -D design=$(SCENARIO_BUILD)/speed.json
scenario_config_revision  := $(LP_CONFIG)

# Release 1.6's layout, for the profile before any change of release 1.7: its
# final views copied from a build of its own commit into build/lp/release16
# (SCENARIO_LAYOUTS="product speed release16").
scenario_config_release16 := $(LP_CONFIG) -D build=$(LP_BUILD)/release16 -D final=$(LP_BUILD)/release16
scenario_final_product    := $(PRODUCT_FINAL)
scenario_final_release16  := $(LP_BUILD)/release16
scenario_final_speed      := $(SPEED_LAYOUT)
scenario_final_revision   := $(LP_FINAL)

.PHONY: power-scenarios power-scenario-runs power-scenario-ir power-trained power-trained-faults

$(SCENARIO_BUILD)/product.json: design.json $(PRODUCT_SOURCES)/applied $(LP_SOURCES)/applied lp/scenario_design.py
	python3 lp/scenario_design.py --design design.json --bench $(LP_SOURCES)/tb --out $@

$(SCENARIO_BUILD)/speed.json: $(SPEED_DESIGN) $(LP_SOURCES)/applied lp/scenario_design.py
	python3 lp/scenario_design.py --design $(SPEED_DESIGN) --bench $(LP_SOURCES)/tb --out $@

# ------------------------------------------------------------------------------
# Power runs
# ------------------------------------------------------------------------------
# One target for each layout and scenario, run SCENARIO_JOBS at a time. A run
# that fails leaves its report for the table, which then fails.

SCENARIO_RUNS := $(foreach layout,$(SCENARIO_LAYOUTS),$(foreach scenario,$(SCENARIOS),$(layout)_$(scenario)))

.PHONY: $(addprefix scenario-,$(SCENARIO_RUNS))

$(addprefix scenario-,$(SCENARIO_RUNS)): scenario-%: $(SCENARIO_BUILD)/product.json $(SCENARIO_BUILD)/speed.json
	@mkdir -p $(SCENARIO_OUT)
	-signoff run $(scenario_config_$(firstword $(subst _, ,$*))) \
	    -D power_scenario=signoff/scenarios/$(lastword $(subst _, ,$*)).toml \
	    --only power --out $(SCENARIO_OUT)/$* > $(SCENARIO_OUT)/$*.log 2>&1
	@tail -n 2 $(SCENARIO_OUT)/$*.log

power-scenario-runs:
	$(MAKE) --no-print-directory -j $(SCENARIO_JOBS) $(addprefix scenario-,$(SCENARIO_RUNS))

# ------------------------------------------------------------------------------
# IR drop at each layout's highest-power scenario
# ------------------------------------------------------------------------------

SCENARIO_TABLE = python3 lp/scenario_table.py --out $(SCENARIO_OUT) --layouts $(SCENARIO_LAYOUTS) \
                 --scenarios $(SCENARIOS) --macro-mw $(LP_MACRO_MW) --ir-limit-pct $(SCENARIO_IR_PCT)

.PHONY: $(addprefix scenario-ir-,$(SCENARIO_LAYOUTS))

$(addprefix scenario-ir-,$(SCENARIO_LAYOUTS)): scenario-ir-%:
	@scenario=$$($(SCENARIO_TABLE) --highest $*) || { echo "$$scenario"; exit 1; }; \
	echo "$*: IR drop at the $$scenario scenario"; \
	signoff run $(scenario_config_$*) -D power_scenario=signoff/scenarios/$$scenario.toml \
	    --only power,ir --out $(SCENARIO_OUT)/$*_ir > $(SCENARIO_OUT)/$*_ir.log 2>&1; \
	tail -n 2 $(SCENARIO_OUT)/$*_ir.log

power-scenario-ir:
	$(MAKE) --no-print-directory -j $(SCENARIO_JOBS) $(addprefix scenario-ir-,$(SCENARIO_LAYOUTS))

# The layouts are read as they stand: make metal-gds, speed-gds and
# lp-spare-gds (or make signoff) build them.
SCENARIO_FINALS := $(foreach layout,$(SCENARIO_LAYOUTS),$(scenario_final_$(layout))/6_final.def)

power-scenarios:
	@for def in $(SCENARIO_FINALS); do test -f $$def || { echo "FAIL $$def is missing"; exit 1; }; done
	$(MAKE) --no-print-directory power-scenario-runs
	$(MAKE) --no-print-directory power-scenario-ir
	$(SCENARIO_TABLE) | tee $(SCENARIO_OUT)/table.txt

# ------------------------------------------------------------------------------
# Trained scenario in the sign-off
# ------------------------------------------------------------------------------
# The revision must draw at least LP_TRAINED_BELOW_MW less than the product on
# the trained scenario. Both runs go into make signoff. Release 1.4, the
# reference of releases 1.7 and 1.8, drew 105.20 mW there (runs r21, r22).

LP_TRAINED_BELOW_MW := 2.8

power-trained: $(SCENARIO_BUILD)/product.json
	@mkdir -p $(SCENARIO_OUT)
	signoff run $(scenario_config_product) -D power_scenario=signoff/scenarios/trained.toml \
	    --only power --out $(SCENARIO_OUT)/product_trained > $(SCENARIO_OUT)/product_trained.log 2>&1 || \
	    { tail -n 5 $(SCENARIO_OUT)/product_trained.log; exit 1; }
	signoff run $(scenario_config_revision) -D power_scenario=signoff/scenarios/trained.toml \
	    --only power --out $(SCENARIO_OUT)/revision_trained > $(SCENARIO_OUT)/revision_trained.log 2>&1 || \
	    { tail -n 5 $(SCENARIO_OUT)/revision_trained.log; exit 1; }
	python3 lp/power_compare.py --scenario trained --below-mw $(LP_TRAINED_BELOW_MW) \
	    --revision $(SCENARIO_OUT)/revision_trained/report.json --revision-def $(LP_FINAL)/6_final.def \
	    --reference $(SCENARIO_OUT)/product_trained/report.json --reference-def $(PRODUCT_FINAL)/6_final.def

# The comparison must fail on the reference against itself, on a run of
# another scenario, on a report of another layout and on a report without
# its power check.
power-trained-faults:
	bash tests/cases/power_compare_faults.sh $(SCENARIO_OUT)/product_trained/report.json \
	    $(PRODUCT_FINAL)/6_final.def $(SCENARIO_OUT)/revision_trained/report.json $(LP_FINAL)/6_final.def

# ------------------------------------------------------------------------------
# Trained profile and the lever's bound
# ------------------------------------------------------------------------------
# The trained runs of the product and of a revision layout, their instances by
# role and unit, and the bound of clearing stale estimates from the revision's
# profile (architecture rule: the eleven stage groups' whole clock power,
# scaled by the share of bins whose word and the word before both lack a
# valid estimate, less the comparators and the zero select). The share comes
# from the trained test's own figure in the revision's run.

SCENARIO_PROFILE := $(SCENARIO_BUILD)/profile
PROFILE_LAYOUT   ?= revision

.PHONY: power-scenario-profile stale-bound

power-scenario-profile:
	$(call power_profile,$(SCENARIO_OUT)/product_trained,$(PRODUCT_FINAL)/6_final.v,$(SCENARIO_PROFILE)/product_trained)
	$(call power_profile,$(SCENARIO_OUT)/$(PROFILE_LAYOUT)_trained,$(scenario_final_$(PROFILE_LAYOUT))/6_final.v,$(SCENARIO_PROFILE)/$(PROFILE_LAYOUT)_trained)

stale-bound:
	@share=$$(grep -h -o 'FIGURE invalid_pair_share [0-9.]*' $$(grep -l -r --include='*.log' 'FIGURE invalid_pair_share' \
	    $(SCENARIO_OUT)/$(PROFILE_LAYOUT)_trained) | head -n 1 | awk '{print $$3 / 100}'); \
	test -n "$$share" || { echo "FAIL no invalid_pair_share figure in the $(PROFILE_LAYOUT) trained run"; exit 1; }; \
	python3 lp/stale_bound.py --summary $(SCENARIO_PROFILE)/$(PROFILE_LAYOUT)_trained/summary.json \
	    --power $(SCENARIO_OUT)/$(PROFILE_LAYOUT)_trained/power/instances.tsv \
	    --netlist $(scenario_final_$(PROFILE_LAYOUT))/6_final.v --lef $(PROFILE_LEFS) $(PROFILE_MACROS) \
	    --pair-share $$share --target-mw $(LP_TRAINED_BELOW_MW) \
	    --reference-mw $$(python3 -c "import json; print(json.load(open('$(SCENARIO_OUT)/product_trained/report.json'))['figures']['power_mw'])") \
	    --revision-mw $$(python3 -c "import json; print(json.load(open('$(SCENARIO_OUT)/$(PROFILE_LAYOUT)_trained/report.json'))['figures']['power_mw'])") \
	    --out $(SCENARIO_PROFILE)/$(PROFILE_LAYOUT)_trained/stale_bound.json

# ------------------------------------------------------------------------------
# Trained test on a training phase cut short
# ------------------------------------------------------------------------------
# With one training round most contexts never confirm, and the trained test
# must fail on its stale share. The locked bench runs are replaced by that one
# run in a copy of the revision's design description.

TRAINED_SHORT_DESIGN := $(SCENARIO_BUILD)/trained_short.json
TRAINED_SHORT_OUT    := $(SIGNOFF_OUT)/trained-short
TRAINED_SHORT_FAULT  := BENCH FAIL at [0-9.]+ ns: stale share [0-9.]+% below 90.0%

.PHONY: power-trained-short

$(TRAINED_SHORT_DESIGN): $(LP_DESIGN) $(LP_SOURCES)/applied lp/scenario_design.py
	python3 lp/scenario_design.py --design $(LP_DESIGN) --bench $(LP_SOURCES)/tb --out $@ \
	    --runs "+test=trained +train_rounds=1"

power-trained-short: $(TRAINED_SHORT_DESIGN)
	@if signoff run $(LP_CONFIG) -D design=$(TRAINED_SHORT_DESIGN) --only design,bench --out $(TRAINED_SHORT_OUT) \
	    > $(TRAINED_SHORT_OUT).log 2>&1; then \
	    echo "FAIL  the trained test passed with one training round"; exit 1; \
	fi
	@grep -E -m 1 -- '$(TRAINED_SHORT_FAULT)' $(TRAINED_SHORT_OUT).log || \
	    { tail -n 20 $(TRAINED_SHORT_OUT).log; echo "FAIL  the trained test failed, but not on its stale share"; exit 1; }
	@echo "PASS  the trained test fails with one training round, on its stale share"
