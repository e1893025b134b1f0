# ------------------------------------------------------------------------------
# spare.mk -- spare cell groups on the low-power revision
# ------------------------------------------------------------------------------
# Included at the end of lp/lp.mk. The steps of spare/ run on the revision's
# routed layout, which stays as it is; the spares go into a folder of their own.

LP_SPARE_BASE    ?= $(LP_LAYOUT)
LP_SPARE_LAYOUT  := $(LP_FINAL)
LP_SPARE_PLAN    := $(LP_SPARE_LAYOUT)/spare_plan.txt
LP_SPARE_STAMPS  := $(LP_SPARE_LAYOUT)/stamps
LP_SPARE_REPORTS := $(LP_SPARE_LAYOUT)/reports

.PHONY: lp-spare-plan lp-spare-layout lp-spare-changes lp-spare-gds lp-spare-check lp-spare-check-faults \
        lp-spare-scan-check

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# The release 1.3 plan options, on the revision's placed logic

$(LP_SPARE_STAMPS)/spare_plan.md5: $(LP_SPARE_BASE)/6_final.def FORCE
	$(call write_stamp,spare/spare_plan.py spare/spare.mk spare/spare_groups.mk lp/spare.mk \
	    $(LP_SPARE_BASE)/6_final.def $(SPARE_PLAN_LEFS))

$(LP_SPARE_PLAN): $(LP_SPARE_STAMPS)/spare_plan.md5
	@mkdir -p $(LP_SPARE_REPORTS)
	python3 spare/spare_plan.py --def $(LP_SPARE_BASE)/6_final.def --lef $(SPARE_PLAN_LEFS) $(SPARE_PLAN_OPTIONS) \
	    --out $@.new > $(LP_SPARE_REPORTS)/spare_plan.figures || { cat $(LP_SPARE_REPORTS)/spare_plan.figures; exit 1; }
	@mv $@.new $@
	@cat $(LP_SPARE_REPORTS)/spare_plan.figures

lp-spare-plan: $(LP_SPARE_PLAN)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The three steps of the release 1.3 stage with the revision's settings. The
# thread count stays fixed here, because the detailed route of the tie nets
# may differ with it.

LP_SPARE_THREADS := 4
LP_SPARE_COMMON  := spare/spare_setup.tcl $(BLOCK_DIR)/setup.tcl flow/lib/platform.tcl flow/lib/stage.tcl \
                    $(LP_SETTINGS) $(PLATFORM_FILES) $(LP_SDC) tools/tools.mk lp/spare.mk
LP_SPARE_STAGE    = FLOW_BUILD=$(LP_SPARE_LAYOUT) FLOW_SDC=$(LP_SDC) FLOW_SETTINGS=$(LP_SETTINGS) \
                    SPARE_BASE=$(LP_SPARE_BASE) SPARE_PLAN=$(LP_SPARE_PLAN) \
                    $(PNR) -threads $(LP_SPARE_THREADS) -no_splash -exit

LP_SPARE_PLACE_INPUTS := $(LP_SPARE_PLAN) $(LP_SPARE_BASE)/6_final.odb spare/spare_place.tcl $(LP_SPARE_COMMON)
LP_SPARE_ROUTE_INPUTS := $(LP_SPARE_LAYOUT)/spare_1_place.odb spare/spare_route.tcl $(LP_SPARE_COMMON)
LP_SPARE_FINAL_INPUTS := $(LP_SPARE_LAYOUT)/spare_2_route.odb spare/spare_final.tcl \
                         $(LP_SPARE_BASE)/reports/6_final.figures $(LP_SPARE_COMMON)

$(LP_SPARE_LAYOUT)/%: FLOW_LOGS := $(LP_SPARE_LAYOUT)/logs

$(LP_SPARE_STAMPS)/spare_place.md5: $(LP_SPARE_PLAN) $(LP_SPARE_BASE)/6_final.odb FORCE
	$(call write_stamp,$(LP_SPARE_PLACE_INPUTS))

$(LP_SPARE_STAMPS)/spare_route.md5: $(LP_SPARE_LAYOUT)/spare_1_place.odb FORCE
	$(call write_stamp,$(LP_SPARE_ROUTE_INPUTS))

$(LP_SPARE_STAMPS)/spare_final.md5: $(LP_SPARE_LAYOUT)/spare_2_route.odb $(LP_SPARE_BASE)/reports/6_final.figures FORCE
	$(call write_stamp,$(LP_SPARE_FINAL_INPUTS))

$(LP_SPARE_LAYOUT)/spare_1_place.odb: $(LP_SPARE_STAMPS)/spare_place.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_1_place,$(LP_SPARE_STAGE) spare/spare_place.tcl)

$(LP_SPARE_LAYOUT)/spare_2_route.odb: $(LP_SPARE_STAMPS)/spare_route.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_2_route,$(LP_SPARE_STAGE) spare/spare_route.tcl)

$(LP_SPARE_LAYOUT)/6_final.odb $(LP_SPARE_LAYOUT)/6_final.def $(LP_SPARE_LAYOUT)/6_final.v \
$(LP_SPARE_LAYOUT)/6_final.spef &: $(LP_SPARE_STAMPS)/spare_final.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_3_final,$(LP_SPARE_STAGE) spare/spare_final.tcl)

lp-spare-layout: $(addprefix $(LP_SPARE_LAYOUT)/6_final.,odb def v spef)

# ------------------------------------------------------------------------------
# Changes against the revision
# ------------------------------------------------------------------------------
# Cells, filler and routes of both final DEFs, and the worst paths through
# every net that the route moved, each layout on its own parasitics

LP_SPARE_CHANGE_INPUTS := spare/spare_changes.py spare/spare_paths.tcl $(LP_SPARE_COMMON) \
                          $(addprefix $(LP_SPARE_BASE)/6_final.,def odb spef) \
                          $(addprefix $(LP_SPARE_LAYOUT)/6_final.,def odb spef)
LP_SPARE_PATHS_STAGE    = SPARE_PATHS_NETS=$(LP_SPARE_REPORTS)/6_final_changes_rerouted.txt $(LP_SPARE_STAGE) \
                          spare/spare_paths.tcl

$(LP_SPARE_STAMPS)/spare_changes.md5: $(LP_SPARE_LAYOUT)/6_final.def FORCE
	$(call write_stamp,$(LP_SPARE_CHANGE_INPUTS))

$(LP_SPARE_REPORTS)/spare_changes.figures: $(LP_SPARE_STAMPS)/spare_changes.md5
	python3 spare/spare_changes.py --start $(LP_SPARE_BASE)/6_final.def --final $(LP_SPARE_LAYOUT)/6_final.def \
	    --lists $(LP_SPARE_REPORTS)/6_final_changes > $@.new || { cat $@.new; exit 1; }
	$(call timed_stage,spare_4_paths_start,SPARE_PATHS_LAYOUT=$(LP_SPARE_BASE)/6_final \
	    SPARE_PATHS_TABLE=$(LP_SPARE_REPORTS)/spare_paths_start.txt $(LP_SPARE_PATHS_STAGE))
	$(call timed_stage,spare_4_paths,SPARE_PATHS_LAYOUT=$(LP_SPARE_LAYOUT)/6_final \
	    SPARE_PATHS_TABLE=$(LP_SPARE_REPORTS)/spare_paths_final.txt \
	    SPARE_PATHS_START=$(LP_SPARE_REPORTS)/spare_paths_start.txt $(LP_SPARE_PATHS_STAGE))
	@mv $@.new $@
	@cat $@ $(LP_SPARE_REPORTS)/spare_paths.figures

lp-spare-changes: $(LP_SPARE_REPORTS)/spare_changes.figures

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

LP_SPARE_GDS_INPUTS := $(LP_SPARE_LAYOUT)/6_final.def flow/lib/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS) $(KIT_GDS)

$(LP_SPARE_STAMPS)/spare_gds.md5: $(LP_SPARE_LAYOUT)/6_final.def FORCE
	$(call write_stamp,$(LP_SPARE_GDS_INPUTS))

$(LP_SPARE_LAYOUT)/6_final.gds: $(LP_SPARE_STAMPS)/spare_gds.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_5_gds,$(KLAYOUT) -zz -r flow/lib/gds.py \
	    -rd def=$(LP_SPARE_LAYOUT)/6_final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd allow_empty="fakeram7_.*")

lp-spare-gds: $(LP_SPARE_LAYOUT)/6_final.gds

# ------------------------------------------------------------------------------
# Spare check and scan shift
# ------------------------------------------------------------------------------
# The chains are the revision's, and the spare flops stand outside them with
# SE and SI tied low.

lp-spare-check: $(LP_SPARE_LAYOUT)/6_final.def
	$(MAKE) --no-print-directory -f scripts/checks.mk check-spares CHECK_DEF=$< CHECKS_BUILD=$(LP_SPARE_LAYOUT)/checks

lp-spare-check-faults: $(LP_SPARE_LAYOUT)/6_final.def
	bash tests/cases/spare_faults.sh $<

lp-spare-scan-check: $(LP_SPARE_LAYOUT)/6_final.v
	python3 scripts/scan_shift/scan_shift.py --netlist $< --chains $(LP_SPARE_BASE)/scan_chains.txt \
	    --unchained 'spare_*' --work $(LP_SPARE_LAYOUT)/scan_shift
