=====================================
r04 hold buffers on the scan paths
=====================================

The layout of r03 held 79,822 standard cells against the plan's 50,000, and about 25,000 of them were hold
buffers (12,899 added after the tree, 12,248 on the global routes). Most stood on the scan paths from QN to
SI. The chains had been stitched by location after global placement, and after the tree 6,840 of those
links joined flops on different clock leaves, whose skew made them miss hold at the margin of 20 ps.

The chains are now re-ordered after the tree so that the flops of one leaf follow each other, with the same
flops in each chain (856 links across leaves remain), and the hold margin is 10 ps at the tree and on the
global routes. Sign-off reads hold 2 to 7 ps better than the flow's last figures, so 10 ps is enough.
(Corrected by r11: on the layout of r06 sign-off read the antenna port paths 5 to 8 ps worse than the flow,
and the hold margin of 10 ps was not kept there.)

The runs are compared in the following table. Flow figures, not sign-off ones.

================================ ======== ========= ============== ========== ============
Run                              Cells    Setup SS  Hold SS / FF   Overflow   Commit
================================ ======== ========= ============== ========== ============
location order, margin 20 ps     79,822   +6.0 ps   40.3 / 10.5 ps 120 edges  6631cb5
leaf order, margin 10 ps         60,852   +22.0 ps  30.0 / 5.3 ps  57 edges   7f066b3
================================ ======== ========= ============== ========== ============

The scan wire grew by about 12 mm, 1% of the block's wire. The placed count stays above the plan's 50,000,
because the synthesized netlist already holds 47,428 cells (r01).

The global-route overflow stayed at 41 to 57 gcell edges at the mouths of the bank pairs' pin channels,
where each pair's read multiplexer packs. Every edge still had free tracks and detailed routing ends with no
marker. A partial placement blockage at each mouth was refused by the placer because fixed tap cells lie
under it, and a soft keep-out moved the congestion up into the channel. The overflow is left as it is.
