# ------------------------------------------------------------------------------
# metal.mk -- release 1.4 metal-only fix on the spare layout
# ------------------------------------------------------------------------------
# Not part of the build from release 1.9, whose Makefile does not include
# this file; it runs at commit 814c798. There it was included by the
# Makefile after spare/spare.mk. The release 1.3 layout is
# built by the spare rules and stays as it is; the fix goes into a copy.

METAL_BUILD   := build/metal
METAL_SOURCES := $(METAL_BUILD)/src
METAL_SYNTH   := $(METAL_BUILD)/synth
METAL_LAYOUT  := $(METAL_BUILD)/saida_pdet
METAL_DESIGN  := metal/design.json
METAL_CONFIG  := signoff/saida_pdet_metal.toml
METAL_STAMPS  := $(METAL_LAYOUT)/stamps
METAL_REPORTS := $(METAL_LAYOUT)/reports

# The release 1.2 patches first, then the release 1.4 ones, and the bench
# correction of release 1.5, which the release 1.4 bench takes too
METAL_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard metal/rtl.patch metal/tb.patch) speed/bench_fix.patch

.PHONY: metal-sources metal-synth metal-bench

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

METAL_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/macros/* tb/cells/*)) $(METAL_PATCHES)

$(METAL_SOURCES)/sources.md5: FORCE
	$(call write_stamp,$(METAL_SOURCE_INPUTS))

$(METAL_SOURCES)/applied: $(METAL_SOURCES)/sources.md5
	rm -rf $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb
	cp -r rtl tb $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do \
	    patch -d $(METAL_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@find $(METAL_SOURCES) -name '*.rej' | grep . && exit 1 || true
	@echo "$(METAL_PATCHES)" > $@

metal-sources: $(METAL_SOURCES)/applied

# ------------------------------------------------------------------------------
# Synthesis of the release 1.4 RTL
# ------------------------------------------------------------------------------
# The same synthesis script and constraints as the base, into a folder of its
# own. Sign-off's equivalence check proves the fixed layout against it.

metal-synth: $(METAL_SOURCES)/applied
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(METAL_DESIGN) BLOCK_BUILD=$(METAL_SYNTH)

# The release 1.4 bench in the simulator, as the sign-off command runs it
metal-bench: $(METAL_SOURCES)/applied
	signoff run $(METAL_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/metal-bench

# ------------------------------------------------------------------------------
# Gate-level patch
# ------------------------------------------------------------------------------
# Maps the change onto the release 1.3 netlist and its spares. The patched
# netlist is proved equal to the release 1.4 RTL before any layout work
# (equiv-metal-patch).

METAL_BASE       := $(SPARE_LAYOUT)
METAL_PATCH_FILE := $(METAL_BUILD)/patch.tcl
METAL_PATCHED    := $(METAL_BUILD)/patched_spare.v
METAL_USED       := $(METAL_BUILD)/metal_spares.txt
METAL_NEW_NETS   := $(METAL_BUILD)/metal_new_nets.txt
METAL_RULE       := $(METAL_BUILD)/rule_spare.v
METAL_PREFIX     := metal_
METAL_PATCH_OPTIONS := \
    --counters 'u_status_counters\.(overflow|mismatch|hold|dropped)_count\[\d+\]\$$' \
    --events u_status_counters.overflow_count='u_status_counters\.overflow\$$' \
             u_status_counters.mismatch_count='u_status_counters\.mismatch\$$' \
             u_status_counters.hold_count='u_status_counters\.hold\$$' \
             u_status_counters.dropped_count='u_status_counters\.dropped\$$' \
    --request 'u_packet_decoder\.status_request\$$' --reset-driver u_core_reset_sync.u_bypass_select \
    --drop-sink 'u_status_counters\.dropped\$$' --drop-source 'u_report_queue\.dropped_event\$$'

# The release 1.3 layout and the release 1.4 synthesis are built when they
# are missing, but never again for a date alone.
METAL_BASE_MISSING := $(if $(wildcard $(METAL_BASE)/6_final.odb),,$(METAL_BASE)/6_final.odb)
METAL_SYNTH_DONE   := $(if $(wildcard $(METAL_SYNTH)/1_synth.v),,metal-synth)

$(METAL_BUILD)/stamps/patch.md5: $(METAL_BASE_MISSING) FORCE
	$(call write_stamp,metal/metal_patch.py eco/netlist_patch.py $(addprefix $(METAL_BASE)/6_final.,v def))

$(METAL_PATCH_FILE) $(METAL_PATCHED) $(METAL_USED) $(METAL_NEW_NETS) $(METAL_RULE) &: $(METAL_BUILD)/stamps/patch.md5
	@mkdir -p $(METAL_REPORTS)
	python3 metal/metal_patch.py --netlist $(METAL_BASE)/6_final.v --def $(METAL_BASE)/6_final.def \
	    --lef $(ECO_PATCH_LEFS) --liberty $(ECO_PATCH_LIBERTY) $(METAL_PATCH_OPTIONS) --prefix $(METAL_PREFIX) \
	    --tcl $(METAL_PATCH_FILE) --netlist-out $(METAL_PATCHED) --spares-out $(METAL_USED) --nets-out $(METAL_NEW_NETS) \
	    --rule-out $(METAL_RULE) \
	    > $(METAL_BUILD)/patch_summary.new || { cat $(METAL_BUILD)/patch_summary.new; exit 1; }
	@mv $(METAL_BUILD)/patch_summary.new $(METAL_BUILD)/patch_summary.txt
	@cat $(METAL_BUILD)/patch_summary.txt

.PHONY: metal-patch

metal-patch: $(METAL_PATCH_FILE)

include tools/metal_equiv.mk

# ------------------------------------------------------------------------------
# Layout of the fix
# ------------------------------------------------------------------------------
# Steps on the routed release 1.3 database, each saving its database: the
# spares rewired with the changed nets' wires taken away and routed globally,
# the detailed route, and the final views. A step runs again only when its
# inputs' content changed.

METAL_COMMON := metal/metal_setup.tcl $(BLOCK_DIR)/setup.tcl $(FLOW_LIB) $(PLATFORM_FILES) $(SDC_FUNC) tools/tools.mk
METAL_STAGE   = FLOW_BUILD=$(METAL_LAYOUT) METAL_BASE=$(METAL_BASE) METAL_PATCH=$(METAL_PATCH_FILE) $(PNR_STAGE)

METAL_PATCH_INPUTS := $(METAL_PATCH_FILE) $(METAL_BASE)/6_final.odb metal/metal_patch.tcl $(METAL_COMMON)
METAL_ROUTE_INPUTS := $(METAL_LAYOUT)/metal_1_patch.odb metal/metal_route.tcl $(METAL_COMMON)

$(METAL_LAYOUT)/%: FLOW_LOGS := $(METAL_LAYOUT)/logs

$(METAL_STAMPS)/metal_patch.md5: $(METAL_PATCH_FILE) FORCE
	$(call write_stamp,$(METAL_PATCH_INPUTS))

$(METAL_STAMPS)/metal_route.md5: $(METAL_LAYOUT)/metal_1_patch.odb FORCE
	$(call write_stamp,$(METAL_ROUTE_INPUTS))

$(METAL_LAYOUT)/metal_1_patch.odb: $(METAL_STAMPS)/metal_patch.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,metal_1_patch,$(METAL_STAGE) metal/metal_patch.tcl)

$(METAL_LAYOUT)/metal_2_route.odb: $(METAL_STAMPS)/metal_route.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,metal_2_route,$(METAL_STAGE) metal/metal_route.tcl)

METAL_FINAL_INPUTS := $(METAL_LAYOUT)/metal_2_route.odb metal/metal_final.tcl $(METAL_BASE)/reports/6_final.figures \
                      $(METAL_COMMON)

$(METAL_STAMPS)/metal_final.md5: $(METAL_LAYOUT)/metal_2_route.odb FORCE
	$(call write_stamp,$(METAL_FINAL_INPUTS))

$(METAL_LAYOUT)/6_final.odb $(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/6_final.v $(METAL_LAYOUT)/6_final.spef &: \
        $(METAL_STAMPS)/metal_final.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,metal_3_final,$(METAL_STAGE) metal/metal_final.tcl)

# ------------------------------------------------------------------------------
# Changes against release 1.3
# ------------------------------------------------------------------------------
# Cells, filler and routes of the two final DEFs, then the worst paths
# through every net that the fix changed or the router moved, on each layout
# with its own parasitics. The fix adds no cell and no filler.

METAL_CHANGE_INPUTS := spare/spare_changes.py metal/metal_paths.tcl $(METAL_NEW_NETS) $(METAL_COMMON) \
                       $(addprefix $(METAL_BASE)/6_final.,def odb spef) $(addprefix $(METAL_LAYOUT)/6_final.,def odb spef)
METAL_PATHS_STAGE    = METAL_PATHS_NETS=$(METAL_REPORTS)/6_final_changes_rerouted_all.txt $(METAL_STAGE) metal/metal_paths.tcl

$(METAL_STAMPS)/metal_changes.md5: $(METAL_LAYOUT)/6_final.def FORCE
	$(call write_stamp,$(METAL_CHANGE_INPUTS))

$(METAL_REPORTS)/metal_changes.figures: $(METAL_STAMPS)/metal_changes.md5
	python3 spare/spare_changes.py --start $(METAL_BASE)/6_final.def --final $(METAL_LAYOUT)/6_final.def \
	    --spare-prefix $(METAL_PREFIX) --lists $(METAL_REPORTS)/6_final_changes > $@.new || { cat $@.new; exit 1; }
	@awk '$$1 ~ /^(cells_added|fill_removed|fill_added|fill_changed)$$/ && $$2 != 0 { print "metal_changes: " $$1 " " $$2 " in a metal-only fix"; bad = 1 } \
	    END { exit bad }' $@.new
	@cat $(METAL_REPORTS)/6_final_changes_rerouted.txt > $(METAL_REPORTS)/6_final_changes_rerouted_all.txt
	@cat $(METAL_NEW_NETS) >> $(METAL_REPORTS)/6_final_changes_rerouted_all.txt
	$(call timed_stage,metal_4_paths_start,METAL_PATHS_LAYOUT=$(METAL_BASE)/6_final \
	    METAL_PATHS_TABLE=$(METAL_REPORTS)/metal_paths_start.txt $(METAL_PATHS_STAGE))
	$(call timed_stage,metal_4_paths,METAL_PATHS_LAYOUT=$(METAL_LAYOUT)/6_final \
	    METAL_PATHS_TABLE=$(METAL_REPORTS)/metal_paths_final.txt \
	    METAL_PATHS_START=$(METAL_REPORTS)/metal_paths_start.txt $(METAL_PATHS_STAGE))
	@mv $@.new $@
	@cat $@ $(METAL_REPORTS)/metal_paths.figures

metal-layout: $(METAL_REPORTS)/metal_changes.figures

# ------------------------------------------------------------------------------
# GDS, mask changes, scan shift and checks
# ------------------------------------------------------------------------------
# The same merge as the base's GDS. The chains are those of release 1.2: the
# fix uses no spare flop.

METAL_GDS_INPUTS := $(METAL_LAYOUT)/6_final.def flow/lib/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(GDS_LEFS) $(KIT_GDS)

$(METAL_STAMPS)/metal_gds.md5: $(METAL_LAYOUT)/6_final.def FORCE
	$(call write_stamp,$(METAL_GDS_INPUTS))

$(METAL_LAYOUT)/6_final.gds: $(METAL_STAMPS)/metal_gds.md5
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,metal_5_gds,$(KLAYOUT) -zz -r flow/lib/gds.py \
	    -rd def=$(METAL_LAYOUT)/6_final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd allow_empty="fakeram7_.*")

metal-gds: $(METAL_LAYOUT)/6_final.gds

metal-scan-check: $(METAL_LAYOUT)/6_final.v
	python3 scripts/scan_shift/scan_shift.py --netlist $(METAL_LAYOUT)/6_final.v \
	    --chains $(ECO_LAYOUT)/scan_chains.txt --unchained 'spare_*' --work $(METAL_BUILD)/scan_shift

# The project's own checks on the fixed layout and the release 1.4 RTL, the
# spare check with the fix's spares among them
metal-checks: $(METAL_USED)
	$(MAKE) checks FLOW_STAGES=0 DESIGN_JSON=$(METAL_DESIGN) BLOCK_BUILD=$(METAL_LAYOUT) CHECKS_BUILD=$(METAL_BUILD)/checks \
	    SPARE_CHECK=1 SPARE_USED=$(METAL_USED)

# The spare check's used list seen to fail on a rewired spare left off it and
# on an untouched spare put on it
metal-checks-faults: $(SPARE_LAYOUT)/6_final.def
	$(MAKE) checks-spares-used-faults CHECK_DEF=$(SPARE_LAYOUT)/6_final.def

.PHONY: metal-patch metal-layout metal-gds metal-scan-check metal-checks metal-checks-faults

# ------------------------------------------------------------------------------
# Mask change list
# ------------------------------------------------------------------------------
# Shapes added and removed on each GDS layer against release 1.3. The allowed
# layers are those that specification section 5.7 says the fix changes: M2 to
# M7 and the vias V1 to V6. M1 and every base layer stay.

MASK_BEFORE  := $(SPARE_LAYOUT)/6_final.gds
MASK_AFTER   := $(METAL_LAYOUT)/6_final.gds
MASK_ALLOWED := M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6
MASK_OUT     := $(METAL_REPORTS)/mask_changes.txt
MASK_BUILD   := $(METAL_BUILD)/mask

include metal/mask.mk

# ------------------------------------------------------------------------------
# Hand-off of the fixed layout
# ------------------------------------------------------------------------------
# The hand-off rules of flow/flow.mk on the fix's final views, and the
# abstract compared with release 1.3's: a metal-only fix inside the block
# should leave pins and obstructions as they were.

METAL_FINAL_VIEWS := $(addprefix $(METAL_LAYOUT)/6_final.,odb def v gds)

.PHONY: metal-handoff metal-handoff-check metal-lef-compare

metal-handoff: $(METAL_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(METAL_FINAL_VIEWS)) handoff FLOW_STAGES=0 BLOCK_BUILD=$(METAL_LAYOUT) \
	    HANDOFF_CONFIG=$(METAL_CONFIG) HANDOFF_BUILD=$(METAL_BUILD)/handoff

metal-handoff-check: $(METAL_FINAL_VIEWS)
	$(MAKE) --no-print-directory $(addprefix -o ,$(METAL_FINAL_VIEWS)) handoff-check FLOW_STAGES=0 BLOCK_BUILD=$(METAL_LAYOUT) \
	    HANDOFF_CONFIG=$(METAL_CONFIG) HANDOFF_BUILD=$(METAL_BUILD)/handoff \
	    HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/saida_pdet_metal/report.json

metal-lef-compare:
	@test -f $(SPARE_BUILD)/handoff/$(DESIGN_TOP).lef || { echo "run make spare-handoff first"; exit 1; }
	@test -f $(METAL_BUILD)/handoff/$(DESIGN_TOP).lef || { echo "run make metal-handoff first"; exit 1; }
	@if diff -q $(SPARE_BUILD)/handoff/$(DESIGN_TOP).lef $(METAL_BUILD)/handoff/$(DESIGN_TOP).lef > /dev/null; then \
	    echo "abstract of release 1.4 is identical to release 1.3's"; \
	else \
	    diff $(SPARE_BUILD)/handoff/$(DESIGN_TOP).lef $(METAL_BUILD)/handoff/$(DESIGN_TOP).lef | head -n 40; \
	    echo "abstract of release 1.4 differs from release 1.3's in $$(diff $(SPARE_BUILD)/handoff/$(DESIGN_TOP).lef \
	        $(METAL_BUILD)/handoff/$(DESIGN_TOP).lef | grep -c '^[<>]') lines"; \
	fi

include metal/bench.mk
