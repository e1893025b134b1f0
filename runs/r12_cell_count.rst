=====================================
r12 where the added cells go
=====================================

The plan expects about 50,000 placed cells, synthesis gives 47,428 (r01) and the routed block of r06 and r08
held 60,852. The routed cells were sorted by origin with ``make cell-breakdown``, which reads the final DEF
in OpenROAD and sorts each standard cell by the name that its step gave it. Hold buffers are further sorted
by the first pin past the buffers that they feed: a scan input (SI), a macro pin, a register whose data
comes from a port through buffers only, another register, or logic.

1. Breakdown
============

The breakdown of each layout is given in the following table. The synthesis row counts the synthesized
cells that are left after repair, which removes and replaces some of them.

=============================== =========== =========== =========== =========== ===========
Origin                          r08         b0c116e     c390c5f     84812d9     trial
                                                                                HB cells
=============================== =========== =========== =========== =========== ===========
synthesis                       47,254      47,254      47,074      46,934      see below
timing and electrical repair    7,328       7,328       6,983       7,021
clock tree                      695         695         695         695
hold, port inputs               1,905       2,140       2,162       2,320
hold, register to register      2,627       3,687       3,637       3,694
hold, scan inputs               548         854         548         570
hold, macro pins                284         293         328         324
hold, logic                     211         229         220         249
total                           60,852      62,480      61,647      61,807      60,984
=============================== =========== =========== =========== =========== ===========

b0c116e adds the hold margin of r11 on the old chains, c390c5f the chains of whole leaves and 84812d9 the
port guard in the clock stage as well, which is the layout carried forward.

2. Scan links across leaves
===========================

The chains were re-ordered by clock leaf after the tree (r04), but each chain kept the flops that placement
had stitched into it, so a leaf was split between several chains. The seven clk_core chains visited 778
leaves in all, the link chain 42, and about 810 links joined two leaves. The reorder now shares the clk_core
flops out again by whole leaves in visiting order, each chain taking leaves up to its seventh. The clk_core
chains visit 517 leaves (67 to 99 each, 2,102 to 2,128 flops), and the scan hold buffers fell from 854 to 548 on the
layout with the hold margin of r11. The scan wire grew from 38.6 mm to 40.0 mm. The scan shift
simulation passed on the new chains of c390c5f (all 8 chains, 15,244 flops).

3. Port paths
=============

The data inputs' minimum delay is 0 from the mean clock arrival, and the input path is not on the clock
path of its capture register, so the 5% derate acts on both of them in full. At FF, with about 290 ps of
latency, that takes 29 ps, and the hold uncertainty of 10 ps, the port guard of 8 ps (r11) and the repair
margin follow. With about 20 ps of wire and input buffer, each input needs 40 to 50 ps of padding, five to
seven buffers at FF. The padding follows from the budgets of the specification and the clock latency, which
r09 found no way to shorten.

Two attempts to reduce it were judged on sign-off:

- Delay cells. The kit's HB cells, barred with the other xp sizes, were freed for the hold repair only. The
  block fell to 60,984 cells, but an HB cell is about 2.5 times slower at SS than at FF, so the padding that
  FF needs took the antenna inputs' setup at SS to +16.3 ps, the worst path of the block (against +33.0 ps).
  Not adopted, since it spends setup.
- Input registers one stage earlier. The 324 input registers were moved after the tree from their leaf to
  the net that feeds the leaf buffer, so that they are clocked about 35 ps (SS) and 21 ps (FF) before the
  mean, inside the port skew limit of 45 ps. The port padding fell by 390 cells but the registers that take
  their data then needed 322 more, since the same hold requirement moved one stage in. 61,763 cells against
  61,807, with sign-off setup +42.0 ps and hold +14.4 ps, and the port registers 34.8 ps from the mean at
  SS, near the limit. Not adopted, since it saves no cells.

A third trial followed on the release layout (r14, 64,318 cells), where the register stages behind
separate clock gates carried most of the padding (6,544 buffers, 893 of them on issue_bins alone):

- Delay cells between registers only. The hold repair ran twice at each stage, first with the HB cells
  freed and the paths from the data inputs, to the outputs and to the macros left out of hold, then with
  the usual cells on those paths alone. The block fell to 63,532 cells (register stages 6,245, logic 74,
  macros 504) and sign-off read setup +38.3 ps and hold +14.0 ps. The repair still inserts about as many
  cells a path, since most of these paths need only one or two, so the saving is 786 cells. Not adopted
  for release 1.0, whose sign-off had already run.

4. Result
=========

The layout carried forward has 61,807 routed cells against 60,852 before this work: the hold margin of r11
added about 1,600, the leaf-wise chains removed about 300 of them and repair varies by about 300 between
runs. Nothing was cut from the function. Against the plan's 50,000 the excess stands in synthesis (47,428
against 39,000, r01) and in hold padding (7,157), of which the port inputs and the register stages behind
them are the budgets' and the OCV's share.

The sequencer fix of r13 changed the synthesized netlist (46,758 cells), and the release layout that it gave
(r14) holds 64,318 cells: synthesis 46,435 after repair, repair 6,733, clock tree 592, and hold padding
10,558 (register stages 6,544, port inputs 2,379, macros 685, scan 640, logic 310). The same flow moves by
about 1,500 cells between placements that differ this little, mostly in the padding of the gated register
stages.
