# ------------------------------------------------------------------------------
# spare.mk -- spare cell groups of release 1.3 on the release 1.2 layout
# ------------------------------------------------------------------------------
# Not part of the build from release 1.9, whose Makefile does not include
# this file; it runs at commit 814c798. There it was included by the
# Makefile after eco/eco.mk. The release 1.2 layout is built
# by the ECO's rules and stays as it is; the spares go into a copy.

SPARE_BUILD   := build/spare
SPARE_LAYOUT  := $(SPARE_BUILD)/saida_pdet
SPARE_CONFIG  := signoff/saida_pdet_spare.toml
SPARE_PLAN    := $(SPARE_BUILD)/spare_plan.txt
SPARE_STAMPS  := $(SPARE_LAYOUT)/stamps
SPARE_REPORTS := $(SPARE_LAYOUT)/reports

.PHONY: spare-plan spare-layout spare-gds spare-scan-check spare-scan-faults spare-checks spare-checks-faults \
        spare-picture \
        spare-handoff spare-handoff-check

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# A center keeps the halo and 0.5 um more from a macro, and keeps out of
# the lower 30 um of each pin channel and the 15 um of rows beneath it.

include spare/spare_groups.mk

SPARE_GROUP_AREA   := 2.68
SPARE_PLAN_LEFS    := $(foreach flavor,$(CELL_FLAVORS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                      $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
SPARE_PLAN_OPTIONS := --groups $(SPARE_GROUPS) --reach $(SPARE_REACH_UM) --group-radius 6 \
                      --group-area $(SPARE_GROUP_AREA) --macro-margin 1.5 --channel-width 15 \
                      --mouth-below 15 --mouth-above 30

$(SPARE_STAMPS)/spare_plan.md5: $(ECO_LAYOUT)/6_final.def FORCE
	$(call write_stamp,spare/spare_plan.py spare/spare.mk spare/spare_groups.mk $(ECO_LAYOUT)/6_final.def $(SPARE_PLAN_LEFS))

$(SPARE_PLAN): $(SPARE_STAMPS)/spare_plan.md5
	@mkdir -p $(SPARE_REPORTS)
	python3 spare/spare_plan.py --def $(ECO_LAYOUT)/6_final.def --lef $(SPARE_PLAN_LEFS) $(SPARE_PLAN_OPTIONS) \
	    --out $@ | tee $(SPARE_REPORTS)/spare_plan.figures

spare-plan: $(SPARE_PLAN)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Three steps on the routed release 1.2 database, each saving its database:
# the groups in the filler with their ties, the incremental route of the tie
# nets, and filler and final views. A step runs again only when its inputs'
# content changed.

SPARE_COMMON := spare/spare_setup.tcl $(BLOCK_DIR)/setup.tcl $(FLOW_LIB) $(PLATFORM_FILES) $(SDC_FUNC) tools/tools.mk
SPARE_STAGE   = FLOW_BUILD=$(SPARE_LAYOUT) SPARE_BASE=$(ECO_LAYOUT) SPARE_PLAN=$(SPARE_PLAN) $(PNR_STAGE)

SPARE_PLACE_INPUTS := $(SPARE_PLAN) $(ECO_LAYOUT)/6_final.odb spare/spare_place.tcl $(SPARE_COMMON)
SPARE_ROUTE_INPUTS := $(SPARE_LAYOUT)/spare_1_place.odb spare/spare_route.tcl $(SPARE_COMMON)
SPARE_FINAL_INPUTS := $(SPARE_LAYOUT)/spare_2_route.odb spare/spare_final.tcl $(ECO_LAYOUT)/reports/6_final.figures \
                      $(SPARE_COMMON)

$(SPARE_LAYOUT)/%: FLOW_LOGS := $(SPARE_LAYOUT)/logs

$(SPARE_STAMPS)/spare_place.md5: $(SPARE_PLAN) $(ECO_LAYOUT)/6_final.odb FORCE
	$(call write_stamp,$(SPARE_PLACE_INPUTS))

$(SPARE_STAMPS)/spare_route.md5: $(SPARE_LAYOUT)/spare_1_place.odb FORCE
	$(call write_stamp,$(SPARE_ROUTE_INPUTS))

$(SPARE_STAMPS)/spare_final.md5: $(SPARE_LAYOUT)/spare_2_route.odb FORCE
	$(call write_stamp,$(SPARE_FINAL_INPUTS))

$(SPARE_LAYOUT)/spare_1_place.odb: $(SPARE_STAMPS)/spare_place.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_1_place,$(SPARE_STAGE) spare/spare_place.tcl)

$(SPARE_LAYOUT)/spare_2_route.odb: $(SPARE_STAMPS)/spare_route.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_2_route,$(SPARE_STAGE) spare/spare_route.tcl)

$(SPARE_LAYOUT)/6_final.odb $(SPARE_LAYOUT)/6_final.def $(SPARE_LAYOUT)/6_final.v $(SPARE_LAYOUT)/6_final.spef &: \
        $(SPARE_STAMPS)/spare_final.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,spare_3_final,$(SPARE_STAGE) spare/spare_final.tcl)

# ------------------------------------------------------------------------------
# Changes against release 1.2
# ------------------------------------------------------------------------------
# Cells, filler and routes of the two final DEFs, then the worst paths
# through every net whose wires the route moved, on each layout with its own
# parasitics.

SPARE_CHANGE_INPUTS := spare/spare_changes.py spare/spare_paths.tcl $(SPARE_COMMON) \
                       $(addprefix $(ECO_LAYOUT)/6_final.,def odb spef) $(addprefix $(SPARE_LAYOUT)/6_final.,def odb spef)
SPARE_PATHS_STAGE    = SPARE_PATHS_NETS=$(SPARE_REPORTS)/6_final_changes_rerouted.txt $(SPARE_STAGE) spare/spare_paths.tcl

$(SPARE_STAMPS)/spare_changes.md5: $(SPARE_LAYOUT)/6_final.def FORCE
	$(call write_stamp,$(SPARE_CHANGE_INPUTS))

$(SPARE_REPORTS)/spare_changes.figures: $(SPARE_STAMPS)/spare_changes.md5
	python3 spare/spare_changes.py --start $(ECO_LAYOUT)/6_final.def --final $(SPARE_LAYOUT)/6_final.def \
	    --lists $(SPARE_REPORTS)/6_final_changes > $@.new || { cat $@.new; exit 1; }
	$(call timed_stage,spare_4_paths_start,SPARE_PATHS_LAYOUT=$(ECO_LAYOUT)/6_final \
	    SPARE_PATHS_TABLE=$(SPARE_REPORTS)/spare_paths_start.txt $(SPARE_PATHS_STAGE))
	$(call timed_stage,spare_4_paths,SPARE_PATHS_LAYOUT=$(SPARE_LAYOUT)/6_final \
	    SPARE_PATHS_TABLE=$(SPARE_REPORTS)/spare_paths_final.txt \
	    SPARE_PATHS_START=$(SPARE_REPORTS)/spare_paths_start.txt $(SPARE_PATHS_STAGE))
	@mv $@.new $@
	@cat $@ $(SPARE_REPORTS)/spare_paths.figures

spare-layout: $(SPARE_REPORTS)/spare_changes.figures

# ------------------------------------------------------------------------------
# GDS, scan shift, checks and picture
# ------------------------------------------------------------------------------
# The same merge as the base's GDS. The chains are those of release 1.2,
# and the spare flops stand outside them with SE and SI tied low.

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

spare-scan-check: $(SPARE_LAYOUT)/6_final.v
	python3 scripts/scan_shift/scan_shift.py --netlist $(SPARE_LAYOUT)/6_final.v \
	    --chains $(ECO_LAYOUT)/scan_chains.txt --unchained 'spare_*' --work $(SPARE_BUILD)/scan_shift

spare-scan-faults: $(SPARE_LAYOUT)/6_final.v
	bash tests/cases/scan_shift_unchained.sh $(SPARE_LAYOUT)/6_final.v $(ECO_LAYOUT)/scan_chains.txt

# The project's own checks on the spare layout and the release 1.2 RTL, the
# spare check among them
spare-checks:
	$(MAKE) checks FLOW_STAGES=0 DESIGN_JSON=$(ECO_DESIGN) BLOCK_BUILD=$(SPARE_LAYOUT) CHECKS_BUILD=$(SPARE_BUILD)/checks SPARE_CHECK=1

spare-checks-faults: $(SPARE_LAYOUT)/6_final.def
	$(MAKE) checks-spares-faults CHECK_DEF=$(SPARE_LAYOUT)/6_final.def

spare-picture: $(SPARE_LAYOUT)/6_final.def
	python3 spare/spare_picture.py --def $< --lef $(SPARE_PLAN_LEFS) --reach $(SPARE_REACH_UM) \
	    --out doc/images/saida_pdet_spares.png

# ------------------------------------------------------------------------------
# Hand-off of the spare layout
# ------------------------------------------------------------------------------

SPARE_FINAL_VIEWS := $(addprefix $(SPARE_LAYOUT)/6_final.,odb def v gds)

spare-handoff: $(SPARE_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(SPARE_FINAL_VIEWS)) handoff FLOW_STAGES=0 BLOCK_BUILD=$(SPARE_LAYOUT) \
	    HANDOFF_CONFIG=$(SPARE_CONFIG) HANDOFF_BUILD=$(SPARE_BUILD)/handoff

spare-handoff-check: $(SPARE_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(SPARE_FINAL_VIEWS)) handoff-check FLOW_STAGES=0 BLOCK_BUILD=$(SPARE_LAYOUT) \
	    HANDOFF_CONFIG=$(SPARE_CONFIG) HANDOFF_BUILD=$(SPARE_BUILD)/handoff \
	    HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/saida_pdet_spare/report.json
