# ------------------------------------------------------------------------------
# lockstep.mk -- release 1.4 and low-power RTL run in lockstep
# ------------------------------------------------------------------------------
# The reference is the release 1.4 RTL, the candidate the same with
# lp/rtl.patch where that file exists. Both are renamed and placed side by side
# in a wrapper named saida_pdet, which gives the bench the candidate's outputs,
# compares every output of the two at each edge of its clock and checks every
# context word that the candidate's banks return.

LOCKSTEP_BUILD   := build/lp/lockstep
LOCKSTEP_TESTS   := lp/lockstep
LOCKSTEP_WRAPPER := $(LOCKSTEP_TESTS)/saida_pdet_lockstep.sv
LOCKSTEP_CHECK   := $(LOCKSTEP_TESTS)/context_read_check.sv $(LOCKSTEP_TESTS)/crossing_block_check.sv
LOCKSTEP_RENAME  := python3 $(LOCKSTEP_TESTS)/rename_modules.py
LOCKSTEP_RUNS    := python3 $(LOCKSTEP_TESTS)/lockstep_runs.py

# The release 1.2 and 1.4 patches, the bench correction of release 1.5, the
# scenario tests of release 1.7 and the fixes of release 1.8, which both RTLs
# carry
LOCKSTEP_REFERENCE_PATCHES := eco/rtl.patch eco/tb.patch metal/rtl.patch metal/tb.patch speed/bench_fix.patch \
                              $(wildcard lp/tb.patch fix/rtl.patch lp/tb_fix.patch)
LOCKSTEP_CANDIDATE_PATCHES := $(LOCKSTEP_REFERENCE_PATCHES) $(wildcard lp/rtl.patch)
LOCKSTEP_FAULT_PATCHES     := $(LOCKSTEP_CANDIDATE_PATCHES) tests/cases/lockstep_delay.patch

# The release 1.6 RTL patch, which keeps stale estimates
LOCKSTEP_STALE_PATCHES     := $(LOCKSTEP_REFERENCE_PATCHES) tests/cases/lockstep_stale_estimates.patch

# Both RTLs as release 1.7 has them, without the fixes of release 1.8
LOCKSTEP_UNFIXED_REFERENCE_PATCHES := $(filter-out fix/rtl.patch,$(LOCKSTEP_REFERENCE_PATCHES))
LOCKSTEP_UNFIXED_CANDIDATE_PATCHES := $(filter-out fix/rtl.patch,$(LOCKSTEP_CANDIDATE_PATCHES))

.PHONY: lp-lockstep lp-lockstep-fault lp-lockstep-stale-fault lp-lockstep-crossing-fault FORCE

include tools/lockstep.mk

# ------------------------------------------------------------------------------
# Patched and renamed copies
# ------------------------------------------------------------------------------
# Each copy is made again only when the content of one of its inputs changed.

LOCKSTEP_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/* tb/cells/*)) $(LOCKSTEP_WRAPPER) \
                   $(LOCKSTEP_TESTS)/rename_modules.py

define lockstep_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Copy of rtl/ and tb/ in folder $(1) with the patches $(2), its modules
# renamed with the suffix $(3)
define lockstep_copy
	rm -rf $(1)/rtl $(1)/tb $(1)/renamed
	cp -r rtl tb $(1)/
	for patch in $(2); do \
	    patch -d $(1) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@find $(1) -name '*.rej' | grep . && exit 1 || true
	$(LOCKSTEP_RENAME) --suffix $(3) --out $(1)/renamed --library $(1)/tb/cells/*.sv $(1)/tb/macros/*.sv \
	    --top saida_pdet --wrapper $(LOCKSTEP_WRAPPER) $(1)/rtl/*.sv
	@echo "$(2)" > $(1)/renamed.done
endef

$(LOCKSTEP_BUILD)/reference/sources.md5: FORCE
	$(call lockstep_stamp,$(LOCKSTEP_INPUTS) $(LOCKSTEP_REFERENCE_PATCHES))

$(LOCKSTEP_BUILD)/candidate/sources.md5: FORCE
	$(call lockstep_stamp,$(LOCKSTEP_INPUTS) $(LOCKSTEP_CANDIDATE_PATCHES))

$(LOCKSTEP_BUILD)/fault/sources.md5: FORCE
	$(call lockstep_stamp,$(LOCKSTEP_INPUTS) $(LOCKSTEP_FAULT_PATCHES))

$(LOCKSTEP_BUILD)/stale/sources.md5: FORCE
	$(call lockstep_stamp,$(LOCKSTEP_INPUTS) $(LOCKSTEP_STALE_PATCHES))

$(LOCKSTEP_BUILD)/unfixed_reference/sources.md5: FORCE
	$(call lockstep_stamp,$(LOCKSTEP_INPUTS) $(LOCKSTEP_UNFIXED_REFERENCE_PATCHES))

$(LOCKSTEP_BUILD)/unfixed_candidate/sources.md5: FORCE
	$(call lockstep_stamp,$(LOCKSTEP_INPUTS) $(LOCKSTEP_UNFIXED_CANDIDATE_PATCHES))

$(LOCKSTEP_BUILD)/unfixed_reference/renamed.done: $(LOCKSTEP_BUILD)/unfixed_reference/sources.md5
	$(call lockstep_copy,$(@D),$(LOCKSTEP_UNFIXED_REFERENCE_PATCHES),_ref)

$(LOCKSTEP_BUILD)/unfixed_candidate/renamed.done: $(LOCKSTEP_BUILD)/unfixed_candidate/sources.md5
	$(call lockstep_copy,$(@D),$(LOCKSTEP_UNFIXED_CANDIDATE_PATCHES),_lp)

$(LOCKSTEP_BUILD)/reference/renamed.done: $(LOCKSTEP_BUILD)/reference/sources.md5
	$(call lockstep_copy,$(@D),$(LOCKSTEP_REFERENCE_PATCHES),_ref)

$(LOCKSTEP_BUILD)/candidate/renamed.done: $(LOCKSTEP_BUILD)/candidate/sources.md5
	$(call lockstep_copy,$(@D),$(LOCKSTEP_CANDIDATE_PATCHES),_lp)

$(LOCKSTEP_BUILD)/fault/renamed.done: $(LOCKSTEP_BUILD)/fault/sources.md5
	$(call lockstep_copy,$(@D),$(LOCKSTEP_FAULT_PATCHES),_lp)

$(LOCKSTEP_BUILD)/stale/renamed.done: $(LOCKSTEP_BUILD)/stale/sources.md5
	$(call lockstep_copy,$(@D),$(LOCKSTEP_STALE_PATCHES),_lp)

# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------
# Cell and macro models, both RTLs, the read check and the wrapper, then the
# locked bench or the random bench, written into folder $(1). The candidate is
# that of folder $(2) and the wrapper $(3), where they are given.

LOCKSTEP_REFERENCE := $(LOCKSTEP_BUILD)/reference

define lockstep_lists
	ls $(LOCKSTEP_REFERENCE)/tb/cells/*.sv $(LOCKSTEP_REFERENCE)/tb/macros/*.sv $(LOCKSTEP_REFERENCE)/renamed/*.sv \
	    $(or $(2),$(1))/renamed/*.sv $(LOCKSTEP_CHECK) $(or $(3),$(LOCKSTEP_WRAPPER)) > $(1)/design.f
	cat $(1)/design.f > $(1)/locked.f
	printf '$(LOCKSTEP_REFERENCE)/tb/%s\n' reference_model.sv stimulus_pkg.sv saida_pdet_tb.sv >> $(1)/locked.f
	cat $(1)/design.f > $(1)/random.f
	printf '%s\n' $(LOCKSTEP_REFERENCE)/tb/stimulus_pkg.sv $(LOCKSTEP_TESTS)/lockstep_random_tb.sv >> $(1)/random.f
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# Every run of the locked bench (the speed grade's list, the release 1.4 bench
# with its correction), the idle and trained scenarios, each at the product's
# clk_core period, and the random bench with several seeds. A run passes with
# no difference, no stale context word, BENCH PASS, every test of its list
# started at that period and the wrapper's summary printed, with a context
# read checked wherever one was requested. The trained run must print its
# share of stale contexts.

LOCKSTEP_DESIGN    := lp/design.json
LOCKSTEP_PERIOD    := 0.909
LOCKSTEP_SEEDS     := 1 2 3 4 5 6 7 8 9 10 11 12
LOCKSTEP_SCENARIOS := idle trained
LOCKSTEP_FIGURES   := trained:stale_share
LOCKSTEP_TIMEOUT   := 120
LOCKSTEP_JOBS      := 4

LOCKSTEP_RUN = $(LOCKSTEP_RUNS) --design $(LOCKSTEP_DESIGN) --period $(LOCKSTEP_PERIOD) \
               --timeout $(LOCKSTEP_TIMEOUT) --jobs $(LOCKSTEP_JOBS) --work $(1)/runs \
               --locked "$(call LOCKSTEP_SIMULATE,$(1)/locked.f,saida_pdet_tb)" \
               --random "$(call LOCKSTEP_SIMULATE,$(1)/random.f,lockstep_random_tb)"

lp-lockstep: $(LOCKSTEP_REFERENCE)/renamed.done $(LOCKSTEP_BUILD)/candidate/renamed.done
	$(call lockstep_lists,$(LOCKSTEP_BUILD)/candidate)
	@echo "candidate: $(if $(wildcard lp/rtl.patch),the release 1.4 RTL with lp/rtl.patch,the release 1.4 RTL itself, since lp/rtl.patch does not exist)"
	@echo "bench: $(if $(wildcard lp/tb.patch),with lp/tb.patch,without lp/tb.patch, so the scenario runs will fail)"
	@rm -rf $(LOCKSTEP_BUILD)/candidate/runs
	$(call LOCKSTEP_RUN,$(LOCKSTEP_BUILD)/candidate) --seeds $(LOCKSTEP_SEEDS) --scenarios $(LOCKSTEP_SCENARIOS) \
	    --figures $(LOCKSTEP_FIGURES)

# ------------------------------------------------------------------------------
# Fault cases
# ------------------------------------------------------------------------------
# The candidate with rpt_valid one clk_link cycle late must fail the first
# locked run and the first random seed, each first at rpt_valid. The renaming
# must fail when an RTL file is left out, so that its module keeps its name,
# and when the wrapper's ports differ from the top's.

LOCKSTEP_FAULT := $(LOCKSTEP_BUILD)/fault

lp-lockstep-fault: $(LOCKSTEP_REFERENCE)/renamed.done $(LOCKSTEP_FAULT)/renamed.done
	$(call lockstep_lists,$(LOCKSTEP_FAULT))
	@rm -rf $(LOCKSTEP_FAULT)/runs
	$(call LOCKSTEP_RUN,$(LOCKSTEP_FAULT)) --seeds 1 --only locked_01 random_01 --expect-port rpt_valid \
	    --title lp-lockstep-fault

	@rm -rf $(LOCKSTEP_FAULT)/unrenamed
	@if $(LOCKSTEP_RENAME) --suffix _lp --out $(LOCKSTEP_FAULT)/unrenamed \
	    --library $(LOCKSTEP_REFERENCE)/tb/cells/*.sv $(LOCKSTEP_REFERENCE)/tb/macros/*.sv --top saida_pdet \
	    $$(ls $(LOCKSTEP_REFERENCE)/rtl/*.sv | grep -v /sync_2ff.sv) > $(LOCKSTEP_FAULT)/unrenamed.log 2>&1; then \
	    echo "FAIL  renaming without sync_2ff.sv passed"; exit 1; \
	fi
	@grep -m 1 'unrenamed module sync_2ff ' $(LOCKSTEP_FAULT)/unrenamed.log || \
	    { cat $(LOCKSTEP_FAULT)/unrenamed.log; echo "FAIL  renaming without sync_2ff.sv failed, but not on sync_2ff"; \
	      exit 1; }
	@echo "PASS  renaming without sync_2ff.sv fails on the unrenamed module, as it must"

	@sed 's/\<rpt_ready\>/rpt_taken/' $(LOCKSTEP_WRAPPER) > $(LOCKSTEP_FAULT)/wrapper_port.sv
	@if $(LOCKSTEP_RENAME) --suffix _lp --out $(LOCKSTEP_FAULT)/port \
	    --library $(LOCKSTEP_REFERENCE)/tb/cells/*.sv $(LOCKSTEP_REFERENCE)/tb/macros/*.sv --top saida_pdet \
	    --wrapper $(LOCKSTEP_FAULT)/wrapper_port.sv $(LOCKSTEP_REFERENCE)/rtl/*.sv > $(LOCKSTEP_FAULT)/port.log 2>&1; then \
	    echo "FAIL  a wrapper port named rpt_taken passed"; exit 1; \
	fi
	@grep -m 1 'rpt_taken' $(LOCKSTEP_FAULT)/port.log || \
	    { cat $(LOCKSTEP_FAULT)/port.log; echo "FAIL  a wrapper port named rpt_taken failed on another port"; exit 1; }
	@echo "PASS  a wrapper port named rpt_taken fails the port comparison, as it must"

# ------------------------------------------------------------------------------
# Stale estimates
# ------------------------------------------------------------------------------
# The release 1.6 RTL keeps the estimates and the energy shift of a context
# whose estimate-valid bit clears, with every output as release 1.4's. The
# trained run of that candidate must fail on the context invariant alone, with
# no output difference and BENCH PASS. Copies of the wrapper whose checks see
# no read, or miss the reads of one pair, must fail the workload run of the
# locked bench on their count of reads.

LOCKSTEP_STALE := $(LOCKSTEP_BUILD)/stale

# The workload run with the read_select connections on lines $(2) of the
# wrapper tied low ($(3) of them) must fail with message $(4)
define lockstep_blind
	@rm -rf $(LOCKSTEP_STALE)/$(1)
	@mkdir -p $(LOCKSTEP_STALE)/$(1)
	@sed '$(2)s/(u_candidate[^)]*)/(0)/' $(LOCKSTEP_WRAPPER) > $(LOCKSTEP_STALE)/$(1)/wrapper.sv
	@test $$(grep -c 'read_select  (0)' $(LOCKSTEP_STALE)/$(1)/wrapper.sv) -eq $(3) || \
	    { echo "FAIL  the wrapper copy $(1) does not tie $(3) read_select connections low"; exit 1; }
	$(call lockstep_lists,$(LOCKSTEP_STALE)/$(1),$(LOCKSTEP_BUILD)/candidate,$(LOCKSTEP_STALE)/$(1)/wrapper.sv)
	@if $(call LOCKSTEP_RUN,$(LOCKSTEP_STALE)/$(1)) --only locked_01 --title lp-lockstep-$(1) \
	    > $(LOCKSTEP_STALE)/$(1)/runs.log 2>&1; then \
	    cat $(LOCKSTEP_STALE)/$(1)/runs.log; echo "FAIL  the wrapper copy $(1) passed"; exit 1; \
	fi
	@grep -m 1 '$(4)' $(LOCKSTEP_STALE)/$(1)/runs.log || \
	    { cat $(LOCKSTEP_STALE)/$(1)/runs.log; echo "FAIL  the wrapper copy $(1) failed for another reason"; exit 1; }
	@echo "PASS  the wrapper copy $(1) fails on its count of context reads, as it must"
endef

lp-lockstep-stale-fault: $(LOCKSTEP_REFERENCE)/renamed.done $(LOCKSTEP_STALE)/renamed.done \
                         $(LOCKSTEP_BUILD)/candidate/renamed.done
	$(call lockstep_lists,$(LOCKSTEP_STALE))
	@rm -rf $(LOCKSTEP_STALE)/runs
	$(call LOCKSTEP_RUN,$(LOCKSTEP_STALE)) --scenarios trained --figures $(LOCKSTEP_FIGURES) \
	    --only scenario_trained --expect-invariant --title lp-lockstep-stale-fault

	$(call lockstep_blind,none,/\.read_select /,8,context reads requested and none checked)
	$(call lockstep_blind,one_pair,/\.read_select .*u_bank_pair_7\./,1,checked and [0-9]* in flight)

FORCE:

# ------------------------------------------------------------------------------
# Far sides during a reset
# ------------------------------------------------------------------------------
# Release 1.7's pair, both without the fixes of release 1.8, asserts each far
# copy of a reset two far edges after the fall. Each seed below must take an
# entry on a far side at the second edge with every output equal: seed 3 on
# the core side of the packet FIFO, 15 on the core side of the report FIFO
# and 37 on its link side (7 of seeds 1 to 48 take one).

LOCKSTEP_UNFIXED       := $(LOCKSTEP_BUILD)/unfixed_candidate
LOCKSTEP_UNFIXED_SEEDS := 3 15 37

lp-lockstep-crossing-fault: $(LOCKSTEP_REFERENCE)/renamed.done $(LOCKSTEP_BUILD)/unfixed_reference/renamed.done $(LOCKSTEP_UNFIXED)/renamed.done
	ls $(LOCKSTEP_REFERENCE)/tb/cells/*.sv $(LOCKSTEP_REFERENCE)/tb/macros/*.sv \
	    $(LOCKSTEP_BUILD)/unfixed_reference/renamed/*.sv $(LOCKSTEP_UNFIXED)/renamed/*.sv $(LOCKSTEP_CHECK) \
	    $(LOCKSTEP_WRAPPER) > $(LOCKSTEP_UNFIXED)/random.f
	printf '%s\n' $(LOCKSTEP_REFERENCE)/tb/stimulus_pkg.sv $(LOCKSTEP_TESTS)/lockstep_random_tb.sv >> $(LOCKSTEP_UNFIXED)/random.f
	cp $(LOCKSTEP_UNFIXED)/random.f $(LOCKSTEP_UNFIXED)/locked.f
	@rm -rf $(LOCKSTEP_UNFIXED)/runs
	$(call LOCKSTEP_RUN,$(LOCKSTEP_UNFIXED)) --seeds $(LOCKSTEP_UNFIXED_SEEDS) --only \
	    $(foreach seed,$(LOCKSTEP_UNFIXED_SEEDS),random_$(shell printf '%02d' $(seed))) --expect-crossing \
	    --title lp-lockstep-crossing-fault
