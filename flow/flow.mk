# ------------------------------------------------------------------------------
# flow.mk -- reduced stack and layout stages from synthesis to GDS
# ------------------------------------------------------------------------------

DESIGN_JSON    ?= design.json
SDC_FUNC       ?= constraints/saida_pdet_func.sdc
BLOCK_BUILD    ?= build/saida_pdet
PLATFORM_BUILD ?= build/platform
FLOW_HOME      ?= /opt/orfs/flow
FLOW_THREADS   := 8

# With FLOW_STAGES=0 the layout stage rules are left out, for a call that
# reads the final views of another folder (an ECO's) whose own rules make
# them, so that neither the flow's rules nor make's warnings touch it.
FLOW_STAGES    ?= 1

# Settings of another configuration of the block (the speed grade's),
# sourced by the layout setup after the block's own
FLOW_SETTINGS  ?=

DESIGN_TOP   := $(shell tclsh flow/lib/design_json.tcl $(DESIGN_JSON) top 2>/dev/null)
RTL_FILES    := $(shell tclsh flow/lib/design_json.tcl $(DESIGN_JSON) files 2>/dev/null)
RTL_INCLUDES := $(shell tclsh flow/lib/design_json.tcl $(DESIGN_JSON) inc 2>/dev/null)

FLOW_STAMPS := $(BLOCK_BUILD)/stamps
FLOW_LOGS   := $(BLOCK_BUILD)/logs
KIT_DIR     := $(FLOW_HOME)/platforms/asap7
BLOCK_DIR   := flow/saida_pdet

export FLOW_HOME
export FLOW_BUILD   = $(BLOCK_BUILD)
export FLOW_SDC     = $(SDC_FUNC)
export FLOW_THREADS
export FLOW_SETTINGS
export PLATFORM_BUILD

.PHONY: platform synth floorplan place cts route eco final gds flow-clean FORCE

platform:  $(PLATFORM_BUILD)/asap7_tech_1x_201209_m7.lef
synth:     $(BLOCK_BUILD)/1_synth.v
floorplan: $(BLOCK_BUILD)/2_floorplan.odb
place:     $(BLOCK_BUILD)/3_place.odb
cts:       $(BLOCK_BUILD)/4_cts.odb
route:     $(BLOCK_BUILD)/5_route.odb
eco:       $(BLOCK_BUILD)/5_eco.odb
final:     $(BLOCK_BUILD)/6_final.odb
gds:       $(BLOCK_BUILD)/6_final.gds

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the md5 sums of one stage's inputs and is written again only
# when they change. Stages depend on stamps, so they rerun when an input's
# content changes and never for its date alone.

define write_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage into its log and records its wall time
define timed_stage
	@start=$$(date +%s); \
	echo "$(1): $(2)" > $(FLOW_LOGS)/$(1).log; \
	if $(2) >> $(FLOW_LOGS)/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/runtimes.txt; \
	else \
	    rm -f $@; tail -n 40 $(FLOW_LOGS)/$(1).log; echo "$(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
	fi
endef

FLOW_LIB := flow/lib/platform.tcl flow/lib/stage.tcl $(FLOW_SETTINGS)

# ------------------------------------------------------------------------------
# Reduced stack
# ------------------------------------------------------------------------------

PLATFORM_FILES  := $(addprefix $(PLATFORM_BUILD)/,asap7_tech_1x_201209_m7.lef setRC_m7.tcl make_tracks_m7.tcl rcx_patterns_m7.rules)
PLATFORM_INPUTS := flow/platform/reduce_stack.tcl $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(KIT_DIR)/setRC.tcl $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/rcx_patterns.rules

$(PLATFORM_BUILD)/platform.md5: FORCE
	$(call write_stamp,$(PLATFORM_INPUTS))

$(PLATFORM_FILES) &: $(PLATFORM_BUILD)/platform.md5
	tclsh flow/platform/reduce_stack.tcl $(KIT_DIR) $(PLATFORM_BUILD)

# ------------------------------------------------------------------------------
# Synthesis, floorplan and placement
# ------------------------------------------------------------------------------
# Hooks of the scan insertion are picked up when their scripts exist.

SYNTH_INPUTS     := $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/lib/platform.tcl $(PLATFORM_FILES)
FLOORPLAN_INPUTS := $(BLOCK_BUILD)/1_synth.v $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/floorplan.tcl \
                    $(BLOCK_DIR)/pdn.tcl $(FLOW_LIB) $(PLATFORM_FILES)
PLACE_INPUTS     := $(BLOCK_BUILD)/2_floorplan.odb $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/place.tcl \
                    $(wildcard $(BLOCK_DIR)/scan_swap.tcl $(BLOCK_DIR)/scan_stitch.tcl) $(FLOW_LIB)

ifeq ($(FLOW_STAGES),1)
$(FLOW_STAMPS)/synth.md5: $(PLATFORM_FILES) FORCE
	$(call write_stamp,$(SYNTH_INPUTS))

$(FLOW_STAMPS)/floorplan.md5: $(BLOCK_BUILD)/1_synth.v FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.md5: $(BLOCK_BUILD)/2_floorplan.odb FORCE
	$(call write_stamp,$(PLACE_INPUTS))

$(BLOCK_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,2_floorplan,$(PNR_STAGE) $(BLOCK_DIR)/floorplan.tcl)

$(BLOCK_BUILD)/3_place.odb: $(FLOW_STAMPS)/place.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,3_place,$(PNR_STAGE) $(BLOCK_DIR)/place.tcl)

# ------------------------------------------------------------------------------
# Clock tree, routing, ECO and final database
# ------------------------------------------------------------------------------
# The ECO stage repairs what the extracted routed design still misses and
# passes the database on unchanged when nothing is left, so that the final
# stage always reads 5_eco.

STAGE_INPUTS := $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl $(FLOW_LIB) $(PLATFORM_FILES) tools/tools.mk
CTS_INPUTS   := $(BLOCK_BUILD)/3_place.odb $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/clock_gates.tcl $(BLOCK_DIR)/clock_trim.tcl \
                $(wildcard $(BLOCK_DIR)/scan_reorder.tcl) \
                $(STAGE_INPUTS)
ROUTE_INPUTS := $(BLOCK_BUILD)/4_cts.odb $(BLOCK_DIR)/route.tcl $(STAGE_INPUTS)
ECO_INPUTS   := $(BLOCK_BUILD)/5_route.odb $(BLOCK_BUILD)/5_route.spef $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/clock_trim_routed.tcl \
                $(STAGE_INPUTS)
FINAL_INPUTS := $(BLOCK_BUILD)/5_eco.odb $(BLOCK_DIR)/final.tcl $(STAGE_INPUTS)

$(FLOW_STAMPS)/cts.md5: $(BLOCK_BUILD)/3_place.odb FORCE
	$(call write_stamp,$(CTS_INPUTS))

$(FLOW_STAMPS)/route.md5: $(BLOCK_BUILD)/4_cts.odb FORCE
	$(call write_stamp,$(ROUTE_INPUTS))

$(FLOW_STAMPS)/eco.md5: $(BLOCK_BUILD)/5_route.odb FORCE
	$(call write_stamp,$(ECO_INPUTS))

$(FLOW_STAMPS)/final.md5: $(BLOCK_BUILD)/5_eco.odb FORCE
	$(call write_stamp,$(FINAL_INPUTS))

$(BLOCK_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,4_cts,$(PNR_STAGE) $(BLOCK_DIR)/clock.tcl)

$(BLOCK_BUILD)/5_route.odb $(BLOCK_BUILD)/5_route.spef &: $(FLOW_STAMPS)/route.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,5_route,$(PNR_STAGE) $(BLOCK_DIR)/route.tcl)

$(BLOCK_BUILD)/5_eco.odb: $(FLOW_STAMPS)/eco.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,5_eco,$(PNR_STAGE) $(BLOCK_DIR)/eco.tcl)

$(BLOCK_BUILD)/6_final.odb $(BLOCK_BUILD)/6_final.def $(BLOCK_BUILD)/6_final.v &: $(FLOW_STAMPS)/final.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,6_final,$(PNR_STAGE) $(BLOCK_DIR)/final.tcl)
endif

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The kit's cell layouts are merged into the cell instances of the final DEF.
# The fakerams have no layout and stay empty cells.

KLAYOUT      ?= klayout
CELL_FLAVORS := L R SL
KIT_GDS      := $(foreach flavor,$(CELL_FLAVORS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_LEFS     := $(PLATFORM_BUILD)/asap7_tech_1x_201209_m7.lef \
                $(foreach flavor,$(CELL_FLAVORS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
GDS_INPUTS   := $(BLOCK_BUILD)/6_final.def flow/lib/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS) $(KIT_GDS)

ifeq ($(FLOW_STAGES),1)
$(FLOW_STAMPS)/gds.md5: $(BLOCK_BUILD)/6_final.def FORCE
	$(call write_stamp,$(GDS_INPUTS))

$(BLOCK_BUILD)/6_final.gds: $(FLOW_STAMPS)/gds.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,6_gds,$(KLAYOUT) -zz -r flow/lib/gds.py \
	    -rd def=$(BLOCK_BUILD)/6_final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd allow_empty="fakeram7_.*")
endif

flow-clean:
	rm -rf $(BLOCK_BUILD) $(PLATFORM_BUILD)

include tools/tools.mk

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The open GUI draws the stage's DEF, since the layout tool draws none. The
# routed block is drawn from its GDS by KLayout, with the macro outlines from
# their LEFs.

PICTURE_WIDTH := 1600
PICTURE_LEFS  := $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_64x256.lef

.PHONY: picture

# With the stage rules in, a folder that another configuration built would
# be built again with this call's design and settings, so the call is
# refused unless the folder's stamps name exactly this call's inputs.
picture:
ifeq ($(FLOW_STAGES),1)
	@python3 scripts/check_build_folder.py $(BLOCK_BUILD) --stage synth.md5 $(SYNTH_INPUTS) \
	    --stage floorplan.md5 $(FLOORPLAN_INPUTS) --stage place.md5 $(PLACE_INPUTS)
endif
	@$(MAKE) --no-print-directory $(BLOCK_BUILD)/6_final.png

# The refusal on copies of the stamps of a folder that the low-power
# revision's rules built
PICTURE_FAULT_FOLDER ?= build/lp/saida_pdet

.PHONY: picture-faults

picture-faults:
	bash tests/cases/picture_folder_faults.sh $(PICTURE_FAULT_FOLDER)

$(BLOCK_BUILD)/6_final.png: $(BLOCK_BUILD)/6_final.gds flow/lib/picture.py
	@mkdir -p $(FLOW_LOGS)
	$(KLAYOUT) -zz -r flow/lib/picture.py -rd gds=$< -rd out=$@ -rd width=$(PICTURE_WIDTH) \
	    -rd lefs="$(PICTURE_LEFS)" > $(FLOW_LOGS)/picture_6_final.log 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/picture_6_final.log; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/picture_6_final.log

picture-%: $(BLOCK_BUILD)/%.def
	PICTURE_TECH_LEF=$(PLATFORM_BUILD)/asap7_tech_1x_201209_m7.lef PICTURE_DEF=$< \
	PICTURE_OUT=$(BLOCK_BUILD)/$*.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/lib/picture.tcl > $(FLOW_LOGS)/picture_$*.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Modes, corners and the power plan come from the sign-off configuration. The
# parasitics and timing reports come from OpenROAD on the final DEF, as at
# sign-off, and every corner runs in a session of its own. The timing views
# are written from each mode's constraints without the input driving cells.
# The delivered constraints take their port reference from the main mode's
# register arrivals at every corner.

HANDOFF_BUILD    ?= build/handoff
HANDOFF_CONFIG   ?= signoff/saida_pdet.toml
HANDOFF_THREADS  := 4
HANDOFF_QUERY     = $(shell python3 scripts/handoff/signoff_config.py $(HANDOFF_CONFIG) $(1))
HANDOFF_RUNS     := $(call HANDOFF_QUERY,runs)
HANDOFF_MODES    := $(call HANDOFF_QUERY,modes)
HANDOFF_MAIN     := $(firstword $(HANDOFF_MODES))
HANDOFF_CORNERS  := $(sort $(foreach run,$(HANDOFF_RUNS),$(lastword $(subst _, ,$(run)))))
HANDOFF_RUN_DIR  := $(HANDOFF_BUILD)/run
HANDOFF_LIBERTY  := $(HANDOFF_RUN_DIR)/liberty
HANDOFF_SPEF     := $(HANDOFF_BUILD)/$(DESIGN_TOP).spef
HANDOFF_INPUTS   := $(BLOCK_DIR)/setup.tcl $(FLOW_LIB) $(PLATFORM_FILES)
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STAGE     = HANDOFF_DIR=$(HANDOFF_BUILD) HANDOFF_VIEW=$(1) $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit \
                    $(BLOCK_DIR)/handoff.tcl

.SECONDEXPANSION:

run_mode   = $(firstword $(subst _, ,$(1)))
run_corner = $(lastword $(subst _, ,$(1)))

HANDOFF_VIEWS   := $(addprefix $(HANDOFF_BUILD)/$(DESIGN_TOP),.gds .lef .spef .v) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/$(DESIGN_TOP)_$(mode).sdc) \
                   $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_BUILD)/$(DESIGN_TOP)_$(run).lib)
HANDOFF_REPORTS := $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_BUILD)/timing/$(run).rpt) \
                   $(HANDOFF_BUILD)/ir/$(DESIGN_TOP).ir.rpt $(HANDOFF_BUILD)/$(DESIGN_TOP)_references.txt
HANDOFF_SCRIPTS := $(HANDOFF_BUILD)/reduce_stack.tcl $(HANDOFF_BUILD)/clock_gate_liberty.tcl
HANDOFF_SET     := $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_SCRIPTS)

.PHONY: handoff handoff-check

handoff: $(HANDOFF_BUILD)/MANIFEST.txt
	@cat $<

$(HANDOFF_BUILD)/%: FLOW_LOGS := $(HANDOFF_BUILD)/logs

# Records the stage, commit and tree state with which a view ($@ unless
# named) was made
define record_view
	@mkdir -p $(HANDOFF_RUN_DIR)/made
	@printf '%s\t%s\t%s\n' "$(1)" "$$(git rev-parse HEAD 2>/dev/null || echo none)" \
	    "$$(if git diff --quiet HEAD 2>/dev/null; then echo clean; else echo modified; fi)" \
	    > $(HANDOFF_RUN_DIR)/made/$(notdir $(or $(2),$@))
endef

$(HANDOFF_BUILD)/$(DESIGN_TOP).gds: $(BLOCK_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call record_view,6_gds)

$(HANDOFF_BUILD)/$(DESIGN_TOP).v: $(BLOCK_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
	$(call record_view,6_final)

$(HANDOFF_BUILD)/reduce_stack.tcl: flow/platform/reduce_stack.tcl
	@mkdir -p $(@D)
	cp $< $@
	$(call record_view,copy)

$(HANDOFF_BUILD)/clock_gate_liberty.tcl: scripts/handoff/clock_gate_liberty.tcl
	@mkdir -p $(@D)
	cp $< $@
	$(call record_view,copy)

$(HANDOFF_BUILD)/$(DESIGN_TOP).lef: $(BLOCK_BUILD)/6_final.odb $(BLOCK_DIR)/handoff.tcl $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_BUILD)/logs
	$(call timed_stage,handoff_abstract,$(call HANDOFF_STAGE,abstract))
	$(call record_view,handoff_abstract)

$(HANDOFF_SPEF): $(BLOCK_BUILD)/6_final.def $(BLOCK_DIR)/handoff_parasitics.tcl $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_BUILD)/logs
	$(call timed_stage,handoff_parasitics,HANDOFF_DIR=$(HANDOFF_BUILD) \
	    $(HANDOFF_OPENROAD) $(BLOCK_DIR)/handoff_parasitics.tcl)
	$(call record_view,handoff_parasitics)

# Clock gate views for OpenSTA, from the kit's sequential Liberty
$(HANDOFF_LIBERTY)/%.done: scripts/handoff/clock_gate_liberty.tcl
	@mkdir -p $(@D)
	tclsh $< $(@D) $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_$*_nldm_*.lib > $@

# Timing report of one mode and corner, with the register arrivals
$(HANDOFF_BUILD)/timing/%.rpt $(HANDOFF_RUN_DIR)/arrivals_%.tsv &: $(BLOCK_BUILD)/6_final.def $(HANDOFF_SPEF) \
        $(BLOCK_DIR)/handoff_timing.tcl $(HANDOFF_INPUTS) $$(call HANDOFF_QUERY,sdc $$(call run_mode,$$*)) \
        $(HANDOFF_LIBERTY)/$$(call run_corner,$$*).done
	@mkdir -p $(HANDOFF_BUILD)/logs
	$(call timed_stage,handoff_timing_$*,HANDOFF_DIR=$(HANDOFF_BUILD) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
	    HANDOFF_MODE=$(call run_mode,$*) HANDOFF_CORNER=$(call run_corner,$*) \
	    FLOW_SDC="$(call HANDOFF_QUERY,sdc $(call run_mode,$*))" \
	    $(HANDOFF_OPENROAD) $(BLOCK_DIR)/handoff_timing.tcl)
	$(call record_view,handoff_timing_$*,$(HANDOFF_BUILD)/timing/$*.rpt)

# Mode constraints without the input driving cells, for the timing views
$(HANDOFF_RUN_DIR)/views_%.sdc: $$(call HANDOFF_QUERY,sdc $$*)
	@mkdir -p $(@D)
	cat $^ | grep -v '^[[:space:]]*set_driving_cell' > $@

$(HANDOFF_BUILD)/$(DESIGN_TOP)_%.lib: $(BLOCK_BUILD)/6_final.odb $(HANDOFF_SPEF) $(BLOCK_DIR)/handoff.tcl \
        $(HANDOFF_INPUTS) $(HANDOFF_RUN_DIR)/views_$$(call run_mode,$$*).sdc
	@mkdir -p $(HANDOFF_BUILD)/logs
	$(call timed_stage,handoff_view_$*,FLOW_SDC=$(HANDOFF_RUN_DIR)/views_$(call run_mode,$*).sdc \
	    HANDOFF_MODE=$(call run_mode,$*) $(call HANDOFF_STAGE,$(call run_corner,$*)))
	$(call record_view,handoff_view_$*)

# Stand-alone constraints of every mode, with the reference of the main mode
HANDOFF_ARRIVALS := $(foreach run,$(filter $(HANDOFF_MAIN)_%,$(HANDOFF_RUNS)),$(HANDOFF_RUN_DIR)/arrivals_$(run).tsv)

$(HANDOFF_BUILD)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_ARRIVALS) scripts/handoff/resolve_sdc.py $$(call HANDOFF_QUERY,sdc $$*)
	@mkdir -p $(@D)
	python3 scripts/handoff/resolve_sdc.py --sdc $(call HANDOFF_QUERY,sdc $*) --out $@ \
	    --references $(HANDOFF_BUILD)/$(DESIGN_TOP)_references.txt $(HANDOFF_ARRIVALS)
	$(call record_view,handoff_sdc)
	$(call record_view,handoff_sdc,$(HANDOFF_BUILD)/$(DESIGN_TOP)_references.txt)

$(HANDOFF_BUILD)/$(DESIGN_TOP)_references.txt: $(HANDOFF_BUILD)/$(DESIGN_TOP)_$(HANDOFF_MAIN).sdc

$(HANDOFF_BUILD)/ir/$(DESIGN_TOP).ir.rpt: $(BLOCK_BUILD)/6_final.odb $(HANDOFF_SPEF) $(BLOCK_DIR)/handoff_ir.tcl \
        $(HANDOFF_INPUTS) $(SDC_FUNC) $(HANDOFF_CONFIG)
	@mkdir -p $(HANDOFF_BUILD)/logs
	$(call timed_stage,handoff_ir,HANDOFF_DIR=$(HANDOFF_BUILD) \
	    HANDOFF_MACRO_MW="$(call HANDOFF_QUERY,macro-mw)" HANDOFF_IR_LIMIT=$(call HANDOFF_QUERY,ir-limit) \
	    $(PNR) -threads $(HANDOFF_THREADS) -no_splash -exit $(BLOCK_DIR)/handoff_ir.tcl)
	$(call record_view,handoff_ir)

$(HANDOFF_BUILD)/MANIFEST.txt: $(HANDOFF_SET) scripts/handoff/manifest.py FORCE
	python3 scripts/handoff/manifest.py --dir $(HANDOFF_BUILD) --database $(BLOCK_BUILD)/6_final.def \
	    --out $@ $(HANDOFF_SET)

# ------------------------------------------------------------------------------
# Hand-off checks
# ------------------------------------------------------------------------------
# Each delivered constraint file is loaded with the delivered netlist and
# parasitics in a fresh OpenSTA session a corner, and its worst slacks must
# stand within the tolerance of those of the sign-off run named here. The
# abstract is read back over the kit's whole stack and held to the
# floorplan's pin edges and to M1-M7. The variables under check can be
# pointed at other files, which the fault cases do.

HANDOFF_SIGNOFF     ?= build/signoff/$(DESIGN_TOP)/report.json
HANDOFF_TOLERANCE   := 2
HANDOFF_CHECKS      ?= $(HANDOFF_BUILD)/check
HANDOFF_CHECK_SDC   ?= $(HANDOFF_BUILD)/$(DESIGN_TOP)_MODE.sdc
HANDOFF_CHECK_LEF   ?= $(HANDOFF_BUILD)/$(DESIGN_TOP).lef
HANDOFF_PIN_EDGES   := south=ant* north=pkt_*,rpt_* west=clk_*,rst_*,scan_*,test_mode
HANDOFF_LAYERS      := M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY      := M7

.PHONY: handoff-abstract-check handoff-faults

handoff-check:
	@failed=""; \
	for name in abstract-check $(addprefix load-,$(HANDOFF_RUNS)); do \
	    $(MAKE) --no-print-directory handoff-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECKS PASS"

handoff-load-%: $(HANDOFF_VIEWS) $(HANDOFF_LIBERTY)/$$(call run_corner,$$*).done
	@mkdir -p $(HANDOFF_CHECKS)
	@CHECK_MODE=$(call run_mode,$*) CHECK_CORNER=$(call run_corner,$*) \
	CHECK_SDC=$(subst MODE,$(call run_mode,$*),$(HANDOFF_CHECK_SDC)) CHECK_NETLIST=$(HANDOFF_BUILD)/$(DESIGN_TOP).v \
	CHECK_SPEF=$(HANDOFF_SPEF) CHECK_TOP=$(DESIGN_TOP) CHECK_LIBERTY_DIR=$(HANDOFF_LIBERTY) \
	CHECK_REPORT=$(HANDOFF_SIGNOFF) CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE) \
	sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/load_check.tcl \
	    > $(HANDOFF_CHECKS)/load_$*.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(HANDOFF_CHECKS)/load_$*.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(HANDOFF_CHECKS)/load_$*.log; then \
	    tail -n 5 $(HANDOFF_CHECKS)/load_$*.log; echo "FAIL load $* (log $(HANDOFF_CHECKS)/load_$*.log)"; exit 1; \
	fi

handoff-abstract-check: $(HANDOFF_CHECK_LEF)
	@mkdir -p $(HANDOFF_CHECKS)
	@CHECK_TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef CHECK_LEF=$(HANDOFF_CHECK_LEF) CHECK_TOP=$(DESIGN_TOP) \
	CHECK_PIN_EDGES="$(HANDOFF_PIN_EDGES)" CHECK_LAYERS="$(HANDOFF_LAYERS)" CHECK_SUPPLY_LAYER=$(HANDOFF_SUPPLY) \
	$(HANDOFF_OPENROAD) scripts/handoff/check_abstract.tcl > $(HANDOFF_CHECKS)/abstract.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(HANDOFF_CHECKS)/abstract.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(HANDOFF_CHECKS)/abstract.log; then \
	    tail -n 5 $(HANDOFF_CHECKS)/abstract.log; echo "FAIL abstract (log $(HANDOFF_CHECKS)/abstract.log)"; exit 1; \
	fi

handoff-faults: $(HANDOFF_VIEWS)
	bash tests/cases/handoff_faults.sh $(HANDOFF_BUILD) $(HANDOFF_SIGNOFF)
