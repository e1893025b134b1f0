# ------------------------------------------------------------------------------
# spare.mk -- spare cell groups on the product's layout
# ------------------------------------------------------------------------------
# Included at the end of fix/fix.mk. The steps of spare/ run on the product's
# routed layout, which stays as it is; the spares go into a folder of their own.

SPARE_BASE_LAYOUT := $(PRODUCT_LAYOUT)
SPARE_LAYOUT  := $(PRODUCT_FINAL)
SPARE_PLAN    := $(SPARE_LAYOUT)/spare_plan.txt
SPARE_STAMPS  := $(SPARE_LAYOUT)/stamps
SPARE_REPORTS := $(SPARE_LAYOUT)/reports

.PHONY: spare-plan spare-layout spare-changes spare-gds spare-check spare-check-faults \
        spare-scan-check spare-picture

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# The plan options of release 1.3, on the product's placed logic. A center
# keeps the halo and 0.5 um more from a macro, and keeps out of the lower
# 30 um of each pin channel and the 15 um of rows beneath it.

include spare/spare_groups.mk

SPARE_GROUP_AREA   := 2.68
SPARE_PLAN_LEFS    := $(foreach flavor,$(CELL_FLAVORS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                      $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
SPARE_PLAN_OPTIONS := --groups $(SPARE_GROUPS) --reach $(SPARE_REACH_UM) --group-radius 6 \
                      --group-area $(SPARE_GROUP_AREA) --macro-margin 1.5 --channel-width 15 \
                      --mouth-below 15 --mouth-above 30

$(SPARE_STAMPS)/spare_plan.md5: $(SPARE_BASE_LAYOUT)/6_final.def FORCE
	$(call write_stamp,spare/spare_plan.py spare/spare_groups.mk fix/spare.mk \
	    $(SPARE_BASE_LAYOUT)/6_final.def $(SPARE_PLAN_LEFS))

$(SPARE_PLAN): $(SPARE_STAMPS)/spare_plan.md5
	@mkdir -p $(SPARE_REPORTS)
	python3 spare/spare_plan.py --def $(SPARE_BASE_LAYOUT)/6_final.def --lef $(SPARE_PLAN_LEFS) $(SPARE_PLAN_OPTIONS) \
	    --out $@.new > $(SPARE_REPORTS)/spare_plan.figures || { cat $(SPARE_REPORTS)/spare_plan.figures; exit 1; }
	@mv $@.new $@
	@cat $(SPARE_REPORTS)/spare_plan.figures

spare-plan: $(SPARE_PLAN)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The three steps of the release 1.3 stage with the product's settings. The
# thread count stays fixed here, because the detailed route of the tie nets
# may differ with it.

SPARE_THREADS := 4
SPARE_COMMON  := spare/spare_setup.tcl $(BLOCK_DIR)/setup.tcl flow/lib/platform.tcl flow/lib/stage.tcl \
                    $(PRODUCT_SETTINGS) $(PLATFORM_FILES) $(SDC_FUNC) tools/tools.mk fix/spare.mk
SPARE_STAGE    = FLOW_BUILD=$(SPARE_LAYOUT) FLOW_SDC=$(SDC_FUNC) FLOW_SETTINGS=$(PRODUCT_SETTINGS) \
                    SPARE_BASE=$(SPARE_BASE_LAYOUT) SPARE_PLAN=$(SPARE_PLAN) \
                    $(PNR) -threads $(SPARE_THREADS) -no_splash -exit

SPARE_PLACE_INPUTS := $(SPARE_PLAN) $(SPARE_BASE_LAYOUT)/6_final.odb spare/spare_place.tcl $(SPARE_COMMON)
SPARE_ROUTE_INPUTS := $(SPARE_LAYOUT)/spare_1_place.odb spare/spare_route.tcl $(SPARE_COMMON)
SPARE_FINAL_INPUTS := $(SPARE_LAYOUT)/spare_2_route.odb spare/spare_final.tcl \
                         $(SPARE_BASE_LAYOUT)/reports/6_final.figures $(SPARE_COMMON)

$(SPARE_LAYOUT)/%: FLOW_LOGS := $(SPARE_LAYOUT)/logs

$(SPARE_STAMPS)/spare_place.md5: $(SPARE_PLAN) $(SPARE_BASE_LAYOUT)/6_final.odb FORCE
	$(call write_stamp,$(SPARE_PLACE_INPUTS))

$(SPARE_STAMPS)/spare_route.md5: $(SPARE_LAYOUT)/spare_1_place.odb FORCE
	$(call write_stamp,$(SPARE_ROUTE_INPUTS))

$(SPARE_STAMPS)/spare_final.md5: $(SPARE_LAYOUT)/spare_2_route.odb $(SPARE_BASE_LAYOUT)/reports/6_final.figures FORCE
	$(call write_stamp,$(SPARE_FINAL_INPUTS))

$(SPARE_LAYOUT)/spare_1_place.odb: $(SPARE_STAMPS)/spare_place.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_1_place,$(SPARE_STAGE) spare/spare_place.tcl)

$(SPARE_LAYOUT)/spare_2_route.odb: $(SPARE_STAMPS)/spare_route.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_2_route,$(SPARE_STAGE) spare/spare_route.tcl)

$(SPARE_LAYOUT)/6_final.odb $(SPARE_LAYOUT)/6_final.def $(SPARE_LAYOUT)/6_final.v \
$(SPARE_LAYOUT)/6_final.spef &: $(SPARE_STAMPS)/spare_final.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_3_final,$(SPARE_STAGE) spare/spare_final.tcl)

spare-layout: $(addprefix $(SPARE_LAYOUT)/6_final.,odb def v spef)

# ------------------------------------------------------------------------------
# Changes against the routed layout
# ------------------------------------------------------------------------------
# Cells, filler and routes of both final DEFs, and the worst paths through
# every net that the route moved, each layout on its own parasitics

SPARE_CHANGE_INPUTS := spare/spare_changes.py spare/spare_paths.tcl $(SPARE_COMMON) \
                          $(addprefix $(SPARE_BASE_LAYOUT)/6_final.,def odb spef) \
                          $(addprefix $(SPARE_LAYOUT)/6_final.,def odb spef)
SPARE_PATHS_STAGE    = SPARE_PATHS_NETS=$(SPARE_REPORTS)/6_final_changes_rerouted.txt $(SPARE_STAGE) \
                          spare/spare_paths.tcl

$(SPARE_STAMPS)/spare_changes.md5: $(SPARE_LAYOUT)/6_final.def FORCE
	$(call write_stamp,$(SPARE_CHANGE_INPUTS))

$(SPARE_REPORTS)/spare_changes.figures: $(SPARE_STAMPS)/spare_changes.md5
	python3 spare/spare_changes.py --start $(SPARE_BASE_LAYOUT)/6_final.def --final $(SPARE_LAYOUT)/6_final.def \
	    --lists $(SPARE_REPORTS)/6_final_changes > $@.new || { cat $@.new; exit 1; }
	$(call timed_stage,spare_4_paths_start,SPARE_PATHS_LAYOUT=$(SPARE_BASE_LAYOUT)/6_final \
	    SPARE_PATHS_TABLE=$(SPARE_REPORTS)/spare_paths_start.txt $(SPARE_PATHS_STAGE))
	$(call timed_stage,spare_4_paths,SPARE_PATHS_LAYOUT=$(SPARE_LAYOUT)/6_final \
	    SPARE_PATHS_TABLE=$(SPARE_REPORTS)/spare_paths_final.txt \
	    SPARE_PATHS_START=$(SPARE_REPORTS)/spare_paths_start.txt $(SPARE_PATHS_STAGE))
	@mv $@.new $@
	@cat $@ $(SPARE_REPORTS)/spare_paths.figures

spare-changes: $(SPARE_REPORTS)/spare_changes.figures

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

SPARE_GDS_INPUTS := $(SPARE_LAYOUT)/6_final.def flow/lib/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS) $(KIT_GDS)

$(SPARE_STAMPS)/spare_gds.md5: $(SPARE_LAYOUT)/6_final.def FORCE
	$(call write_stamp,$(SPARE_GDS_INPUTS))

$(SPARE_LAYOUT)/6_final.gds: $(SPARE_STAMPS)/spare_gds.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_5_gds,$(KLAYOUT) -zz -r flow/lib/gds.py \
	    -rd def=$(SPARE_LAYOUT)/6_final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd allow_empty="fakeram7_.*")

spare-gds: $(SPARE_LAYOUT)/6_final.gds

# ------------------------------------------------------------------------------
# Spare check and scan shift
# ------------------------------------------------------------------------------
# The chains are the product's, and the spare flops stand outside them with
# SE and SI tied low.

spare-check: $(SPARE_LAYOUT)/6_final.def
	$(MAKE) --no-print-directory -f scripts/checks.mk check-spares CHECK_DEF=$< CHECKS_BUILD=$(SPARE_LAYOUT)/checks

spare-check-faults: $(SPARE_LAYOUT)/6_final.def
	bash tests/cases/spare_faults.sh $<

spare-scan-check: $(SPARE_LAYOUT)/6_final.v
	python3 scripts/scan_shift/scan_shift.py --netlist $< --chains $(SPARE_BASE_LAYOUT)/scan_chains.txt \
	    --unchained 'spare_*' --work $(SPARE_LAYOUT)/scan_shift

# The spare groups over the placement, for the README
spare-picture: $(SPARE_LAYOUT)/6_final.def
	python3 spare/spare_picture.py --def $< --lef $(SPARE_PLAN_LEFS) --reach $(SPARE_REACH_UM) \
	    --out doc/images/saida_pdet_spares.png
