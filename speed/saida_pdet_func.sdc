# ------------------------------------------------------------------------------
# saida_pdet_func.sdc -- functional constraints of the 1.2 GHz speed grade
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 833  [get_ports clk_core]
create_clock -name clk_link -period 1600 [get_ports clk_link]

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

# test_mode and scan_en stay low for as long as the block runs, and the tester
# changes them only while both clocks are stopped. Holding them at 0 removes the
# reset bypass and the scan enable of every flop and clock gate from timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en low no flop takes its scan input, so scan_in reaches no register
# and is held like the controls.
set_case_analysis 0 [get_ports scan_in*]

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
# clk_core: antenna lanes
# ------------------------------------------------------------------------------

set antenna_inputs [get_ports ant*]

set_input_delay {*}$core_arrival -max 360 $antenna_inputs
set_input_delay {*}$core_arrival -min 0   $antenna_inputs

# ------------------------------------------------------------------------------
# clk_link: packet input and report output
# ------------------------------------------------------------------------------

set link_inputs  [get_ports {pkt_data* pkt_valid rpt_ready}]
set link_outputs [get_ports {pkt_ready rpt_data* rpt_valid}]

set_input_delay  {*}$link_arrival -max 800 $link_inputs
set_input_delay  {*}$link_arrival -min 0   $link_inputs
set_output_delay {*}$link_arrival -max 720 $link_outputs
set_output_delay {*}$link_arrival -min 0   $link_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_link_n}]

# Both resets are asserted asynchronously and released through a synchronizer
# in every domain that they clear, so they have no input delay. Each is bounded
# to one clk_core period, so that an assertion reaches every synchronizer within
# a cycle of the faster clock. Removal is not checked because the synchronizer
# absorbs the release.
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set link_scan_outputs [get_ports {scan_out[7]}]

# Only the tester samples scan_out, and only while the chains shift. The output
# delays give each port its chain's clock, and the false path then removes the
# ports from functional timing, so that the last flop of a chain need not sit
# near the mean clock arrival.
set_output_delay 0 -clock clk_core $core_scan_outputs
set_output_delay 0 -clock clk_link $link_scan_outputs
set_false_path -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# clk_core and clk_link are asynchronous, and every path between them ends on
# a two-flop synchronizer or on a FIFO word that a synchronized Gray pointer
# qualifies. Each path is bounded to one clk_core period, which keeps the skew
# between pointer bits below the faster clock's period. Hold between unrelated
# clocks has no meaning.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
