=====================================
r09 clock distribution on the strip
=====================================

clk_core reached its registers 446 ps after the port at SS in the sign-off of r08, about half its 909 ps
period. Three designs of the distribution were tried on the placed database of r08 (commit 17ceffe). None
of them shortened the insertion delay, and the stock tree stays in the flow.

1. Cause
========

The clock pins stand at the middle of the west edge, and the farthest sinks of clk_core (the port registers
of lanes 6 and 7 and the clock gates of bank pair 7) lie 580 to 670 um to the east of them. A balanced tree
must bring every register to the latency of those sinks. The stock tree runs a trunk of four buffers to
x = 334 um, which the clock reaches after 176 ps at SS, each stage of about 110 um taking 42 to 48 ps. About
18 ps of each stage is wire on the flow's estimate.

Below the trunk the tree has ten more levels. Above its 413 leaf buffers it branches two ways at each level
(5, 8, 16, 23, 38, 79, 132 and 284 buffers at depths 5 to 12), and many of these buffers drive one or two
pins of 1 to 3 fF. Those stages are delay, which holds the center, where 13,000 of the 14,841 clk_core
registers stand, back to the latency of the far ends. 12,000 registers are behind 245 clock gates, and the
largest gates each drive 160 to 288 registers spread over 100 to 200 um.

The flow's worst setup path (combiner, square_i_s7 to metric_s8) shares the clock up to its last two levels,
and reconvergence removes 56.9 ps of the derate, so the depth of the tree costs that path about 3 ps. The
worst hold paths at FF are the lane inputs, whose budget counts from the mean arrival, so that 5% of the
register's latency appears on each side.

2. Designs tried
================

**A. Tree builder under taps.** The sinks were cut into 90 taps of clk_core and 6 of clk_link by halving at
the median, a buffer was placed at each tap's center, and the tree builder was given the root net, the tap
nets and the gated nets. It built the root net with 43 buffers eight levels deep for 90 sinks, the gated
nets three to five levels deep (57 to 188 ps), and it did not balance the listed nets against each other.
Registers of clk_core spread from 470.6 to 720.4 ps at SS and the port registers lay up to 146.6 ps from the
mean. Dropped at the tree stage.

**B. Own trunk, spine, branches, taps and leaves** (commit 39f27c2). A trunk of BUFx24 every 100 um from the
pin to a hub between the two tables, a spine from the hub to the west and to the east, branches of up to 400
registers, taps of up to 96, leaf buffers of up to 32 within 20 um, gates sized to their loads, and pad
buffers that bring each branch to the latency of the slowest. The trunk alone reached the hub after 236 ps
(five stages of 46 to 52 ps). Before padding the branches ranged from 510 to 656 ps: the hub net carried
about 30 center branches, and a gate such as u_write_gate needed more than 50 leaf buffers on its own output.
Padding then added 951 buffers. Routing was not run.

**C. Stock tree with a wide rule on its long nets** (commit b4a28bd). The 47 nets of the trees longer than
50 um got twice the width and spacing. The extracted latency did not fall: the wider wire's capacitance took
back what its resistance gave.

A floor for the latency follows from the trunk stages of B and the stock tree alike. The far sinks are about
700 um of wire from the pin through the center, at 0.45 to 0.5 ps/um with a BUFx24 every 100 um, and three
local stages follow, which gives about 410 to 450 ps on the flow's estimate against 487 ps from the stock
tree. The stock tree is within 10 to 15% of a balanced design, and the delay that it spends in the center is
the padding that any balanced design needs on this floorplan.

3. Results
==========

The clock figures of each design are listed in the following table, per clock and corner. Routed rows
come from the project's clock report on the final layout (``make check-clock-tree``) with the mean of the
flow's register report. Rows of A come from the flow's estimate at the tree stage, over the registers and
macros. Rows of B take the least and greatest latency from the clock report on estimated wires, which counts
gates and macros too, and the mean from the flow's register report. Tree cells are buffers and inverters,
without the 245 and 5 clock gates. A counted its buffers for both clocks together.

=================== ========= ====== ======== ======== ======== ======== ========== =======
Design              Clock     Corner Min (ps) Mean     Max      Skew     Tree cells Wires
=================== ========= ====== ======== ======== ======== ======== ========== =======
stock (r08)         clk_core  SS     392.2    442.7    480.6    88.5     609        routed
stock (r08)         clk_core  FF     247.4    286.1    311.1    63.7     609        routed
stock (r08)         clk_link  SS     287.2    321.2    342.4    55.3     86         routed
stock (r08)         clk_link  FF     188.0    211.5    225.1    37.1     86         routed
A builder, taps     clk_core  SS     470.6    630.6    720.4    249.8    1,347      tree
A builder, taps     clk_core  FF     288.6    374.3    432.2    143.6    1,347      tree
A builder, taps     clk_link  SS     341.6    466.7    499.6    158.0    1,347      tree
A builder, taps     clk_link  FF     211.5    284.4    304.0    92.5     1,347      tree
B own distribution  clk_core  SS     744.4    881.4    1450.8   706.4    2,265      tree
B own distribution  clk_core  FF     490.5    547.4    1017.0   526.6    2,265      tree
B own distribution  clk_link  SS     501.9    399.4    632.8    130.9    64         tree
B own distribution  clk_link  FF     375.2    264.9    464.0    88.8     64         tree
C wide rule         clk_core  SS     394.0    447.3    490.7    96.7     609        routed
C wide rule         clk_core  FF     248.8    289.4    315.5    66.7     609        routed
C wide rule         clk_link  SS     293.2    325.2    346.1    52.8     86         routed
C wide rule         clk_link  FF     191.5    214.2    228.2    36.7     86         routed
=================== ========= ====== ======== ======== ======== ======== ========== =======

The flow and sign-off figures are given in the following table.

============================ ========== ========== ========== ========== ========== ======== =========
Design                       Setup SS   Hold FF    Port skew  Clock slew Arrival SS Cells    Source
============================ ========== ========== ========== ========== ========== ======== =========
stock (r08)                  +27.8 ps   +0.01 ps   16.1 ps    35.5 ps    445.9 ps   60,852   sign-off
A builder under taps         n/a        n/a        146.6 ps   n/a        630.6 ps   n/a      tree
B own distribution           -172.8 ps  -127.2 ps  67.6 ps    n/a        881.4 ps   70,751   tree
C wide rule                  +37.9 ps   +10.3 ps   17.4 ps    35.3 ps    449.2 ps   60,466   sign-off
============================ ========== ========== ========== ========== ========== ======== =========

4. Decision
===========

C signs off with more setup and hold slack than r08, and its port skew stays within the limit of 45 ps, but
its clock is no better: the mean arrival of clk_core at SS rose from 445.9 to 449.2 ps, the port skew from
16.1 to 17.4 ps and the routed skew of clk_core from 88.5 to 96.7 ps. The slack comes from the repair. The
routed design of C missed hold at FF by 3.0 ps on the flow's extraction, so the ECO stage ran and padded to
its margin of 5 ps (656 cells), where r08's routed design passed with 5.1 ps and went through unchanged.
Setup after the global-route repair came out at +30.3 ps against +22.0 ps, with the same settings. C is
therefore not kept, and the clock stage is that of r08. The ECO stage starts only on negative slack, so a
start below its own margin would give r08 the same hold slack without touching the tree.

The clock report now counts each clock's tree cells and gates. It fails on a layout whose clock reaches its
registers through no buffer, as seen on the placed database of r08.

5. Not checked
==============

B was not routed, and A and B were not timed by sign-off. The tree stage of A did not run timing repair.
