# ------------------------------------------------------------------------------
# bench.mk -- release 1.4 bench run against the release 1.3 RTL
# ------------------------------------------------------------------------------
# Included by metal/metal.mk. The release 1.4 bench must fail on the RTL
# without metal/rtl.patch, and the failure must come from a status report of
# the intervals trial.

METAL13_BUILD   := $(METAL_BUILD)/release13
METAL13_SOURCES := $(METAL13_BUILD)/src
METAL13_DESIGN  := $(METAL13_BUILD)/design.json
METAL13_OUT     := $(SIGNOFF_OUT)/metal-bench-release13
METAL13_PATCHES := eco/rtl.patch eco/tb.patch metal/tb.patch
METAL13_FAULT   := fail run/test=[^:]*intervals[^:]*: BENCH FAIL at [0-9.]+ ns: report status

.PHONY: metal-bench-release13

# ------------------------------------------------------------------------------
# Release 1.3 RTL with the release 1.4 bench
# ------------------------------------------------------------------------------

$(METAL13_SOURCES)/sources.md5: FORCE
	$(call write_stamp,$(METAL_SOURCE_INPUTS) metal/tb.patch)

$(METAL13_SOURCES)/applied: $(METAL13_SOURCES)/sources.md5
	rm -rf $(METAL13_SOURCES)/rtl $(METAL13_SOURCES)/tb
	cp -r rtl tb $(METAL13_SOURCES)/
	for patch in $(METAL13_PATCHES); do \
	    patch -d $(METAL13_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@find $(METAL13_SOURCES) -name '*.rej' | grep . && exit 1 || true
	@echo "$(METAL13_PATCHES)" > $@

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------
# The configuration takes its design from [vars], and -D gives it this copy.

$(METAL13_DESIGN): $(METAL_DESIGN) $(METAL13_SOURCES)/applied
	sed 's#build/metal/src/#$(METAL13_SOURCES)/#g' $< > $@
	grep -q '$(METAL13_SOURCES)/rtl/status_counters.sv' $@

# ------------------------------------------------------------------------------
# Expected failure
# ------------------------------------------------------------------------------
# Passes only when the bench fails and a status report of the intervals trial
# is the cause.

metal-bench-release13: $(METAL13_DESIGN) $(PLATFORM_FILES)
	@if signoff run $(METAL_CONFIG) -D design=$(METAL13_DESIGN) --only design,bench --out $(METAL13_OUT) \
	    > $(METAL13_BUILD)/signoff.out 2>&1; then \
	    echo "the release 1.4 bench passed the release 1.3 RTL"; exit 1; \
	fi
	@grep -E -- '$(METAL13_FAULT)' $(METAL13_BUILD)/signoff.out || \
	    { tail -n 20 $(METAL13_BUILD)/signoff.out; \
	      echo "the release 1.4 bench failed on the release 1.3 RTL without a status report of the intervals trial"; \
	      exit 1; }
	@echo "the release 1.4 bench fails on the release 1.3 RTL, as it must"

# The release 1.4 bench on the release 1.3 layout's netlist, which must fail
# in the same way
metal-gatesim-release13: $(SPARE_LAYOUT)/6_final.def $(METAL_SOURCES)/applied
	@mkdir -p $(METAL13_BUILD)
	@if signoff run $(METAL_CONFIG) -D build=$(SPARE_LAYOUT) --only gatesim --out $(SIGNOFF_OUT)/metal-gatesim-release13 \
	    > $(METAL13_BUILD)/gatesim.out 2>&1; then \
	    echo "the release 1.4 bench passed the release 1.3 layout"; exit 1; \
	fi
	@grep -E -- 'fail final/test=[^:]*: fails from .*BENCH FAIL at [0-9.]+ ns: report status' $(METAL13_BUILD)/gatesim.out || \
	    { tail -n 20 $(METAL13_BUILD)/gatesim.out; \
	      echo "the release 1.4 bench failed on the release 1.3 layout without a status report"; exit 1; }
	@echo "the release 1.4 bench fails on the release 1.3 layout, as it must"

.PHONY: metal-gatesim-release13
