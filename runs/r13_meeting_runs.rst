=================================================
r13 directed runs for meeting requests and resets
=================================================

The outcomes of section 4 of the interface description (meeting requests) were partly driven by no bench
run: a stream write to an entry in use, the table port full, clears and writes in mid-burst under
sustained traffic, and counter saturation. Three runs were added from the specification, by a writer who
had not written the RTL, and the reference model was extended where the specification states behaviour
that it lacked.

1. Runs
=======

The new runs are listed in the following table. The bench accepts at most twelve runs, so the bench now
takes a list of tests in one run, each starting from both resets with the next seed, and three pairs of
short tests share a run with the seed of their first test (``skew,mismatch``, ``boundary,offset`` and
``resets_packet,resets_report``).

=================== ==== ==============================================================================
Run                 Seed Content
=================== ==== ==============================================================================
meetings            13   stream writes to an entry in mid-run under back-to-back bursts (the run keeps its
                         floor, the next run is held and uses the written values), writes to an entry
                         whose next run starts later, clears 0 to 13 cycles after the issue of a tracking
                         context, overlapping clears of one tag, two writes to one entry, the table port
                         full with the hold between two entries, a full FIFO whose head leaves at the same
                         edge, alone and with a mismatch
saturation          14   65,851 dropped reports, the status report reads 65,535
resets_crossing     15   each reset and both at 12.8 ns, in each of 12 clk_core cycles after a packet
                         crossing and after a report enters the buffer, and 9 resets from a random state,
                         each followed by a packet in the first cycle in which pkt_ready is high
=================== ==== ==============================================================================

The hold counter's saturation is reached in ``cut``. The overflow and mismatch counters cost about ten
cycles an event, over 650,000 cycles to saturate, and are not driven to it. The bins counter is 32 bits
wide and wraps.

2. The miss and its fix
=======================

``meetings`` failed on the RTL of 8c7a475 at 16,965 ns. The table port was full at the first bin of entry 3
(tag 0C0), and the head was held for about ten cycles after the last bin of entry 2 (tag 0BF) had issued.
Model and RTL agreed on the hold. The model then reported a detection at 0BF, a hit whose neighbours on
both sides of the gap are edge bins. The RTL reported none at 0BF, and every later report differed by that
one.

The sequencer shifted its neighbour flag in every cycle, and the flag of the cycle after 0BF was set,
because the held head 0C0 follows 0BF, although 0C0 was not issued then. The detector took that empty slot
as 0BF's right neighbour, with a stale metric. The flag is now set only for an issued bin (commit
"Sequencer: a held head is no right neighbour"). This is the first change of the RTL after its freeze
(r05), and the failing run is its reason.

========================== ============= ============= ================================
RTL                        meetings      other runs    Bench time (simulation, total)
========================== ============= ============= ================================
8c7a475                    fails         pass          10.4 s
after the fix              passes        pass          13.1 s
========================== ============= ============= ================================

3. Mutants and coverage
=======================

With ``meetings`` skipped at the failing check, the mutant run caught 29 of 30 and 18 of 20 in control
logic, the same survivors (23, 91 and 98) that r07 argues unreachable, so no new run reaches them. The
figures on the fixed RTL are in the release run's record.

4. Left open
============

The outcomes that the specification leaves open, and which the bench therefore accepts in each reading,
are listed in section 5 of the design review. Two further weaknesses stand in the bench: a status request
that a link reset drops cannot be told from the next one while the counters stand still, so the random
reset loop sends none before its reset; and the core-reset check lets up to four reports survive where the
interface keeps only the one in the output stage.
