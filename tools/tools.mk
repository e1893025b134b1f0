# ------------------------------------------------------------------------------
# tools.mk -- synthesis and layout tool commands
# ------------------------------------------------------------------------------
# Included by flow/flow.mk, which sets the design variables and stamps.

SYNTH     := gatesyn
PNR       := laypnr
PNR_STAGE  = $(PNR) -threads $(FLOW_THREADS) -no_splash -exit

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
