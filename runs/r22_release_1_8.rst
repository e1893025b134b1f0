=====================================================
r22 release 1.8: functional fixes of the revision
=====================================================

Three faults of the RTL that every release from 1.0 to 1.7 carries were shown in simulation: the lanes
were never readmitted after the clear sweep or a flush while bursts followed each other in tag order, a
bin whose tag was issued 1 to 12 cycles earlier read its context before that bin's write-back, and the far
side of each crossing FIFO ran on for two or three far edges after a reset of the other domain alone, and
could take an old entry at a cleared pointer. The bench's reset budgets (four old reports after a core
reset, six lost at a link reset) were wider than the interface, so no sign-off run could fail on the third.
This record covers the fixes in ``lp/rtl_fix.patch``, the bench tests and budgets in ``lp/tb_fix.patch``,
the lockstep's far-side check, the revision's new layout and the release (specification, section 5.11).
Sign-off of the revision gives 88.85 mW on the workload and 88.66 mW on the trained scenario, setup
+32.4 ps at SS, hold +13.5 ps at FF, and every mean arrival within 3.8 ps of release 1.4's.

1. Faults and tests
===================

The bench tests were written from the specification and the interface apart from the RTL patch and run in
sign-off's bench check. Each fails on release 1.7's RTL and passes on release 1.8's, as listed in the
following table.

================= ========================================================== ============================
Test (run seed)   Release 1.7 RTL, first failure                             Release 1.8 RTL
================= ========================================================== ============================
reopen (10)       17,210 ns: 0 bins issued after the core reset against the  pass, 4,864 bins
                  model's 4,864
reopen_streams    22,674 ns: 0 bins issued against 4,864                     pass
(12)
reopen_mismatch   2,301 ns: 1,014 bins issued against 1,993                  pass, reopens at tag 1024
(4)                                                                          (F + 9) and 1088 (F + 8)
in_flight (8)     32,490 ns: tag 000 reported again at count 2; 0 holds      pass, 14 - c holds and 2
                  against 13; 3 detections in a round                        detections a round
reset_status (13) 31,373 ns: the old status report is sent after the core    pass in all 4 trials
                  reset
================= ========================================================== ============================

Under the interface's budgets the release 1.7 RTL also fails resets_packet and resets_report (seed 11),
resets_crossing (15) and mismatch (3), the first three on the core-reset rule. Each new check of the bench
was broken once by hand and seen to fail (a changed kept status word, a tighter loss bound, a loss budget
of zero). On the release 1.8 RTL the twelve runs pass in 30.4 s of simulation against the 40 s limit.

2. RTL fixes and their checks
=============================

``lp/rtl_fix.patch`` follows ``lp/rtl.patch`` and changes three files. In ``lane_input`` a bin whose tag
is a multiple of 64 is a start bin. In ``context_sequencer`` the head is held while one of the twelve bins
between issue and write-back has its tag, which the bank collision then follows for one more cycle. In
``reset_sync_sync`` the near synchronizer's output clears two flops of the far clock at once and a third
retimes them, so the far copy is asserted at the first far edge after the fall and the far side is
blocked from the second, before a cleared near pointer can pass its two-flop synchronizer.

============================================================ ===============================================
Check                                                        Result
============================================================ ===============================================
bench on the fixed RTL (sign-off bench)                      16 items passed
bench on the netlists (sign-off gatesim)                     passed, 3 random starts and all ones
lockstep, both RTLs with the fixes (``make lp-lockstep``)    26 runs passed; 1,776,796 bank reads checked,
                                                             none stale; 318 resets with 4,270 blocked
                                                             far-side edges, no entry taken
release 1.7's pair without the fixes                         seeds 3, 15 and 37 take an entry at the second
(``make lp-lockstep-crossing-fault``)                        far edge with the outputs equal (packet FIFO
                                                             core side, report FIFO core side, report FIFO
                                                             link side); 7 of seeds 1 to 48 take one
read to write-back (``make lp-checks``)                      exactly 14 cycles
crossings (sign-off)                                         7 items passed, the far copies as reset chains
mutants (sign-off)                                           passed; survivors 15, 23, 91, 94 and 99
============================================================ ===============================================

Mutant 15 stops test_mode at the bypass of one far copy, which only scan capture reaches, and no run has
test_mode high. Mutant 99 holds stage 11's valid bit high in the select gate's enable of the updater, so
the gate also loads on an empty stage, whose word no output reads. Both are argued, not proved, and stand
with 23, 91 and 94 of earlier releases.

3. Layout
=========

The revision was laid out once from synthesis with release 1.7's settings, trims and targets
(``make lp-gds``, 8 threads), and the spare stage ran on it (``make lp-spare-gds``). The flow's figures are
listed in the following table against release 1.7's attempt 4.

========================== =============== ===============
Figure                     Release 1.7     Release 1.8
========================== =============== ===============
setup at SS, flow          +32.1 ps        +23.9 ps
hold at FF, flow           +12.7 ps        +13.9 ps
routed cells, no spares    61,409          62,229
synthesized cells          50,813          51,205
overflow (edges)           66              71
router markers             0               0
clk_core change SS/TT/FF   +1.7/+0.8/+0.0  +0.3/+1.7/+2.6
clk_link change SS/TT/FF   -0.7/+0.5/+0.4  -3.8/-0.4/+1.5
========================== =============== ===============

The worst path at SS stays in the combiner; the hold's tag comparison is not among the worst. The spare
stage placed 55 groups (1,155 spares, every logic cell within 28.0 um of a group) and moved, resized or
removed no cell, with 1,009 filler cells taken out and 147 nets rerouted. The clock report's skew of
clk_core at SS is 98.6 ps (54.0 ps without the derates), against 98.5 ps in release 1.7.

4. Sign-off of the revision
===========================

``signoff run signoff/saida_pdet_lp.toml --record`` on the spare layout passed every check and renewed the
revision's rows of ``runs/signoff.csv``, which still held release 1.6's figures:

.. code-block:: text

    figures: ... synth_cells=51205 ... power_mw=88.847 period_ns=0.909 setup_slack_ns=0.032375 hold_slack_ns=0.013453
    SIGNOFF PASS saida_pdet_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +32.4 ps at SS (+204.6 at TT, +255.3 at FF), hold +37.8 at SS, +23.8 at TT and +13.5 ps at FF in
both modes, shift setup +5.43 ns, port registers within 16.3 ps of their means, clock slew at most 33.2 ps,
static drop 0.37% on the workload. ``make lp-checks`` gave CHECKS PASS (SLVT 9.36%, straps 11.68% of M6 and
15.09% of M7 tracks, 0 of 858,713 shapes on M8, M9, V7 or V8, read to write-back exactly 14 cycles, no
unknown output after reset, the spare check), ``make lp-scan-check`` shifted all eight chains, and ``make
lp-arrivals``:

.. code-block:: text

    clock     corner  reference  candidate   change
    clk_core  SS          442.3      442.6     +0.3
    clk_core  TT          336.9      338.6     +1.7
    clk_core  FF          276.6      279.2     +2.6
    clk_link  SS          317.1      313.3     -3.8
    clk_link  TT          243.3      242.9     -0.4
    clk_link  FF          201.5      203.0     +1.5
    PASS every mean arrival within 10 ps of the reference layout's

5. Power
========

Sign-off's power check alone, each run with its own output folder, gives the revision 62.05 mW at idle
(11.05 mW for the SoC), 88.85 mW on the workload and 88.66 mW on the trained scenario. ``make
power-trained`` reran release 1.4's trained scenario with the release 1.8 bench, whose trained test
passes on release 1.4's netlist as well:

.. code-block:: text

    FIGURE power_trained_reference_mw 105.20
    FIGURE power_trained_revision_mw 88.66
    FIGURE power_trained_saving_mw 16.55
    PASS  trained: the revision draws 88.66 mW, 16.55 mW below release 1.4's 105.20 mW (at least 2.8 mW)

Against release 1.7 (61.79, 88.60 and 88.41 mW) the revision draws 0.26, 0.25 and 0.25 mW more, the cost of
the new layout and of the hold's tag comparison in front of every issue, which were not measured apart.
The workload is the revision's highest-power scenario, and sign-off's static drop on it is 0.37%
(``runs/excerpts/r22_power.txt``). The hand-off set (``make lp-handoff``) loads to sign-off's slacks within
0.32 ps (shift FF setup; 0.000 ps in func), and its abstract is release 1.4's byte for byte
(``runs/excerpts/r22_handoff_check.txt``).

6. Release sign-off
===================

The release commit is 4bb9ed4. From a clean checkout of it with an empty build folder (and the lock
beside it), ``make signoff`` passed in 15,507 s (4 h 18 min, 04:43 to 09:02 UTC), the layouts taking
about 25 minutes. It gave SIGNOFF PASS for ``saida_pdet`` (29 passed), ``saida_pdet_eco``,
``saida_pdet_spare``, ``saida_pdet_metal``, ``saida_pdet_speed`` and ``saida_pdet_lp`` (30 passed each, the
record compared), the proof of the release 1.4 patch, the mask change list, CHECKS PASS and a passing scan
shift on the ECO, spare, fixed, speed and low-power layouts (the spare check among the revision's checks,
every logic cell within 28.0 um of a group), the lockstep run (26 of 26, 1,776,796 reads and 318 resets
checked), the mean arrival comparison (within 3.8 ps), the trained power comparison (88.66 mW, 16.55 mW
below release 1.4's 105.20 mW) and the final DEFs c150dfeb, 074800d8, dde46d2c, 2599606b and 716129ca
unchanged. The revision's final DEF of the clean build is d845d40a, byte for byte that of the working build
of section 4, and its sign-off there gives the same figures (``runs/excerpts/r22_make_signoff.txt``). The
commits after 4bb9ed4 change documents and the tools README only. The run took 4 h 18 min against 2 h 30
min in r21, because power runs, the hand-off and a CI run of this work shared the machine during its
first hour.

A second sign-off of the revision, started beside the clean run's own to save time, was stopped by a
memory watch at 2 GB free after 14 minutes, as two sign-offs of this block side by side had
filled the machine in r19, and is not counted.

7. Not checked
==============

The far side may still take one entry at the first far edge after the fall, as the interface now states;
no bench trial saw a report loaded at that edge, and the bench does not check the packet side of a link
reset at that edge. The modeled delay on the branch to the far copy was not simulated, since the bench
cannot reach inside the design; the lockstep's far-side check at every edge of 318 resets stands for it.
resets_crossing with seed 21, which sign-off does not run, fails on both RTLs (a packet not taken at the
first edge with pkt_ready high after a reset) and was not traced. The reopen tests put the entry start 30
edges after the sweep's end, so the edges F + 8 and F + 9 are probed only after a mismatch. No unit proof
covers the fixes; sign-off's equivalence and rtl checks compare the layout with the fixed RTL.
