# ------------------------------------------------------------------------------
# synth.tcl -- gatesyn synthesis of the detector at the slow corner
# ------------------------------------------------------------------------------
# Usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC [-I DIR ..] FILE ..

set top      [lindex $argv 0]
set out_dir  [lindex $argv 1]
set sdc_file [lindex $argv 2]
set includes {}
set rtl_files {}
foreach word [lrange $argv 3 end] {
    if {[string match -I* $word]} {
        lappend includes [string range $word 2 end]
    } else {
        lappend rtl_files $word
    }
}

source flow/lib/platform.tcl
file mkdir $out_dir/reports
set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty -dont_use $dont_use_cells [liberty_files SS]
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source $layer_rc

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off register check and the equivalence proof can pair
# them with the RTL.

set read_options {}
foreach folder $includes { lappend read_options -include $folder }
read_rtl -top $top {*}$read_options {*}$rtl_files

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/1_synth_stages
write_netlist $out_dir/1_synth.v

report_results                   > $out_dir/reports/synth_results.rpt
report_cell_usage                > $out_dir/reports/synth_cells.rpt
report_design_area               > $out_dir/reports/synth_area.rpt
report_checks -path_count 20     > $out_dir/reports/synth_paths.rpt
report_results
report_design_area
