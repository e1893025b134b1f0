# ------------------------------------------------------------------------------
# scenarios.mk -- power by scenario on three layouts
# ------------------------------------------------------------------------------
# Included by lp/lp.mk. Sign-off's power check alone, once for each scenario
# of signoff/scenarios/ on release 1.4, the speed grade and the revision, each
# run with its own output folder, then the static IR drop at each layout's
# highest-power scenario. Release 1.4 and the speed grade take the revision's
# bench, which adds the idle and trained tests, through a copy of their design
# description; the revision's own already holds it.

SCENARIOS        := idle workload trained
SCENARIO_LAYOUTS := release14 speed revision
SCENARIO_BUILD   := build/scenarios
SCENARIO_OUT     := $(SIGNOFF_OUT)/scenarios
SCENARIO_JOBS    := 3
SCENARIO_IR_PCT  := 3.0

scenario_config_release14 := $(METAL_CONFIG) -D design=$(SCENARIO_BUILD)/release14.json
scenario_config_speed     := $(SPEED_CONFIG) -D design=$(SCENARIO_BUILD)/speed.json
scenario_config_revision  := $(LP_CONFIG)

# Release 1.6's layout, for the profile before any change of release 1.7: its
# final views copied from a build of its own commit into build/lp/release16
# (SCENARIO_LAYOUTS="release14 speed release16").
scenario_config_release16 := $(LP_CONFIG) -D build=$(LP_BUILD)/release16 -D final=$(LP_BUILD)/release16
scenario_final_release14  := $(METAL_LAYOUT)
scenario_final_release16  := $(LP_BUILD)/release16
scenario_final_speed      := $(SPEED_LAYOUT)
scenario_final_revision   := $(LP_FINAL)

.PHONY: power-scenarios power-scenario-runs power-scenario-ir power-trained power-trained-faults

$(SCENARIO_BUILD)/release14.json: $(METAL_DESIGN) $(LP_SOURCES)/applied lp/scenario_design.py
	python3 lp/scenario_design.py --design $(METAL_DESIGN) --bench $(LP_SOURCES)/tb --out $@

$(SCENARIO_BUILD)/speed.json: $(SPEED_DESIGN) $(LP_SOURCES)/applied lp/scenario_design.py
	python3 lp/scenario_design.py --design $(SPEED_DESIGN) --bench $(LP_SOURCES)/tb --out $@

# ------------------------------------------------------------------------------
# Power runs
# ------------------------------------------------------------------------------
# One target for each layout and scenario, run SCENARIO_JOBS at a time. A run
# that fails leaves its report for the table, which then fails.

SCENARIO_RUNS := $(foreach layout,$(SCENARIO_LAYOUTS),$(foreach scenario,$(SCENARIOS),$(layout)_$(scenario)))

.PHONY: $(addprefix scenario-,$(SCENARIO_RUNS))

$(addprefix scenario-,$(SCENARIO_RUNS)): scenario-%: $(SCENARIO_BUILD)/release14.json $(SCENARIO_BUILD)/speed.json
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
# The revision must draw at least LP_TRAINED_BELOW_MW less than release 1.4 on
# the trained scenario. Both runs go into make signoff.

LP_TRAINED_BELOW_MW := 2.8

power-trained: $(SCENARIO_BUILD)/release14.json
	@mkdir -p $(SCENARIO_OUT)
	signoff run $(scenario_config_release14) -D power_scenario=signoff/scenarios/trained.toml \
	    --only power --out $(SCENARIO_OUT)/release14_trained > $(SCENARIO_OUT)/release14_trained.log 2>&1 || \
	    { tail -n 5 $(SCENARIO_OUT)/release14_trained.log; exit 1; }
	signoff run $(scenario_config_revision) -D power_scenario=signoff/scenarios/trained.toml \
	    --only power --out $(SCENARIO_OUT)/revision_trained > $(SCENARIO_OUT)/revision_trained.log 2>&1 || \
	    { tail -n 5 $(SCENARIO_OUT)/revision_trained.log; exit 1; }
	python3 lp/power_compare.py --scenario trained --below-mw $(LP_TRAINED_BELOW_MW) \
	    --revision $(SCENARIO_OUT)/revision_trained/report.json --revision-def $(LP_FINAL)/6_final.def \
	    --reference $(SCENARIO_OUT)/release14_trained/report.json --reference-def $(METAL_LAYOUT)/6_final.def

# The comparison must fail on the reference against itself, on a run of
# another scenario, on a report of another layout and on a report without
# its power check.
power-trained-faults:
	bash tests/cases/power_compare_faults.sh $(SCENARIO_OUT)/release14_trained/report.json \
	    $(METAL_LAYOUT)/6_final.def $(SCENARIO_OUT)/revision_trained/report.json $(LP_FINAL)/6_final.def
