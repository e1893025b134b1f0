=====================================
r15 release 1.1: hold padding
=====================================

Release 1.0 (r14) routed 64,318 standard cells, 10,558 of them hold padding, and 6,544 of those on
register-to-register paths. Release 1.1 keeps the RTL, the constraints and the outline of release 1.0 and
changes the layout only: the clock gates of the pipeline stages are copied by region before the tree is
built, the hold repair pads register paths with the kit's delay cells, and it stops at its margin. The
routed block holds 56,884 cells with 343 register hold buffers.

Release 1.1 is commit a2a02f9. From a clean checkout of it with an empty build folder, ``make signoff``
rebuilt every stage, gave SIGNOFF PASS with 29 checks passed and 5 not applicable, CHECKS PASS and a passing
scan shift simulation, and ended with exit status 0 after 2,461 s. ``make handoff`` and ``make
handoff-check`` then built and checked the hand-off set, with exit status 0 after 691 s and 229 s. The
delivered constraints load to within 0.33 ps of sign-off's slacks in every mode and corner. The record check
compared the run with ``runs/signoff.csv``, which a whole sign-off run with ``--record`` had written from a
build of the same flow in a working copy. The two builds gave byte-identical final DEFs. The excerpts stand
in ``runs/excerpts/r15_make_signoff.txt`` and ``r15_handoff_check.txt``.

1. Cause by class
=================

``make hold-groups`` reads the final layout with its parasitics, counts each hold buffer at the first pin
past the buffers that it feeds, keeps the register data pins whose chain does not start at a port, and
times the worst hold path of each at FF. The launch and capture registers are sorted by their clock branch,
which is the nearest clock gate above the register or, for an ungated register, its module. The parting
point is the last cell that the two clock paths share. On the release 1.0 layout it found 3,285 padded
register endpoints with 6,541 buffers (three endpoints of the 6,544 buffers had no register path at FF).
The ten largest groups are given in the following table, arrivals at the register clock pins in ps midway
between early and late, and the unshared latency as the mean of the launch and capture sides below the
parting point.

======================================= ======================================= ============== ===== ======= ======= ========= =======
Launch branch                           Capture branch                          Parting point  Ends  Diff SS Diff FF Unshared  Padding
                                                                                                                     SS
======================================= ======================================= ============== ===== ======= ======= ========= =======
estimate_updater.u_select_gate          estimate_updater.u_write_gate           clkbuf_2_0_0   209   -5.6    +3.9    287.9     692
context_pipe.g_bins_gate[1]             context_pipe.g_bins_gate[2]             clkbuf_3_1_0   160   -1.2    -0.2    234.1     686
context_pipe.g_context_gate[6]          context_pipe.g_context_gate[7]          clkbuf_3_0_0   233   +11.0   +8.3    224.6     522
context_pipe.g_bins_gate[3]             context_pipe.g_bins_gate[4]             clkbuf_3_1_0   155   -2.2    +4.6    236.1     500
context_pipe.g_context_gate[5]          context_pipe.g_context_gate[6]          clkbuf_3_0_0   221   -13.6   -9.5    225.9     448
u_status_counters, ungated              status_counters.u_snapshot_gate         clkbuf_2_0_0   95    +2.5    +3.0    288.7     444
context_sequencer.u_bins_gate           context_pipe.g_bins_gate[1]             clkbuf_3_1_0   131   +4.2    +0.2    232.6     279
context_pipe.g_context_gate[4]          context_pipe.g_context_gate[5]          clkbuf_6_3__f  207   +2.7    +2.9    131.0     227
estimate_updater.u_candidate_s10_gate   estimate_updater.u_candidate_s11_gate   clkbuf_leaf_7  199   +1.6    +0.7    100.1     199
context_pipe.g_context_gate[9]          context_pipe.g_context_gate[10]         clkbuf_leaf_7  179   +0.4    +0.8    99.9      179
======================================= ======================================= ============== ===== ======= ======= ========= =======

The skew between the branches is small: the arrivals differ by -13.6 to +11.0 ps at SS. The padding comes
from where the clock paths part. Consecutive stages of the context pipeline each have their own gate, a
stage's 160 to 234 registers spread over about 150 um of the center, and the tree reaches each gate from
its own branch two or three levels below the root. The 5% derate then acts on 225 to 290 ps of unshared
latency on each side, and a stage-to-stage path with one gate between its registers misses hold by the
sum. The ten groups hold 4,176 of the 6,541 buffers. The release 1.0 table with the columns in full and the
same table for release 1.1 stand in ``runs/excerpts/r15_hold_groups.txt``.

A second cause lay in the hold repair. The layout tool's repair also pads ends that already meet the
margin, to keep slack for the wires to come. The flow repairs hold again on global routes and on extracted
wires, so that padding only adds cells. On the release 1.0 database the ECO stage found 13 ends under its
margin and inserted 1,788 buffers. Set to stop at the margin, it inserted 14 for the same result.

2. Gated branches
=================

Each idea was judged at the clock stage with the tree's latency and the hold repair's count there, and
then routed, since the release targets are routed figures. Rows A to D ran from the release 1.0 placement
without the delay cells of section 3, rows E to H with them and with the ECO target of section 4. The clock
report's skew is the figure of ``make check-clock-tree``, the early arrival at the earliest register to the
late one at the latest with the derates, and without them where measured. Setup and hold are the flow's
own after the ECO stage.

==== =============================================== ====== ============ ====== ======== ======== ============= ======== ========
Row  Attempt                                         Gate   Tree latency Hold   Register Routed   Clock skew SS Setup SS Hold FF
                                                     copies SS (ps)      cells  padding  cells    (ps)          (ps)     (ps)
                                                                         at CTS
==== =============================================== ====== ============ ====== ======== ======== ============= ======== ========
r14  release 1.0                                     0      457 to 474   4,123  6,544    64,318   100.8 / 59.9  +10.3    +14.9
A    hold repair stops at its margin                 0      457 to 474   3,665  2,397    59,359   98.4          +26.5    +11.9
B    A, the tree builder copies gates itself         904    455 to 472   2,813  957      59,114   86.7          +30.8    +12.1
C    A, gates split by 50 um regions, all at centers 86     516 to 535   2,416  397      56,901   95.5          +29.4    +12.0
D    C, tree balanced again on global routes         86     516 to 535   2,416  397      57,048   99.7          +34.6    +11.7
E    C with delay cells, ECO 13 ps                   86     516 to 535   2,226  546      57,066   96.8 / 51.2   +33.2    +12.5
F    E, regions of 80 um, split gates moved only     41     470 to 488   2,363  n/a      n/a      n/a           n/a      n/a
G    E, regions of 35 um, split gates moved only     135    437 to 461   2,498  773      57,874   98.8 / 60.8   +33.7    +15.1
H    E, split gates moved only (release 1.1)         86     492 to 511   2,054  343      56,884   92.3 / 48.1   +30.0    +15.0
==== =============================================== ====== ============ ====== ======== ======== ============= ======== ========

Copying the gates by region took the register padding from 2,397 (A) to 397 (C). The tree builder's own
copies (B) made 904 copies and left 957 buffers. Balancing the tree again on global routes (D) lowered the
builder's own estimate of skew from 67.9 to 55.0 ps, but the routed clock report did not improve and hold
on global routes fell from -2.2 to -10.0 ps at FF. Moving a gate that is not split to the center of its
registers raised the tree's latency at the tree stage from 492 to 516 ps and the padding from 343 to 546
(E against H), so gates that drive one region stay where placement put them, next to their enable logic.
Regions of 80 um gave more hold cells at the tree stage than 50 um, and regions of 35 um more padding
after routing. H is the flow of release 1.1.

The remaining groups of H (the excerpt) are copies of consecutive stages in the same region that the tree
still reaches from different branches three or four levels below the root, 40 buffers at most a group.

3. Delay cells between registers
================================

The hold repair runs twice at each stage (``repair_hold`` in ``flow/lib/stage.tcl``). The first pass frees
the kit's HB delay cells and leaves the paths from the antenna inputs and to the macro inputs out of hold,
the second bars the HB cells again and repairs those paths under the full constraints with the usual
cells. The antenna and macro inputs are the paths with tight setup at SS. On the release 1.0 placement
alone this gave 63,510 cells against 64,318 and sign-off setup +37.8 ps and hold +14.0 ps. It is adopted
together with the gate copies. The routed layout of release 1.1 holds 729 delay cells, traced through the
final DEF from each cell to the first pin past the repeaters and back to a port: 299 on register paths,
297 on scan paths, 128 on paths from the link inputs and 5 in front of logic, none on an antenna input and
none at a macro pin.

4. ECO target
=============

The first sign-off of row E read hold at FF of +9.2 ps on ``metric_s9[0]`` to ``metric_s10[0]`` in the
detector, two gates parting at level 3, where the flow had read +12.1 ps. r11 had found 95% of the
endpoints within 2 ps. The ECO stage now repairs hold when it is under 13 ps and up to 15 ps, and sign-off
then read +11.8 ps. With the repair stopping at its margin this cost 422 buffers on row E.

5. Results
==========

The figures of release 1.0 (r14) and release 1.1 are given in the following table. The release 1.1 column
comes from one ``make signoff`` of a clean checkout of the release commit with an empty build folder.

============================================== ====================== ====================== ======================
Figure                                         Release 1.0 (r14)      Release 1.1            Target of 1.1
============================================== ====================== ====================== ======================
hold padding on register stages                6,544                  343                    at most 3,272
clk_core register skew at SS, clock report     100.8 ps               92.3 ps                at most 50 ps, missed
same without the derates                       59.9 ps                48.1 ps                none
placed standard cells                          53,337                 53,337                 none
routed standard cells                          64,318                 56,884                 at most 61,000
power, workload (estimate)                     95.9 mW                94.5 mW                lower
setup at SS, func                              +17.3 ps               +39.4 ps               not lower
hold at FF                                     +14.3 ps               +13.9 ps               at least +10 ps
port registers from the mean arrival           16.0 ps                15.8 ps                within 45 ps
clock tree buffers, clk_core                   494                    767                    none
clock gates, clk_core                          245                    331                    none
clk_core mean arrival SS / TT / FF             413.6 / 328.2 / 279.2  455.8 / 350.5 / 290.3  none
clk_link mean arrival SS / TT / FF             367.2 / 288.5 / 242.5  326.6 / 252.7 / 210.8  none
clock skew, sign-off clocks check              42.9 ps                33.6 ps                none
cell area                                      10,511 um2             9,901 um2              none
clock power                                    9.8 mW                 9.9 mW                 none
static IR drop (estimate)                      0.51%                  0.42%                  none
global-route overflow                          46 edges               68 edges               none
============================================== ====================== ====================== ======================

The hold padding in all is 2,793 buffers against 10,558: register stages 343, port inputs 1,684, macro
pins 251, scan inputs 320 and logic 195. The tree has 273 more buffers, since each gate copy has its own
subtree, and 86 gate copies. The tree's latency rose by about 42 ps at SS, and the clock power with it by
0.15 mW, while the padding that left took more. The placed count is unchanged, because the copies and the
padding come at the tree stage and after.

6. Clock skew target
====================

The target of at most 50 ps of clk_core register skew at SS in the clock report is missed, with 92.3 ps
and the best attempt at 86.7 ps (B). The report's skew takes the early arrival at the earliest register and
the late one at the latest, so the 5% derates add about 10% of the latency, 46 ps at 460 ps, to any tree,
and the early and late arrivals of one register also differ by the slews. Without the derates the release
1.1 tree spreads 48.1 ps (59.9 ps in release 1.0). The tree builder balances the tree on its own estimate
to about 20 ps at the tree stage, and routing shifts the arrivals by -38 to -62 ps, more in the west than
in the center. The three attempts of section 2 that aimed at the tree itself (B, C and D) left the figure
between 86.7 and 99.7 ps. The item stands in ``signoff/pending`` under ``clock_skew`` and in the README.

7. Not checked
==============

Rows A to G were not timed by sign-off, except row E's slack (sign-off setup +43.0 ps, hold
+11.8 ps at FF after the ECO change). F was not routed. The tree's latency rose by 42 ps at SS against
release 1.0 (section 5), which the integration notes give. Scan capture stays untested, as in release 1.0.
