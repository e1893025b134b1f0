=====================================
r05 RTL freeze
=====================================

The RTL is frozen at the state of commit 8c7a475, its last change. The bench found no design fault after
it, and the routed layouts of r03 and r04 meet timing at sign-off with no path that asks for an RTL change.
Later RTL changes need a reason from a report, a review or a failing test.

The frozen figures are listed in the following table.

============================== ============================== ========================================
Figure                         Value                          Source
============================== ============================== ========================================
die                            712.368 x 155.520 um           floorplan, margin 2.16 um
core                           708.048 x 151.200 um           bank row and 52% utilization
aspect                         4.68 (core)
COMBINER_LANES                 8                              one bin per cycle, 1000 bins per kcycle
synthesized cells              47,428                         sign-off figure synth_cells
standard cell area             7,742 um2                      synthesized netlist, LEF sizes
macro area                     47,800 um2                     16 banks and 2 tables
starting utilization           51.9%                          floorplan
placed standard cells          54,151                         r02, before the tree and hold repair
routed standard cells          60,852                         r04
============================== ============================== ========================================

The core width and height are now written in the block's layout settings, so the outline no longer follows
the netlist. Coverage is judged in continuous integration from this point on.
