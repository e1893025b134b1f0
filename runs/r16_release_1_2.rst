=====================================
r16 release 1.2: stream-write ECO
=====================================

In release 1.1 a stream write to an entry whose bursts were arriving waited for every run of the entry in
flight and held each run start of the entry until it had taken effect. With the lanes 8 cycles apart the
earliest lane's FIFO of 16 bins holds about seven hold cycles in a burst, so two writes queued behind one
run overflowed it, flushed all eight lanes and dropped the rest of the burst on every antenna. Release 1.2
changes the rule (specification, sections 1.8 and 2.3): a stream write never holds the issue, a run in flight
keeps what it started with and its floor write-back is dropped. The change went in as a functional ECO on
the routed release 1.1 database, with the RTL and testbench changes as patches in ``eco/``.

Release 1.2 is commit 86ce4cf. From a clean checkout of it with an empty build folder, ``make signoff``
rebuilt the release 1.1 base and the ECO and ran the whole sign-off of both configurations, the project's
own checks and the scan shift simulation on the ECO layout. Both configurations gave SIGNOFF PASS, the
base with 29 checks passed and 5 not applicable, the ECO with 30 passed (the record among them) and 4 not
applicable, and CHECKS PASS and the scan shift followed, with exit status 0 after 3,686 s. The base's final DEF is
byte-identical to release 1.1's (md5 c150dfeb), and the ECO's final DEF (md5 074800d8) to that of the
working build on which the ECO's record was written. ``make eco-handoff`` (569 s) and ``make eco-handoff-check`` (358 s)
built and checked the hand-off set from the ECO layout: the delivered constraints load to within 0.26 ps
of sign-off's slacks in every mode and corner. The excerpts stand in
``runs/excerpts/r16_make_signoff.txt`` and ``r16_handoff_check.txt``.

1. Failing case on release 1.1
===============================

The patched testbench's ``write_skew`` test sends, with the lanes of a 64-bin stream 8 cycles apart, six
pairs of stream writes queued behind one run of the entry and then six groups of four writes to it at the
link's full packet rate. On the release 1.1 RTL it fails at its first status request, after the six pairs:

::

    BENCH FAIL at 6440.537 ns: report status bins 452 overflows 6 mismatches 0 holds 48 dropped 0,
    model now bins 847 overflows 0 mismatches 0 holds 0 dropped 0

The 12 writes held the issue 48 cycles and overflowed a FIFO six times, and detections differed from the
second pair on. Seeds 3, 8 and 9 gave the same counts. On the patched RTL the test passes with no hold,
overflow or mismatch.

2. Patch
========

The RTL patch (``eco/rtl.patch``) touches five modules. The sequencer holds only for bank collisions and a
full table port. The stream table takes a write at the end of a cycle with no run read, no waiting
write-back and no floor still to be forwarded to a run start of the entry, keeps a stale mark for each bin
whose run was in flight at a write to its entry, drops their write-backs and no longer forwards them. The
detector and the edge store drop the last-bin write of a run in flight at a write to its stream's first
entry. There are 11 new registers.

The review of the rule (design review, section 7) found the edges of the write-back, the forward window
and the edge store undefined, and the specification was corrected before the patch was committed.

Synthesis of the patched RTL by the base's script gave 47,339 cells, 581 more than release 1.1, but it
also restructures logic that the patch does not touch. ``eco/netlist_patch.py`` therefore pairs the two
netlists by structural keys and by signatures with their supports under the same random leaf values, and
finds 1,137 changed sinks. It copies their cones down to nets the base already has: 3,461 cells and 11
registers, the patch's own 3,472 cells. A first version paired by structure alone copied 21,135 cells, and
one by signatures without supports missed the aligner's FIFO pointers, whose change shows only when all
eight heads match and a write waits. ``make equiv-eco-patch`` proves the base netlist with the patch equal
to the patched RTL, and the base netlist alone fails the same proof with the stream table's inputs as the
points that differ.

3. Layout
=========

The five steps of ``eco/`` run on the release 1.1 final database in 1.5 minutes at 8 threads. The layout's
repair had changed 191 base cell outputs and removed 880 base cells, so 120 cells that the patch reads are
built again from the base netlist. The rewiring also moves the enables of the clock gates' region copies,
which the first equivalence run had missed (120 ``issue_bins`` registers). The dead logic is swept, the
new cells are spread from their pins' centroids with every base cell locked and legalized, the changed
nets are routed incrementally, and timing is repaired on global routes and again on extracted wires with
the base cells sized in place only. The figures are listed in the following table.

========================================== ==================
Figure                                     ECO
========================================== ==================
patch cells (copied and new registers)     3,472
cells added                                4,535
cells removed (dead)                       3,623
cells resized, moved                       0, 0
nets rerouted (sign-off frozen)            12,330
routed standard cells                      57,796 (56,884)
global-route overflow after the ECO        3 gcell edges
router markers, GDS on M8/M9/V7/V8         0, 0
========================================== ==================

The flow's own slacks are given in the following table, in ps.

================ ============ ================== ============== =========
Figure           Release 1.1  ECO at global      Routed and     ECO final
                              route, no repair   extracted
================ ============ ================== ============== =========
setup WNS SS     +29.7        -822.9             +36.4          +36.3
hold WNS SS      +35.8        +33.3              +37.1          +37.1
hold WNS FF      +15.1        -12.2              +10.0          +14.8
================ ============ ================== ============== =========

The overflow is that of the incremental global route's congestion report, 93 edges after its first pass
and 3 after it rerouted the nets around them. Repair on extracted wires alone left an earlier version of
the patch 30 ps short. Repair on global routes
with area priced low took it to +23 ps before detailed routing. Placing the new cells at their centroids
and legalizing them directly filled some 5 um squares to 100% and left the router 66 violations, so the
place step spreads them first.

4. Sign-off
===========

The base configuration, rebuilt from the locked sources in the same run, and the ECO configuration give the
slacks of the following table, in ps.

=================== ============ ============
Check               Release 1.1  Release 1.2
=================== ============ ============
setup func SS       +39.4        +45.7
setup func TT       +184.8       +184.0
setup func FF       +224.1       +223.3
hold func SS        +35.3        +36.3
hold func TT        +21.5        +22.8
hold func FF        +13.9        +13.3
setup shift SS      +5,280       +5,279
=================== ============ ============

Equivalence proves the ECO layout against the resynthesized patched RTL in full, and against the patched
RTL with 711 of 50,829 points of the combiner resting on 64 random runs of 20,000 cycles. ``frozen`` passes
with the 3,623 removed cells and 11 added flops under ``except``, and the goals pass: 4,535 cells added
against at most 6,944, 0 moved, setup +45.7 ps against at least +17.3 ps, hold +13.3 ps against at least
+10 ps. The scan shift simulation passes through all eight chains with the new flops in them.

5. Testbench
============

The testbench patch (``eco/tb.patch``) changes the reference model and the bench. The model follows each
stream write edge by edge from the link to its effect and keeps parallel readings where the documents
leave an edge open. It adds ``write_skew`` (section 1), ``write_timing`` (a write at each offset from 12
before to 12 after a run start of its entry, for 64- and 128-bin streams with and without a gap, 100
trials), ``write_meetings`` (a status request behind writes, clears next to a write, the edge store of a
two-entry stream, a core reset with three writes waiting) and 624 writes at the link's full packet rate
during the sustained workload, which still measures 1000 bins per kcycle. The new tests share runs with
``report_full``, ``config`` and ``meetings``, so the bench keeps 12 runs, 11.7 s of simulation.

Every run of the release 1.1 bench passes on the patched RTL. Checks changed only where the rule changed:
the model's holds behind stream writes and the bench's allowance for them were removed (the hold counter
must now equal the model's), the fault for a bin issued while a write is pending applies to run starts
behind untimed writes only, the 16-cycle crossing window was replaced by the exact latency, and
``meetings`` now requires that no run is held behind a stream write.

Coverage of the patched RTL is 97.1% of lines and 95.8% of branches. Mutants: 29 of 30 and 18 of 20 in
control. Survivors 23 and 94 are release 1.1's, argued unreachable in r07. Survivor 91 lies in the new
logic: it forgets writes to a stream's first entry in the first 9 edges of a run for that run's
edge-store write. Two trials aimed at it, a write at each offset around the run start with the first bin
of the burst after next judged, did not kill it, and the documents show no case that tells it from the
design, so it stands as a listed miss. The trials stay in the bench.

A later commit adds those trials to ``eco/tb.patch`` (``store_race_trial`` and ``store_drop_trial`` in
``write_timing``). On the ECO configuration ``signoff run --only design,bench,gatesim,coverage,mutants``
passed with them: 12 runs, gate-level runs on both netlists, the same coverage and the same three
survivors.

6. Not checked
==============

The synchronizer's late cycle never occurred in RTL simulation, so that reading of the latency was
accepted but not driven. A stream length changed during bursts is not driven. The decoder's idle edge after
a status request or clear is not specified, and the model accepts every edge there. Scan capture stays
untested.
