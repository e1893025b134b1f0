# ------------------------------------------------------------------------------
# setup.tcl -- layout settings of the detector block
# ------------------------------------------------------------------------------

set design_top   saida_pdet
set block_dir    [file normalize [file dirname [info script]]]
set build_dir    $::env(FLOW_BUILD)
set sdc_files    constraints/saida_pdet_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_files $::env(FLOW_SDC)
}

source $block_dir/../lib/platform.tcl
source $block_dir/../lib/stage.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core width follows from the bank row and the height from 52%
# utilization of the synthesized cells and the macros. Both were fixed here at
# RTL freeze from the floorplan of that netlist (7,742 um2 of cells and
# 47,800 um2 of macros on 708.048 x 151.20 um, 51.9%).

set utilization    0.52
set core_width     708.048
set core_height    151.20
set core_margin    2.16

# ------------------------------------------------------------------------------
# Bank row
# ------------------------------------------------------------------------------
# Banks are listed by tag[3:0] from the west core edge to the east one, two
# to a pin channel as the RTL's bank pairs hold them. Even banks fill the west
# half and odd banks the east half, so banks 2k and 2k+1 stand equally far
# from the center column.

set bank_master    fakeram7_256x256

# Bank index (tag[3:0]) of each bank instance. Each pair holds an outer bank,
# away from the center column, and an inner one.
set bank_instances {
    0  *u_bank_pair_0?u_bank_outer*     2  *u_bank_pair_0?u_bank_inner*
    4  *u_bank_pair_1?u_bank_outer*     6  *u_bank_pair_1?u_bank_inner*
    8  *u_bank_pair_2?u_bank_outer*     10 *u_bank_pair_2?u_bank_inner*
    12 *u_bank_pair_3?u_bank_outer*     14 *u_bank_pair_3?u_bank_inner*
    15 *u_bank_pair_4?u_bank_inner*     13 *u_bank_pair_4?u_bank_outer*
    11 *u_bank_pair_5?u_bank_inner*     9  *u_bank_pair_5?u_bank_outer*
    7  *u_bank_pair_6?u_bank_inner*     5  *u_bank_pair_6?u_bank_outer*
    3  *u_bank_pair_7?u_bank_inner*     1  *u_bank_pair_7?u_bank_outer*
}
set bank_order     {0 2 4 6 8 10 12 14 15 13 11 9 7 5 3 1}
set pin_channel    10.0
set macro_halo     1.0
set center_column  90.0

# ------------------------------------------------------------------------------
# Center column
# ------------------------------------------------------------------------------
# The stream table stands west and the report buffer east, pin edges facing
# across the link logic, under a band of rows for the link registers.

set table_master   fakeram7_64x256
set west_table     *stream_table*
set east_table     *report_queue*
set link_band      10.8

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each lane's pins take the middle 80 % of its eighth of the south edge.
set lane_count     8
set lane_pin_span  0.8
set south_layer    M5
set north_layer    M5
set west_layer     M4
set west_pin_pitch 1.08

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Strap widths are entries of the layers' width tables. Most of the static
# drop lies between the M2 rails and M5, so M5 is the densest layer. The grid
# takes 13 % of the M6 tracks and 16 % of the M7 tracks, against limits of
# 20 % and 30 %, and leaves the rest to the buses over the bank row.

set m5_strap_width 0.216
set m5_strap_pitch 4.32
set m6_strap_width 0.288
set m6_track_share 0.13
set m6_track_limit 0.20
set m7_strap_width 0.544
set m7_track_share 0.16
set m7_track_limit 0.30

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density  0.60

# ------------------------------------------------------------------------------
# Settings of another configuration
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
