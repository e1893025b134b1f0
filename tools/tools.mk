# ------------------------------------------------------------------------------
# tools.mk -- synthesis and layout tool commands
# ------------------------------------------------------------------------------
# Included by flow/flow.mk, which sets the design variables and stamps.

SYNTH     := gatesyn
PNR       := laypnr
PNR_STAGE  = $(PNR) -threads $(FLOW_THREADS) -no_splash -exit

# laypnr's hold repair also pads ends that already meet the margin, to keep
# slack in hand for later wires. The flow repairs again after global and
# detailed routing, so that padding only adds cells (r15).
export FLOW_HOLD_OPTIONS := -hold_missed_only

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stages folder guides the equivalence proof of this netlist.

$(BLOCK_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.md5
	@test -n "$(DESIGN_TOP)" || { echo "$(DESIGN_JSON) names no top module"; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	$(call timed_stage,1_synth,$(SYNTH) tools/synth.tcl $(DESIGN_TOP) $(BLOCK_BUILD) $(SDC_FUNC) \
	    $(addprefix -I,$(RTL_INCLUDES)) $(RTL_FILES))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

include tools/equiv.mk
