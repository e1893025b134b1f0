# ------------------------------------------------------------------------------
# final.tcl -- filler, final checks and the final database, DEF and netlist
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_eco {SS FF}

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------
# Decap cells fill the wide gaps, which keeps the count of fill instances
# near 200,000 instead of 1.5 million plain fillers. Their M1 lies inside the
# cell, clear of the pins that the router reaches, and the routing check below
# confirms it. Each threshold flavor gets its own cells, so that a gap next to
# an LVT or SLVT cell continues its implant.

set filler_cells {}
foreach flavor $threshold_flavors {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${master}_ASAP7_75t_$flavor
    }
}

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/6_final.placement
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Routing check
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $build_dir/reports/6_final_drc.rpt
check_antennas -report_file $build_dir/reports/6_final_antenna.rpt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------
# Filler and tap cells hold no logic and stay out of the netlist.

save_stage 6_final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
constrain_scan_inputs
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_closure 6_final [dict create router_markers [count_markers $build_dir/reports/6_final_drc.rpt]]
