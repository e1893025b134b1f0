=====================================
saida_pdet design review
=====================================

The plan was reviewed before any design work by readers who had only the requirements and the plan, and
again later from the requirements and the plan alone. Each reader worked concrete cases through the plan
and reported only faults with a failing case. The findings below carry the fix that the specification now
holds and the test or run that covers each. Bench runs are named
by their ``+test=`` argument.

1. Findings
===========

The findings of the first review are listed in the following table.

==== ======================================= ======== =========================================== ==========================
No.  Failing case                            Severity Fix                                         Covered by
==== ======================================= ======== =========================================== ==========================
R1   16 banks, 8 channels of 15 um and a     serious  channels of about 10 um, core width from    floorplan script's fit
     90 um column need 742 um against a                the row, height from 52% utilization; the   check, CI floorplan check,
     735 um core                                       floorplan script checks the fit             sign-off macros, placement
R2   pkt_ready or rpt_valid high when a      serious  both from flops with an asynchronous clear  bench ``resets_packet``,
     reset falls 0.3 ns after a clk_link              outside the scan chains, cleared by a copy   ``resets_report``
     edge: the sender counts a word that              of the reset asserted with the port
     the same edge clears
R3   in sustained bursts a clear waits for   serious  banks interleaved over the halves by        bench ``clears``
     the traffic to end or corrupts a                 tag[0], a write leg per half; a clear uses
     write-back on the shared bus                     its half's leg when the write-back goes to
                                                      the other half; in-flight contexts are
                                                      cleared after their write-back
R4   an ended packet's estimate gives false  serious  the estimate-valid bit is cleared when the  bench ``offset``
     peaks and blocks the next packet at              persistence count returns to zero
     the same bin
R5   a carrier offset of 37.5 bins turns     serious  each bin is rotated by the quadrant of      bench ``offset``
     every upchirp by pi, and the leaky               conj(S) before it is integrated
     integrator averages toward zero
R6   the neighbour rule crossed into the     serious  the table gives each stream's length and    bench ``boundary``
     next stream and missed the wrap                  so its first tag; no comparison crosses a
                                                      stream's end; the first bin is compared
                                                      with the previous upchirp's last bin
R7   holds pile up and overflow a FIFO;      serious  the burst contract, under which no hold     bench ``cut``,
     a hold inside a burst makes a non-peak           occurs; a held bin's gap makes edge bins;   ``workload`` (holds 0),
     bin a local maximum                              overflow counted with a stated outcome      ``mismatch``
R8   a link reset lost reports already       serious  the output stage holds a whole report;      bench ``resets_report``
     taken from the buffer; a core reset              a link reset discards the crossing FIFO
     could withdraw rpt_valid                         and the output stage, keeps the buffer
R9   combiner lanes 5 to 7 cannot meet the   serious  a bin takes ceil(8/COMBINER_LANES) cycles;  bench ``workload``
     throughput goal                                  the goal is bins per kcycle times cycles    (FIGURE lines), goal in
                                                      per bin                                     sign-off
R10  the IR budget counted half the macro    serious  each macro's clock is gated by its access;  sign-off power and ir,
     current                                          the grid is sized for Liberty power plus    run r06 (0.44%)
                                                      the requirements' figures
R11  the read chain misses setup at SS in    serious  chain multiplexers and repeaters in LVT,    placed timing at SS
     RVT                                              at most 100 ps a level; a midpoint          (r02), sign-off slack
                                                      register from the spare cycle if needed     (r06, +27.8 ps)
R12  the locked cell count is twice the      none     kept as a ceiling on gross synthesis error; the placed count is
     planned size                                     tracked against 50,000 by the project's own figure
==== ======================================= ======== =========================================== ==========================

2. Lesser findings
==================

The lesser findings are listed in the following table.

========================================================= ====================================== ==================
Case                                                      Fix                                    Covered by
========================================================= ====================================== ==================
a 64-bin stream's next symbol reads its table entry       the run start takes the value that is  bench ``boundary``
before the previous floor write-back                      still being written back
the kit's fakeram7_256x256 model ORs writes, the 64x256   own models of both macros              every bench run
model is empty
partners of bins ignored after the sweep stay in the      all lanes reopen together at the next  bench ``mismatch``
FIFOs                                                     common entry start (release 1.8)
the core's copy of the link reset must not cut a report   asserted and released on clk_core      bench ``resets_report``
drain mid-cycle
port registers on gated leaves are skewed                 port registers on ungated leaves       sign-off clocks,
                                                                                                 r06 (16 ps)
link pins far from their registers                        a band of rows along the north edge    CI floorplan check
                                                          of the center column
pkt_ready 720 ps and rpt_ready 800 ps                     each handshake's reverse signal takes  sign-off sdc
                                                          its direction's budget
========================================================= ====================================== ==================

3. Second review
================

A second reading of the plan gave the cases in the following table. Each held for the plan as written.

==== ========================================= ======== ========================================== ==================
No.  Failing case                              Severity Fix                                        Covered by
==== ========================================= ======== ========================================== ==================
S1   one floor per stream cannot judge a       serious  the squared metric is shifted down by the  bench ``offset``
     metric that grows with the stored                  estimates' energy as a power of two, kept
     estimates: an ended strong packet is               in the context; acquisition uses the
     confirmed on noise                                 unsquared energy sum
S2   lanes are never brought back into step,   serious  after the sweep, a mismatch or an          bench ``mismatch``
     and matching tags can join different               overflow, all eight FIFOs are flushed and
     symbols                                            all lanes reopen together at an entry
                                                        start after eight cycles without a start
                                                        (release 1.8; a burst start before)
S3   a core reset withdraws an offered report  serious  rpt_valid is cleared by the link reset     bench
                                                                                                   ``resets_report``
                                                        only; the output stage finishes its report
S4   a peak at bin 0 also gives a detection    serious  the last bin's right neighbour is the      bench ``boundary``
     at the stream's last bin                           burst's first bin
S5   packet words are accepted while the core  serious  pkt_ready is cleared by a copy of the      bench
                                                                                                   ``resets_packet``
     is already in reset                                core reset asserted asynchronously with
                                                        the port, before the next clk_link edge
==== ========================================= ======== ========================================== ==================

4. Changes after the review
===========================

The specification adds a floor stage at cycle 9 to the plan's pipeline. The context read to write-back
takes 14 cycles against the bound of 15, one cycle more than planned, and the bank's next read still
comes 16 cycles after the issue, so R3's and R7's cases keep their outcome. The last bin's metric of each
stream is kept in an edge store indexed by the stream's first entry, beside the table rather than in its
word, so that the first bin of a burst that follows without a gap finds it without a port access.

5. Findings of the directed runs
================================

The directed runs for the meeting cases of the interface description (section 4) found one fault of the
RTL and six places where the specification leaves an outcome open. They are listed in the following table.
Where the outcome is open, the bench accepts each reading, which is weaker than an exact check.

========================================================= ====================================== ==================
Case                                                      Fix or state                           Covered by
========================================================= ====================================== ==================
a table-port hold between the last bin of one entry and   fixed in the sequencer: only an issued bench ``meetings``
the first of the next: the held slot counted as the last  bin is a neighbour (r13)
bin's right neighbour, so its peak was lost
a run of a disabled entry writes no floor back            closed: it writes no context and no    bench ``meetings``
                                                          floor back (specification, section
                                                          1.6)
the last cycle in which a write-back counts as pending    closed: the edges are given in the     bench ``meetings``
for a table read                                          specification, section 2.3
hold cycles behind a stream write are counted as holds    closed in release 1.2: a stream write  bench ``meetings``,
                                                          holds no bin (release 1.1: 11 or 12    ``write_skew``
                                                          per write)
latency of two stream writes queued behind one run        closed in release 1.2: no hold, each   bench
                                                          write takes effect within 12 cycles    ``write_skew``
                                                          (release 1.1 held the lanes 16
                                                          cycles and overflowed a FIFO)
delay from a packet's acceptance to its wait in the core  assumed at most 16 clk_core cycles     bench ``meetings``
order of a detection and a status report in one cycle     not observable at the ports, since     not checked
                                                          the counters' sampling cycle is free
========================================================= ====================================== ==================

6. Review of release 1.1
========================

Release 1.1 copies the clock gates of the pipeline stages by region, which departs from the plan's one gate
per stage enable, and pads register paths with delay cells. A reader who had no part in the change worked
cases through the flow, the specification and the routed layout of r15. The findings are listed in the
following table.

========================================================= ====================================== ==================
Case                                                      Fix or state                           Covered by
========================================================= ====================================== ==================
the integration notes gave release 1.0's clock latencies, fixed: the notes give the latencies of  make
11.1 ps early at FF and 42 ps at SS for the 1.1 layout,   the release 1.1 hand-off set           handoff-check
so the SoC's lane hold and report setup would lose that
the draft of r15 quoted a clean-checkout run before       fixed: r15 quotes the clean-checkout   r15
that run had ended                                        ``make signoff`` of the release commit
regions of 29 and 30 registers span up to 53 x 90 um,     fixed in the specification: halving    make
since halving stops under 32 registers                    stops at 50 um or under 32 registers   hold-groups
copies of consecutive stages can still part high in the   stated in the specification; 343       make
tree (``g_bins_gate[6]`` and ``[7]`` copy 1 at level 3,   buffers pad such paths, hold at FF     hold-groups,
279 ps unshared)                                          +13.9 ps                               sign-off slack
27 enables drive 113 gates instead of 27                  no fault found: enable setup at SS     sign-off slack,
                                                          +217 ps and hold at FF +86.7 ps or     equiv, scan shift
                                                          more, equivalence passes, scan shift
                                                          clocks all 15,300 register pins
========================================================= ====================================== ==================

The delay cells were not classified by path in this review, and the per-copy latency and power were not
measured.

7. Review of release 1.2
========================

Release 1.2 changes the arbitration of the stream table so that stream writes never hold the issue
(specification, sections 1.8 and 2.3). A reader who had no part in the change got the specification and
the change only, and worked the cases of the change through them cycle by cycle: a write at each edge from
12 before to 12 after a run start of its entry, for 64-bin and 128-bin streams, two and four writes to one
entry, a write next to a clear of the entry's tags, a write with a status request behind it, writes at the
link's full packet rate, and a core reset with a write waiting. The findings are listed in the following
table. The specification was corrected before the RTL patch was committed.

========================================================= ====================================== ==================
Case                                                      Fix or state                           Covered by
========================================================= ====================================== ==================
64-bin stream in back-to-back bursts, write at the edge   fixed in the specification: the        bench
where the forward window ends: the new run's floor could  window gives the edges (``W - 8`` to    ``write_timing``
be read as the dropped write-back or the table's old      ``W - 2``), and a write-back produced
value                                                     at ``W`` is still forwarded
write at ``L + 10``, the edge where a write-back of its   fixed: every write-back produced at    bench
entry is produced: no outcome, and one reading lost the   ``W`` or later is dropped, and the     ``write_timing``
whole packet under the write-back                         table's port edges are given
edge store of a stream of several entries: the interface  fixed: the interface refers to         bench
dropped the edge write by the run's own entry, the        section 1.5, which keys the drop to    ``write_meetings``
specification by the stream's first entry                 the first entry's writes
edge-store drop had no end in time                        fixed: writes at ``b + 1`` to          bench
                                                          ``L + 10`` drop it, and the store's    ``write_timing``
                                                          write and read edges are given
a stream whose length changes while its bursts arrive     stated in the specification and the    bench
can compare its first bin with a last bin of the old      integration notes: change a length     ``write_meetings``
length once                                               only while the bursts are stopped      (release 1.3)
latency figures disagreed by one cycle and left out the   fixed: one figure in section 1.8,      bench
synchronizer's extra cycle                                counted from the decoder edge ``K``    ``write_timing``
status report behind a write no longer marks the end of   stated in section 1.8, the interface   bench
the old settings: reports of the runs in flight follow    table and the integration notes        ``write_meetings``
the edge at which a queued packet reaches the decoder     given for a stream write (the second   bench
was not given                                             edge after it took effect)             ``write_skew``
========================================================= ====================================== ==================

The reviewer found every other case sound, among them two and four writes to one entry, writes at the
link's full packet rate with no hold, a clear next to a write, and a core or link reset with a write
waiting.

8. Release 1.3: open edges of release 1.2
=========================================

The bench of release 1.2 kept parallel readings where the documents left an edge open. Each edge was
settled from the release 1.2 RTL, by reading it and by simulation with the decoder, the table port and
the synchronizer observed, and the outcome now stands in the interface description (section 4) as
release 1.3 wording of release 1.2 behaviour. The bench's model takes that one outcome and the bench
fails when the model opens a second reading. Directed trials place a stream write where the status
edge, the clear edge or the dropped write-back rule decides which run takes the written floor, and the
bench was seen to fail with the model's status or clear edge one late and with dropped write-backs
counted. None of the outcomes is one that software should not see, so release 1.3 adds no finding for
the metal-only fix. The cases are listed in the following table.

========================================================= ====================================== ==================
Case                                                      Release 1.2 behaviour                  Covered by
========================================================= ====================================== ==================
edge at which the decoder takes the packet behind a       the edge after the status report       bench
status request                                            enters the buffer                      ``write_timing``
edge at which the decoder takes the packet behind a       the second edge after the bank         bench
clear                                                     captures the clear's last tag          ``write_timing``
a floor write-back that a stream write dropped, for a     never counts, and never takes a port   bench
later write's port rule                                   edge                                   ``write_timing``
a floor write-back that a stream write dropped, for the   never counts                           bench
table-port hold                                                                                  ``dropped_hold``
                                                                                                 (release 1.4)
late cycle of the crossing FIFO's synchronizer            never in simulation; in silicon one    every bench run
                                                          edge free with the clock phase, which  (no second
                                                          the latency bound already allows       reading)
a stream whose length is cut while its bursts arrive      as specified: the next first bin is    bench
                                                          compared once with the old length's    ``write_meetings``
                                                          last bin, and is a peak one burst
                                                          later
========================================================= ====================================== ==================

9. Release 1.3: redundant logic found by proof
==============================================

Mutation testing of release 1.2 left mutant 91 alive in the new edge-store logic. The mutated netlist
takes the compare out of one history tap only, tap 1 of the recent-invalidation check, which run r16 had
read as all nine taps. ``make prove-edge-store`` proves with SymbiYosys (abc pdr, and abc scorr then pdr)
that the detector's reading of the edge store and every detector output are the same with and without
it, and the same proof fails on an inverted compare (run r17). The finding is listed in the following
table.

========================================================= ====================================== ==================
Case                                                      Fix or state                           Covered by
========================================================= ====================================== ==================
history tap 1 of the edge store's recent-invalidation     redundant compare, open for the        proof
check (``history_entry[1] == recent_entry``): tap 0 or    metal-only fix or the next RTL         ``prove-edge-``
tap 2 of the same run, or the write block of a run of one release                                ``store``
bin, covers every write that it flags; failing case none
========================================================= ====================================== ==================

10. Release 1.4: status counters that restart
=============================================

Release 1.3 counts FIFO overflows, tag mismatches, hold cycles and dropped reports in 16-bit counters that
stop at 65535 and are cleared only by the core reset. Release 1.4 restarts them at each status report's
snapshot edge (interface, sections 3 and 4, and specification, section 1.8). A reader who had no part in the
change got the requirements, the interface and the specification, and worked the new rule through them
edge by edge: a status request and an event at the same edge and one edge on either side, saturation inside
an interval, two status requests in a row, a status request with a core reset before, at and after the
snapshot edge, a dropped status report, a link reset alone, and scan shift. The findings are listed in the
following table. The documents were corrected and the drop's register moved before the RTL patch was
committed.

========================================================= ====================================== ==================
Case                                                      Fix or state                           Covered by
========================================================= ====================================== ==================
a gateway runs for months: once a 16-bit counter stands   fixed in release 1.4: the four         bench
at 65535, software sees no new event of its kind without  counters restart at each snapshot      ``intervals``
a core reset, which also clears the stream table and      edge, metal-only on the release 1.3
every context                                             spares
a status request right behind a dropped status report:    fixed: the drop goes to the counters   bench
the drop passed two registers, was taken at the second    unregistered and is taken at           ``intervals``
request's snapshot edge ``S + 2`` and fell one interval   ``S + 1``, before that snapshot; a pin
late                                                      of one register moves in metal
a link reset alone discards a request in the packet       stated in the interface's table: the   not driven
FIFO (no snapshot) or a report after its snapshot (its    first status report after a link
counts lost, not counted); software cannot tell which     reset covers an interval of unknown
                                                          start. A status sequence number needs
                                                          16 new registers, which a metal-only
                                                          fix cannot clock
the edge at which each counter takes its event was not    fixed: a table in section 1.8 of the   bench
given (overflows and mismatches are taken two edges       specification                          ``intervals``
after the flush)
the core reset row promised a report to any request       fixed: only a report that reached the  not driven
whose report had entered the buffer, but the reset        link's output stage is sent, with its
clears the buffer                                         interval from before the reset
"every event is counted once, in exactly one report"      fixed: once, in exactly one interval;  none
fails at saturation and for lost reports                  lost reports and saturation stated
the bins difference across a missing status report        stated in the interface                none
spans two intervals of the 16-bit counts
after scan shift the counters and the decoder hold        stated: both resets at their minimum   scan shift
shifted data                                              length before functional traffic       simulation
                                                          (interface, section 5.5)
========================================================= ====================================== ==================

The bench of release 1.4 drives each counter's events one edge before, at and after a snapshot edge and
again in the next interval, saturation of the dropped-report counter followed by a restart, and a status
report dropped at a full buffer with a second request behind it (``intervals`` and ``saturation``). A further
trial, ``behind_drop``, raises rpt_ready at later edges in each attempt until the first of two requests
is dropped. Its first attempt, 8 edges before the snapshot, fails: the block drops the first status report
where the model's report buffer has room, so the second report counts a drop that the model does not
expect. The slot that the report buffer frees after rpt_ready rises reaches the core through the crossing
FIFO, and the documents gave no edge for it. In release 1.5 the waveform of that attempt showed the bench
wrong, not the block (run r19). At 0.909 ns the block keeps the first status report and drops the second,
since the freed slot is free for a write at the fifth clk_core edge after the clk_link edge that follows
the transfer, and the second report tried one edge earlier. The trial judged the closing status report,
which counts that drop, with drops already barred, and it read the last report rather than the one right
behind the drop. The interface's meeting table now states the edge and its range across the crossing, a
bench correction after the release 1.4 bench patch judges the report right behind the drop, and the
trial is among the sign-off runs of the release 1.4 and speed grade configurations.

The reviewer found the other cases sound: an event one edge before, at and after the snapshot edge is
counted once, a counter at 65535 reports 65535 and restarts, snapshots of back-to-back requests stand at
least three edges apart, a core reset at or after the snapshot edge clears the counters and withdraws the
report, detection reports dropped behind a waiting status report fall in the next interval, and the bins
counter and the detection sequence numbers keep their release 1.3 behaviour.

11. Release 1.5: speed grade at 1.2 GHz
---------------------------------------

The plan of the speed grade (specification, section 5.8) was read by one reviewer against the
requirements, the plan, the product's limits and constraints and the proposed limits of the speed grade,
with the release 1.4 figures. The findings are listed in the following table, with the run or test that
covers each.

========================================================= ========= ==================================== ==========================
Case                                                      Severity  Fix                                  Covered by
========================================================= ========= ==================================== ==========================
S1: the stage budget was the product's, about 760 ps of   serious   about 680 ps of logic less local     gap profile of the
logic at 0.833 ns; a 760 ps stage needs 886 ps with                 skew, the read row with the          release 1.4 layout by
setup, clock to output and derate, so the rule selected             measured skew of the far bank, and   class before any change,
nothing while the worst path (+45.7 ps at 0.909 ns)                 the work list from the release 1.4   and placed timing at SS
misses by about 30 ps                                               layout timed at 0.833 ns             (run r19)
S2: a stage added to the read-to-write-back loop moves    serious   every cycle count kept, no stage     the locked bench on the
the collision after a burst cut after n bins from                   added to the loop; a loop path that  speed grade's RTL and
n + G = 13 to 14, and the cut-burst run fails on its                no retiming meets goes to the        netlist, and the project's
hold count and edge bins                                            best-period fallback                 read-to-write-back check
                                                                                                         at 14 cycles
S3: the limits did not hold the SoC slot: a die area of   serious   die area held between 110,780 and    sign-off's frozen and
at most 110,790 um2 passes a 740.0 x 149.7 um die and any           110,790 um2, and a [frozen] table    goals checks, and the
pin move                                                            from the release 1.4 final DEF       LEF abstract compared
                                                                    keeping ports, pins, pin order and   with release 1.4's
                                                                    outline
S4: the bound of 909 ps on the reset ports would stay     serious   every figure equal to the clk_core   a search of the speed
beside the two crossing bounds, so an 880 ps reset path             period changes, the reset bound      grade's constraints for
would pass at 0.833 ns                                              included; section 5.8 lists each     909 in the release, and
                                                                    changed line                         sign-off's timing of the
                                                                                                         reset paths
the macros were counted as a lever, but the bank row      minor     stated: the macros stay, the read    run r19
takes 702 of the 712 um and the banks stand flush with              chain and write bus keep about
the north edge                                                      330 um
the unshared clock derates cost 44.3 ps, 5.3% of the new  minor     a shorter common path is kept in     run r19
period, and a shorter common path helps mainly the                  reserve for the center column
center column
========================================================= ========= ==================================== ==========================

The speed grade needed no RTL patch (run r19), so no logic moves across a stage boundary where a case of
the interface's meeting table is decided, and no further review of a patch was held.

12. Release 1.6: low-power revision at 1.1 GHz
----------------------------------------------

The power recovery plan of the low-power revision was read by one reviewer against the requirements, the
plan and the project's run records, with no flow run. Four serious faults and one minor one were found,
and each is fixed in the plan (specification, section 5.9). The power profile of the release 1.4 layout
(run r20) then added two findings of its own. All are listed in the following table, with the run or test
that covers each.

========================================================= ========= ==================================== ==========================
Case                                                      Severity  Fix                                  Covered by
========================================================= ========= ==================================== ==========================
P1: the workload carries a bin on all but about 400 of    serious   idle-cycle levers dropped, the bar   the power profile of the
its 23,998 cycles, so operand isolation and held buses              set at 92.0 mW, every lever bounded  release 1.4 layout and its
save at most about 0.6 mW, and hold buffers and tree                from the profile before any change,  bounds table (run r20,
cells were put at 0.6 and 0.3 mW; against a bar of                  and a miss recorded at once if the   make lp-profile)
90.0 mW that left 3.3 mW to levers that were not sized              bounds fall short
P2: an early clock at the input registers cannot clear    serious   the lever is dropped, and the input  sign-off's port-register
the port hold at FF within the window: about 47 ps of               registers stay on ungated leaves at  skew check on the
offset is needed for +10 ps, beyond the 45 ps                       the mean arrival                     revision's layout
port-register window, and the same tree offset is about
73 ps at SS
P3: a gate that synthesis inserts has its test pin        serious   every gate is written in the RTL     the scan shift simulation
unconnected, so with scan_en high its registers miss                patch through the clock gate         on the revision's layout
shift edges whenever the enable's own flop holds 0                  wrapper with its test enable on      and the lockstep run of
                                                                    scan_en; the hold padding of each    both RTLs
                                                                    split clock path is counted against
                                                                    its gain
P4: a new tree moves the latency that the SoC balances    serious   each clock's mean register arrival   the project's clock report
to; tree changes moved it by +42 ps in release 1.1 and              stays within 10 ps of release 1.4's  on both layouts and their
-47 ps in the speed grade, and a tree 15 ps later at FF             at SS, TT and FF                     comparison (make
takes that from the antenna inputs' hold in the SoC                                                      lp-arrivals), seen to fail
while the block's own sign-off still passes                                                              on a mean moved 10.5 ps
moving clock gates to their registers' centroid raised    minor     gates stay next to their enable      run r20
the latency from 492 to 516 ps and the register hold                logic; the first lever adds no gate
padding from 343 to 546 buffers in release 1.1
the plan's bound for the tree cells (0.3 mW) is their     profile   the tree is not taken as a lever,    run r20
leaves' own power; with the nets that they drive, the               since fewer leaves at the same mean
tree buffers draw 8.5 mW, and a tree of fewer leaves                arrival need a new tree (P4); the
sheds at most 2.1 mW                                                gates that follow the data stop the
                                                                    leaves below them instead
the held registers are mostly behind gates that open on   profile   the stage gates of the contexts in   the lockstep run of both
every bin: the contexts in flight keep their word on                flight, of the selected word and of  RTLs, the locked bench on
about 98% of their enabled edges, because most contexts             the write word open only when the    the revision's RTL and
of a burst are equal from bin to bin, so valid-based                word would change; an enable that    netlist, and the power
enables cannot stop them                                            compares a stage's input with its    check (run r20)
                                                                    word keeps every output as it was
the revision's own tree reached clk_core 38.5 ps sooner   layout    each clock is trimmed after the      make lp-arrivals on each
and clk_link 14.5 ps later at SS than release 1.4's, so             tree to release 1.4's means on       attempt (run r20); clk_link
P4's limit fails on a tree drawn from the changed                   placement estimates, by buffers at   was 12 to 20 ps late in five
placement although no gate was added                                the port or larger buffers on a      attempts and +0.5 to +4.1 ps
                                                                    level; the leaves are made fuller;   with the trunk sized on the
                                                                    the ECO stage sizes clk_link's trunk routed wires (attempt 6)
                                                                    again on the extracted wires
========================================================= ========= ==================================== ==========================

13. Release 1.7: the low-power revision in the field
----------------------------------------------------

The plan for release 1.7 (specification, section 5.10) was reviewed against the requirements, the plan,
the specification, the release 1.6 run record, its RTL patch and the locked bench, with no flow run. The
lever was worked through against every use of a context's estimates (weight, metric, threshold
factor, load, update, reports, clears, a cut burst and the collision after it, resets and scan shift), and
no output changes. Two serious faults were found in the power accounting, and both are fixed in the plan.
The profile of the trained scenario (run r21) then added two findings of its own. All are listed in the
following table with the lesser points, each with the run or test that covers it.

========================================================= ========= ==================================== ==========================
Case                                                      Severity  Fix                                  Covered by
========================================================= ========= ==================================== ==========================
F1: on the trained scenario bins t and t+1 carry the      serious   the bound is the whole clock power   the bounds of the trained
stale estimates of two unrelated channels, so a stage               of the eleven stage groups, scaled   profile (run r21, make
gate opens on almost every bin while about half of the              by the share of bins whose word and  power-scenarios)
224 estimate bits keep their value; a bound from idle               the word before both lack a valid
register edges reads about 2.5 of the groups' 5.0 mW,               estimate, less the comparators and
falls below 2.8 mW with the comparators switching, and              the zero select, and compared with
would drop a lever worth about 4 mW; the bound was also             2.8 mW less release 1.6's margin
taken against release 1.6 while the target is against               below release 1.4 on that scenario
release 1.4
F2: sign-off adds 3 mW per bank and 1.5 mW per table      serious   the idle figure given to the SoC is  the idle row of the power
(51.0 mW) to every macro whatever its activity, so an               sign-off's power less the 51.0 mW    table by scenario (README
idle figure would carry about 51 mW that the stopped                of adders, and both figures are      and integration notes,
macro clocks do not draw                                            stated                               run r21)
a sign-off bench cannot reach inside the design, so the   minor     the invariant is asserted on every   make lp-lockstep, and
invariant (a context read with estimate-valid 0 holds               bank read of the revision's RTL in   make lp-lockstep-fault on
zero estimates and a zero energy shift) is not seen by              the lockstep wrapper                 the release 1.6 patch
the locked bench
the revision's design description already holds the       minor     idle and trained are selected        make power-scenarios
twelve runs that sign-off accepts                                   through the power check's own
                                                                    settings, not as new runs
with T_acq = 64, a 64-bin entry's floor grows on every    minor     the training phase keeps fewer than  the trained test's own
upchirp once 16 or more of its bins carry tones                     16 tones per entry per upchirp       checks
(F' - F = [(4k - 64)F + (64 - k)N] / 128 for k tones
over a noise metric N)
on the trained scenario release 1.6 draws 105.57 mW       profile   the lever of the plan, measured on   the trained power of the
against 105.20 mW for release 1.4, so none of its                   the revision's layout against        revision against release
6.0 mW saving holds in the field; the bank write and                release 1.4's trained figure         1.4's (make power-trained,
read buses take 7.96 mW of the 16.8 mW that the                                                          run r21)
trained scenario adds
the plan's bound (2.30 mW) falls short of the 3.17 mW     profile   the miss is recorded; the lever is   ``signoff/pending``
needed, limited by the comparators (1.69 mW), because               taken, since the same zero words     (lp_trained_bound) and
the rule leaves out the buses and register data that                stop the buses                       make power-trained
follow the words                                                                                         (run r21)
========================================================= ========= ==================================== ==========================

14. Release 1.8: faults of the release 1.4 RTL found in simulation
------------------------------------------------------------------

Three faults of the RTL that every release from 1.0 to 1.7 carries were found by simulating cases that the
plan and the specification allow, not by a review of the plan. They are listed in the following table,
each with the fix of release 1.8 and the test that fails before it and passes after it.

========================================================= ========= ==================================== ==========================
Case                                                      Severity  Fix                                  Covered by
========================================================= ========= ==================================== ==========================
after the sweep or a flush, bursts that follow each other serious   a bin whose tag is a multiple of 64  bench ``reopen``,
in tag order have no start bin, so the lanes are never              is a start bin, so the lanes reopen  ``reopen_streams``,
admitted again: a 4096-bin stream gave no issued bin 9000           at the next common entry start after ``reopen_mismatch``
cycles after a core reset                                           eight quiet edges (specification,
                                                                    section 1.7)
a bin whose tag was issued 1 to 12 cycles earlier reads   serious   the issue is held while a bin of the bench ``in_flight``
the context before that bin's write-back: a burst cut               head's tag is between issue and
after 1 to 12 bins and followed at once by the full burst           write-back, each cycle counted as a
confirmed one tone twice and lost an update                         hold (specification, section 2.3)
the far copy of a reset alone was asserted two far edges  serious   the far copy clears two flops of the bench ``reset_status``,
after the fall, so the far side took entries that the               far clock at once and a third        make lp-lockstep and
reset discards and, with a later copy than the pointer,             retimes them: asserted at the first  lp-lockstep-crossing-fault
an old entry at a cleared pointer                                   far edge, blocking from the second
                                                                    (specification, section 4.2)
the bench let four reports through after a core reset and serious   the budgets are the interface's      bench ``resets_report``,
six be lost at a link reset, so no bench run could fail             figures (section 5)                  ``resets_crossing``
on the third fault
========================================================= ========= ==================================== ==========================

The third fix cannot block the far side at the fall itself: a flop of the far clock must take the reset
before the far side's handshake and pointers act on it, or a fall near an edge could leave a report half
loaded. The interface therefore allows the far side one edge after the fall and states the edges, and
the bench's budgets follow it.

The changed sections of the specification and the interface were then read by one reviewer against the
requirements, with no run and without the RTL or the bench, working admission with skew, the new hold
against the other holds, clears and overflow, and each reset at both crossings. The reviewer found the
three rules sound and the documents wrong or open in the places listed in the following table, each now
stated once.

========================================================= ========= ==================================== ==========================
Case                                                      Severity  Fix                                  Covered by
========================================================= ========= ==================================== ==========================
a stream's first tag admitted after a flush, or held      serious   section 1.7 and the meeting table    bench ``in_flight``,
after a cut burst, was said to have no left neighbour,              keep the edge store as the first     ``reopen_mismatch``
while section 1.5 gives it the edge store, so a tone                tag's left neighbour
could be a peak in one reading and not in the other
a status request taken from the packet FIFO at the first  serious   the meeting table's row follows      not tested: the bench
clk_core edge after a link reset takes effect by section            section 5.3                          ``reset_request`` from
5.3 but was discarded by the meeting table                                                               release 1.9
with the fall in the far flop's resolution window, a      minor     section 5.2 and the meeting table    bench reset budgets (no
report taken at the first clk_link edge can be followed             state the window's edge              trial hits the window)
by one loaded at the second, which the core-reset outcome
did not allow for
the context-in-flight hold overflows a FIFO first when    minor     section 2.3 gives the bound and the  not tested (``in_flight``
the lanes are skewed by c + 1 edges or more, so 13 holds            held bin's fate                      runs at skew 0)
is not always the outcome
the interface readmitted at entry starts only, while      minor     the interface names the next start   bench ``reopen_mismatch``
section 1.7 admits each lane at its next start bin, a gap           bin, an entry start under the
start too                                                           contract
ambiguous: a disabled bin's hold, the edge at which a     minor     each stated (specification 1.7 and   not tested apart
report leaves the buffer at a link reset, a bin at the              2.3, interface 5.3)
flush edge, a packet accepted just before a link reset
========================================================= ========= ==================================== ==========================

15. Release 1.9: the fixes on the product and the speed grade
-------------------------------------------------------------

Release 1.9 changes no rule of the plan: it applies the fixes of section 14 to the product and the speed
grade and lays both out again (specification, section 5.12). One reviewer read the changed documents, the
build and sign-off files and the new bench test against the requirements and the interface, with no run,
and reported the faults in the following table, each fixed before the release run.

========================================================= ========= ==================================== ==========================
Case                                                      Severity  Fix                                  Covered by
========================================================= ========= ==================================== ==========================
figures of release 1.9 quoted with no run record behind   serious   run record r23 and the sign-off      run r23
them, and the speed grade's sign-off rows still release             records of both layouts
1.5's
``make handoff`` and the product's hand-off wrote one     serious   the product's hand-off goes to       ``make final-handoff``
folder from two layouts, so a stale set could be                    ``build/spare/handoff``
delivered
the integration notes gave release 1.2's and 1.4's        serious   sections 1 and 2 give release 1.9's  ``make final-handoff-check``
timing and IR figures as the block's, and named hand-off            figures and targets
targets that no longer exist
``reset_request`` accepted a request due at the first     minor     the first-edge trials require the    bench ``reset_request``
clk_core edge after a link reset as taken or discarded,             request to take effect
while section 5.3 says it takes effect
the status section listed release 1.1's cell, skew and    minor     figures of release 1.9, the earlier  README
overflow figures and targets that no longer exist                   items marked as release 1.4's
configurations and make files of releases 1.2 to 1.4      minor     each marked as run at commit 814c798 none (outside the build)
left in the tree would judge the wrong start at HEAD
the frozen tables kept no macro place, though the slot    minor     ``placement`` kept as well           sign-off frozen
holds the 18 macros
the arrival check read the clock report of a folder that  minor     the product's checks go to           ``make arrivals``
``make checks`` also writes                                         ``build/spare/checks``
the synthesis hook named a fixed folder                   minor     it follows the stamp folder          CI flow
the slot file did not name the DEF it came from, and a    minor     the header gives the source's md5,   ``scripts/slot_def.py``
macro on several lines would be cut silently                        the generator refuses such a macro
========================================================= ========= ==================================== ==========================

