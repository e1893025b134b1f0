=====================================
r17 release 1.3: spare cells
=====================================

Release 1.2 has no spare cells, so a fix after the base layers are on masks would need a full respin.
Release 1.3 is the release 1.2 layout with 55 groups of spare cells placed in its filler (specification,
section 5.6), so that the next fix can be made in metal alone. No cell of release 1.2 moves, changes size or
is removed, and the function is unchanged.

Release 1.3 is commit 3f4f71d. From a clean checkout of it with an empty build folder, ``make signoff``
rebuilt the release 1.1 base, the release 1.2 ECO and the spare layout and ran the whole sign-off of the
three configurations, the project's own checks and the scan shift simulation on the ECO and spare layouts.
All three configurations gave SIGNOFF PASS, the base with 29 checks passed and 5 not applicable, the ECO and
the spare configuration with 30 passed (the record among them) and 4 not applicable, and CHECKS PASS and the
scan shift followed on both layouts, with exit status 0 after 5,751 s. The final DEFs of the base (md5
c150dfeb) and of the ECO (md5 074800d8) are byte-identical to releases 1.1 and 1.2, and that of the spare
layout (md5 dde46d2c) to the working build's on which the spare configuration's record was written. ``make
spare-handoff`` (617 s) and ``make spare-handoff-check`` (236 s) built and checked the hand-off set from the
spare layout: the abstract check passed and the delivered constraints load to within 0.25 ps of sign-off's
slacks in every mode and corner. The excerpts stand in ``runs/excerpts/r17_make_signoff.txt`` and
``r17_handoff_check.txt``. CI (``.ci/run`` on a clean clone with an empty home folder) passed in 599 s on
cae560b, whose changes after the release commit are documents only.

1. Plan
=======

The spares are 2% of the 57,796 routed cells of release 1.2, 55 groups of 19 logic cells and 2 ties
(1,155 cells). ``spare/spare_plan.py`` reads the release 1.2 DEF and places the group centers by a greedy
cover of its 57,098 logic cells on a 1 um grid, clear of the macro halos, at least 12 um apart and out of
the eight pin channels' mouths. The smallest reach at which 55 groups cover every logic cell is 26.5 um,
so no group was left for the densest logic, and the plan reaches every logic cell within 26.14 um. The
plan takes 9 s. The inventory by function is listed in the following table.

=================================== ============================== ========= =========
Function                            Cells                          Per group In block
=================================== ============================== ========= =========
inverter                            INVx2 (R), INVx4 (L)           3         165
buffer                              BUFx2 (R), BUFx4 (L)           2         110
NAND2, NOR2                         NAND2x1, NOR2x1 (R)            4         220
AOI21, OAI21, AOI22, OAI22          x1 (R)                         4         220
XOR2, XNOR2                         x1 (R)                         2         110
AND-OR for a multiplexer            AO22x1 (R)                     2         110
scan flop                           SDFHx1 (R)                     2         110
tie low, tie high                   TIELOx1, TIEHIx1 (R)           2         110
total                                                              21        1,155
=================================== ============================== ========= =========

The groups by region are listed in the following table.

============================================================================ ======
Region                                                                       Groups
============================================================================ ======
lane input registers along the south edge (y below 15 um)                    12
combiner, detector and updater under the center (x 220 to 480 um)            12
logic under the west banks (x below 220 um)                                  7
logic under the east banks (x above 480 um)                                  3
center column beside, between and above the stream table and report buffer   7
upper part of the pin channels, two in each inner channel, one in each end   14
============================================================================ ======

2. Stage
========

The stage runs three steps on the release 1.2 final database at 8 threads, in under a minute, then the
comparison with release 1.2 and the GDS. Its figures are listed in the following table.

============================================ ==================
Figure                                       Spare stage
============================================ ==================
groups, spare cells placed                   55, 1,155
filler cells taken out, filler cells added   1,035, 1,149
largest distance of a member from its group  2.43 um
spares moved by the legalizer                0
cells of release 1.2 moved, resized, removed 0, 0, 0
tie nets added                               110
other nets rerouted                          112
router violations, first and last iteration  282, 0
antenna violations, GDS on M8/M9/V7/V8       0, 0
============================================ ==================

The members of a group fill the free spans nearest its center, largest first, so the groups are compact
(at most 2.43 um from the center against the 10 um allowed). The spans come from the rows and the filler:
a span is free where filler stands, so taps, macro halos and the blockages of the pin channels, which
hold no filler, are never used. The 1,035 filler cells under the spares were taken out and the 1,149 new
filler cells (``FILLER_SPARE_*``) fill what was left of their gaps, so every release filler that the
spares did not cover keeps its name and place.

The incremental route routed the 110 tie nets and moved 112 other nets. Every one of them passes within
0.4 um of a spare cell: the router loads the existing wires and moves those that block the new cells'
pins, on M1 to M3 in every case and up to M7 in 7. One of them is a clk_core leaf net
(``clknet_leaf_4__019897_``). ``spare/spare_paths.tcl`` reads the worst setup path at SS and hold path
at FF through each moved net's driver on both layouts with their own parasitics: the worst setup path
through them keeps +86.0 ps and the worst hold path +20.2 ps, with losses of at most 5.3 ps and 11.4 ps
on paths that keep over 240 ps of setup and 217 ps of hold. No path fell below the stage's floors, so
no repair was run.

3. Timing before and after
==========================

The slacks of the release 1.2 and release 1.3 sign-off runs are listed in the following table, in ps.

=================== ============ ============
Check               Release 1.2  Release 1.3
=================== ============ ============
setup func SS       +45.7        +45.7
setup func TT       +184.0       +183.9
setup func FF       +223.3       +223.3
hold func SS        +36.3        +36.3
hold func TT        +22.8        +22.8
hold func FF        +13.3        +13.3
setup shift SS      +5,279       +5,279
setup shift FF      +5,624       +5,624
hold shift SS, FF   +36.3, +13.3 +36.3, +13.3
=================== ============ ============

The layout tool's own reading at SS stays +36.3 ps, hold at FF moves from +14.8 to +14.7 ps.

4. Sign-off
===========

``signoff/saida_pdet_spare.toml`` includes the block's limits and names the release 1.2 RTL and
testbench. Its ``[frozen]`` table starts from the release 1.2 final DEF and keeps ports, pins, pin order,
outline, placement, clock tree, logic and netlist, with ``spare_*`` under ``except``: the netlist check
can judge the layout with the spares and their tie nets left out, so it is kept. The goals are 1,155
cells added at most, none moved or resized, setup at SS in func at least +40 ps and hold at FF at least
+10 ps. The run gave SIGNOFF PASS with every goal met: 1,155 cells added, 0 removed, moved or resized,
setup +45.7 ps and hold +13.3 ps. Its frozen check counts 222 nets rerouted (the 110 tie nets and the
112 moved nets) and notes that ``except`` allows 110 clock-tree and logic changes (the spare flops) and
1,155 netlist changes.

Filler is not compared by the frozen check: release 1.2's layout, refilled after its ECO, passed
placement with no filler under ``except``, and so did this one. An ``except`` name that matches no
change fails the check's ``listed`` item, which a trial with one removed filler cell
(``FILLER_100_332``) showed:

::

    FAIL  frozen       8 of 9 items passed, 151 s
            fail listed: 1 frozen.except names that match no change: FILLER_100_332

The 1,035 filler cells taken out are therefore not named under ``except``. The stage lists them with
their cells and places (``reports/6_final_changes_fill_removed.txt`` and
``spare_1_removed_fillers.txt`` in the build folder), and the configuration's comment says why.

Equivalence proves the spare layout against the resynthesized patched RTL in full (``equiv``), and
``rtl`` compares it with the patched RTL, with the same 711 combiner points resting on random runs as in
release 1.2. The IR drop is 0.42% of the supply on VSS (estimate), power 94.8 mW (estimate), unchanged.

The project's spare check (``scripts/check_spares.py``, in ``make spare-checks``) measures the plan on
the final DEF: 55 complete groups, 1,155 spare cells (1.96% of the 58,951 standard cells without filler
and taps), every one of the 57,098 logic cells within 26.17 um of a group's center, members within 2.43
um of theirs, every input on its group's tie. ``make spare-checks-faults`` shows it failing on a DEF
with group 17 taken out, with one input moved to the other tie or to no net, and with a member moved 20
um:

::

    fault group: caught
        FAIL group 17: no cell
    fault swap: caught
        FAIL group 17: nand0 B is on spare_17_tiehi_net, not on the tie-low net
    fault float: caught
        FAIL group 17: nand0 B is on no net
    fault shift: caught
        FAIL group 17: flop0 lies 19.0 um from the group center, limit 10 um

The scan shift simulation counted every scan flop of the netlist against the chain list and failed on
the spare layout (``netlist has 15365 scan flops, the chain list 15255``). It now takes the spare flops,
named by ``--unchained 'spare_*'``, as standing outside the chains when their SE and SI are on a tie-low
net and they are absent from the chain list, and passes through all eight chains.
``tests/cases/scan_shift_unchained.sh`` (``make spare-scan-faults``) shows it failing on a spare SE moved
to the high tie, on a spare flop in a chain, on a pattern that matches no flop and with no pattern.

5. Testbench
============

The bench of release 1.2 kept parallel readings where the documents left an edge open. Each edge was
settled from the release 1.2 RTL, by reading it and by a scratch simulation that watched the decoder, the
table port and the synchronizer inside the design, and is now stated in the specification (sections 1.8
and 2.3) and the interface description (section 4) as release 1.3 wording of release 1.2 behaviour.

* Decoder idle edge: behind a status request, the edge after its report enters the report buffer (933
  times at ``K + 2``, 3 times at ``K + 3`` where a detection report took the edge); behind a clear, the
  second edge after the bank captures its last tag; behind an empty clear or another opcode, ``K + 1``.
* A dropped floor write-back never enters the table's buffer, so it never counts for a later write's
  port rule, never takes a port edge and never counts for the table-port hold.
* The synchronizer's late cycle never occurs in RTL or netlist simulation. In silicon it depends on the
  phase between the clocks, so the documents keep the fourth edge as the free one.

The model changes are listed in the following table.

==================================== ================================================ ================================================
Model part (``eco/tb.patch``)        Release 1.2                                      Release 1.3
==================================== ================================================ ================================================
``force_head``                       a write forced from one edge after it reached    forced at the first free port edge after it
                                     the decoder (late-synchronizer reading)          reached the decoder
``aligner_model::port_open``         a possible and a certain reading of busy         one reading: a dropped write-back never counts
                                     write-backs
``aligner_model::step``              every write-back waited and took a port edge     dropped write-backs leave the waiting list and
                                                                                      the port queue
``detector_model``                   no record of drops                               closed runs, dropped write-backs, runs ended up
                                                                                      to 10 edges before a write
decoder tracking                     untimed packets left the queue at the next       ``advance`` and ``clear_goes`` follow status
                                     status report                                    requests, clears, untimed writes and ignored
                                                                                      packets edge by edge
end of every run                     readings opened were printed                     the bench fails when the model opens a second
                                                                                      reading
==================================== ================================================ ================================================

On the release 1.2 bench the model opened 9 readings in ``write_timing`` and 1 in ``write_meetings``, now
none. New trials: ``length_trial`` in ``write_meetings`` cuts a 128-bin stream into two 64-bin streams
while its bursts arrive, with the second write early and late, and checks that no report of tag 080
comes in the burst after the cut and exactly one a burst later, as specified; ``packet_write_trial`` in
``write_timing`` queues a write behind a status request or a clear at offsets -3 to 3 from a run start;
``drop_port_trial`` plans a write for the edge after a dropped write-back. Each new check was seen to
fail on a deliberately bad model or stimulus: the late-synchronizer reading put back (9 readings opened),
the second length write moved earlier (1 report after the cut), the status or clear edge one late and
dropped write-backs counted (a wrong floor in a report). The trials behind a status request, a clear and
a dropped write-back were added after the first bad inputs passed, since no earlier run depended on those
edges.

On the ECO configuration ``signoff run --only design,bench,gatesim,coverage,mutants`` passed: 12 runs,
639,291 cycles (625,375 before), 11.7 s of simulation, the workload at 1000 bins per kcycle, 24 of 24
gate-level items, 97.14% of lines and 95.83% of branches. Mutants 29 of 30 and 18 of 20 in control, with
the same survivors 23, 91 and 94.

6. Mutant 91
============

The mutated netlist of sign-off's mutation run takes the compare out of one tap only, tap 1 of the edge
store's recent-invalidation check (``history_entry[1] == recent_entry``), and not all nine taps as r16
read it. With all nine taps stuck at 0 the difference is reachable and the miter below fails in 6 s (a
run of two bins of entry 0x3D, a stream write to 0x3D one edge after the run start, then the first tag
0xF40). The two bench trials of r16 were aimed at that reading. The argument for the real mutant is given
in the following table, in the form of r07.

==== ================================================ =======================================================
No.  Mutant                                           Outcome
==== ================================================ =======================================================
91   ``edge_store.sv:60``, history tap 1 of           survives, redundant. Tap 1 flags a stream write to the
     ``recent_invalidate`` stuck at 0                 run's first entry that took effect 8 edges after the
                                                      issue of the bin in stage 9. Only ``edge_stale_s10``
                                                      uses the flag, and it ORs the flags of every bin of a
                                                      run. Bins of one run are issued on consecutive edges,
                                                      so tap 2 for the run's next bin or tap 0 for its
                                                      previous bin flags the same write. Only a run of one
                                                      bin loses it, and there the write lies in the write
                                                      block's window (``L + 1`` to ``L + 10``), so the store
                                                      entry stays invalid.
==== ================================================ =======================================================

``make prove-edge-store`` proves it with SymbiYosys on two miters of the real sequencer and two detectors,
one with the mutated edge store, aligner heads, clears, metrics and the stream table's outputs left free:
the store as the detector reads it (``edge_valid_s10``, ``edge_metric_s10``, ``first_s10``, each copy
from its own power-up state, abc pdr, 120 s) and every detector output (one shared all-zero start, abc
scorr then pdr, 199 s). The only assumptions are reset first and ``scan_en`` low. The clock gates are
turned into register enables, which a bounded check with the latch model (15 cycles) supports.
``make prove-edge-store-fault``, the same proof with the compare inverted, fails at step 15. Full-output
miters with separate start states did not converge in 10 minutes and are undecided. The redundant compare
is listed in the design review, section 9.

7. Make
=======

The ECO's stamps shared names with the flow's (place, route, final, gds), and the hand-off and check
rules ran make with the ECO's folder as the flow's, so make printed override warnings. The ECO's stamps
are now ``eco_*.md5``, the spare stage's ``spare_*.md5``, and the calls on those folders leave out the
flow's stage rules (``FLOW_STAGES=0``). The working build's ECO chain list had been overwritten by the
flow's clock stage in such a call, which the spare scan shift found, and was rebuilt by the ECO's patch
step with the ECO's DEF unchanged.

8. Not checked
==============

The new trials drive every settled edge except a dropped write-back's part in the table-port hold, which
the design review lists as not driven. The synchronizer's late cycle cannot be driven in simulation. Scan
capture stays untested, and the spare flops are not shifted, since they stand outside the chains. The
spares' own function is not simulated: they drive nothing, equivalence leaves them out, and the spare
check judges their cells and ties only. The proof of mutant 91 rests on the clock-gate transform, which is
checked to 15 cycles only. No metal-only fix was tried on the spare layout.
