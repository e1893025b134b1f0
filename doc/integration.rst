=====================================
saida_pdet integration notes
=====================================

saida_pdet is a hard block of the gateway SoC, placed as a strip between the FFT engines to its south and
the demodulators to its north. It is routed on M1-M7 only and its supplies are fed from above at its M7
straps. These notes give what chip integration needs beyond the interface description.

1. Views
========

The product's hand-off set is built by ``make final-handoff`` into ``build/handoff/`` from the final
database with the spare cells (release 1.9), that of the speed grade by ``make speed-handoff`` and that of
the low-power revision by ``make lp-handoff``. Releases 1.1 to 1.5 build theirs at commit 814c798
(section 14). It contains
the views, reports and scripts in the following table, and ``MANIFEST.txt``, which gives each file's size and
md5 sum, the stage that made it and the commit and tree state at that time.

=============================== ==================================================================================
File                            Content
=============================== ==================================================================================
saida_pdet.gds                  routed layout merged with the kit's cells, nothing on M8, M9, V7 or V8
saida_pdet.lef                  abstract with pins on their edges, the M7 supply straps as pins, M1-M7 obstructed
saida_pdet.v                    final netlist with the scan chains stitched
saida_pdet.spef                 extracted parasitics, one set of rules for every corner
saida_pdet_func.sdc             functional constraints, stand-alone
saida_pdet_shift.sdc            scan shift constraints, stand-alone
saida_pdet_func_SS.lib          timing view of the functional mode at SS (also TT and FF)
saida_pdet_shift_SS.lib         timing view of scan shift at SS (also FF)
saida_pdet_references.txt       reference register and clock arrival per clock and corner (section 2.2)
timing/MODE_CORNER.rpt          timing report of each mode and corner
ir/saida_pdet.ir.rpt            static IR drop of each rail with its power inputs
reduce_stack.tcl                set-up script of the M1-M7 stack
clock_gate_liberty.tcl          set-up script of the clock gate views for OpenSTA (section 2.4)
=============================== ==================================================================================

The parasitics are extracted by OpenRCX with the reduced stack's rules, as at sign-off. The router's own
extraction gave about 5% more wire capacitance on the release 1.0 layout (164.7 pF against 156.3 pF, run
r14) and is not used for the hand-off.
Each timing view is written in a session of its own, from the mode's constraints without the input driving
cells, because a timing model would otherwise count the driver into every arc. The shift views hold
``scan_en`` and ``test_mode`` at 1 and both resets released. They time ``scan_in`` against the clock of its
chain and ``scan_out`` from it, and they keep the functional inputs' checks, which sign-off also times in
shift. Shift has views at SS and FF only, the corners at which sign-off times it.

Each timing report gives the worst slacks, the worst setup and hold path of each path group, the clock
latency and skew of each clock, the register arrivals from which the port budgets count, and the worst
paths from every data input and to every output. The reports are made by OpenSTA in OpenROAD from the final
DEF and the delivered SPEF, with the project's constraints.

The IR report takes the cell and macro power from Liberty at TT and adds 3 mW to each 256x256 bank and
1.5 mW to each 64x256 macro. Each rail is fed over its M7 straps. The fakeram Liberty exists at the typical
corner only and the cell power comes from the timer's default activity, so every figure of the report is an
estimate. On the product of release 1.9 (run r23) it gives 179 mW and a worst drop of 1.54% on VDD and
1.44% on VSS (release 1.4: 184 mW, 1.95% and 1.75%). Sign-off, which takes the activity of the workload
run (93.5 mW), finds 0.39%. The default activity gives the combinational logic
several times the workload's power, so the report's figure is the upper of the two.

``reduce_stack.tcl`` writes the technology LEF, layer resistances, track script and extraction rules of the
M1-M7 stack from the installed kit, and changes nothing else. An integrator runs it once before reading the
abstract or the SPEF:

.. code-block:: sh

   tclsh reduce_stack.tcl $FLOW_HOME/platforms/asap7 OUT_DIR

2. Timing
=========

The block is signed off in the functional mode at SS, TT and FF and in scan shift at SS and FF. The
figures of this section come from ``make final-handoff`` and ``make final-handoff-check`` on the product
of release 1.9 (run r23), compared with its sign-off report.

2.1 Port budgets
----------------

The port delays of the delivered constraints are given in the following table, in ps. In scan shift the
functional ports keep their budgets and the scan ports are added.

============================================== ====== ======== ====== ============ ============
Ports                                          Edge   Clock    Mode   Input delay  Output delay
============================================== ====== ======== ====== ============ ============
``ant*``                                       south  clk_core both   0 to 360     none
``pkt_data*``, ``pkt_valid``, ``rpt_ready``    north  clk_link both   0 to 800     none
``pkt_ready``, ``rpt_data*``, ``rpt_valid``    north  clk_link both   none         0 to 720
``scan_in[6:0]``, ``scan_out[6:0]``            west   clk_core shift  0 to 4000    0 to 4000
``scan_in[7]``, ``scan_out[7]``                west   clk_link shift  0 to 4000    0 to 4000
============================================== ====== ======== ====== ============ ============

Each budget counts from the clock edge as it arrives at the block's registers, not from the edge at the
clock port. An input delay of 360 ps therefore means that the lane data settles 360 ps after the clk_core
edge reaches the registers, which is about 820 ps after it enters ``clk_core`` at SS. The integrator adds the
latency of section 2.2 of the corner to every budget when the block's ports are timed against the clock at
its pins.

2.2 Reference and clock latencies
---------------------------------

Sign-off measures the budgets from the mean clock arrival of each clock's rising-edge registers, macros
left out, and picks at each corner the register nearest that mean. The delivered constraints name one
register per clock for every corner instead, the one whose largest distance from the mean over SS, TT and
FF is least, as a plain ``-reference_pin``:

=========== ===================================================================
Clock       Reference pin
=========== ===================================================================
clk_core    ``u_lane_aligner.gen_lane[4].gen_entry[1].entry[20]$_DFF_P_/CLK``
clk_link    ``u_report_fifo.read_gray[0]$_SDFF_PP0_/CLK``
=========== ===================================================================

The mean register arrivals of the product of release 1.9 are given in the following table in ps, with
release 1.4's beside them. These are the block's clock latencies, which the SoC tree balances against, and
the product's clock trims hold them within 3.9 ps of release 1.4's by this measure (within 6.5 ps by the
project's clock report, whose figures lie about 15 ps lower). The reference stands within 0.1 ps of
the mean at every corner. ``make final-handoff`` chooses the reference afresh from the final layout and
writes it to ``saida_pdet_references.txt``.

======== ====== ========== ============ ===============
Clock    Corner Mean       Reference    Release 1.4 mean
======== ====== ========== ============ ===============
clk_core SS     459.6      459.6        456.6
clk_core TT     354.8      354.9        351.2
clk_core FF     294.7      294.6        290.8
clk_link SS     323.1      323.2        326.7
clk_link TT     251.2      251.2        252.7
clk_link FF     210.4      210.3        210.9
======== ====== ========== ============ ===============

Taken with the 5% derates, early at the earliest register and late at the latest, as the project's clock
report gives it, clk_core spreads 96.0 ps at SS and clk_link 48.9 ps (51.7 and 17.8 ps without the
derates).

2.3 Slacks
----------

Each delivered constraint file is loaded by ``make final-handoff-check`` in a fresh OpenSTA session for each
corner, with only the delivered netlist and SPEF, the kit's Liberty (with the clock gate copies of section
2.4) and the macros' Liberty. The worst slacks must stand within 2 ps of the sign-off run's, whose
``report.json`` is named by the make variable ``HANDOFF_SIGNOFF`` (default
``build/signoff/saida_pdet/report.json``). The check fails if that report is missing, and ``make
speed-handoff-check`` and ``make lp-handoff-check`` take their own configuration's run. The results of the
product's set of release 1.9 are given in the following table in ps.

====== ====== ============== ============== ============= ============= ==========
Mode   Corner Setup sign-off Setup loaded   Hold sign-off Hold loaded   Apart
====== ====== ============== ============== ============= ============= ==========
func   SS     39.89          39.89          34.92         34.92         0.00
func   TT     187.17         187.17         22.69         22.69         0.00
func   FF     233.28         233.28         12.56         12.56         0.00
shift  SS     5187.94        5187.38        34.92         34.92         0.56
shift  FF     5584.80        5584.91        12.56         12.56         0.11
====== ====== ============== ============== ============= ============= ==========

The differences come from the fixed reference, which stands a fraction of a ps from the register that
sign-off picks at each corner. Every hold path keeps at least 12.6 ps at FF, the lane and link inputs
included, since the ECO stage repairs hold up to 15 ps as the flow reads it (runs r11 and r15). The FFT engines' outputs must
still hold until the clock edge has reached the block's registers, because the minimum input delay is 0
from the mean arrival.

2.4 Loading the constraints
---------------------------

The constraints set propagated clocks and are written for a routed block. Sign-off also counts recovery,
removal and clock gating checks, so the load check turns on OpenSTA's ``sta_recovery_removal_checks_enabled``
and ``sta_gated_clock_checks_enabled``. The kit's clock gates carry a condition on the arc that passes the
clock. With ``scan_en`` held at 1, OpenSTA then times none of the registers behind them (12,080 of the
14,841 clk_core registers and 364 of the 459 clk_link registers). ``clock_gate_liberty.tcl`` writes copies of
the kit's sequential Liberty without that condition, and the timing reports and the load check read them in
both modes:

.. code-block:: sh

   tclsh clock_gate_liberty.tcl OUT_DIR $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_SS_*.lib

3. Pins and edges
=================

The antenna lanes enter on the south edge in lane order, lane 0 at the west end, each lane's 33 pins within
its eighth of the edge, so that each FFT engine meets its lane. The link pins stand on the north edge over
the center column. Clocks, resets and scan stand at the middle of the west edge. Every input drives a
register and every output is driven by a register within about 20 um of its pin.

4. Clocks and resets
====================

clk_core and clk_link are asynchronous and need no fixed phase. Each reset is asserted asynchronously and
must be held low for at least 8 cycles of the slower clock of the mode (12.8 ns in function, 80 ns in scan
shift). The resets may be released in any order. After the core reset the block clears its memories for
256 clk_core cycles and raises pkt_ready when it is done.

The link takes one packet word in every clk_link cycle in which pkt_ready is high. The report output
holds each report in its output stage and sends at most one report every two clk_link cycles, 312.5
million reports a second at 625 MHz, so the demodulators' side need not hold rpt_ready high for longer
than that. A link reset alone discards the reports that have left the report buffer, and a core reset
alone never withdraws a report whose transfer has started (interface description, section 5).

5. Start-up sequence
====================

A stream is configured before its bursts arrive:

1. write each entry of the stream (one per 64 contexts) with its floor, thresholds, confirmation count,
   length and enable; a length is written to every entry of the stream while its bursts are stopped
2. clear the stream's contexts if they were used before
3. request a status report and wait for it, which shows that both have taken effect

From release 1.2 a live stream can also be retuned while its bursts arrive. A stream write never holds
the lanes, so a gateway may rewrite the floor, thresholds, confirmation count or enable of any entry at
the link's full packet rate without losing bins on any antenna. The run of the entry that is in flight
when the write takes effect finishes under the old settings and its floor is discarded, and every later
run uses the written values (specification, section 1.8). A status request behind the writes still shows
that they have taken effect, but detection reports of the runs in flight can follow it. A length is
written to every entry of the stream while its bursts are stopped, since the first burst after the change
can compare its first bin with the last bin of the old length once. In release 1.1 such a write held the lanes
for 11 or 12 cycles and a second write to the same entry overflowed the skew FIFOs.

6. Test
=======

The test controls are hooked up as follows. In the functional mode test_mode and scan_en are held at 0
and change only while both clocks are stopped. For scan shift both are 1: scan_en switches every flop to
its scan input and opens every clock gate, and test_mode routes both resets straight from their ports
past the synchronizers. Only shift is built and checked (the scan shift simulation through every chain);
capture has no test in this revision.

Scan uses eight chains, scan_in[k] to scan_out[k]. Chains 0 to 6 hold the clk_core registers and chain 7
the clk_link registers, so no lockup latch is needed. In shift both clocks run at 100 MHz from their ports
with scan_en and test_mode at 1. The scan flip-flop has only an inverted output, so each chain inverts
between its input and output on every second flop; the scan shift simulation allows for that. Reset
synchronizers, first stages of synchronizers and the asynchronously cleared handshake flops are outside the
chains. Both resets must stay released while scan_en is high, because test_mode routes them straight to the
reset nets and the shift constraints assume them constant.

7. Power
========

The M7 straps are the supply pins. The block's static drop is budgeted at 3% of the supply on each rail,
with 3 mW per context bank and 1.5 mW per 64x256 macro on top of the macros' Liberty power. In a hierarchy
the drops of the levels add, so the SoC grid above must keep its own share within the chip's budget less
this block's.

Power depends on what the block's contexts hold. Three scenarios are measured by sign-off's power check on
each layout's final netlist with extracted parasitics at TT, as listed in the following table in mW (run
r21). In the idle window the streams are defined and every input is still, the workload is the product's
sustained workload, and the trained scenario runs the same bursts over contexts that hold the estimates of
ended packets, as a gateway's contexts do after some uptime. Sign-off adds 3 mW for each bank and 1.5 mW
for each table to the macros whatever their activity (51.0 mW), and at idle every macro clock is stopped,
so the idle figure for the SoC's budget is sign-off's less those 51.0 mW. In the other scenarios the adders
are the same for every layout.

==================== ============ ============ ============ ============
Layout               Idle         Idle, SoC    Workload     Trained
==================== ============ ============ ============ ============
release 1.4          62.46        11.46        94.81        105.20
speed grade          63.55        12.55        98.81        110.50
release 1.6          61.87        10.87        88.78        105.57
release 1.7          61.79        10.79        88.60        88.41
==================== ============ ============ ============ ============

A SoC budget for the field takes the trained figure of its layout, and one for standby the idle figure
without the adders. Every figure rests on the fakeram's typical-only Liberty and is an estimate. The static
drop at each layout's highest-power scenario is given in run r21.

8. Spare cells and metal-only fixes
===================================

From release 1.3 the layout holds 55 groups of spare cells, so that a later fix can be made in the metal
layers alone (specification, section 5.6). Each group holds the cells in the following table, 21 cells in
9.9 um of row, and every logic cell of the block lies within 30 um of a group's center.

===================== ======================= ===== ============
Function              Cell                    Count In block
===================== ======================= ===== ============
inverter              INVx2_ASAP7_75t_R       2     110
inverter              INVx4_ASAP7_75t_L       1     55
buffer                BUFx2_ASAP7_75t_R       1     55
buffer                BUFx4_ASAP7_75t_L       1     55
NAND2                 NAND2x1_ASAP7_75t_R     2     110
NOR2                  NOR2x1_ASAP7_75t_R      2     110
AOI21, OAI21          AOI21x1, OAI21x1 (R)    1 + 1 55 + 55
AOI22, OAI22          AOI22x1, OAI22x1 (R)    1 + 1 55 + 55
XOR2, XNOR2           XOR2x1, XNOR2x1 (R)     1 + 1 55 + 55
AND-OR (mux)          AO22x1_ASAP7_75t_R      2     110
scan flop             SDFHx1_ASAP7_75t_R      2     110
tie low, tie high     TIELOx1, TIEHIx1 (R)    1 + 1 55 + 55
===================== ======================= ===== ============

The groups stand by region as listed in the following table (plan of run r17).

========================================================================== ======
Region                                                                     Groups
========================================================================== ======
lane input registers along the south edge (y below 15 um)                  12
combiner, detector and updater under the center (x 220 to 480 um)          12
logic under the west banks (x below 220 um)                                7
logic under the east banks (x above 480 um)                                3
center column beside, between and above the stream table and report buffer 7
upper part of the pin channels, two in each inner channel, one in each end 14
========================================================================== ======

Every spare input is tied to its group's TIELO or TIEHI, every output is open, and the spare flops have
their clock pin tied low and stand outside the scan chains. Spares are named ``spare_G_ROLE`` (for example
``spare_12_nand0``) and their tie nets ``spare_G_tielo_net`` and ``spare_G_tiehi_net``, so that a fix
finds them by pattern.

A metal-only fix is requested as an RTL change of the block, with the failing case it cures. The block
owner maps it onto the spares of the groups nearest to the logic that it changes and makes it on the
release 1.3 database. The fix disconnects each used spare input from its tie net and connects it to the
fix's net, removes the wires of every net whose pins changed, routes those nets again incrementally and
repairs only the paths that the fix changed. A spare flop gets its clock from the nearest leaf net of its
clock and joins a scan chain by moving one chain link. The fix has its own sign-off configuration, which
keeps the base layers of release 1.3 (the same cells, filler included, in the same places), so that only
the masks of M1 to M7 and their vias change. An integrator then receives new GDS, netlist, SPEF, timing
views and constraints, with the abstract, pins and supply straps unchanged.

9. Release 1.4: status counters restart
=======================================

Release 1.4 is the release 1.3 layout with a metal-only fix (specification, section 5.7). The four 16-bit
counters of the status report (FIFO overflows, tag mismatches, hold cycles and dropped reports) now count
the events since the previous status report's snapshot, and stop at 65535 within that interval, where
release 1.3 counted from the core reset and stopped for good. Software reads each report as the counts of
one interval and no longer takes differences of those four fields. The counter of bins issued and the
detection reports are unchanged. A status report that is dropped at a full buffer or discarded by a reset
takes its interval's counts with it, and the first status report after a link reset covers an interval of
unknown start (interface description, sections 3 and 4).

The views that change and those that do not are listed in the following table.

=============================== ==========================================================================
View                            Release 1.4 against release 1.3
=============================== ==========================================================================
saida_pdet.gds                  changed on M2 to M7 and V1 to V6; M1 and every base layer as before
saida_pdet.v                    changed: 107 pins of existing and spare cells on other nets, 10 new nets
saida_pdet.spef                 changed on the 36 rerouted nets
saida_pdet_MODE_CORNER.lib      rebuilt; every arc within 0.2 ps of release 1.3's
saida_pdet.lef                  the same, byte for byte
saida_pdet_MODE.sdc             the same constraints
=============================== ==========================================================================

A fab that holds the release 1.3 masks makes again the masks of M2 to M7 and of the vias V1 to V6, twelve
in all, and keeps the rest. No cell, filler or supply strap moved, so the pins, the outline and the power
grid are those of release 1.3.

10. Release 1.5: speed grade at 1.2 GHz
=======================================

The speed grade is the release 1.4 function laid out anew with clk_core at 0.833 ns (1.2 GHz), for
gateways whose FFT engines run faster (specification, section 5.8). It is built by ``make speed-gds``
and its hand-off set by ``make speed-handoff`` into ``build/speed/handoff``, with the same files as the
product's (section 1). Software sees the release 1.4 block: the same registers, reports, latencies in
cycles and meeting outcomes.

A chip team that takes the speed grade in place of release 1.4 keeps the slot and changes the views that
carry timing and power, as listed in the following table.

=============================== ==========================================================================
View                            Speed grade against release 1.4
=============================== ==========================================================================
saida_pdet.lef                  the same, byte for byte: outline, pins, pin layers and shapes, the M7
                                supply pins and the obstructions
saida_pdet.gds                  a layout of its own on every layer, in the same outline and pins
saida_pdet.v, saida_pdet.spef   a netlist and parasitics of their own
saida_pdet_MODE_CORNER.lib      new: clk_core at 0.833 ns and the speed grade's arcs and latencies
saida_pdet_func.sdc             clk_core at 833 ps, with the reset and crossing bounds at 833 ps; every
                                port budget as before
saida_pdet_shift.sdc            the product's
=============================== ==========================================================================

The register arrivals of the speed grade, midway between early and late, are given in the following
table in ps. clk_core reaches its registers about 47 ps sooner at SS than in release 1.4, and clk_link
about 35 ps later, so the SoC's tree must be balanced to these figures and not to the product's.

======== ====== ========== ============ ============
Clock    Corner Mean       Release 1.4  Reference
======== ====== ========== ============ ============
clk_core SS     409.3      456.6        409.2
clk_core TT     318.8      351.2        318.9
clk_core FF     266.6      290.8        266.6
clk_link SS     361.3      326.7        361.3
clk_link TT     284.5      252.7        284.4
clk_link FF     240.3      210.9        240.1
======== ====== ========== ============ ============

The worst slacks at sign-off are +25.9 ps for setup at SS and +12.5 ps for hold at FF in both modes, and
the delivered constraints load to sign-off's slacks within 2 ps (``make speed-handoff-check``). The
workload draws 98.8 mW at TT against 94.8 mW for release 1.4, 4% more, and the static drop is 0.40% of
the supply on VDD and 0.37% on VSS at sign-off. The hand-off's IR report, with the timer's default
activity (section 1), gives 1.35% and 1.40% against 1.95% and 1.75% for release 1.4. Both rest on the
fakeram's typical-only Liberty and are estimates. The grid, the
supply pins and their currents' path are those of the product. The pins, the outline and the port budgets
are unchanged, so the SoC's floorplan and routing to the block stay as they are. The speed grade has no
spare cells, so a metal-only fix of release 1.4 does not carry over to it.

11. Release 1.6: low-power revision at 1.1 GHz
==============================================

The low-power revision is the release 1.4 function laid out anew at the product's 0.909 ns, for gateways
whose power budget is tighter (specification, section 5.9). It is built by ``make lp-gds`` and its
hand-off set by ``make lp-handoff`` into ``build/lp/handoff``, with the same files as the product's
(section 1). Software sees the release 1.4 block: the same registers, reports, latencies in cycles and
meeting outcomes. Its stage gates open only when a stage's word would change, which keeps every output
cycle for cycle.

A chip team that takes the revision in place of release 1.4 keeps the slot, the constraints and the clock
balancing, and changes the views that carry timing and power, as listed in the following table.

=============================== ==========================================================================
View                            Low-power revision against release 1.4
=============================== ==========================================================================
saida_pdet.lef                  the same, byte for byte: outline, pins, pin layers and shapes, the M7
                                supply pins and the obstructions
saida_pdet.gds                  a layout of its own on every layer, in the same outline and pins
saida_pdet.v, saida_pdet.spef   a netlist and parasitics of their own
saida_pdet_MODE_CORNER.lib      new: the revision's arcs and latencies, at the same period
saida_pdet_func.sdc             the product's budgets, with reference registers of the revision's own
saida_pdet_shift.sdc            the product's budgets, with the same reference registers
=============================== ==========================================================================

The register arrivals of the revision, midway between early and late, are given in the following table in
ps, from its hand-off set and from release 1.4's. Each stays within 10 ps of release 1.4's, so the SoC's
tree stays balanced as for the product.

======== ====== ========== ============ ============ ============
Clock    Corner Mean       Release 1.4  Difference   Reference
======== ====== ========== ============ ============ ============
clk_core SS     448.5      456.6        -8.1         448.5
clk_core TT     347.6      351.2        -3.6         347.5
clk_core FF     289.9      290.8        -0.9         289.9
clk_link SS     330.7      326.7        +4.0         330.0
clk_link TT     258.8      252.7        +6.1         258.0
clk_link FF     218.1      210.9        +7.2         217.5
======== ====== ========== ============ ============ ============

The reference registers of the revision's delivered constraints are
``u_status_counters.bins_count[5]$_SDFFE_PP0P_/CLK`` for clk_core and ``u_link_tx.rpt_data[107]$_DFF_P_/CLK``
for clk_link, chosen afresh from its layout as in section 2.2. The revision has 14,861 clk_core registers
against release 1.4's 14,852, and the same 459 of clk_link.

The worst slacks at sign-off are +46.4 ps for setup at SS and +13.8 ps for hold at FF in both modes, and
the delivered constraints load to sign-off's slacks within 0.51 ps (``make lp-handoff-check``). The
workload draws 88.8 mW at TT against 94.8 mW for release 1.4, 6% less, of which the macros take the same
59.9 mW, and the static drop is 0.32% of the supply on VDD and 0.29% on VSS at sign-off. The hand-off's IR
report, with the timer's default activity (section 1), gives 194 mW and 1.35% on VDD and 1.30% on VSS
against 184 mW, 1.95% and 1.75% for release 1.4. Most of the difference is combinational logic (71.8 mW
against 64.8 mW), which takes in the comparators at the default activity, while the workload changes their
words rarely. Both rest on the fakeram's typical-only Liberty and are estimates. The grid, the supply pins
and their currents' path are those of the product. Release 1.6 had no spare cells, so a metal-only fix of release 1.4 does not carry over to it.

12. Release 1.7: the low-power revision in the field
====================================================

Release 1.7 updates the low-power revision in place (specification, section 5.10). Its stage gates stayed
shut on release 1.6 only while the words passing them were equal, which held on the product's workload
because most contexts had never confirmed a peak. A context keeps the estimates of its last packet after
the packet ends, so in the field release 1.6 draws about as much as release 1.4 (105.57 against 105.20 mW
on the trained scenario). Release 1.7 writes the estimates and the energy shift as zero whenever it writes
a context back without a valid estimate, and draws 88.41 mW there. Software sees the release 1.4 block:
the same registers, reports, latencies in cycles and meeting outcomes, and the stored estimates of an
ended packet, which no port shows, are now zero.

What changes for a chip team between release 1.6 and release 1.7 is listed in the following table.

=============================== ==========================================================================
Item                            Release 1.7 against release 1.6
=============================== ==========================================================================
saida_pdet.lef                  the same, byte for byte, and release 1.4's (make lp-lef-compare)
saida_pdet.gds                  a layout of its own: new placement, tree trims and 55 spare groups
saida_pdet.v, saida_pdet.spef   a netlist and parasitics of their own, with the spares
saida_pdet_MODE_CORNER.lib      new arcs and latencies at the same period
saida_pdet_func.sdc, shift      the product's budgets, with reference registers of the new layout
mean register arrivals          within 1.7 ps of release 1.4's at SS, TT and FF (release 1.6: 8.3 ps)
power, trained scenario         88.41 mW (release 1.6: 105.57 mW)
power budget at idle            10.79 mW without the macro adders (release 1.6: 10.87 mW)
spare cells                     55 groups, as in release 1.3 (release 1.6: none)
=============================== ==========================================================================

The worst slacks at sign-off are +38.9 ps for setup at SS and +12.2 ps for hold at FF in both modes, and
the port registers lie within 22.2 ps of their means.

A metal-only fix of the revision follows section 8 on the release 1.7 database. The spares are named and
tied as in release 1.3, and each group holds the same 21 cells; their places follow the revision's own
placement (every logic cell within 28.8 um of a group). The fix keeps the revision's base layers, so the
revision's sign-off configuration with a [frozen] table that starts from its final DEF and keeps the cells
and filler is the fix's own. A fix already made on release 1.4 does not carry over as drawn, because its
spares and routes are those of release 1.3's layout, but its RTL change can be mapped anew onto the
revision's spares. The revision's chains are those of its own layout, and the spare flops stand outside
them, as in release 1.3.


13. Release 1.8: functional fixes of the revision
=================================================

Release 1.8 updates the low-power revision in place with three fixes of the RTL that every earlier release
carries (specification, section 5.11). Inside the burst contract software sees release 1.7's block, with
one difference: after a tag mismatch, an overflow or the clear sweep the lanes reopen at the next entry
start, at most 73 clk_core cycles after the flush, also when the FFT engines send their bursts with no gap.
Earlier releases stayed blind until a gap between bursts. Outside the contract, a bin that follows a bin
of its tag within 12 cycles is held until that bin's write-back, and each held cycle counts as a hold. A
reset of one domain alone blocks the far side of both crossing FIFOs from the second far clock edge after
the fall, so after a core reset at most one report from before it is sent, and a link reset loses at most
five (interface, section 5).

What changes for a chip team between release 1.7 and release 1.8 is listed in the following table.

=============================== ==========================================================================
Item                            Release 1.8 against release 1.7
=============================== ==========================================================================
saida_pdet.lef                  the same, byte for byte, and release 1.4's (make lp-lef-compare)
saida_pdet.gds                  a layout of its own: new placement and routing, the same trims and 55
                                spare groups
saida_pdet.v, saida_pdet.spef   a netlist and parasitics of their own, with the spares
saida_pdet_MODE_CORNER.lib      new arcs and latencies at the same period
saida_pdet_func.sdc, shift      the product's budgets, with reference registers of the new layout
mean register arrivals          within 3.8 ps of release 1.4's at SS, TT and FF (release 1.7: 1.7 ps)
power, workload                 88.85 mW (release 1.7: 88.60 mW)
power, trained scenario         88.66 mW (release 1.7: 88.41 mW)
power budget at idle            11.05 mW without the macro adders (release 1.7: 10.79 mW)
=============================== ==========================================================================

The worst slacks at sign-off are +32.4 ps for setup at SS and +13.5 ps for hold at FF in both modes, and
the port registers lie within 16.3 ps of their means. A metal-only fix of release 1.8 follows section 12
on the release 1.8 database, whose spares stand at places of its own (every logic cell within 28.0 um of
a group).

14. Release 1.9: the product and the speed grade with the fixes
===============================================================

Release 1.9 brings the three fixes of release 1.8 (section 13) to the product and to the speed grade. It
replaces release 1.4 as the product and release 1.5 as the speed grade, in the same slot, and software
sees the same block as with the revision of release 1.8. Both are laid out again from synthesis, so a
chip team takes new base layers. The product keeps release 1.4's mean register arrivals, to which the SoC
balances its tree, and 55 spare groups of release 1.3's plan for a later metal-only fix (section 8), at
places of its own.

What changes for a chip team between release 1.4 and the product of release 1.9 is listed in the
following table.

=============================== ==========================================================================
Item                            Product 1.9 against release 1.4
=============================== ==========================================================================
saida_pdet.lef                  the same, byte for byte
saida_pdet.gds                  a layout of its own: new placement, routing and tree, 55 spare groups
saida_pdet.v, saida_pdet.spef   a netlist and parasitics of their own, with the spares
saida_pdet_MODE_CORNER.lib      new arcs and latencies at the same period
saida_pdet_func.sdc, shift      the same budgets, with reference registers of the new layout
mean register arrivals          within 6.5 ps of release 1.4's at SS, TT and FF
power, workload                 93.51 mW (release 1.4: 94.81 mW)
=============================== ==========================================================================

The worst slacks at sign-off are +39.9 ps for setup at SS and +12.6 ps for hold at FF in both modes, and
the port registers lie within 16.1 ps of their means. Every logic cell lies within 26.9 um of a spare
group. A fix made in metal on release 1.4 does not carry over to release 1.9, whose spares stand at other
places. The speed grade of release 1.9 keeps its constraints of release 1.5 and has no spare cells; its
arrivals are its own, as in release 1.5 (section 10).

The layout stages of releases 1.2 to 1.4 (the functional ECO, the spare stage on its layout and the
metal-only fix) are not part of the build from release 1.9. They run at commit 814c798, whose ``make
signoff`` rebuilds releases 1.1 to 1.5 with their hand-off targets.

