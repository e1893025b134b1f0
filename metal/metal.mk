# ------------------------------------------------------------------------------
# metal.mk -- release 1.4 metal-only fix on the spare layout
# ------------------------------------------------------------------------------
# Included by the Makefile after spare/spare.mk. The release 1.3 layout is
# built by the spare rules and stays as it is; the fix goes into a copy.

METAL_BUILD   := build/metal
METAL_SOURCES := $(METAL_BUILD)/src
METAL_SYNTH   := $(METAL_BUILD)/synth
METAL_LAYOUT  := $(METAL_BUILD)/saida_pdet
METAL_DESIGN  := metal/design.json
METAL_CONFIG  := signoff/saida_pdet_metal.toml
METAL_STAMPS  := $(METAL_LAYOUT)/stamps
METAL_REPORTS := $(METAL_LAYOUT)/reports

# The release 1.2 patches first, then the release 1.4 ones
METAL_PATCHES := eco/rtl.patch eco/tb.patch $(wildcard metal/rtl.patch metal/tb.patch)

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
include metal/bench.mk
