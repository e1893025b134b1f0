# ------------------------------------------------------------------------------
# mask.mk -- mask change list between two layouts
# ------------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk. The release 1.3 layout is the
# reference unless MASK_BEFORE is given on the command line.

FLOW_HOME    ?= /opt/orfs/flow
MASK_KIT     := $(or $(KIT_DIR),$(FLOW_HOME)/platforms/asap7)
MASK_MAP     := $(MASK_KIT)/KLayout/asap7.lyp
MASK_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MASK_BUILD   ?= build/mask

MASK_BEFORE  ?= $(or $(SPARE_LAYOUT),build/spare/saida_pdet)/6_final.gds
MASK_AFTER   ?= $(MASK_BEFORE)
MASK_TOP     ?=
MASK_ALLOWED ?= M1,M2,M3,M4,M5,V1,V2,V3,V4
MASK_OUT     ?= $(MASK_BUILD)/mask_changes.txt
MASK_THREADS := 4

.PHONY: mask-changes mask-changes-faults

# The self-comparison of the block takes about 100 s
mask-changes:
	@mkdir -p $(dir $(MASK_OUT))
	timeout 1800 $(MASK_PYTHON) metal/mask_changes.py --before $(MASK_BEFORE) --after $(MASK_AFTER) \
	    $(if $(MASK_TOP),--top $(MASK_TOP)) --layer-map $(MASK_MAP) --allowed $(MASK_ALLOWED) \
	    --out $(MASK_OUT) --threads $(MASK_THREADS)

mask-changes-faults:
	PYTHON_EXE=$(MASK_PYTHON) timeout 5400 bash tests/cases/mask_faults.sh $(MASK_BEFORE) $(MASK_MAP)
