# ------------------------------------------------------------------------------
# platform.tcl -- ASAP7 views on the reduced M1-M7 stack
# ------------------------------------------------------------------------------
# Sourced by synthesis and by every layout stage. Needs env(FLOW_HOME) and
# env(PLATFORM_BUILD), the folder written by flow/platform/reduce_stack.tcl.

set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set stack_dir $::env(PLATFORM_BUILD)

# ------------------------------------------------------------------------------
# Reduced stack
# ------------------------------------------------------------------------------

set tech_lef     $stack_dir/asap7_tech_1x_201209_m7.lef
set layer_rc     $stack_dir/setRC_m7.tcl
set track_script $stack_dir/make_tracks_m7.tcl
set rcx_rules    $stack_dir/rcx_patterns_m7.rules

set signal_layers M2-M7
set clock_layers  M4-M7

# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------
# LVT comes first, so that it gives the flip-flops and clock buffers. RVT
# and SLVT follow for the logic.

set threshold_flavors {L R SL}
set site_name         asap7sc7p5t
set tap_cell          TAPCELL_ASAP7_75t_R

set cell_lefs {}
foreach flavor $threshold_flavors {
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

set macro_masters {fakeram7_256x256 fakeram7_64x256}
set macro_lefs    [lmap master $macro_masters { string cat $kit_dir/lef/$master.lef }]
set macro_libs    [lmap master $macro_masters { string cat $kit_dir/lib/NLDM/$master.lib }]

# Corner letters as in the kit's file names: SS slow, TT typical, FF fast
proc liberty_files {corner} {
    set files {}
    foreach flavor {LVT RVT SLVT} {
        foreach {group stamp} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$stamp.lib
            if {$group ne "SEQ"} { append name .gz }
            lappend files $::kit_dir/lib/NLDM/$name
        }
    }
    return [concat $files $::macro_libs]
}

# Scan flops come in by the swap after the floorplan. DFFHQx4 has no scan
# twin, and the xp sizes crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
