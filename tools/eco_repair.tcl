# ------------------------------------------------------------------------------
# eco_repair.tcl -- layout tool settings of the ECO's timing repair
# ------------------------------------------------------------------------------
# Sourced by the ECO's repair rounds once a database is loaded.

# laypnr weighs 1 % of period against 1.2 % of area by default, which left the
# copied logic 30 ps short after routing. The core has room to spare, so area
# is priced low.
set_opt_config -area_per_period 20
