# ------------------------------------------------------------------------------
# formal.mk -- proofs on the release 1.2 sources
# ------------------------------------------------------------------------------
# Not part of the build from release 1.9, whose Makefile does not include
# this file; it runs at commit 814c798. There it was included by the
# Makefile after eco/eco.mk.

FORMAL_BUILD     := build/formal
EDGE_STORE_CASE  := tests/cases/edge_store_history
EDGE_STORE_RTL   := $(ECO_SOURCES)/rtl
EDGE_STORE_FILES := context_sequencer.sv stream_table.sv table_ram.sv clock_gate.sv detector.sv edge_store.sv
EDGE_STORE_CASES := $(addprefix $(EDGE_STORE_CASE)/,edge_store_miter.sv detector_miter.sv cell_boxes.sv \
                      clock_gate_enables.py)

.PHONY: prove-edge-store prove-edge-store-fault

# ------------------------------------------------------------------------------
# Edge store history
# ------------------------------------------------------------------------------
# The mutated edge store and a detector that uses it are renamed copies, so
# that both detectors elaborate side by side. Both tasks must end with PASS in
# their status files; a fail, time-out or undecided proof stops make.

define prove_edge_store
	rm -rf $(2)
	mkdir -p $(2)/src $(2)/mutant
	cp $(addprefix $(EDGE_STORE_RTL)/,$(EDGE_STORE_FILES)) $(EDGE_STORE_CASES) $(2)/src/
	cp $(EDGE_STORE_RTL)/edge_store.sv $(2)/mutant/
	patch -d $(2)/mutant -p1 --quiet --no-backup-if-mismatch < $(EDGE_STORE_CASE)/$(1)
	! cmp -s $(2)/mutant/edge_store.sv $(EDGE_STORE_RTL)/edge_store.sv
	sed 's/^module edge_store (/module edge_store_mutant (/' $(2)/mutant/edge_store.sv > $(2)/src/edge_store_mutant.sv
	sed -e 's/^module detector (/module detector_mutant (/' \
	    -e 's/^  edge_store u_edge_store (/  edge_store_mutant u_edge_store (/' \
	    $(EDGE_STORE_RTL)/detector.sv > $(2)/src/detector_mutant.sv
	grep -q '^module edge_store_mutant (' $(2)/src/edge_store_mutant.sv
	grep -q '^  edge_store_mutant u_edge_store (' $(2)/src/detector_mutant.sv
	cp $(EDGE_STORE_CASE)/edge_store.sby $(2)/
	cd $(2) && TMPDIR=/tmp sby -j 2 -f edge_store.sby > sby.log 2>&1 || { grep 'DONE\|failed assertion' sby.log; exit 1; }
	grep -q '^PASS' $(2)/edge_store_reader/status
	grep -q '^PASS' $(2)/edge_store_outputs/status
	grep 'DONE\|summary: Elapsed clock' $(2)/sby.log
endef

prove-edge-store: $(ECO_SOURCES)/applied
	$(call prove_edge_store,mutant_91.patch,$(FORMAL_BUILD)/edge_store)

# The same proof on a real fault, which must fail
prove-edge-store-fault: $(ECO_SOURCES)/applied
	$(call prove_edge_store,compare_inverted.patch,$(FORMAL_BUILD)/edge_store_fault)
