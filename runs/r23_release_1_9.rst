=====================================================================
r23 release 1.9: the product and the speed grade with the fixes
=====================================================================

Release 1.8 fixed three faults of the RTL on the low-power revision only, and the product (release 1.4)
and the speed grade (release 1.5) still carried them: lanes never readmitted after the clear sweep or a
flush while bursts follow each other in tag order, a bin issued 1 to 12 cycles after a bin of its tag
reading the context before that bin's write-back, and the far side of each crossing FIFO running on for
two or three far edges after a reset of the other domain alone. This record covers the product's bench
patch, the new layouts of the product and the speed grade from synthesis, the slot and arrival references
that replace release 1.4's build, and the release (specification, section 5.12).

1. Bench
========

``fix/tb.patch`` follows the release 1.4 bench patches and the bench correction of release 1.5. It takes
the tests and reset budgets of the revision's bench of release 1.8 and adds ``reset_request``, written from
the interface apart from the RTL: a status request is written into the packet FIFO, and rst_link_n falls
for 12.8 ns at one of nine phases, so that the request would reach the decoder at the first, second or
third clk_core edge after the fall. From the second edge on it must be discarded and take no snapshot,
shown by the next status report counting the interval's one planted tag mismatch. The simulator ran each
test on the release 1.4 RTL and on the fixed RTL, as listed in the following table.

================= ============================================================== ==================
Test (seed)       Release 1.4 RTL, first failure                                 Fixed RTL
================= ============================================================== ==================
reopen (8)        no bin issued after the core reset while the bursts went on    pass
                  (0 against the model's 4,864)
reopen_streams    the same                                                       pass
(10)
reopen_mismatch   0 tag mismatches counted, expected 1; no bin issued after the   pass
(2)               mismatch
in_flight (6)     cut after 1 bin: 0 holds counted, expected 13; tag 0 detected  pass
                  twice
reset_status (11) the status report from before the core reset was sent, neither  pass, 4 trials
                  in the output stage at the fall nor loaded at the first edge
reset_request     3 status reports after the link reset for 2 requests, the       pass, 9 phases
(15)              request due at the second clk_core edge after the fall
                  (the five second-edge trials)
================= ============================================================== ==================

On the release 1.4 RTL six of the twelve sign-off runs fail: the five holding the new tests and the reset
run of seed 11, whose resets_packet and resets_report fail on the tightened core-reset budget. The run of
seed 2 fails already in ``mismatch``, whose next stream follows in tag order with no point to reopen.

The same work found ``resets_crossing`` wrong against the interface: with seed 21 it required exactly one
rise of pkt_ready before the access packet after a core reset, while the interface lets pkt_ready fall
without a transfer. The block took the oldest packet at the first rise, let pkt_ready fall with three
words in the crossing FIFO and one in the port register, and took the access packet after the second
rise, on both RTLs. The test now waits for the first rise, checks that it took the oldest packet, and then
waits for the access packet. Seed 21 passes on the fixed RTL and fails on the release 1.4 RTL only on the
core-reset budget. ``reset_request`` also passes with seeds 3, 21 and 40, and ``resets_crossing`` with 22,
23 and 30.

2. Layouts
==========

The product was laid out once from synthesis with the revision's settings of release 1.8 in
``fix/settings.tcl`` (``make gds``, 8 threads), and the spare stage of release 1.3 ran on it (``make
spare-gds``, 4 threads). The speed grade was laid out once with its settings of release 1.5 (``make
speed-gds``). The flow's figures are listed in the following table against release 1.1, the base of
release 1.4, and release 1.5.

========================== =============== =============== =============== ===============
Figure                     Release 1.1     Product 1.9     Release 1.5     Speed grade 1.9
========================== =============== =============== =============== ===============
setup at SS, flow          +39.4 ps        +30.5 ps        see r19         +30.9 ps
hold at FF, flow           +13.9 ps        +15.1 ps        see r19         +14.7 ps
placed cells               53,337          54,131          53,950          54,126
routed cells, no spares    56,884          58,172          58,437          58,942
overflow (edges)           68              34              77              76
router markers             0               0               0               0
========================== =============== =============== =============== ===============

The spare stage placed 55 groups (1,155 spares, every logic cell within 26.9 um of a group) and moved no
cell, with 1,079 filler cells taken out. The product's mean arrivals, compared with release 1.4's clock
report, are listed below (``make arrivals``). clk_link at SS comes 6.5 ps sooner, within the 10 ps that
the SoC allows.

.. code-block:: text

    clock     corner  reference  candidate   change
    clk_core  SS          442.3      444.1     +1.8
    clk_core  TT          336.9      339.0     +2.1
    clk_core  FF          276.6      278.9     +2.3
    clk_link  SS          317.1      310.6     -6.5
    clk_link  TT          243.3      239.1     -4.2
    clk_link  FF          201.5      198.3     -3.2
    PASS every mean arrival within 10 ps of the reference layout's

The clock report's skew of clk_core at SS is 96.0 ps on the product (51.7 ps without the derates) and
97.6 ps on the speed grade (57.6 ps), against the pending target of 50 ps.

3. Slot and references
======================

Release 1.4's layout is no longer built, so what later layouts were held to is kept in two files. The
slot, ``signoff/slot/release14_slot.def``, holds the die area, the 3,080 rows, the 18 macros and the 484
pins of release 1.4's final DEF (run r22's clean build, unchanged since r18), written by
``scripts/slot_def.py``. The frozen check of the product, the speed grade and the revision starts from
it. On the revision's layout it passed 4 of 4 items, and a copy with pkt_data[10] moved 1.08 um east
failed it:

.. code-block:: text

    FAIL  frozen       2 of 4 items passed, 100 s
            fail pins: 1 changes: pkt_data[10] (was M5 318.792 155.436 318.816 155.52, is M5 317.712 155.436 317.736 155.52)
            fail pin_order: 3 changes: pkt_data[10] (was top edge after pkt_data[12], is top edge after pkt_data[9]), ...

A first slot without the macros could not serve, since the check builds a netlist from the start and
refused one with no cell. Release 1.4's mean arrivals are kept as the lines of its clock report in
``runs/excerpts/r22_release14_clock_means.txt``, which ``make arrivals`` and ``make lp-arrivals`` read; the
comparison of that excerpt with the full report gives 0.0 ps. The product's abstract from ``make
final-handoff`` is byte for byte release 1.4's and the revision's.

4. Sign-off
===========

``signoff run signoff/saida_pdet.toml --record`` on the product's spare layout and ``signoff run
signoff/saida_pdet_speed.toml --record`` on the speed layout passed every check and renewed both rows of
``runs/signoff.csv``, which held release 1.1's and release 1.5's figures:

.. code-block:: text

    figures: ... synth_cells=47004 ... power_mw=93.513 period_ns=0.909 setup_slack_ns=0.039886 hold_slack_ns=0.012561
    SIGNOFF PASS saida_pdet: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=47367 ... power_mw=99.424 period_ns=0.833 setup_slack_ns=0.036222 hold_slack_ns=0.012457
    SIGNOFF PASS saida_pdet_speed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The two layouts' figures are listed in the following table against those of the releases that they
replace.

================================ ============= ============= ============= =============
Figure                           Release 1.4   Product 1.9   Release 1.5   Speed 1.9
================================ ============= ============= ============= =============
setup at SS, func                +45.7 ps      +39.9 ps      +25.9 ps      +36.2 ps
setup at SS, shift               +5.28 ns      +5.19 ns      +5.04 ns      +5.40 ns
hold at FF, both modes           +13.1 ps      +12.6 ps      +12.5 ps      +12.5 ps
port registers from the mean     16.4 ps       16.1 ps       17.6 ps       11.4 ps
clock slew                       32.2 ps       35.1 ps       29.5 ps       36.7 ps
static drop, workload            0.42%         0.39%         0.40%         0.48%
power, workload                  94.81 mW      93.51 mW      98.81 mW      99.42 mW
SLVT cells                       10.7%         10.66%        17.2%         19.24%
shapes on M8, M9, V7, V8         0 of 816,097  0 of 797,351  0 of 802,052  0 of 811,535
================================ ============= ============= ============= =============

The bench check ran the twelve runs on each RTL and gatesim on each netlist (24 items passed), mutants
passed with survivors 15, 23, 91 and 94, and the frozen check against the slot passed (4 items; 5 with
the macro places added afterwards, rerun on the product alone). ``make final-checks`` gave CHECKS PASS on
the product (read to write-back exactly 14 cycles, no unknown output after reset, every logic cell
within 26.9 um of a spare group), ``make speed-checks`` on the speed grade, and both scan shift
simulations shifted all eight chains. The product's hand-off set (``make final-handoff``) loads to
sign-off's slacks within 0.56 ps (shift SS setup; 0.000 ps in func), and its abstract is byte for byte
the LEF of release 1.4's hand-off set and the revision's.

5. Release sign-off
===================

The release commit is fd922b0. From a clean checkout of it with an empty build folder (and the lock
beside it), ``make signoff`` ran for 9,092 s (17:57 to 20:29 UTC), the layouts taking about 20 minutes.
It gave SIGNOFF PASS for ``saida_pdet``, ``saida_pdet_speed`` and ``saida_pdet_lp`` (30 passed each, the
record compared), CHECKS PASS and a passing scan shift on the three final layouts (the product's spare
check within 26.9 um, read to write-back exactly 14 cycles), the product's arrivals within 6.5 ps and the
revision's within 3.8 ps of release 1.4's, the lockstep run (26 of 26, 1,776,796 reads and 318 resets
with 4,270 blocked far-side edges checked), and the four final DEFs 32bd4ffc, 68010586, 77dcb7ed and
d845d40a, each that of the working build; the revision's is release 1.8's
(``runs/excerpts/r23_make_signoff.txt``).

``make signoff`` still failed, on ``power-trained``:

.. code-block:: text

    FAIL  build/signoff/scenarios/product_trained/report.json: power_mw 104.110 differs from the total item 104.1 mW

The comparison script held sign-off's power figure to the printed total within 0.006 mW, but the total
is printed with four significant digits, so any figure of 100 mW or more with a third decimal fails. Until
now the reference was release 1.4's 105.20 mW, whose figure happened to round within that margin. The
script now allows half a unit of the printed last digit, and a new fault case with the figure 0.2 mW off
its total must still fail (38d1225). On the clean build, at that commit, ``make power-trained`` ran both
power runs again and passed, and ``make power-trained-faults`` rejected its six bad inputs:

.. code-block:: text

    FIGURE power_trained_reference_mw 104.11
    FIGURE power_trained_revision_mw 88.66
    FIGURE power_trained_saving_mw 15.45
    PASS  trained: the revision draws 88.66 mW, 15.45 mW below the product's 104.11 mW (at least 2.8 mW)
    PASS  figure_apart: rejected (...: power_mw 88.856 differs from the total item 88.66 mW)

``make signoff`` as a whole was not run again on 38d1225, for lack of time; the commits after it change
documents and the run records only. CI (``.ci/run`` on a clean clone with an empty HOME) passed on 0d5affd
in 21 min 10 s while the release run loaded the machine.

6. Not checked
==============

Mutant 15 (test_mode stuck at the bypass of one far reset copy) survives on the product's RTL as on the
revision's, with 23, 91 and 94; no run has test_mode high outside scan shift, and no test was added. The
speed grade's mean arrivals are not held, as in release 1.5. The idle and trained scenarios were not run
on the speed grade of release 1.9, nor idle on the product. The modeled delay on the branch of the reset
tree that feeds each far copy was not simulated on the product's RTL; the lockstep's far-side check runs
the product's RTL (the release 1.4 RTL with the fixes) beside the revision's. A fix made in metal on
release 1.4 (release 1.4's own) does not carry over to release 1.9's spares.
