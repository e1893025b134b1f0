# ------------------------------------------------------------------------------
# equiv.mk -- equivalence of the flow's netlists with the RTL
# ------------------------------------------------------------------------------
# Included by tools/tools.mk.

EQUIV        := eqcheck
EQUIV_BUILD  := $(BLOCK_BUILD)/equiv
EQUIV_STAGES := $(BLOCK_BUILD)/1_synth_stages

EQUIV_THREADS := 8
EQUIV_WALL_S  := 900

# Scan is held off, and the chain outputs are not compared
EQUIV_OPTIONS := -design $(DESIGN_JSON) -stages $(EQUIV_STAGES) \
                 -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) \
                 -remove_port scan_out -constant scan_en=0 -constant test_mode=0

.PHONY: equiv equiv-synth equiv-place equiv-fault

equiv: equiv-place

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# Only exit 0 is a proof. A budget that runs out (2) is no answer and fails
# like a difference.

define equiv_run
	@cd $$(realpath $(1)) || exit 1; start=$$(date +%s); status=0; \
	$(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo $$status > exit_status; \
	grep -E 'Verdict|diagnosis|difference for' eqcheck.out | sed 's/^.*\] //'; \
	echo "equiv $(notdir $(1)) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a ../runtimes.txt
endef

define equiv_judge
	@status=$$(cat $(1)/exit_status); \
	case $$status in \
	    0) echo "equiv $(notdir $(1)): $(2) proved equal to the RTL" ;; \
	    1) echo "equiv $(notdir $(1)) FAILED: $(2) differs from the RTL, see $(1)/eqcheck.log"; exit 1 ;; \
	    2) echo "equiv $(notdir $(1)) FAILED: no answer within $(EQUIV_WALL_S) s, see $(1)/eqcheck.log"; exit 1 ;; \
	    *) tail -n 20 $(1)/eqcheck.out; echo "equiv $(notdir $(1)) FAILED: the check did not run (exit $$status)"; exit 1 ;; \
	esac
endef

equiv-synth: $(BLOCK_BUILD)/1_synth.v
	tclsh tools/equiv_job.tcl $(EQUIV_OPTIONS) -netlist $< -dir $(EQUIV_BUILD)/synth
	$(call equiv_run,$(EQUIV_BUILD)/synth)
	$(call equiv_judge,$(EQUIV_BUILD)/synth,$<)

equiv-place: $(BLOCK_BUILD)/3_place.v
	tclsh tools/equiv_job.tcl $(EQUIV_OPTIONS) -netlist $< -dir $(EQUIV_BUILD)/place
	$(call equiv_run,$(EQUIV_BUILD)/place)
	$(call equiv_judge,$(EQUIV_BUILD)/place,$<)

$(BLOCK_BUILD)/3_place.v: $(BLOCK_BUILD)/3_place.odb
	@test -f $@ || { echo "$@ is missing: the place stage writes it with write_verilog"; exit 1; }

# ------------------------------------------------------------------------------
# Check of the check
# ------------------------------------------------------------------------------
# In a copy of the synthesized netlist the driver of one output becomes its
# complement. This passes only when the proof ends with a difference (exit 1).

EQUIV_FAULT_OUTPUT := rpt_valid

equiv-fault: $(BLOCK_BUILD)/1_synth.v
	tclsh tools/equiv_job.tcl $(EQUIV_OPTIONS) -netlist $< -dir $(EQUIV_BUILD)/fault -fault $(EQUIV_FAULT_OUTPUT)
	$(call equiv_run,$(EQUIV_BUILD)/fault)
	@status=$$(cat $(EQUIV_BUILD)/fault/exit_status); \
	if [ "$$status" = 1 ]; then \
	    echo "equiv-fault: the changed gate was found"; \
	else \
	    echo "equiv-fault FAILED: the changed copy ended with exit $$status, not 1"; exit 1; \
	fi
