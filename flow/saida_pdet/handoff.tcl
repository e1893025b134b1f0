# ------------------------------------------------------------------------------
# handoff.tcl -- abstract, parasitics and timing views of the final block
# ------------------------------------------------------------------------------
# HANDOFF_VIEW names the view: abstract, or a corner (SS, TT or FF) for its
# timing view. Every corner runs in a session of its own, because with
# several corners loaded each view would get the slow clock-to-output.

source [file join [file dirname [info script]] setup.tcl]

set view       $::env(HANDOFF_VIEW)
set handoff    $::env(HANDOFF_DIR)
set final_db   $build_dir/6_final.odb

# ------------------------------------------------------------------------------
# Abstract and parasitics
# ------------------------------------------------------------------------------
# The supply pins of the database are the M7 straps, so the abstract takes
# them over as pins. The extraction rules hold one model, which gives one
# SPEF for every corner.

if {$view eq "abstract"} {
    read_views SS
    read_db $final_db
    apply_platform_settings

    write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef

    extract_parasitics -ext_model_file $rcx_rules
    write_spef $handoff/$design_top.spef
    exit
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------
# The constraints are the functional ones without the input driving cells,
# which the model would otherwise count into every arc.

read_views $view
read_db $final_db
apply_platform_settings

set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules

write_timing_model -library_name ${design_top}_$view $handoff/${design_top}_$view.lib
