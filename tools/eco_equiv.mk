# ------------------------------------------------------------------------------
# eco_equiv.mk -- proof of the functional ECO patch before layout
# ------------------------------------------------------------------------------
# Included by eco/eco.mk, after its variables.

# The release base netlist with the ECO patch applied, against the patched
# RTL, with the patched synthesis as the proof's guide. The base netlist
# without the patch must fail it (equiv-eco-patch-fault): eqcheck then names
# the table macro's inputs as points that differ and ends with no proof.

EQUIV_ECO_OPTIONS = -design $(ECO_DESIGN) -stages $(ECO_SYNTH)/1_synth_stages \
                    -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) \
                    -remove_port scan_out -constant scan_en=0 -constant test_mode=0

.PHONY: equiv-eco-patch equiv-eco-patch-fault

equiv-eco-patch: $(ECO_PATCH_FILE)
	tclsh tools/equiv_job.tcl $(EQUIV_ECO_OPTIONS) -netlist $(ECO_BUILD)/patched_base.v -dir $(ECO_BUILD)/equiv/patch
	$(call equiv_run,$(ECO_BUILD)/equiv/patch)
	$(call equiv_judge,$(ECO_BUILD)/equiv/patch,$(ECO_BUILD)/patched_base.v)

equiv-eco-patch-fault: $(ECO_PATCH_FILE)
	tclsh tools/equiv_job.tcl $(EQUIV_ECO_OPTIONS) -netlist $(BLOCK_BUILD)/1_synth.v -dir $(ECO_BUILD)/equiv/patch_fault
	$(call equiv_run,$(ECO_BUILD)/equiv/patch_fault)
	@status=$$(cat $(ECO_BUILD)/equiv/patch_fault/exit_status); \
	if [ "$$status" != 0 ] && grep -q 'points that differ' $(ECO_BUILD)/equiv/patch_fault/eqcheck.out; then \
	    echo "equiv-eco-patch-fault: the base netlist without the patch differs, as it must"; \
	else \
	    echo "equiv-eco-patch-fault FAILED: the base netlist ended with exit $$status and no difference"; exit 1; \
	fi
