==================================================
r20 release 1.6: low-power revision (in progress)
==================================================

The low-power revision is a third layout of the release 1.4 function at 0.909 ns in the product's slot,
which must draw at most 92.0 mW on the product's workload against 94.8 mW for release 1.4 (specification,
section 5.9). This record covers the profile, the bounds, the RTL patch and its checks, the trace of the
flow's extraction against sign-off's at the bank clocks, and the layout attempts so far. The revision meets
its power, setup and hold goals, but its clk_link mean arrival is still 12 to 16 ps later than release
1.4's against the limit of 10 ps, so no release commit and no clean ``make signoff`` of the six
configurations has been run yet.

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

=================================== =============== =============== =============== ===============
Figure                              1 (r20a)        2 (r20b)        3 (r20c)        4 (r20d)
=================================== =============== =============== =============== ===============
settings against the product        none            macro hold      as 2, trim,     as 2, trim,
                                                    margin 22 ps    fuller leaves   wide tree wires
setup WNS final, flow, SS           +26.1           +21.3           +39.6           +17.1
hold WNS final, flow, FF            +14.8           +15.1           +15.1           +15.1
setup, sign-off, SS func            +33.4           not run         see below       not run
hold, sign-off, FF                  +10.9           not run         see below       not run
power, sign-off (mW)                89.41           not run         88.79           not run
routed cells                        61,264          61,737          61,095          61,214
clock tree cells, clk_core / link   706 / 89        not counted     628 / 68        708 / 89
clock gates, clk_core / link        303 / 5         not counted     303 / 5         303 / 5
hold cells (profile)                2,590           not counted     2,897           not counted
global-route overflow (edges)       76              72              62              100
clk_core mean, SS / TT / FF         -38.5 / -24.1 / not measured    -8.3 / -4.5 /   -0.9 / +1.6 /
                                    -15.7                           -1.9            +3.0
clk_link mean, SS / TT / FF         +14.5 / +12.7 / not measured    +15.2 / +15.9 / +15.3 / +13.6 /
                                    +11.4                           +15.5           +12.3
=================================== =============== =============== =============== ===============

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

Three earlier runs of the trim are not counted: the buffer insertion command appends a number to the name
that it is given, so trial buffers that were to be taken out again stayed at the port, and clk_core came
out up to 24 ps late. The trim now reads each buffer's name back from the port's net.

clk_link's registers sit in the link band at the north of the center column, 300 to 360 um from its pin on
the west edge. In attempt 1 its tree reaches them through four trunk levels where release 1.4's needs
three, and in attempt 3 the extracted arrival at the last trunk buffer on the way to ``u_link_rx.data_port[37]``
is 16.6 ps later than release 1.4's while the local tree makes back 10 ps. A buffer level cannot be taken out without making the remaining wires slower, and
larger buffers or wider wires did not move the extracted mean. A trunk placed along release 1.4's route
for clk_link alone is the next attempt.

5. Not checked
==============

The clean ``make signoff`` of the six configurations, the revision's hand-off set and its hand-off check,
and the LEF comparison with release 1.4 were not run. Attempt 3's full sign-off and its per-group power
before and after are in section 6 when they finish. The trim of a late clock by larger buffers is measured
on placement estimates, which did not follow the extracted clk_link mean in attempt 3.
