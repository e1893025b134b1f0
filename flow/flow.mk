# ------------------------------------------------------------------------------
# flow.mk -- reduced stack, synthesis, floorplan and placement
# ------------------------------------------------------------------------------

DESIGN_JSON    ?= design.json
SDC_FUNC       ?= constraints/saida_pdet_func.sdc
BLOCK_BUILD    ?= build/saida_pdet
PLATFORM_BUILD ?= build/platform
FLOW_HOME      ?= /opt/orfs/flow
FLOW_THREADS   := 8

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
export PLATFORM_BUILD

.PHONY: platform synth floorplan place flow-clean FORCE

platform:  $(PLATFORM_BUILD)/asap7_tech_1x_201209_m7.lef
synth:     $(BLOCK_BUILD)/1_synth.v
floorplan: $(BLOCK_BUILD)/2_floorplan.odb
place:     $(BLOCK_BUILD)/3_place.odb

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

FLOW_LIB := flow/lib/platform.tcl flow/lib/stage.tcl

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

flow-clean:
	rm -rf $(BLOCK_BUILD) $(PLATFORM_BUILD)

include tools/tools.mk
