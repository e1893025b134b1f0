================================================
r21 release 1.7: low-power revision in the field
================================================

Release 1.6 drew 88.8 mW on the product's workload, but its data-following stage gates rested on a property
of that workload: most contexts had never confirmed a peak and were zero. This record covers the power
scenarios and the profile before any change, the lever's bound, the RTL patch that writes stale estimates
as zero and its checks, the spare cells on the revision, four layout attempts that hold the mean arrivals,
and the release (specification, section 5.10). Attempt 4 is the released layout: sign-off gives 88.60 mW
on the workload and 88.41 mW on the trained scenario, 16.79 mW below release 1.4's 105.20 mW there, with
setup +38.9 ps at SS and hold +12.2 ps at FF, and every mean arrival within 1.7 ps of release 1.4's. The
release commit is 854ef5f, on which a clean ``make signoff`` of the six configurations passed (section 8).

1. Scenarios
============

Two tests of the revision's bench (``lp/tb.patch``, after the bench correction of release 1.5) give the
power check its scenarios, selected through the configuration's ``power_scenario`` file
(``signoff/scenarios/``). ``idle`` holds every input still over 11,000 clk_core cycles once the streams are
defined. ``trained`` confirms a peak with a channel of its own at every one of the 768 contexts of the
workload's five streams in five rounds (one bin in five of each entry per round, at most 13 tones per
entry and upchirp), lets every count fall to 0, and runs the workload's bursts over a window of 22,000
cycles. Its run on the RTL:

.. code-block:: text

    training: 5 rounds in 13942 cycles, 0 contexts never confirmed, 0 still counting
    FIGURE window_start_ns 14380.591
    FIGURE window_end_ns 34377.682
    FIGURE stale_share 98.9
    FIGURE invalid_pair_share 97.7
    FIGURE cycles 37938
    BENCH PASS

With one training round the test fails on its share (``make power-trained-short``):

.. code-block:: text

    fail run/test=trained,train_rounds=1: BENCH FAIL at 29061.396 ns: stale share 20.4% below 90.0%
    PASS  the trained test fails with one training round, on its stale share

The twelve sign-off runs of the bench gave the same output before and after the patch, and both tests give
the same output on the release 1.4, 1.6 and 1.7 RTLs.

2. Profile and bound, before any change
========================================

Power-only sign-off runs of the three scenarios, each with its own output folder (``make
power-scenario-runs SCENARIO_LAYOUTS="release14 speed release16"``), on release 1.4 (``build/metal``), the
speed grade (``build/speed``) and release 1.6. Release 1.6's final views were copied into
``build/lp/release16`` from the clean build of its own commit d34e537 (run r20), since main builds release
1.7 into ``build/lp``. Figures in mW, with the idle figure for the SoC less sign-off's 51.0 mW of macro
adders:

================ ========= ========== ========= =========
Layout           Idle      Idle, SoC  Workload  Trained
================ ========= ========== ========= =========
release 1.4      62.46     11.46      94.81     105.20
speed grade      63.55     12.55      98.81     110.50
release 1.6      61.87     10.87      88.78     105.57
================ ========= ========== ========= =========

Release 1.6 lies 0.37 mW above release 1.4 on the trained scenario. Its stage gates open on every bin and
about 35% of the stage bits change from bin to bin (0.199 of 0.306 mW of each group's clock pins on idle
edges). The profile by role (``make power-scenario-profile``) shows the bank buses taking most of what the
stale words add:

.. code-block:: text

    role                                 cells  internal switching  leakage    total  (mW)   release 1.6, trained
    register clock pins                  15302    11.652     0.000    0.000   11.652
    combinational logic                  35284     3.224     5.792    0.051    9.067
    clock tree buffers                     696     2.992     4.630    0.002    7.625
    register data                        15302     4.829     2.583    0.006    7.418
    bank write bus                        2178     0.568     4.831    0.007    5.405
    bank read bus                         3350     0.531     2.004    0.016    2.551

The bound of the plan's rule (``make stale-bound``, ``lp/stale_bound.py``) on release 1.6's trained
profile:

.. code-block:: text

    FIGURE stage_groups_clock_mw 4.212
    FIGURE pair_share 0.9770
    FIGURE comparators_mw 1.695 (6070 cells)
    FIGURE zero_select_estimate_mw 0.118 (305 cells of the present select)
    FIGURE stale_bound_mw 2.303
    FIGURE margin_below_reference_mw -0.370
    FIGURE needed_mw 3.170
    FAIL  the bound 2.30 mW falls short of the 3.17 mW still needed, limited by the eleven comparators (1.69 mW of the groups' 4.21 mW)

The miss was recorded at once (``signoff/pending``, lp_trained_bound), and specification 5.10 and design
review section 13 were committed (5413334) ahead of the RTL patch (889b7e5) and of any flow setting
(7af4d62). The lever was still taken, because the rule counts the stage groups' clocks only, while the
same zero words stop the two buses (7.96 mW on that run) and the stage registers' data.

3. RTL patch and its checks
===========================

``lp/rtl.patch`` now selects zero estimates and a zero energy shift at stage 12 whenever the estimate-valid
bit that the updater writes back is 0, and the select and write gates compare the word as selected. No gate
is added or moved.

============================================================ ===============================================
Check                                                        Result
============================================================ ===============================================
locked bench on the patched RTL (sign-off bench)             16 items passed
locked bench on the netlists (sign-off gatesim)              passed, 3 random starts and all ones
lockstep with release 1.4 (``make lp-lockstep``)             26 runs passed: 12 locked runs, 12 random seeds
                                                             with each reset alone and both, idle and
                                                             trained; 1,728,651 bank reads checked, none
                                                             with stale estimates
release 1.6 patch under the trained test                     fails on the invariant alone, outputs equal:
(``make lp-lockstep-stale-fault``)                           27,984 of 37,376 reads stale
lockstep on a wrong candidate (``make lp-lockstep-fault``)   fails at rpt_valid, as before
read to write-back (``make lp-checks``)                      exactly 14 cycles
mutants (sign-off)                                           96.7% of 30, 85% of 20 in control
============================================================ ===============================================

The two RTLs now differ at the bank write data, so equivalence with release 1.4 holds only at the ports
through the banks, and no unit proof applies. The lockstep run stands for it. Sign-off's own equivalence
check proves the layout against the patched RTL.

4. Spare cells
==============

``lp/spare.mk`` calls the release 1.3 spare stage's steps (``spare/``, unchanged) on the revision's routed
layout into ``build/lp/spare``. On attempt 4: 55 groups, 1,155 spares (1.85% of the cells), every logic
cell within 28.8 um of a group, no cell of the base moved, resized or removed, 1,069 filler cells taken
out and 1,138 put back in the gaps, 110 tie nets added and 112 nets rerouted (``make lp-spare-changes``).
The worst paths through the rerouted nets keep +55.5 ps of setup at SS and +19.8 ps of hold at FF, 4.3 and
0.1 ps less than before the spares. The spare check passes, and ``tests/cases/spare_faults.sh`` fails on the four bad layouts derived from this DEF. The stage's
own hold floor is 10.0 ps in the flow's reading, which reads hold about 0.5 ps above sign-off on this
layout (12.7 against 12.2 ps), so it was not the bound here; sign-off's hold goal judges the result.

5. Attempts
===========

Every attempt has the release 1.6 settings with the new RTL. The figures are the flow's at the final stage
(before the spares) and the project's clock report against release 1.4's (442.3, 336.9, 276.6 ps for
clk_core and 317.1, 243.3, 201.5 ps for clk_link at SS, TT and FF).

========================== =============== =============== =============== ===============
Figure                     Attempt 1       Attempt 2       Attempt 3       Attempt 4
========================== =============== =============== =============== ===============
clk_core routed trim       none            to the report   report + 10.2   report + 10.2
clk_link routed trim       to the report   to the report   to the report   report - 4.9/3.6
setup at SS, flow          +32.1 ps        +29.7 ps        +32.1 ps        +32.1 ps
hold at FF, flow           +14.9 ps        +12.7 ps        +12.7 ps        +12.7 ps
routed cells               61,378          61,407          61,409          61,409
overflow (edges)           66              66              66              66
clk_core change SS/TT/FF   -11.6/-7.3/-5.0 -9.8/-8.3/-7.4  +1.7/+0.8/+0.0  +1.7/+0.8/+0.0
clk_link change SS/TT/FF   +5.1/+5.3/+4.4  +5.1/+5.3/+4.4  +5.1/+5.3/+4.4  -0.7/+0.5/+0.4
========================== =============== =============== =============== ===============

Attempt 1 left clk_core 11.6 ps early at SS, outside the 10 ps limit, where release 1.6 had been 8.3 ps
early. The ECO stage's routed trim, which release 1.6 ran for clk_link only, was given clk_core's report
means in attempt 2, but the flow read clk_core only 1.4 ps early at SS and 5.2 ps late at FF, so it
resized a few trunk buffers and moved the report by 2 ps. The two readings differ by 10.2 ps at both
corners on attempt 1 (440.9 against 430.7 ps at SS, 281.8 against 271.6 ps at FF), so attempt 3 took
release 1.4's means plus that offset as targets and brought clk_core within 1.7 ps. clk_link's reading is
4.9 and 3.6 ps sooner in the flow than in the report, and attempt 4 moved its targets by that, which
brought it within 0.7 ps. Attempts 2 to 4 differ from attempt 1 only in the sizes of up to five trunk
buffers. Attempt 1 (without spares) and attempt 4 (with them) were run through sign-off's power check on
both scenarios, with the figures in mW listed in the following table; attempts 2 and 3 were not.

================================ =============== =============== =============== ===============
Group                            Attempt 1, W    Attempt 1, T    Attempt 4, W    Attempt 4, T
================================ =============== =============== =============== ===============
clock                            7.07            7.11            7.06            7.11
sequential                       13.22           13.37           13.22           13.37
combinational                    8.40            8.50            8.40            8.51
macros (51.0 of it added)        59.91           59.43           59.91           59.43
total                            88.60           88.41           88.60           88.41
hold cells (profile)             2,898           2,898           2,929           2,929
================================ =============== =============== =============== ===============

W is the workload and T the trained scenario. The trunk trims and the spares move power by less than
0.01 mW.

6. Attempt 4 at sign-off
========================

``signoff run signoff/saida_pdet_lp.toml`` on the spare layout of attempt 4 passed every check (run out
of ``build/signoff/lp-r21a``):

.. code-block:: text

    figures: ... power_mw=88.599 period_ns=0.909 setup_slack_ns=0.038854 hold_slack_ns=0.012189 ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS saida_pdet_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup is +38.9 ps at SS (+217.4 at TT, +265.1 at FF), hold +37.0 at SS, +23.7 at TT and +12.2 ps at FF in
both modes, shift setup +5.27 ns, port registers within 22.2 ps of their means, clock slew at most 35.0 ps,
static drop 0.38% on the workload, 62,564 cells (50,813 synthesized), mutants 96.7%. ``make lp-checks``
gave CHECKS PASS (SLVT 10.32%, straps 11.68% of M6 and 15.09% of M7 tracks, 0 of 844,982 shapes on M8, M9,
V7 or V8, read to write-back exactly 14 cycles, no unknown output after reset, the spare check), ``make
lp-scan-check`` shifted all eight chains with the 110 spare flops outside them, and ``make lp-arrivals``:

.. code-block:: text

    clock     corner  reference  candidate   change
    clk_core  SS          442.3      444.0     +1.7
    clk_core  TT          336.9      337.7     +0.8
    clk_core  FF          276.6      276.6     +0.0
    clk_link  SS          317.1      316.4     -0.7
    clk_link  TT          243.3      243.8     +0.5
    clk_link  FF          201.5      201.9     +0.4
    PASS every mean arrival within 10 ps of the reference layout's

The clock report's skew of clk_core at SS is 98.5 ps (54.5 ps without the derates), against 94.5 ps on
release 1.4's layout, 86.3 ps on release 1.6's and the product's open target of 50 ps. Global routing ends
66 edges over capacity (62 in release 1.6, 68 in release 1.1), with no marker after detailed routing.

7. Power by scenario and group, before and after
================================================

The revision's three scenarios (``make power-scenario-runs SCENARIO_LAYOUTS=revision``) give 61.79 mW at
idle (10.79 mW for the SoC), 88.60 mW on the workload and 88.41 mW on the trained scenario, and ``make
power-trained``'s comparison:

.. code-block:: text

    FIGURE power_trained_reference_mw 105.20
    FIGURE power_trained_revision_mw 88.41
    FIGURE power_trained_saving_mw 16.79
    PASS  trained: the revision draws 88.41 mW, 16.79 mW below release 1.4's 105.20 mW (at least 2.8 mW)

The comparison fails on release 1.4 against itself, on a report of another scenario, on a report of
another layout, on a failed power check and on a report without one (``make power-trained-faults``). The
profile by role of the three layouts that share the function at 0.909 ns is listed in the following table
in mW.

================================ ======= ======= ======= ======= ======= =======
Role                             1.4 W   1.4 T   1.6 W   1.6 T   1.7 W   1.7 T
================================ ======= ======= ======= ======= ======= =======
register clock pins              11.54   11.66   8.27    11.65   8.22    8.37
clock tree buffers               8.46    8.53    6.03    7.62    5.97    6.00
clock gates                      1.49    1.50    0.99    1.30    1.09    1.10
register data                    5.01    6.95    5.14    7.42    5.00    5.00
combinational logic              7.10    8.12    7.15    9.07    7.18    7.28
bank write bus                   0.39    5.54    0.35    5.41    0.35    0.36
bank read bus                    0.07    2.34    0.07    2.55    0.05    0.05
macros, Liberty power only       8.92    8.68    8.92    8.68    8.91    8.43
total                            94.81   105.20  88.78   105.57  88.60   88.41
================================ ======= ======= ======= ======= ======= =======

W is the workload and T the trained scenario. The lever gains 17.16 mW on the trained scenario against
release 1.6, more than seven times the bound of section 2, because the buses and the registers' data, which
the rule leaves out, carry most of it. On the workload the revision draws 0.19 mW less than release 1.6.
The static drop at each layout's highest-power scenario (trained for release 1.4, the speed grade and
release 1.6, the workload for the revision) is given in section 9.

8. Release sign-off
===================

The release commit is 854ef5f. From a clean checkout of it with an empty build folder (and the lock
beside it), ``make signoff`` rebuilt the six layouts and passed in 9,024 s (2 h 30 min, 17:51 to 20:21 UTC):
SIGNOFF PASS for ``saida_pdet`` (29 passed), ``saida_pdet_eco``, ``saida_pdet_spare``, ``saida_pdet_metal``,
``saida_pdet_speed`` and ``saida_pdet_lp`` (30 passed each, the record compared), the proof of the release
1.4 patch, the mask change list, CHECKS PASS and a passing scan shift on the ECO, spare, fixed, speed and
low-power layouts (the spare check among the revision's checks), the lockstep run of the revision's RTL
(26 of 26, 1,728,651 reads checked), the mean arrival comparison (within 1.7 ps), the trained power
comparison (88.41 mW, 16.79 mW below release 1.4's 105.20 mW), and the final DEFs c150dfeb, 074800d8,
dde46d2c, 2599606b and 716129ca unchanged. The revision's final DEF (a8533065) is that of the working
build of section 6, and its sign-off gives power 88.60 mW, setup +38.9 ps and hold +12.2 ps
(``runs/excerpts/r21_make_signoff.txt``). The commits after 854ef5f change documents, the run record and
the unit proof target of ``tools/lp_equiv.mk``, which ``make signoff`` does not call.

The hand-off set of attempt 4 (``make lp-handoff``, then ``make lp-handoff-check`` against the sign-off
report of section 6 and ``make lp-lef-compare``) passed: each delivered constraint file loads to
sign-off's slacks within 0.89 ps (the largest gap at shift SS setup, 0.000 ps in func), and the abstract is
release 1.4's byte for byte (``runs/excerpts/r21_handoff_check.txt``). The hand-off's mean arrivals are
458.8, 352.4 and 291.2 ps for clk_core and 324.5, 251.8 and 209.7 ps for clk_link at SS, TT and FF, within
2.2 ps of release 1.4's hand-off set (456.6, 351.2, 290.8, 326.7, 252.7 and 210.9 ps). Its IR report, with
the timer's default activity, gives 189 mW and a worst VDD of 0.691 V (184 mW and 0.686 V for release
1.4, 194 mW for release 1.6).

9. IR drop at the highest-power scenario
========================================

``make power-scenario-ir`` ran sign-off's power and IR checks together at each layout's highest-power
scenario, chosen from the power runs by ``lp/scenario_table.py`` (``runs/excerpts/r21_power_scenarios.txt``):

====================== ============ ============ ==========
Layout                 Scenario     Power mW     IR drop
====================== ============ ============ ==========
release 1.4            trained      105.20       0.45%
speed grade            trained      110.50       0.47%
release 1.6            trained      105.57       0.61%
release 1.7            workload     88.60        0.38%
====================== ============ ============ ==========

Each is within the 3% limit. The table script failed, as it must, while the IR runs were still missing
(``FAIL  release14: build/signoff/scenarios/release14_ir/report.json is missing``).

10. Not checked
===============

The power and hold cells of attempts 2 and 3 were not measured (section 5). The cause of the 10.2 ps
between the flow's and the clock report's reading of clk_core was not traced, and the targets carry it as
measured on attempt 1. The idle test makes no bank read, so the lockstep invariant is not exercised there,
and bits 255 to 234 of the context word are not checked by it. The spare stage's hold floor is not tied to
sign-off's reading (section 4). The trained scenario's first symbols see entry floors still raised by the
training's tones (about 4.25 times the noise metric), and its window leaves out the workload's stream
writes, so it is slightly below the workload's steady state. While a context's count falls after training,
a noise bin can pass the threshold against its still-valid estimate and confirm again, which the model
and the RTL agree on; some seeds then need two more symbols for the counts to reach 0.

The hand-off set of section 8 was built in the working build of 854ef5f, whose tree held uncommitted
document changes, so its manifest marks every view as made from a modified tree.
