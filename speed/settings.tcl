# ------------------------------------------------------------------------------
# settings.tcl -- layout settings of the 1.2 GHz speed grade
# ------------------------------------------------------------------------------
# Sourced by the block's setup after its own settings. Every other figure of
# the flow is the product's.

# Repair margins
# Sign-off read the far read chain 4.6 ps and the SRAM write data inputs 8 ps
# worse than the flow's own extraction on the first speed layout (run r19),
# so the routed repair aims that much higher.
set eco_setup_margin  15
set macro_hold_margin 22
