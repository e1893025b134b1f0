# ------------------------------------------------------------------------------
# metal_equiv.mk -- proof of the metal-only patch before layout
# ------------------------------------------------------------------------------
# Included by metal/metal.mk, after its variables.

# eqcheck finds no register relation between a routed netlist of this block
# and its RTL within 30 minutes, the unpatched release 1.3 netlist included
# (run r18). The patch is therefore proved register by register against the
# release 1.3 netlist with the release 1.4 RTL's next state written in at its
# 65 changed registers (metal_patch.py --rule-out). Sign-off's equivalence
# check proves the release 1.3 netlist equal to its RTL, and the fixed layout
# equal to the release 1.4 RTL.
#
# A wrong patch must fail it (equiv-metal-patch-fault): there bit 0 of the
# overflow counter takes its event through the restart net, so a core reset
# no longer clears it.

EQUIV_PAIR_OPTIONS = -top $(DESIGN_TOP) -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) \
                     -constant scan_en=0 -constant test_mode=0 -clock clk_core -clock clk_link

METAL_WRONG_PATCH := $(METAL_BUILD)/patched_spare_wrong.v

.PHONY: equiv-metal-patch equiv-metal-patch-fault

equiv-metal-patch: $(METAL_PATCH_FILE)
	tclsh tools/equiv_pair_job.tcl $(EQUIV_PAIR_OPTIONS) -golden $(METAL_RULE) -candidate $(METAL_PATCHED) \
	    -dir $(METAL_BUILD)/equiv/patch
	$(call equiv_run,$(METAL_BUILD)/equiv/patch)
	@status=$$(cat $(METAL_BUILD)/equiv/patch/exit_status); \
	if [ "$$status" = 0 ]; then \
	    echo "equiv-metal-patch: the patched netlist is equal to the release 1.4 rule, register by register"; \
	else \
	    tail -n 5 $(METAL_BUILD)/equiv/patch/eqcheck.out; \
	    echo "equiv-metal-patch FAILED: exit $$status, see $(METAL_BUILD)/equiv/patch/eqcheck.log"; exit 1; \
	fi

equiv-metal-patch-fault: $(METAL_PATCH_FILE)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    wrong, count = re.subn(r'(spare_\d+_ao\d+ \([^;]*?\.B2\()metal_load(\))(?=[^;]*?\.Y\(metal_overflow_count_next0\))', r'\1metal_restart\2', text); \
	    sys.exit('the wrong patch changed nothing') if count != 1 else open(sys.argv[2], 'w').write(wrong)" \
	    $(METAL_PATCHED) $(METAL_WRONG_PATCH)
	tclsh tools/equiv_pair_job.tcl $(EQUIV_PAIR_OPTIONS) -golden $(METAL_RULE) -candidate $(METAL_WRONG_PATCH) \
	    -dir $(METAL_BUILD)/equiv/patch_fault
	$(call equiv_run,$(METAL_BUILD)/equiv/patch_fault)
	@status=$$(cat $(METAL_BUILD)/equiv/patch_fault/exit_status); \
	if [ "$$status" = 1 ] && grep -q 'overflow_count\[0\]' $(METAL_BUILD)/equiv/patch_fault/eqcheck.out; then \
	    echo "equiv-metal-patch-fault: the wrong patch differs at the overflow counter's bit 0, as it must"; \
	else \
	    echo "equiv-metal-patch-fault FAILED: the wrong patch ended with exit $$status and no difference there"; exit 1; \
	fi
