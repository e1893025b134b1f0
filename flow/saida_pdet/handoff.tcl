# ------------------------------------------------------------------------------
# handoff.tcl -- abstract and timing views of the final block
# ------------------------------------------------------------------------------
# HANDOFF_VIEW names the view: abstract, or a corner (SS, TT or FF) for the
# timing view of mode HANDOFF_MODE. Every corner runs in a session of its
# own, because with several corners loaded each view would get the slow
# clock-to-output.

source [file join [file dirname [info script]] setup.tcl]

set view       $::env(HANDOFF_VIEW)
set handoff    $::env(HANDOFF_DIR)
set final_db   $build_dir/6_final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The supply pins of the database are the M7 straps, so the abstract takes
# them over as pins.

if {$view eq "abstract"} {
    read_views SS
    read_db $final_db
    apply_platform_settings

    write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef
    exit
}

# ------------------------------------------------------------------------------
# Timing view of one mode and corner
# ------------------------------------------------------------------------------
# The constraints are the mode's own without the input driving cells, which
# the model would otherwise count into every arc. The delivered parasitics
# are the ones that sign-off times.

set mode $::env(HANDOFF_MODE)

read_views $view
read_db $final_db
apply_platform_settings
read_spef $handoff/$design_top.spef

set ::clock_tree_built 1
read_constraints
read_spef $handoff/$design_top.spef

write_timing_model -library_name ${design_top}_${mode}_$view $handoff/${design_top}_${mode}_$view.lib
