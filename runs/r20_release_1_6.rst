=========================================
r20 release 1.6: low-power revision
=========================================

The low-power revision is a third layout of the release 1.4 function at 0.909 ns in the product's slot,
which must draw at most 92.0 mW on the product's workload against 94.8 mW for release 1.4 (specification,
section 5.9). This record covers the profile, the bounds, the RTL patch and its checks, the trace of the
flow's extraction against sign-off's at the bank clocks, six layout attempts, and the release. Attempt 6
(r20f) is the released layout: sign-off gives 88.78 mW, setup +46.4 ps at SS and hold +13.8 ps at FF, and
each clock's mean register arrival lies within 8.3 ps of release 1.4's at SS, TT and FF. The release
commit is d34e537, on which a clean ``make signoff`` of the six configurations passed (section 7).

1. Profile and bounds
=====================

``make lp-profile`` ran sign-off's power check alone on the release 1.4 routed layout (``build/metal``)
and grouped its per-instance list by role and unit (``lp/power_profile.py``). Sign-off gives 94.81 mW: 28.99
internal, 12.39 switching, 2.43 leakage and 59.92 in the macros (51.0 of it added by the configuration),
or 9.95 clock, 16.55 sequential and 8.39 combinational. Every one of the 266,354 instances got a role, none
was left unclassified, and the listed instances add up to 43.81 mW, the total less the 51.0 mW added to
the macros. The roles and the groups with the most idle clock power are tabled in specification section
5.9. The profile's own lines:

.. code-block:: text

    register clock pins                  15293    11.543     0.000    0.000   11.543
    macros                                  18     6.584     0.012    2.320    8.916
    clock tree buffers                     833     3.652     4.807    0.003    8.462
    combinational logic                  32273     2.408     4.647    0.050    7.104
    register data                        15293     3.582     1.420    0.006    5.009
    clock gates                            336     0.672     0.796    0.021    1.489
    hold padding, port inputs             1704     0.418     0.109    0.000    0.527

``lp/power_bounds.py`` bounded each lever from the profile: clock gating of held registers 13.67 mW (9.03
at the clock pins, 4.64 at the leaf drivers), macro clocks 0.001 mW (every macro is clocked only in its
enabled cycles), sizing 0.22 mW, hold padding 0.58 mW and the tree's leaves 2.13 mW, 16.6 mW in all
against 2.8 mW to recover, so no miss was recorded. The profile, the bounds and ``make lp-profile-faults``
(six bad inputs, each ending in FAIL) ran before any change, and specification 5.9 and design review
section 12 were committed (1755fc9) ahead of the RTL patch (251c2c8) and of any flow setting.

2. RTL patch and its checks
===========================

The contexts in flight keep their word on about 98% of their gates' enabled edges, because most contexts
of the workload are equal from bin to bin. ``lp/rtl.patch`` adds to the enable of eleven existing stage
gates (context stages 3 to 11, the selected word at 12 and the write word at 13) a comparison of the word
at the stage's input with the word that it holds. No gate is added or moved.

============================================================ ===============================================
Check                                                        Result
============================================================ ===============================================
locked bench on the patched RTL (``make lp-bench``)          16 items passed (319 s)
lockstep with release 1.4 (``make lp-lockstep``)             24 runs passed: the 12 locked-bench runs at
                                                             0.909 ns and 12 random seeds of 150k cycles
                                                             with resets of each domain alone and together
lockstep on a wrong candidate (``make lp-lockstep-fault``)   fails at rpt_valid one clk_link cycle late, as
                                                             it must
eqcheck of the revision's synthesized netlist against the    no answer (exit 2 after 847 s, no register
release 1.4 RTL                                              relation found)
eqcheck of each changed unit (``make lp-equiv-units``)       no answer: context pipe exit 2 after 506 s,
                                                             updater exit 2 after 900 s (2,693 compare
                                                             points undecided)
read to write-back span, four-state run (``make lp-checks``) 14 cycles; no unknown output after reset
sign-off on the first layout                                 bench 16, gatesim 24, equiv 6, rtl 7 passed;
                                                             mutants 96.7% (survivors as in the product)
============================================================ ===============================================

eqcheck gave no answer at either scale, so the lockstep run stands for the proof, as the plan allows.

3. Flow against sign-off at the bank clocks
===========================================

The gated clock of one bank (``u_bank_pair_0.u_bank_outer``) was traced from the port to the macro clock
pin in both extractions, net by net, with the same timer on each. The gate, its two nets and the macro pin
agree within 0.05 ps. The difference lies in the trunk's long M6 and M7 wires: sign-off's extraction keeps
each straight piece as one resistor (up to 1,251 ohm) with its coupling capacitance at the far end, where
the flow's extraction spreads it along the wire, so the bank clock pins arrive 0 to 6.2 ps later at FF on
release 1.4 and 2.8 to 6.9 ps later on the revision. Sign-off also reads about 5.5% less wire capacitance,
mostly on M2 and M3, which makes the write data paths faster. Together the flow read hold at the SRAM inputs
up to 9.5 ps higher than sign-off at FF. The same timer on sign-off's parasitics gives sign-off's hold
figures within 0.86 ps at all 3,744 bank write data pins, so the timer, the Liberty and the derates are not
the cause. The 10 ps of release 1.5 did not show on these layouts.

======================================================== ================= =================
Path (flow / sign-off, ps)                               SS                FF
======================================================== ================= =================
release 1.4, bank clock pin of ``u_bank_pair_3`` inner   494.0 / 496.5     317.4 / 320.1
release 1.4, hold at its ``wd_in[233]``                  123.2 / 111.5     22.4 / 15.3
revision, bank clock pin of ``u_bank_pair_4`` inner      459.2 / 463.5     300.5 / 304.9
revision, hold at its ``wd_in[205]``                     121.4 / 115.0     15.6 / 11.1
======================================================== ================= =================

No setting of the flow's extraction puts the coupling at a wire's far end. The closest, a context depth of
one, matches sign-off's total capacitance within 0.2% but leaves the worst pins 2.5 to 3.2 ps optimistic
and moves the bank clocks further from sign-off, and the flow's scripts give it no variable. The two cannot
be made to agree within 2 ps on that path, so the revision pads the macro inputs to 22 ps in the flow
(``lp/settings.tcl``): the 10 ps goal, the 9.5 ps gap and 2.5 ps for the padding's own wires.

4. Attempts
===========

Each attempt ran the flow to GDS in a folder of its own. Mean arrivals are those of the project's clock
report against release 1.4's (clk_core 442.3, 336.9 and 276.6 ps, clk_link 317.1, 243.3 and 201.5 ps at
SS, TT and FF, ``make metal-checks``). The figures are listed in the following table.

========================== =============== ============ =============== =============== ===============
Figure                     1 (r20a)        2 (r20b)     3 (r20c)        4 (r20d)        5 (r20e)
========================== =============== ============ =============== =============== ===============
settings against the       none            macro hold   as 2, trim,     as 2, trim,     as 3 without
product                                    margin 22 ps fuller leaves   wide tree wires larger buffers
setup WNS final, flow, SS  +26.1           +21.3        +39.6           +17.1           +31.7
hold WNS final, flow, FF   +14.8           +15.1        +15.1           +15.1           +15.1
setup, sign-off, SS func   +33.4           not run      +46.4           not run         not run
hold, sign-off, FF         +10.9           not run      +13.8           not run         not run
power, sign-off (mW)       89.41           not run      88.79           not run         not run
routed cells               61,264          61,737       61,095          61,214          61,376
tree cells, clk_core/link  706 / 89        not counted  628 / 68        708 / 89        not counted
clock gates, clk_core/link 303 / 5         not counted  303 / 5         303 / 5         not counted
hold cells (profile)       2,590           not counted  2,897           not counted     not counted
overflow (edges)           76              72           62              100             54
clk_core mean, SS/TT/FF    -38.5 / -24.1 / not measured -8.3 / -4.5 /   -0.9 / +1.6 /   -6.8 / -3.1 /
                           -15.7                        -1.9            +3.0            -0.7
clk_link mean, SS/TT/FF    +14.5 / +12.7 / not measured +15.2 / +15.9 / +15.3 / +13.6 / +19.8 / +19.4 /
                           +11.4                        +15.5           +12.3           +18.3
========================== =============== ============ =============== =============== ===============

Attempt 1 is the product's flow with the patch alone. Sign-off passed every check but the record (no row
yet in ``runs/signoff.csv``): power 89.41 mW, setup +33.4 ps at SS, hold +10.9 ps at FF on a register
path (``candidate_s9[155]`` to ``candidate_s10[155]``), IR 0.50%, clock slew 28.5 ps, port-register skew
13.7 ps, SLVT 10.9%. The register clock pins fell from 11.54 to 8.29 mW, the trees from 8.46 to 6.81 mW and
the gates from 1.49 to 1.00 mW. The tree builder drew a different tree from the changed placement, with
fewer gate copies and a shallower clk_core tree, and the clock report put clk_core 38.5 ps sooner and
clk_link 14.5 ps later at SS. Sign-off's own mean clk_core arrival moved the same way (416.9 ps against
456.6 ps).

Attempt 2 adds the macro hold margin of section 3. Its tree is that of attempt 1.

Attempt 3 trims each clock after the tree to release 1.4's means at that stage on placement estimates
(``flow/saida_pdet/clock_trim.tcl``, ``lp/clock_means.tcl``: clk_core 491.9 and 313.1 ps, clk_link 356.6
and 231.3 ps at SS and FF on the release 1.4 base's tree stage, against 452.0, 297.7, 375.7 and 248.2 ps
on attempt 1's). On attempt 1 the estimates had followed the extracted means within 1.4 ps for clk_core
and 5.5 ps for clk_link. With leaves of up to 64 registers within 100 um, one buffer at clk_core's port
brought clk_core within 8.3 ps, and larger buffers on one level of clk_link's tree put it 8 ps early on the
estimates, but the extracted clk_link mean is 15.2 to 15.9 ps late. The fuller leaves cut the tree to 696
cells and the power to 88.79 mW.

Attempt 4 replaces the fuller leaves with the double-width rule on every level of the tree, to cut the
trunk's wire resistance. clk_core lands within 3.0 ps, but clk_link stays 12.3 to 15.3 ps late, setup in
the flow falls to +17.1 ps and overflow rises to 100 edges.

Attempt 5 repeats attempt 3 with the trim's larger buffers on clk_link's levels left out, to see what
they did once extracted. clk_core lands within 6.8 ps, and clk_link comes out 18.3 to 19.8 ps late, so the
larger buffers had taken about 4 ps off its extracted mean where the estimates had promised 9 ps. Setup in
the flow is +31.7 ps and overflow 54 edges.

Three earlier runs of the trim are not counted: the buffer insertion command appends a number to the name
that it is given, so trial buffers that were to be taken out again stayed at the port, and clk_core came
out up to 24 ps late. The trim now reads each buffer's name back from the port's net.

clk_link's registers sit in the link band at the north of the center column, 300 to 360 um from its pin on
the west edge. In attempt 1 its tree reaches them through four trunk levels where release 1.4's needs
three, and in attempt 3 the extracted arrival at the last trunk buffer on the way to ``u_link_rx.data_port[37]``
is 16.6 ps later than release 1.4's while the local tree makes back 10 ps. A buffer level cannot be taken out without making the remaining wires slower, and
larger buffers or wider wires moved the extracted mean by 4 ps at most. In attempt 3 the trunk buffers
stand within 8 um of release 1.4's, but the routes between them are 411 um against 381 um: the net from
the port runs on M5 where release 1.4's runs on M6 and M7, and the net into the last trunk buffer climbs to
M7 for 52 um against 25 um (from the final DEFs). Those routes and the larger buffers' input loads are
the differences found on the trunk.

The trunk was then timed level by level on the clock report's own parasitics of both final DEFs, at SS
(``report_arrival`` at each buffer's input and output, midway between early and late). Most of the 17.7 ps
lies in two buffers, not in the wires: the placement-estimate trim had made the trunk buffers at levels 1
and 3 BUFx24, which is 5.9 and 5.5 ps slower than release 1.4's BUFx16f on these routed wires, where the
estimates had read it faster. The three wires between the levels add 6.4 ps. The arrivals are listed in the
following table in ps.

============================= ======================= ======================= =======================
Trunk point, clk_link, SS     Release 1.4             Attempt 3               Attempt 6
============================= ======================= ======================= =======================
port buffer, output           52.6 (BUFx24)           51.3 (BUFx24)           46.6 (BUFx16f)
level 1, input / output       59.4 / 84.8 (BUFx16f)   59.7 / 91.0 (BUFx24)    54.8 / 82.0 (BUFx16f)
level 2, input / output       99.6 / 130.5 (BUFx16f)  107.5 / 139.6 (BUFx16f) 99.8 / 132.6 (BUFx16f)
level 3, input / output       144.1 / 178.2 (BUFx16f) 156.3 / 195.9 (BUFx24)  150.5 / 186.0 (BUFx16f)
============================= ======================= ======================= =======================

Attempt 6 keeps attempt 3's settings up to routing, so its routed database is the same (5_route.def md5
fd27b28b), and the ECO stage sizes clk_link's trunk again on the routed and extracted wires
(``flow/saida_pdet/clock_trim_routed.tcl``, ``clock_routed_targets`` in ``lp/settings.tcl``). Each buffer
with at least a quarter of the clock's registers behind it takes, from the port down, the size of the
tree's list that leaves the smallest worst gap at SS and FF to release 1.4's clock report (317.1 and
201.5 ps). The flow read clk_link 20.5 ps late on the route stage's parasitics, about 5 ps more than the
clock report on the final DEF, and five BUFx24 went back to BUFx16f (the port buffer, levels 1 and 3, and
two buffers below level 3), leaving it 1.9 ps late at SS and 6.4 ps late at FF on its reading. The ECO then routed
their nets again with its hold repair. The clock report gives clk_link +0.5, +2.8 and +4.1 ps at SS, TT and
FF, and clk_core, which the trim leaves, -8.3, -4.4 and -1.9 ps as in attempt 3. Setup in the flow is
+39.6 ps at SS and hold +15.1 ps at FF, with 61,095 cells and 62 overflow edges as attempt 3, and the five
smaller buffers take 0.5 um2 off the cell area. ``make lp-gds`` on the committed settings (102e34a) gave
the same final DEF (md5 c6926753) as the trial.

The figures of attempt 6 against attempt 3 are listed in the following table.

========================== ================== ==================
Figure                     3 (r20c)           6 (r20f)
========================== ================== ==================
settings                   see above          as 3, trunk sized
                                              on routed wires
setup WNS final, flow, SS  +39.6              +39.6
hold WNS final, flow, FF   +15.1              +15.1
setup, sign-off, SS func   +46.4              +46.4
hold, sign-off, FF         +13.8              +13.8
power, sign-off (mW)       88.79              88.78
routed cells               61,095             61,095
tree cells, clk_core/link  628 / 68           628 / 68
clock gates, clk_core/link 303 / 5            303 / 5
overflow (edges)           62                 62
clk_core mean, SS/TT/FF    -8.3 / -4.5 / -1.9 -8.3 / -4.4 / -1.9
clk_link mean, SS/TT/FF    +15.2 / +15.9 /    +0.5 / +2.8 /
                           +15.5              +4.1
========================== ================== ==================

5. Attempt 3 at sign-off
========================

Attempt 3 is the layout that ``make lp-gds`` builds from the committed settings (814d0a7), and a second
build gave the same final DEF (md5 9d05e413). ``signoff run signoff/saida_pdet_lp.toml`` on it passed 29
checks and failed only the record, which has no row yet in ``runs/signoff.csv``:

.. code-block:: text

    figures: ... power_mw=88.794 period_ns=0.909 setup_slack_ns=0.046385 hold_slack_ns=0.01381 ...
    SIGNOFF FAIL saida_pdet_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The worst slacks by mode and corner are listed in the following table in ps.

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   SS     +46.4     +36.6
func   TT     +213.0    +23.7
func   FF     +269.6    +13.8
shift  SS     +5,278.0  +36.6
shift  FF     +5,617.5  +13.8
====== ====== ========= =========

The worst setup path is the combiner's multiply (``weight_s3[109]`` to ``product_i_s4[124]``), and the
worst hold at FF a register path of the updater (``candidate_s9[132]`` to ``candidate_s10[132]``), so the
SRAM inputs no longer bind. The static drop is 0.32% on VDD and 0.29% on VSS (estimate), the port registers
lie within 12.0 ps of the mean arrival, the clock slew is at most 37.0 ps, and the mutant score is 96.7%,
as the product's. ``make lp-checks`` gave CHECKS PASS (SLVT 11.05%, straps on 11.68% of the M6 and
15.09% of the M7 tracks, no shape on M8, M9, V7 or V8 among 848,644, read to write-back exactly 14
cycles, no unknown output after reset), ``make lp-scan-check`` shifted all eight chains with the new
enables in place, and ``make lp-arrivals`` failed on clk_link (+15.2, +15.9 and +15.5 ps at SS, TT and
FF; clk_core -8.3, -4.5 and -1.9 ps). The power by role before and after is listed in the following table in mW, from the
profile of each layout's power run.

================================== ============ ============ ============
Role                               Release 1.4  Attempt 1    Attempt 3
================================== ============ ============ ============
register clock pins                11.54        8.29         8.27
macros, Liberty power only         8.92         8.92         8.92
clock tree buffers and their nets  8.46         6.81         6.04
combinational logic                7.10         7.04         7.15
register data                      5.01         5.18         5.14
clock gates                        1.49         1.00         0.99
hold padding, all kinds            0.58         0.50         0.63
bank write, address and read buses 0.71         0.68         0.66
total with 51.0 mW of macros       94.81        89.41        88.79
================================== ============ ============ ============

The data-following enables took 3.3 mW off the register clock pins and, with the leaves below the gates
that now stay shut, 1.7 mW off the trees and 0.5 mW off the gates. The comparators add about 3,500 cells
but no measurable power, since their inputs change only with the rare changes of the words. The fuller
leaves of attempt 3 take another 0.8 mW off the trees. The macro hold margin adds 0.13 mW of padding.

The macro bound above counts only clock edges without a read or a write. An RTL run of the workload with
a dump of every register (not committed) counted 23,038 of the 23,552 write-backs that write the word
they read, about 0.96 bank edges a cycle, which the macro clocks' own Liberty power puts at about 3 mW.
Skipping them keeps every macro's content, but it changes the bank write strobes that the read to
write-back check counts, and it was not taken, since the revision meets its power goal without it.

6. Attempt 6 at sign-off
========================

``signoff run signoff/saida_pdet_lp.toml --record`` on attempt 6 passed every check and wrote the
revision's rows of ``runs/signoff.csv`` (d34e537):

.. code-block:: text

    figures: ... power_mw=88.785 period_ns=0.909 setup_slack_ns=0.046385 hold_slack_ns=0.01381 ...
    SIGNOFF PASS saida_pdet_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst slacks are those of attempt 3 to 0.1 ps (+46.4 ps setup at SS, +13.8 ps hold at FF, the same
paths), since the five trunk buffers move every link register by about as much and the link paths have
wide margins. Power is 88.78 mW: 24.44 internal, 10.92 switching, 2.43 leakage and 59.92 in the macros, or
7.02 clock, 13.41 sequential and 8.44 combinational, against 9.95, 16.55 and 8.39 for release 1.4. The
profile by role was not run again on this layout, since it differs from attempt 3 in five buffer sizes and
0.01 mW. The static drop is 0.32% on VDD and 0.29% on VSS, the clock slew at most 37.0 ps, and the port
registers lie within 7.0 ps (clk_core) and 10.9 ps (clk_link) of their means. Sign-off's own mean arrivals
are 448.5, 347.6 and 289.9 ps for clk_core and 330.7, 258.8 and 218.1 ps for clk_link at SS, TT and FF,
against 456.6, 351.2, 290.8, 326.7, 252.7 and 210.9 ps in release 1.4's hand-off set, so within 8.1 ps
there too.

``make lp-checks`` gave CHECKS PASS (SLVT 11.05%, straps on 11.68% of the M6 and 15.09% of the M7 tracks,
no shape on M8, M9, V7 or V8 among 848,691, read to write-back exactly 14 cycles, no unknown output after
reset), ``make lp-scan-check`` shifted all eight chains, and ``make lp-arrivals`` passed:

.. code-block:: text

    clock     corner  reference  candidate   change
    clk_core  SS          442.3      434.0     -8.3
    clk_core  TT          336.9      332.5     -4.4
    clk_core  FF          276.6      274.7     -1.9
    clk_link  SS          317.1      317.6     +0.5
    clk_link  TT          243.3      246.1     +2.8
    clk_link  FF          201.5      205.6     +4.1
    PASS every mean arrival within 10 ps of the reference layout's

The clock report's skew of clk_core at SS is 86.3 ps (42.6 ps without the derates), against 94.5 ps on
release 1.4's and the product's open target of 50 ps. Global routing ends 62 edges over capacity, against
68 for release 1.1, with no marker after detailed routing.

7. Release sign-off
===================

The release commit is d34e537. From a clean checkout of it with an empty build folder, ``make signoff``
rebuilt the six layouts and passed in 3 h 13 min (10:52 to 14:05 UTC): SIGNOFF PASS for ``saida_pdet``
(29 passed), ``saida_pdet_eco``, ``saida_pdet_spare``, ``saida_pdet_metal``, ``saida_pdet_speed`` and
``saida_pdet_lp`` (30 passed each, the record compared), the proof of the release 1.4 patch, the mask
change list, CHECKS PASS and a passing scan shift on the ECO, spare, fixed, speed and low-power layouts,
the lockstep run of the revision's RTL (24 of 24), the mean arrival comparison (within 8.3 ps), and the
final DEFs c150dfeb, 074800d8, dde46d2c, 2599606b and 716129ca unchanged. The revision's final DEF
(c6926753) is the one of section 6, and its sign-off figures are equal to those recorded there
(``runs/excerpts/r20_make_signoff.txt``):

.. code-block:: text

    figures: ... power_mw=88.785 period_ns=0.909 setup_slack_ns=0.046385 hold_slack_ns=0.01381 ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS saida_pdet_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff passed: six configurations, the patch proof, the mask list, checks, scan shift and mean arrivals

The revision's power by group against release 1.4 is listed in the following table in mW, from sign-off's
power check on the workload at TT.

================================ ============= =============
Group                            Release 1.4   Release 1.6
================================ ============= =============
clock                            9.95          7.02
sequential                       16.55         13.41
combinational                    8.39          8.44
macros (51.0 of it added)        59.92         59.92
total                            94.81         88.78
================================ ============= =============

8. Hand-off
===========

``make lp-handoff`` (1,029 s) built the revision's hand-off set from the layout of section 6, ``make
lp-handoff-check`` passed (the abstract check, and each delivered constraint file loaded against sign-off's
slacks within 0.51 ps, the largest gap at shift SS setup), and ``make lp-lef-compare`` passed against
``make metal-handoff``'s abstract of release 1.4. The two LEF files are byte for byte the same
(``runs/excerpts/r20_handoff_check.txt``). The hand-off's mean arrivals are 448.5, 347.6 and 289.9 ps for
clk_core and 330.7, 258.8 and 218.1 ps for clk_link at SS, TT and FF, within 8.1 ps of release 1.4's hand-off
set (456.6, 351.2, 290.8, 326.7, 252.7 and 210.9 ps). Its IR report, with the timer's default activity,
gives 194 mW and 1.35% on VDD and 1.30% on VSS (184 mW, 1.95% and 1.75% for release 1.4).

9. Not checked
==============

The power profile by role was not run on attempt 6 (section 6). The trim on the routed wires sizes the
trunk of clk_link only, and clk_core keeps the trim on placement estimates, which left it 8.3 ps sooner at
SS. The share of the trunk's wire delay that each longer route takes was not measured net by net, and the
route of clk_link's port net on M5 where release 1.4's runs on M6 and M7 was left as the router drew it.
eqcheck gave no answer on the RTL patch (section 2).

A ``make picture`` with the layout folder alone named rebuilt the product's base flow into ``build/lp``
while the hand-off of the revision was being written, since the picture rule reaches back through the
flow's stages with the product's design description. The sign-off run of section 6 had read the revision's
views into its own folder before that (its layout export at the start, the netlist and gate-level runs
within 9 minutes), but the hand-off set and the picture of that build were the product's in part. The
revision was built again by ``make lp-gds`` (the same final DEF), its hand-off set and check were run again
on it, the picture is drawn with ``FLOW_STAGES=0`` from the revision's GDS, and the README names that
command for every picture.
