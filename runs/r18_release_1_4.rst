=====================================
r18 release 1.4: metal-only fix
=====================================

In releases 1.0 to 1.3 the counters of FIFO overflows, tag mismatches, hold cycles and dropped reports
stop at 65535 and are cleared only by the core reset, which also clears the stream table and every context.
A gateway that runs for months then loses sight of new events of those kinds. Release 1.4 restarts the four
counters at each status report's snapshot edge (interface, sections 3 and 4, specification, section 1.8),
made in the metal layers of the release 1.3 layout on its spares, with no cell or filler placed, moved,
resized or removed (specification, section 5.7).

Release 1.4 is commit a0163cd. From a clean checkout of f563bba, whose sources differ from a0163cd only in
the mask change script, with an empty build folder, ``make signoff`` rebuilt the release 1.1 base, the
release 1.2 ECO, the release 1.3 spare layout and the release 1.4 fix, and ran the whole sign-off of the
four configurations, the proof of the fix's patch, the mask change list, and the project's own checks and
the scan shift simulation on the ECO, spare and fixed layouts. All four configurations gave SIGNOFF PASS,
the base with 29 checks passed and the ECO, spare and metal-only configurations with 30 passed (the record
among them), the proof passed, and CHECKS PASS and the scan shift followed on all three layouts. The mask
step failed, so make ended with exit status 2 after 10,077 s: the script then counted 133 routing vias
``VIA_VIA12`` as instance changes outside the allowed list, because their cell draws on M1, although the
flattened M1 layer is unchanged. The script now judges via instances by the layer rows (a0163cd), and
``make mask-changes`` on the same build then passed. The final DEFs of the base (md5 c150dfeb), the ECO
(074800d8) and the spare layout (dde46d2c) are byte-identical to releases 1.1, 1.2 and 1.3, and that of the
fix (2599606b) to the working build's on which the record was written. ``make metal-handoff`` (788 s) and
``make metal-handoff-check`` (249 s) built and checked the hand-off set in the same build: the abstract
check passed, the delivered constraints load to within 0.25 ps of sign-off's slacks, and the abstract is
byte-identical to release 1.3's. The excerpts stand in ``runs/excerpts/r18_make_signoff.txt``,
``r18_mask_changes.txt`` and ``r18_handoff_check.txt``. CI (``.ci/run`` on a clean clone with an empty home
folder) passed in 810 s on 501e527, whose changes after f563bba are documents only.

1. Rule and review
==================

The rule was written into the interface description and the specification first (bbd5537). A reader with
no part in the change worked it through the documents edge by edge and found two serious faults and five
minor ones (design review, section 10). The serious ones: a status request right behind a dropped status
report took its snapshot at the edge at which the drop, two registers late, was taken, so the drop fell
one interval late; and a link reset can discard a status report after its snapshot without a count. The
first is cured by taking the drop from the report queue unregistered, which moves one pin of the status
counters' drop register. The second is stated in the interface's meeting table, because a status sequence
number would need 16 new registers, which a metal-only fix cannot clock. The documents were corrected
(5f4a74f) before the RTL patch was committed (db671fb).

2. Patch
========

``metal/rtl.patch`` changes two modules of the release 1.2 RTL: ``status_counters`` loads each 16-bit
counter with the event of the snapshot edge when ``status_request`` is high, and ``report_queue`` gives the
drop to the counters as ``write_request & full`` without a register. ``metal/metal_patch.py`` maps the
change onto the release 1.3 netlist. Every counter register is reset synchronously, so its next state is
zero while the reset is active whatever its other inputs. The reset reaches the counters' next-state logic
through 72 pins of cells that feed nothing else, and those pins move to the reset-or-request nets
``metal_restart`` (23 active-high pins) and ``metal_restart_n`` (49 active-low pins). Bit 0 of each counter
takes the snapshot edge's event through a spare AO22. The script checks the 65 changed next-state
functions against the rule on 32,768 random patterns before it writes the patch. The ten spares, their
groups and distances are listed in the specification, section 5.7. The patch moves 107 pins and changes 33
nets, 10 of them new.

The proof against the release 1.4 RTL, as ``make equiv-eco-patch`` does for release 1.2, did not finish.
eqcheck found no relation between the registers of the routed netlist and those of the RTL in 900 s, nor
with both resets named, nor with cloned clock gates allowed and unset registers chosen after the reset in
1,800 s. The unpatched release 1.3 netlist against its own release 1.2 RTL also ended without an answer in
900 s, so the routed netlist, not the patch, is beyond the proof's reach. The patch is therefore proved
register by register against the release 1.3 netlist in which the 65 changed registers take the release
1.4 RTL's next state, written from the netlist's own signals (``make equiv-metal-patch``, exit 0 in 2 s).
The same proof fails on a patch in which bit 0 of the overflow counter takes its event through the restart
net (``make equiv-metal-patch-fault``, exit 1 in 4 s, the difference at ``overflow_count[0]``). Sign-off's
own equivalence check proves the release 1.3 layout against the release 1.2 RTL and the release 1.4 layout
against the resynthesized release 1.4 RTL.

3. Bench
========

``metal/tb.patch`` makes the model count each report over its own interval, with the take edges of the
specification's table, and drops taken at ``E + 1``. It adds the trials ``intervals`` (each counter's event
one edge before, at and after a snapshot edge and once more in the next interval, and a status report
dropped at a full buffer with a second request behind it) and ``dropped_hold`` (a dropped floor
write-back, which must not count for the table-port hold), and follows the ``saturation`` trial with a
restart (65535, then 27). The bench was seen to fail on a model given the release 1.3 rule (overflow,
mismatch, saturation and the dropped write-back's hold); the hold and drop steps of ``intervals`` were not
reached in that run before its watchdog. Every run stays under 5 s of simulation.

On the release 1.3 RTL the release 1.4 bench fails (``make metal-bench-release13``), six runs among them:

.. code-block:: text

   fail run/test=clears,intervals,seed=4: BENCH FAIL at 20706.137 ns: report status bins 0 overflows 2
   mismatches 0 holds 0 dropped 0 (...), model interval from edge 22658 to snapshot edge 22771 bins 0
   overflows 1 ...

On the release 1.3 layout's netlist the release 1.4 bench fails in the same way (``make
metal-gatesim-release13``, sign-off's gate-level runs): six of its 24 runs fail, among them

.. code-block:: text

   fail final/test=saturation,seed=14: ... BENCH FAIL at 120917.337 ns: report status bins 131840
   overflows 0 mismatches 0 holds 0 dropped 65535 (2000000000020300000000000000ffff), model interval
   from edge 132997 to snapshot edge 133014 ...

The same bench passes every run on release 1.4, on the RTL (16 items) and on the layout's netlist (24).

Listed miss: the trial ``behind_drop`` fails at its first attempt, with rpt_ready raised 8 edges before
the first snapshot. The block drops the first status report where the model's buffer has room, so the
second report counts a drop that the model does not expect. The model and the block disagree by one edge on
when a slot that rpt_ready frees reaches the core, and which is wrong was not found. The trial stays in the
bench patch and is not among the sign-off runs (design review, section 10).

4. Layout
=========

The stage in ``metal/`` runs on the final database of release 1.3 in ``build/metal``: the patch step frees
the used spares and their tie nets from dont_touch, makes the connections inside an incremental global
route held to M2 to M5 and takes away the wires of every changed net (3 s); the detailed route follows (5 s,
7 violations after the first pass, 0 after the second); the final step checks placement, grid and routing
and writes the views (33 s); the GDS merge takes 15 s. The router moved three neighbours beyond the patch's
nets (``_023713_``, ``_023810_``, ``_052784_``), each next to a pin that the patch connected.

================================= =========
Figure                            Release 1.4
================================= =========
pins moved                        107
spares used                       10, in groups 29, 30 and 31
nets changed by the patch         33 (10 new)
nets rerouted, sign-off           36
cells added, removed, moved       0, 0, 0
filler added, removed             0, 0
router violations, antenna        0, 0
================================= =========

The worst paths through the 36 changed nets, on each layout with its own parasitics (``metal_paths.tcl``),
have +58.7 ps of setup at SS and +20.9 ps of hold at FF on release 1.4. The largest loss, 242.9 ps, is on a
path of the reset tree that had far more slack, since the request now reaches the counters through it.

Sign-off's slacks before and after are listed in the following table.

====== ====== ============ ============ =========== ===========
Mode   Corner Setup 1.3    Setup 1.4    Hold 1.3    Hold 1.4
====== ====== ============ ============ =========== ===========
func   SS     +45.7 ps     +45.7 ps     +36.3 ps    +36.3 ps
func   TT     +183.9 ps    +183.9 ps    +22.8 ps    +22.8 ps
func   FF     +223.3 ps    +223.3 ps    +13.3 ps    +13.1 ps
shift  SS     +5.279 ns    +5.279 ns    +36.3 ps    +36.3 ps
shift  FF     +5.624 ns    +5.624 ns    +13.3 ps    +13.1 ps
====== ====== ============ ============ =========== ===========

The spare check on the release 1.4 layout (``make metal-checks``) names the ten spares as the fix's and finds
every other spare on its tie: 52 complete groups remain, and the unused inventory is 54 of the inverters
``inv0``, ``inv1`` and ``inv2``, of ``buf1`` and of each NOR2, 53 of each AO22 and 55 of every other role.
Group 29 (357.6, 128.5) um gave ``ao0``, ``ao1``, ``buf1``, ``inv0``, ``inv2``, ``nor0`` and ``nor1``,
group 30 (374.5, 88.5) um ``ao0`` and group 31 (375.5, 144.9) um ``ao1`` and ``inv1``. Around the status
counters the nearest complete group now lies up to 58.0 um away, and 3,579 logic cells are more than 30 um
from a complete group. The scan shift passes through every chain, as the fix uses no spare flop.

5. Masks
========

``metal/mask_changes.py`` compares the release 1.3 and 1.4 GDS layer by layer with KLayout's boolean
operations (168 s) and lists the via instances apart. Its excerpt stands in
``runs/excerpts/r18_mask_changes.txt``. M2 to M7 and V1 to V6 change, M1 and every base layer are the same,
and no cell instance changed: 12 layers, with 937 routing vias removed or added. The script's 14 fault
cases pass (``make mask-changes-faults``).

The target was M1 to M5 and V1 to V4. Three attempts did not keep M6 and M7.

1. The incremental route with global routes held to M2 to M5: three nets of the reset tree (``net12457``,
   ``net8286``, ``net8311``) with wires on M6 and M7 lose pins and are routed again whole, and the
   detailed router takes M6 and M7 for some new routes. M6 changed on 11 nets and M7 on 6.
2. The pins of the three upper nets taken off before the incremental session, so that they keep their
   wires: ``net8286`` and ``net8311`` kept theirs, but the router routed ``net12457`` anew and still took
   M6 and M7 for new routes (M6 on 8 nets, M7 on 3). The ``-first_nets`` option made it worse, with
   timing (M6 on 13 nets) and without (691 nets moved).
3. Every net with wires on M6 or M7 (7,625 nets) held as special wires in a DEF copy and the route ending
   at M5: the copy started with 1,501 violations at the held shapes, mostly at M1 pin access, and ended
   with 9,298. The conversion's scripts were not kept.

The release goes on with the first, which the plan and the mask list state, and the miss stands in
``signoff/pending`` as ``metal_masks``.

6. Sign-off
===========

``signoff/saida_pdet_metal.toml`` includes the same limits, names the release 1.4 RTL and bench through
``metal/design.json`` and the resynthesized release 1.4 netlist, and keeps ports, pins, pin order, outline,
placement, base layers and clock tree of the release 1.3 final DEF. It keeps no metal layer, since the plan
shows M6 and M7 changing (section 5). The goals and the results are listed in the following table.

================================= ============ ============
Figure                            Result       Goal
================================= ============ ============
cells added, removed, resized     0, 0, 0      0
cells moved                       0            0
nets rerouted                     36           at most 40
setup at SS, func                 +45.7 ps     at least +40
hold at FF                        +13.1 ps     at least +10
================================= ============ ============

The equivalence check proves the fixed layout against the resynthesized release 1.4 RTL, the RTL check
passes, and the mutants are those of release 1.3 (survivors 23, 91 and 94). Power is 94.8 mW and the IR
drop 0.42%, as in release 1.3.

7. Not checked
==============

- No spare flop was used, so no spare flop was clocked or stitched; their function is not simulated.
- The status request with a core reset and a link reset during an interval are not driven by a directed
  trial; the resets runs accept either start of an interval after a link reset.
- The proof of the patch rests on sign-off's proof of the release 1.3 layout for everything but the 65
  changed registers.
- The abstract was compared with release 1.3's by a plain difference of the two files (section 6); the
  Liberty views were compared arc by arc, every value within 0.2 ps, except one fall transition table of
  ``rpt_data[80]``, which release 1.3 writes on a template of six load points and release 1.4 on seven.
