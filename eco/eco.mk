# ------------------------------------------------------------------------------
# eco.mk -- patched sources, synthesis and layout of the release 1.2 ECO
# ------------------------------------------------------------------------------
# Not part of the build from release 1.9, whose Makefile does not include
# this file; it runs at commit 814c798. There it was included by the
# Makefile after flow/flow.mk. The release 1.1 sources stay as
# they are and build the base database; the patches apply to copies.

ECO_BUILD   := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_LAYOUT  := $(ECO_BUILD)/saida_pdet
ECO_DESIGN  := eco/design.json
ECO_CONFIG  := signoff/saida_pdet_eco.toml
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco-sources eco-synth eco-bench

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/macros/* tb/cells/*)) $(ECO_PATCHES)

$(ECO_SOURCES)/sources.md5: FORCE
	$(call write_stamp,$(ECO_SOURCE_INPUTS))

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/sources.md5
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@find $(ECO_SOURCES) -name '*.rej' | grep . && exit 1 || true
	@echo "$(ECO_PATCHES)" > $@

eco-sources: $(ECO_SOURCES)/applied

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The same synthesis script and constraints as the base, into a folder of its
# own, so that the base netlist and database stay those of release 1.1.

eco-synth: $(ECO_SOURCES)/applied
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) BLOCK_BUILD=$(ECO_SYNTH)

# The patched bench in the simulator, as the sign-off command runs it
eco-bench: $(ECO_SOURCES)/applied
	signoff run $(ECO_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/eco-bench

# ------------------------------------------------------------------------------
# Patch of the routed database
# ------------------------------------------------------------------------------
# The patch compares the base netlist with the patched one, and needs pin
# directions from the cell and macro LEFs and functions from one corner's
# Liberty.

ECO_BASE          := build/saida_pdet
ECO_PATCH_FILE    := $(ECO_BUILD)/patch.tcl
ECO_PATCH_LEFS    := $(foreach flavor,$(CELL_FLAVORS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                     $(KIT_DIR)/lef/fakeram7_256x256.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
ECO_PATCH_LIBERTY := $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*))

.PHONY: eco-patch eco-layout eco-gds eco-scan-check

# Release 1.1 and the patched netlist are built when they are missing, but
# never again for a date alone, so that the ECO always starts from the
# database that was signed off. Their content is in the stamps.
ECO_BASE_MISSING  := $(if $(wildcard $(ECO_BASE)/6_final.odb),,$(ECO_BASE)/6_final.odb)
ECO_SYNTH_MISSING := $(if $(wildcard $(ECO_SYNTH)/1_synth.v),,eco-synth)

$(ECO_BUILD)/stamps/patch.md5: $(ECO_BASE_MISSING) $(ECO_SYNTH_MISSING) FORCE
	$(call write_stamp,eco/netlist_patch.py $(ECO_BASE)/1_synth.v $(ECO_SYNTH)/1_synth.v)

# The base netlist with the patch applied is proved equal to the patched RTL
# before any layout work (equiv-eco-patch).
$(ECO_PATCH_FILE) $(ECO_BUILD)/patched_base.v &: $(ECO_BUILD)/stamps/patch.md5
	python3 eco/netlist_patch.py --base $(ECO_BASE)/1_synth.v --patched $(ECO_SYNTH)/1_synth.v \
	    --lef $(ECO_PATCH_LEFS) --liberty $(ECO_PATCH_LIBERTY) --out $(ECO_PATCH_FILE) \
	    --netlist $(ECO_BUILD)/patched_base.v | tee $(ECO_BUILD)/patch_summary.txt

eco-patch: $(ECO_PATCH_FILE)

# ------------------------------------------------------------------------------
# Layout of the patch
# ------------------------------------------------------------------------------
# Five steps on the routed base, each saving its database: the patch with the
# dead logic swept and the chains stitched, places for the new cells, routing
# of the changed nets with a repair on global routes, repair on extracted
# wires, and filler with the final views. A step runs again only when its
# inputs' content changed.

include tools/eco.mk

# The stamps take names of their own, because the hand-off rules run the
# flow's makefile on this folder, whose stages have stamps of their own.
ECO_STAMPS  := $(ECO_LAYOUT)/stamps
ECO_COMMON  := eco/eco_setup.tcl $(BLOCK_DIR)/setup.tcl $(FLOW_LIB) $(PLATFORM_FILES) $(SDC_FUNC) tools/tools.mk \
               tools/eco.mk $(ECO_REPAIR_SETTINGS)
ECO_STAGE    = FLOW_BUILD=$(ECO_LAYOUT) ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_PATCH_FILE) $(PNR_STAGE)

ECO_SIGNAL_INPUTS := eco/base_signals.py eco/netlist_patch.py $(ECO_BASE)/1_synth.v $(ECO_BASE)/6_final.v
ECO_PATCH_INPUTS  := $(ECO_PATCH_FILE) $(ECO_LAYOUT)/eco_0_signals.txt \
                     $(addprefix $(ECO_BASE)/,6_final.odb 1_synth.v scan_chains.txt) eco/eco_patch.tcl $(ECO_COMMON)
ECO_PLACE_INPUTS  := $(ECO_LAYOUT)/eco_1_patch.odb eco/eco_place.tcl $(ECO_COMMON)
ECO_ROUTE_INPUTS  := $(ECO_LAYOUT)/eco_2_place.odb eco/eco_route.tcl $(ECO_COMMON)
ECO_REPAIR_INPUTS := $(ECO_LAYOUT)/eco_3_route.odb eco/eco_repair.tcl $(ECO_COMMON)
ECO_FINAL_INPUTS  := $(ECO_LAYOUT)/eco_4_repair.odb eco/eco_final.tcl $(ECO_BASE)/reports/6_final.figures \
                     $(ECO_COMMON)

$(ECO_LAYOUT)/%: FLOW_LOGS := $(ECO_LAYOUT)/logs

$(ECO_STAMPS)/eco_signals.md5: $(ECO_BASE_MISSING) FORCE
	$(call write_stamp,$(ECO_SIGNAL_INPUTS))

$(ECO_STAMPS)/eco_patch.md5: $(ECO_PATCH_FILE) $(ECO_LAYOUT)/eco_0_signals.txt FORCE
	$(call write_stamp,$(ECO_PATCH_INPUTS))

$(ECO_STAMPS)/eco_place.md5: $(ECO_LAYOUT)/eco_1_patch.odb FORCE
	$(call write_stamp,$(ECO_PLACE_INPUTS))

$(ECO_STAMPS)/eco_route.md5: $(ECO_LAYOUT)/eco_2_place.odb FORCE
	$(call write_stamp,$(ECO_ROUTE_INPUTS))

$(ECO_STAMPS)/eco_repair.md5: $(ECO_LAYOUT)/eco_3_route.odb FORCE
	$(call write_stamp,$(ECO_REPAIR_INPUTS))

$(ECO_STAMPS)/eco_final.md5: $(ECO_LAYOUT)/eco_4_repair.odb FORCE
	$(call write_stamp,$(ECO_FINAL_INPUTS))

# The layout's repair left some base cells driving another signal than
# synthesis gave them, which the patch must not read.
$(ECO_LAYOUT)/eco_0_signals.txt: $(ECO_STAMPS)/eco_signals.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,eco_0_signals,python3 eco/base_signals.py --synthesized $(ECO_BASE)/1_synth.v \
	    --routed $(ECO_BASE)/6_final.v --lef $(ECO_PATCH_LEFS) --liberty $(ECO_PATCH_LIBERTY) --out $@)

$(ECO_LAYOUT)/eco_1_patch.odb $(ECO_LAYOUT)/scan_chains.txt &: $(ECO_STAMPS)/eco_patch.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,eco_1_patch,$(ECO_STAGE) eco/eco_patch.tcl)

$(ECO_LAYOUT)/eco_2_place.odb: $(ECO_STAMPS)/eco_place.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,eco_2_place,$(ECO_STAGE) eco/eco_place.tcl)

$(ECO_LAYOUT)/eco_3_route.odb: $(ECO_STAMPS)/eco_route.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,eco_3_route,$(ECO_STAGE) eco/eco_route.tcl)

$(ECO_LAYOUT)/eco_4_repair.odb: $(ECO_STAMPS)/eco_repair.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,eco_4_repair,$(ECO_STAGE) eco/eco_repair.tcl)

$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v &: $(ECO_STAMPS)/eco_final.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,eco_5_final,$(ECO_STAGE) eco/eco_final.tcl)

eco-layout: $(ECO_LAYOUT)/6_final.odb
	@cat $(ECO_LAYOUT)/reports/eco.figures

# ------------------------------------------------------------------------------
# GDS and scan shift of the ECO
# ------------------------------------------------------------------------------
# The same merge as the base's GDS. The shift simulation runs on the ECO's
# netlist and chain list, in a folder of its own.

ECO_GDS_INPUTS := $(ECO_LAYOUT)/6_final.def flow/lib/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS) $(KIT_GDS)

$(ECO_STAMPS)/eco_gds.md5: $(ECO_LAYOUT)/6_final.def FORCE
	$(call write_stamp,$(ECO_GDS_INPUTS))

$(ECO_LAYOUT)/6_final.gds: $(ECO_STAMPS)/eco_gds.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,eco_6_gds,$(KLAYOUT) -zz -r flow/lib/gds.py \
	    -rd def=$(ECO_LAYOUT)/6_final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd allow_empty="fakeram7_.*")

eco-gds: $(ECO_LAYOUT)/6_final.gds

eco-scan-check: $(ECO_LAYOUT)/6_final.v
	python3 scripts/scan_shift/scan_shift.py --netlist $(ECO_LAYOUT)/6_final.v \
	    --chains $(ECO_LAYOUT)/scan_chains.txt --work $(ECO_BUILD)/scan_shift

# ------------------------------------------------------------------------------
# Frozen exceptions
# ------------------------------------------------------------------------------
# Writes the committed list of the removed cells and the new registers that
# the ECO's sign-off configuration allows. Run it after a change of the patch
# or of the ECO stage, and commit the result.

.PHONY: eco-frozen-list

eco-frozen-list: $(ECO_LAYOUT)/6_final.odb
	python3 eco/frozen_except.py --removed $(ECO_LAYOUT)/reports/6_final_removed.txt \
	    --patch $(ECO_PATCH_FILE) --out signoff/saida_pdet_eco.frozen.toml

# ------------------------------------------------------------------------------
# Hand-off of the ECO layout
# ------------------------------------------------------------------------------
# The hand-off rules of flow/flow.mk on the ECO's final views, which make
# takes as they stand, and the ECO's sign-off run for the check.

ECO_FINAL_VIEWS := $(addprefix $(ECO_LAYOUT)/6_final.,odb def v gds)

.PHONY: eco-handoff eco-handoff-check

eco-handoff: $(ECO_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(ECO_FINAL_VIEWS)) handoff FLOW_STAGES=0 BLOCK_BUILD=$(ECO_LAYOUT) \
	    HANDOFF_CONFIG=$(ECO_CONFIG) HANDOFF_BUILD=$(ECO_BUILD)/handoff

eco-handoff-check: $(ECO_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(ECO_FINAL_VIEWS)) handoff-check FLOW_STAGES=0 BLOCK_BUILD=$(ECO_LAYOUT) \
	    HANDOFF_CONFIG=$(ECO_CONFIG) HANDOFF_BUILD=$(ECO_BUILD)/handoff \
	    HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/saida_pdet_eco/report.json

include tools/eco_equiv.mk
