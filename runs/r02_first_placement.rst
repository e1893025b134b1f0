=====================================
r02 first placement
=====================================

The first placement of the whole design ran on the floorplan of commit 1b6d7c1 (``make place``, 8
threads, 30 s): floorplan, scan flop swap, timing-driven global placement, stitching of eight chains by
location, repair of slew and capacitance, and detailed placement. No timing repair ran.

=========================== ================== ===============================================
Figure                      Value              Note
=========================== ================== ===============================================
core                        708.05 x 151.20 um aspect 4.68 with the die margin
utilization                 53.7%              standard cells, taps and macros over the core
standard cells              54,151             with taps and repair buffers
scan flops                  15,244             chains 0 to 6 of 2,115 or 2,116, chain 7 of 437
worst setup slack at SS     -51.5 ps           wires estimated on M3 to M5
total negative slack        -211.6 ps
SLVT share                  5.5%
=========================== ================== ===============================================

The worst paths lie in the combiner's squares (``square_q_s7``) and in the context pipeline's capture of
the read word at cycle 2. Both are within 6% of the period before any repair, so the RTL was left as it is
and the repair after placement and after the clock tree was left to close them. The floorplan check passed
on this layout.
