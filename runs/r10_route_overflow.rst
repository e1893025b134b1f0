===============================================
r10 global-route overflow at the channel mouths
===============================================

Global routing of every layout since r03 ended with 41 to 57 gcell edges over the adjusted capacity, and
detailed routing was started over them. It ended with no marker each time, but the overflow means that the
router had to detour in the detailed stage. This record traces the overflow to its nets and lists five
attempts to remove it. None reached zero, and the flow is left as it was.

1. Where and what
=================

On the layout of r08, 49 of the 57 edges lay in a box of 30 x 16 um under the mouth of bank pair 3's pin
channel (x 262 to 290 um, y 58 to 74 um), the west pair next to the center column. By layer they were 30 on
M6, 16 on M3, 7 on M4, 5 on M2 and 4 on M7, each one or two tracks over. The nets through those edges were
traced to their pins:

- the west read bus: pair 2's multiplexer output (AO221 cells at x = 196 um), repeated at y 65 to 68 um under
  bank 12, into pair 3's multiplexer (234 AO332 cells at x 268 to 275 um, y 65 to 70 um), and from there to
  the center select (AO221 cells at x 280 to 330 um, y 62 to 67 um)
- the context pipeline registers of stages 2 to 10 and the updater's candidate registers, 780 flops with
  their output inverters in the same box

Each pair's multiplexer is placed at the mouth of its channel rather than beside its read pins, so each bit
of the bus runs from mouth to mouth along the lower edge of the bank row instead of over the banks at its
pins' height, as the plan intends. Under pair 3, where the bus of the whole west half turns into the center
column, that edge is full. The fakeram obstructions end at M4, so M5 to M7 over the banks are free.

2. Attempts
===========

Each attempt was judged at global route, on the flow's count after the route stage's repair
(``congestion_edges`` in reports/5_route.figures), against the same settings without it.

===================================================== ============ ============ ==========================
Attempt                                               Overflow     Without      Remark
===================================================== ============ ============ ==========================
1 read capture registers by region in the center      226 edges    57 edges     moved to the east mouths
  column                                                                        and over the banks
2 every pair's read multiplexer by region in its      753 edges    57 edges     channels full, setup
  channel beside the read pins                                                  -135 ps on global routes
3 partial blockage of 30% under every mouth, cut      58 edges     57 edges     no change
  between the tap columns
4 the two inner pairs' multiplexers in their          36 edges     72 edges     pair 3 cleared, 1,590 more
  channels                                                                      cells (hold, clock tree)
5 six inner pairs' multiplexers in their channels     39 edges     72 edges     spread to other mouths
===================================================== ============ ============ ==========================

The count also moves by tens of edges between runs that differ only in the repair stages (38, 57 and 72
edges on one placement), because the overflow is one or two tracks on each edge. Attempt 4 is the only one
that removed the hotspot under pair 3. Its sign-off read setup +33.9 ps and hold +14.6 ps at FF, but its
placement put the inner channels' registers on more clock leaves and the layout grew from 61,647 to 63,237
cells (hold buffers on register paths from 3,637 to 5,729, see r12). It is not adopted.

The excerpts below are the congestion reports of the route stage without attempt 4 (commit c390c5f, 72
edges) and with it, grouped by 20 x 10 um boxes (x, y of the box's lower left corner in um, then the count
of edges). Without it:

.. code-block:: text

    (40,70) 1  (40,90) 1  (120,70) 2  (180,70) 5  (260,50) 2  (260,60) 16 (260,70) 31 (280,60) 2
    (300,60) 1 (300,150) 2 (360,60) 3 (440,60) 2  (580,70) 1  (660,90) 3

With the two inner multiplexers in their channels:

.. code-block:: text

    (40,70) 1  (40,90) 1  (120,70) 2  (180,70) 4  (260,60) 3  (260,70) 7  (300,60) 1  (340,60) 1
    (440,60) 2 (440,70) 1 (440,80) 2  (520,70) 2  (520,80) 5  (580,70) 1  (580,80) 1  (660,70) 2
    (660,90) 3

3. Cause left open
==================

The channels are 10 um wide and carry the access to 1,550 M4 pins of their two banks. The multiplexer fits
beside the pins only where the channel has room for its wiring as well, which attempts 2, 4 and 5 show it
has not for more than one or two pairs. A lasting fix is a wider pin channel, which the frozen outline can
give only by narrowing the center column, for example by standing the two 64x256 tables one above the
other. That changes the floorplan of the plan, needs the same review as any change of architecture, and
was not started. The overflow stays at 36 to 72 edges, one or two tracks each, with no router marker after
detailed routing, and the README lists it as open.
