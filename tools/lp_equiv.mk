# ------------------------------------------------------------------------------
# lp_equiv.mk -- proof of the low-power patch unit by unit
# ------------------------------------------------------------------------------
# Included by lp/lp.mk, after its variables.

# eqcheck finds no relation between the revision's whole netlist and the
# release 1.4 RTL within 900 s (run r20). The patch changes two units, so
# each was synthesized alone from the revision's RTL and proved against the
# same unit of the release 1.4 RTL, scan held off. eqcheck gave no answer on
# either unit (run r20), so the lockstep run stands for the proof and this
# target stays as the record of the attempt. From release 1.7 the updater
# writes zero estimates where release 1.4 keeps them, so only the context
# pipe can match its release 1.4 unit, and it is the one unit left here. The
# release 1.4 unit is taken from the product's sources, which the fixes of
# release 1.9 leave unchanged in that unit.

LP_UNITS       := context_pipe
LP_UNIT_BUILD  := $(LP_BUILD)/units

# $(1) unit, $(2) source folder of the revision's RTL, $(3) run folder
define lp_unit_proof
	@mkdir -p $(3)
	$(SYNTH) tools/synth.tcl $(1) $(3)/synth lp/unit.sdc $(2)/rtl/clock_gate.sv $(2)/rtl/$(1).sv > $(3)/synth.log 2>&1 \
	    || { tail -n 20 $(3)/synth.log; exit 1; }
	printf '{"top": "%s", "files": ["%s", "%s"], "clocks": [{"port": "clk"}]}\n' $(1) \
	    $(PRODUCT_SOURCES)/rtl/clock_gate.sv $(PRODUCT_SOURCES)/rtl/$(1).sv > $(3)/release14.json
	tclsh tools/equiv_job.tcl -design $(3)/release14.json -stages $(3)/synth/1_synth_stages -netlist $(3)/synth/1_synth.v \
	    -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) -constant scan_en=0 -dir $(3)/proof
	$(call equiv_run,$(3)/proof)
endef

.PHONY: lp-equiv-units

lp-equiv-units: $(addprefix lp-equiv-unit-,$(LP_UNITS))

lp-equiv-unit-%: $(LP_SOURCES)/applied $(PRODUCT_SOURCES)/applied
	$(call lp_unit_proof,$*,$(LP_SOURCES),$(LP_UNIT_BUILD)/$*)
	$(call equiv_judge,$(LP_UNIT_BUILD)/$*/proof,the revision's $*)
