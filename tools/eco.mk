# ------------------------------------------------------------------------------
# eco.mk -- layout tool settings of the release 1.2 ECO
# ------------------------------------------------------------------------------
# Included by eco/eco.mk, which runs the ECO's layout steps with the same
# tool command as the flow's stages.

export ECO_REPAIR_SETTINGS := tools/eco_repair.tcl

# laypnr's setup repair moves cells along late paths and rebuilds cones of
# logic. Where it sizes the release's cells, neither may touch them.
export ECO_SIZING_OPTIONS := -skip_cell_moves -skip_remap
