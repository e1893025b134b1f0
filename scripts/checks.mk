# ------------------------------------------------------------------------------
# checks.mk -- block targets that the sign-off command does not judge
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk. Every check runs on the final
# layout unless its input variable is given on the command line.

DESIGN_JSON    ?= design.json
FLOW_HOME      ?= /opt/orfs/flow
BLOCK_BUILD    ?= build/saida_pdet
PLATFORM_BUILD ?= build/platform
SDC_FUNC       ?= constraints/saida_pdet_func.sdc

CHECKS_BUILD  ?= build/checks
CHECK_DEF     ?= $(BLOCK_BUILD)/6_final.def
CHECK_GDS     ?= $(BLOCK_BUILD)/6_final.gds
CHECK_RTL     ?= $(shell tclsh flow/lib/design_json.tcl $(DESIGN_JSON) files 2>/dev/null)
CHECK_PYTHON  ?= $(or $(PYTHON_EXE),python3)
CHECK_WIRES   ?= extract
CHECK_THREADS := 4

KIT_DIR          := $(FLOW_HOME)/platforms/asap7
TECH_LEF         := $(PLATFORM_BUILD)/asap7_tech_1x_201209_m7.lef
CELL_LEFS        := $(foreach flavor,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                    $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
LAYER_PROPERTIES := $(KIT_DIR)/KLayout/asap7.lyp
SIMULATION_FILES  = $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv) $(CHECK_RTL)

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
# The read to write-back bound of 15 cycles stands in the testbench.

SLVT_LIMIT_PCT  := 32
M6_TRACKS_PCT   := 20
M7_TRACKS_PCT   := 30
REMOVED_LAYERS  := M8 M9 V7 V8

# Spare cell groups
include spare/spare_groups.mk

# After a metal-only fix, the file that lists the spares it rewired
SPARE_USED ?=

# ------------------------------------------------------------------------------
# Check runner
# ------------------------------------------------------------------------------
# $(1) name, $(2) time limit in seconds, $(3) command. A check passes only on
# exit status 0 with a PASS line, a FIGURE line and no FAIL line in its log.

define run_check
	@mkdir -p $(CHECKS_BUILD)
	@echo "check $(1)"
	@timeout $(2) $(3) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL|note)' $(CHECKS_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then \
	    echo "FAIL $(1) timed out after $(2) s"; exit 1; \
	elif [ $$status -ne 0 ] || grep -q '^FAIL' $(CHECKS_BUILD)/$(1).log \
	     || ! grep -q '^PASS' $(CHECKS_BUILD)/$(1).log || ! grep -q '^FIGURE' $(CHECKS_BUILD)/$(1).log; then \
	    tail -n 15 $(CHECKS_BUILD)/$(1).log | grep -vE '^(FIGURE|PASS|FAIL)'; \
	    echo "FAIL $(1) (exit $$status, log $(CHECKS_BUILD)/$(1).log)"; exit 1; \
	fi
endef

CHECK_NAMES := slvt power-tracks gds-layers rmw-bound four-state clock-tree

# Only the spare layout has spare cells, so SPARE_CHECK=1 adds their check
CHECK_NAMES += $(if $(SPARE_CHECK),spares)

.PHONY: checks checks-faults checks-spares-faults checks-spares-used-faults $(addprefix check-,$(CHECK_NAMES)) \
        check-spares

# Every check runs, and the summary fails if one of them failed
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

checks-faults:
	bash tests/cases/check_faults.sh $(CHECK_DEF) $(CHECK_GDS)

checks-spares-faults:
	bash tests/cases/spare_faults.sh $(CHECK_DEF)

checks-spares-used-faults:
	bash tests/cases/spare_used_faults.sh $(CHECK_DEF) $(SPARE_USED)

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

check-slvt:
	$(call run_check,slvt,300,tclsh scripts/check_slvt.tcl $(SLVT_LIMIT_PCT) $(CHECK_DEF) $(CELL_LEFS))

check-power-tracks:
	$(call run_check,power-tracks,600,tclsh scripts/check_power_tracks.tcl $(CHECK_DEF) $(TECH_LEF) \
	    M6=$(M6_TRACKS_PCT) M7=$(M7_TRACKS_PCT))

check-gds-layers:
	$(call run_check,gds-layers,600,$(CHECK_PYTHON) scripts/check_gds_layers.py $(CHECK_GDS) \
	    --layer-properties $(LAYER_PROPERTIES) --absent $(REMOVED_LAYERS))

check-spares:
	$(call run_check,spares,300,$(CHECK_PYTHON) scripts/check_spares.py $(CHECK_DEF) --lef $(CELL_LEFS) \
	    --groups $(SPARE_GROUPS) --reach-um $(SPARE_REACH_UM) --radius-um $(SPARE_RADIUS_UM) \
	    --tie-low $(SPARE_TIE_LOW) --tie-high $(SPARE_TIE_HIGH) --roles $(SPARE_ROLES) \
	    $(if $(SPARE_USED),--used $(SPARE_USED)))

# Parasitics are extracted from the routed layout. CHECK_WIRES=placement
# estimates them instead, for a placed layout.
CLOCK_CHECK_ENV = env FLOW_HOME=$(FLOW_HOME) PLATFORM_BUILD=$(PLATFORM_BUILD) CHECK_DEF=$(CHECK_DEF) \
                  CHECK_SDC=$(SDC_FUNC) CHECK_WORK=$(CHECKS_BUILD)/clock_tree CHECK_PARASITICS=$(CHECK_WIRES)
CLOCK_CHECK_STA = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# The mean register arrivals follow at each corner, in a session of its own,
# on the parasitics that the report extracted.
check-clock-tree:
	$(call run_check,clock-tree,2400,sh -c "$(CLOCK_CHECK_ENV) $(CLOCK_CHECK_STA) scripts/clock_tree_report.tcl \
	    $(if $(filter extract,$(CHECK_WIRES)),$(foreach corner,SS TT FF,\
	    && $(CLOCK_CHECK_ENV) CHECK_CORNER=$(corner) $(CLOCK_CHECK_STA) scripts/clock_arrivals.tcl))")

# Cell counts by origin, a report for the run records and no check
.PHONY: cell-breakdown

cell-breakdown:
	@mkdir -p $(CHECKS_BUILD)
	env FLOW_HOME=$(FLOW_HOME) PLATFORM_BUILD=$(PLATFORM_BUILD) BREAKDOWN_DEF=$(CHECK_DEF) \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/cell_breakdown.tcl \
	    > $(CHECKS_BUILD)/cell-breakdown.log 2>&1 || { tail -n 15 $(CHECKS_BUILD)/cell-breakdown.log; exit 1; }
	@sed -n '/^clock\|^hold\|^synthesis\|^timing\|^total/p' $(CHECKS_BUILD)/cell-breakdown.log

# Register hold padding by the clock branches of launch and capture, a report
# for the run records and no check. Parasitics come from the final stage.
.PHONY: hold-groups

hold-groups:
	@mkdir -p $(CHECKS_BUILD)
	env FLOW_HOME=$(FLOW_HOME) PLATFORM_BUILD=$(PLATFORM_BUILD) GROUPS_DEF=$(CHECK_DEF) \
	    GROUPS_SPEF=$(BLOCK_BUILD)/6_final.spef GROUPS_SDC=$(SDC_FUNC) GROUPS_OUT=$(CHECKS_BUILD)/hold_groups.tsv \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/hold_groups.tcl \
	    > $(CHECKS_BUILD)/hold-groups.log 2>&1 || { tail -n 15 $(CHECKS_BUILD)/hold-groups.log; exit 1; }
	python3 scripts/hold_groups.py $(CHECKS_BUILD)/hold_groups.tsv

# ------------------------------------------------------------------------------
# Simulation checks
# ------------------------------------------------------------------------------

RMW_BUILD := $(CHECKS_BUILD)/rmw_bound

# A layout of the same cycle table is held to its exact span with RMW_SPAN
RMW_SPAN  ?=

check-rmw-bound:
	@rm -rf $(RMW_BUILD)
	$(call run_check,rmw-bound,900,sh -c "verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module rmw_bound_tb -Mdir $(RMW_BUILD) -j $(CHECK_THREADS) -o rmw_bound_tb \
	    $(SIMULATION_FILES) scripts/rmw_bound/rmw_bound_tb.sv && $(RMW_BUILD)/rmw_bound_tb $(if $(RMW_SPAN),+span=$(RMW_SPAN))")

# The four-state run needs the simulator's own command line
FOUR_STATE_FILES = $(SIMULATION_FILES) scripts/four_state/four_state_tb.sv

include tools/four_state.mk
