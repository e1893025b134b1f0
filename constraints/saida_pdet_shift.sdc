# ------------------------------------------------------------------------------
# saida_pdet_shift.sdc -- scan shift mode constraints (ps, fF)
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_link -period 10000 [get_ports clk_link]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_link]
set_clock_uncertainty -hold  10 [get_clocks clk_link]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shifting holds scan_en and test_mode high. The clock gates are then open and
# each scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released for the whole shift, because with
# test_mode high a reset reaches the registers without passing a synchronizer.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_link_n]

# ------------------------------------------------------------------------------
# Drivers, loads and variation
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram Liberty exists at the typical corner only, so the SRAM macros
# carry twice the derate of the standard cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before it.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set link_arrival [at_mean_arrival clk_link]

# ------------------------------------------------------------------------------
# clk_core: antenna lanes and chains 0 to 6
# ------------------------------------------------------------------------------

set antenna_inputs    [get_ports ant*]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_arrival -max 360  $antenna_inputs
set_input_delay  {*}$core_arrival -min 0    $antenna_inputs
set_input_delay  {*}$core_arrival -max 4000 $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0    $core_scan_inputs
set_output_delay {*}$core_arrival -max 4000 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0    $core_scan_outputs

# ------------------------------------------------------------------------------
# clk_link: packet input, report output and chain 7
# ------------------------------------------------------------------------------

set link_inputs       [get_ports {pkt_data* pkt_valid rpt_ready}]
set link_outputs      [get_ports {pkt_ready rpt_data* rpt_valid}]
set link_scan_inputs  [get_ports {scan_in[7]}]
set link_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$link_arrival -max 800  $link_inputs
set_input_delay  {*}$link_arrival -min 0    $link_inputs
set_output_delay {*}$link_arrival -max 720  $link_outputs
set_output_delay {*}$link_arrival -min 0    $link_outputs
set_input_delay  {*}$link_arrival -max 4000 $link_scan_inputs
set_input_delay  {*}$link_arrival -min 0    $link_scan_inputs
set_output_delay {*}$link_arrival -max 4000 $link_scan_outputs
set_output_delay {*}$link_arrival -min 0    $link_scan_outputs

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# No chain crosses between the clocks, which run from their own ports with no
# fixed phase. The functional paths between them are bounded to one shift
# period, and hold between unrelated clocks has no meaning.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
