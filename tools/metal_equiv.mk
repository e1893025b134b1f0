# ------------------------------------------------------------------------------
# metal_equiv.mk -- proof of the metal-only patch before layout
# ------------------------------------------------------------------------------
# Included by metal/metal.mk, after its variables.

# The release 1.3 netlist with the gate-level patch applied, against the
# release 1.4 RTL, with its synthesis as the proof's guide. A wrong patch must
# fail it (equiv-metal-patch-fault): there bit 0 of the overflow counter takes
# its event through the restart net, so a core reset no longer clears it.

# The routed netlist holds the spare flops and the report queue's unread drop
# register, and the proof finds no register relation from power-up within the
# budget, so both designs start from the core and link resets, held for 16
# cycles.
EQUIV_METAL_OPTIONS = -design $(METAL_DESIGN) -stages $(METAL_SYNTH)/1_synth_stages \
                      -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) \
                      -remove_port scan_out -constant scan_en=0 -constant test_mode=0 \
                      -reset rst_core_n=0 -reset rst_link_n=0

METAL_WRONG_PATCH := $(METAL_BUILD)/patched_spare_wrong.v

.PHONY: equiv-metal-patch equiv-metal-patch-fault

equiv-metal-patch: $(METAL_PATCH_FILE) $(METAL_SYNTH_DONE)
	tclsh tools/equiv_job.tcl $(EQUIV_METAL_OPTIONS) -netlist $(METAL_PATCHED) -dir $(METAL_BUILD)/equiv/patch
	$(call equiv_run,$(METAL_BUILD)/equiv/patch)
	$(call equiv_judge,$(METAL_BUILD)/equiv/patch,$(METAL_PATCHED))

equiv-metal-patch-fault: $(METAL_PATCH_FILE) $(METAL_SYNTH_DONE)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    wrong, count = re.subn(r'(spare_\d+_ao\d+ \([^;]*?\.B2\()metal_load(\))(?=[^;]*?\.Y\(metal_overflow_count_next0\))', r'\1metal_restart\2', text); \
	    sys.exit('the wrong patch changed nothing') if count != 1 else open(sys.argv[2], 'w').write(wrong)" \
	    $(METAL_PATCHED) $(METAL_WRONG_PATCH)
	tclsh tools/equiv_job.tcl $(EQUIV_METAL_OPTIONS) -netlist $(METAL_WRONG_PATCH) -dir $(METAL_BUILD)/equiv/patch_fault
	$(call equiv_run,$(METAL_BUILD)/equiv/patch_fault)
	@status=$$(cat $(METAL_BUILD)/equiv/patch_fault/exit_status); \
	if [ "$$status" = 1 ] && grep -q 'points that differ' $(METAL_BUILD)/equiv/patch_fault/eqcheck.out; then \
	    echo "equiv-metal-patch-fault: the wrong patch differs, as it must"; \
	else \
	    echo "equiv-metal-patch-fault FAILED: the wrong patch ended with exit $$status and no difference"; exit 1; \
	fi
