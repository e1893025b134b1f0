# ------------------------------------------------------------------------------
# handoff_parasitics.tcl -- extracted parasitics of the final block
# ------------------------------------------------------------------------------
# Runs in OpenROAD on the final DEF. The router's own extraction gives about
# 5% more wire capacitance than OpenRCX with the same rules, which sign-off
# uses, so the delivered SPEF comes from OpenRCX to time as sign-off does.

source [file join [file dirname [info script]] setup.tcl]

set handoff $::env(HANDOFF_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_liberty [lindex [liberty_files SS] 0]
read_def $build_dir/6_final.def
source $layer_rc

extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff/$design_top.spef
