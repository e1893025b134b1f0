=====================================
r14 release 1.0
=====================================

Release 1.0 is commit 12e352e. From a clean checkout of it with an empty build folder, ``make
signoff`` rebuilt every stage from synthesis to GDS, ran the whole sign-off and the project's own checks and
the scan shift simulation, and ``make handoff`` and ``make handoff-check`` then built and checked the
hand-off set. The three targets ended with exit status 0 after 2,230 s, 701 s and 254 s, and the excerpts
of their output stand in ``runs/excerpts/r14_make_signoff.txt`` and ``r14_handoff_check.txt``.

1. Layout
=========

The release layout carries the closure work of r09 to r13: the stock clock tree (r09), the hold repair to
10 ps as sign-off reads it (r11), the chains of whole clock leaves (r12) and the sequencer fix of r13, which
changed the synthesized netlist. The stage figures are given in the following table, from the flow's own
reports (``build/saida_pdet/reports/*.figures``). The tree and route stages count the port hold guard of
r11 into hold, and the flow's cell area is the design area less the macros.

========== =========== =========== =========== =========== ========== ========= ==========
Stage      Setup SS    Hold SS     Hold FF     Overflow    DRC        Cells     Cell area
========== =========== =========== =========== =========== ========== ========= ==========
cts        +18.4 ps    +28.8 ps    +10.0 ps    n/a         n/a        57,659    10,239
route      +10.2 ps    +29.4 ps    +9.8 ps     46 edges    0          62,530    10,660
eco        +10.3 ps    +36.6 ps    +14.9 ps    n/a         0          64,318    10,798
final      +9.8 ps     +36.6 ps    +14.9 ps    n/a         0          64,318    10,798
========== =========== =========== =========== =========== ========== ========= ==========

The ECO stage found hold at 9.8 ps at FF, below its target of 10 ps, and changed 1,906 cells and 3,567
nets. Global routing ended with 46 gcell edges over capacity (r10), and detailed routing with no marker.

2. Sign-off
===========

The verdict and the main figures of the run follow.

.. code-block:: text

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS saida_pdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run with ``runs/signoff.csv``, which a run on the same layout, built in a
working copy before the release commit, wrote with ``--record``. The two builds gave byte-identical final
DEFs. The sign-off figures are given in the following table.

==================================== =========================
Figure                               Value
==================================== =========================
setup, func, SS                      +17.3 ps
hold, func, SS / TT / FF             +35.7 / +22.8 / +14.3 ps
setup, shift, SS                     +4.99 ns
hold, shift, SS / FF                 +35.7 / +14.3 ps
port registers from mean arrival     16.0 ps (limit 45 ps)
clock slew                           34.4 ps
clk_core arrival SS / TT / FF        413.6 / 328.2 / 279.2 ps
clk_link arrival SS / TT / FF        367.2 / 288.5 / 242.5 ps
synthesized cells                    46,758
routed standard cells                64,318
cell area                            10,511 um2
utilization                          54.7%
die                                  712.368 x 155.520 um, 110,787 um2 (goal at most 110,790)
power, workload (estimate)           95.9 mW
static IR drop (estimate)            0.51%, 3.6 mV
DRC / router violations              0 / 0
lines / branches covered             97.1% / 95.8%
mutants caught                       29 of 30, 18 of 20 in control logic
==================================== =========================

The setup slack is 10 ps lower than in r08 (+27.8 ps). The port guard and the ECO target act on minimum
delays only, and on the layout of r08 they left setup unchanged (r11). The new synthesis of r13 gave
another placement, whose worst path at SS, from the sequencer's run-start flag to the stream table's
address, is the variation of the flow, not of the hold repair.

3. Own checks
=============

The project's checks on the same layout:

.. code-block:: text

    PASS SLVT cells are 8.29% of standard cells, limit 32%
    PASS supply straps take 11.68% of the M6 tracks, limit 20%
    PASS supply straps take 15.09% of the M7 tracks, limit 30%
    PASS no shape on M8, M9, V7, V8 among 809042 shapes
    PASS context read to write-back within 14 cycles (limit 15)
    PASS pkt_ready, rpt_valid and rpt_data known in all 14841 samples after reset
    PASS utilization, insertion delay, skew and tree cells of 2 clocks at SS and FF
    CHECKS PASS
    scan shift passed

The clock report gives clk_core 354.0 to 454.8 ps at SS (skew 100.8 ps) and 231.7 to 305.6 ps at FF, with
494 tree buffers and 245 clock gates, and clk_link 327.0 to 384.7 ps at SS and 216.3 to 251.8 ps at FF,
with 98 buffers and 5 gates.

The scan shift simulation first failed chain 2 of this layout with 65 mismatches out of 65: repair had
hung that chain's scan_out on the inverted branch of its last flop's logic loads, and the check assumed that
no inverter stands between a chain's ports and its end flops. The check now traces both ends of each chain
through repeaters in the netlist and counts the inverters, and it fails where the way passes through any
other cell. Chain 2 has one such inverter, and all eight chains pass. The fault case with two swapped SI
nets still fails the check, with 29 mismatches on each of the two chains.

4. Hand-off
===========

``make handoff`` built the views, reports and scripts of the integration notes, section 1, and
``make handoff-check`` loaded each delivered SDC with only the hand-off views in a fresh session a corner:

.. code-block:: text

    PASS abstract: pins on their edges, supply pins on M7, obstructions on M1 M2 M3 M4 M5 M6 M7 and nothing above
    FIGURE func  SS setup delivered    17.260 ps  sign-off    17.260 ps  apart  -0.000 ps
    FIGURE func  FF hold  delivered    14.273 ps  sign-off    14.273 ps  apart  -0.000 ps
    FIGURE shift SS setup delivered  4988.594 ps  sign-off  4988.846 ps  apart  -0.252 ps
    FIGURE shift FF setup delivered  5437.169 ps  sign-off  5436.990 ps  apart  +0.179 ps
    PASS shift FF: worst setup and hold within 2 ps of sign-off

Every mode and corner stands within 0.25 ps of sign-off. The abstract has 264 pins on the south edge, 196
on the north and 22 on the west, 80 VDD and 80 VSS straps on M7, obstructions over M1 to M7 and nothing on
M8 or M9. The IR report of the set (default activity, an estimate) reads 187 mW and a worst drop of 1.80%
on VDD and 1.75% on VSS.

5. Open
=======

- Global-route overflow stays above zero (46 edges here, r10), listed in ``signoff/pending``.
- 64,318 routed cells against the plan's 50,000 (r12).
- The clock latency is the stock tree's (r09).
- The outcomes that the specification leaves open (design review, section 5) are accepted in each reading
  by the bench.
- Power and IR drop rest on the typical-only fakeram Liberty and are estimates.
