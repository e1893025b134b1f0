=====================================
saida_pdet interface
=====================================

This document gives everything that is seen at the ports of saida_pdet: the pins, the packet and report
formats, the counters, and the outcome wherever two requests can meet on one resource or a reset meets a
transfer. Function and arithmetic are given in the specification (document *saida_pdet preamble
detector*), whose names are used here. A rule marked "release 1.8" holds for the low-power revision from
release 1.8 and for the product and the speed grade from release 1.9 (specification, section 5.12).

1. Ports
========

The ports are listed in the following table, grouped by edge.

================================ ===== ========= =========================================================
Port                             Dir   Clock     Function
================================ ===== ========= =========================================================
antN_bin[19:0], N = 0..7         in    clk_core  bin of antenna N, I in [19:10], Q in [9:0]
antN_tag[11:0]                   in    clk_core  bin tag (context index)
antN_valid                       in    clk_core  bin valid, no backpressure
pkt_data[63:0]                   in    clk_link  configuration packet
pkt_valid                        in    clk_link  packet valid
pkt_ready                        out   clk_link  packet accepted when valid and ready are high
rpt_data[127:0]                  out   clk_link  report
rpt_valid                        out   clk_link  report valid
rpt_ready                        in    clk_link  report taken when valid and ready are high
clk_core                         in              core clock, 1.1 GHz
clk_link                         in              link clock, 625 MHz, asynchronous to clk_core
rst_core_n                       in    async     core reset, active low
rst_link_n                       in    async     link reset, active low
test_mode                        in    static    0 in function, 1 in scan
scan_en                          in    static    scan shift enable
scan_in[7:0]                     in    (shift)   scan chain inputs, chain 7 on clk_link
scan_out[7:0]                    out   (shift)   scan chain outputs
================================ ===== ========= =========================================================

A handshake transfers a word on a rising clk_link edge at which valid and ready are both high. rpt_valid
stays high and rpt_data stays unchanged until the report is taken, and it is low for at least one cycle
after each report is taken, so at most one report is sent every two clk_link cycles. pkt_ready may fall
without a transfer.

2. Packets
==========

Each packet is one 64-bit word. The opcode is pkt_data[63:60]. The following table lists the packets.

====== ================ ===================================================================================
Opcode Packet           Fields
====== ================ ===================================================================================
1      stream write     [59:54] entry, [53:30] floor, [29:22] t_acq, [21:14] t_trk, [13:10] p_confirm,
                        [9:6] length k, [5] enable; the other bits are ignored
2      clear range      [59:48] first tag, [47:36] last tag; clears every context from the first tag to
                        the last, none if the last is below the first
3      status request   queues a status report
others (ignored)        accepted and discarded
====== ================ ===================================================================================

A stream write sets every field of the entry (section 3.2 of the specification) and makes the entry's edge
store invalid. Its latency and its outcome for the runs of the entry in flight are given in section 1.8 of
the specification. A clear writes the zero context word. Packets take effect one at a time, in the order of
acceptance.

3. Reports
==========

Each report is one 128-bit word, type in rpt_data[127:124]. Unlisted bits are zero.

=============== ======== ========================================================================
Report          Bits     Field
=============== ======== ========================================================================
detection       127:124  1
                123:112  tag
                111:88   metric M
                87:64    floor F at the start of the bin's run
                63:60    persistence count n' after the bin
                59       1 if the metric was taken with a valid estimate
                15:0     sequence number of the bin: bins issued before it since the core reset,
                         modulo 2^16
status          127:124  2
                95:64    bins issued (bins combined), modulo 2^32
                63:48    FIFO overflows
                47:32    tag mismatches
                31:16    hold cycles
                15:0     dropped reports
=============== ======== ========================================================================

The counter of bins issued counts from the core reset, modulo 2^32, so software takes differences. The
four 16-bit counters (changed in release 1.4) count the events of one interval, from the core reset to the
first status request's snapshot edge and then from each snapshot edge to the next, and each stops at 65535
within its interval. A status request takes its snapshot at one clk_core edge, ``K + 1`` in the edges of
section 1.8 of the specification. The report carries every counter as it stood before that edge, and at
the same edge the four 16-bit counters restart. An event that a counter takes at the snapshot edge is the
first of the new interval, so every event falls in exactly one interval. The edge at which each counter
takes its event is given in section 1.8 of the specification. An interval's counts are lost with its
report when the report is dropped or discarded by a reset (section 4), and events beyond 65535 in one
interval are not counted. The bins difference between two status reports spans the same edges as the
second report's 16-bit counts only when no status report is missing between them. The core reset clears
every counter. In releases 1.0 to 1.3 the 16-bit counters were cleared only by the core reset and stayed at
65535 once they had reached it.

Reports leave in the order in which they entered the report buffer. A detection report enters the buffer one cycle after the bin's decision, a status report
in the first cycle after its request takes effect in which no detection report enters.

4. Meeting requests
===================

The outcome where requests meet on one address or resource is given in the following table.

=================================================== ======================================================
Case                                                Outcome
=================================================== ======================================================
clear of a context whose read-modify-write is in     the clear is written after the write-back, so the
flight                                               context is zero afterwards; a bin issued after the
                                                     clear sees a zero context
clear and a bin of the same tag issued later         a bin issued after the clear has taken effect sees a
                                                     zero context; one issued before the packet was
                                                     accepted sees the old one; between the two, either
stream write to an entry that a run is using         the run keeps the settings and floor it started with
(changed in release 1.2)                             and its floor write-back is dropped, so the written
                                                     values stand; no bin is held; the edge store follows
                                                     section 1.5 of the specification
stream write and a bin of the entry issued later     a run whose first bin is issued at or after the edge at
                                                     which the write takes effect uses the written values
stream write and a floor write-back of the entry     the write-back is written first, then the write; one
                                                     produced at the write's edge or later is dropped
stream write and a floor write-back that an earlier  the dropped write-back never enters the table's
stream write dropped (release 1.3 wording of         buffer, so it neither keeps the write off the table's
release 1.2 behaviour)                               port (section 2.3 of the specification) nor counts as
                                                     waiting for the table-port hold
stream writes at the link's full packet rate to      no bin is held; each write takes effect at most 12
entries of live streams (changed in release 1.2)     clk_core edges after it reaches the core's decoder, and
                                                     later packets wait in the crossing FIFO behind it
packet written into the crossing FIFO (release 1.3   it reaches the core's decoder at the third clk_core
wording of release 1.2 behaviour)                    edge after the clk_link edge that writes it (edge K of
                                                     section 1.8 of the specification), if the decoder is
                                                     idle. A clk_link edge inside the resolution window of
                                                     the first synchronizer flop makes K the fourth edge.
                                                     The edge depends on the phase between the clocks, so
                                                     software must allow for the fourth. Simulation of the
                                                     RTL and of the netlists always gives the third.
status request after a stream write                  its report follows the write's edge; detection reports
                                                     of runs in flight at that edge can follow it
status request after other packets                   its report is queued after they have all taken effect
packet behind a status request (release 1.3 wording  the status report enters the report buffer, or is
of release 1.2 behaviour)                            dropped at a full one, at the first edge from K + 2 on
                                                     at which no detection report enters, K being the edge
                                                     at which the request reached the decoder. The decoder
                                                     is idle again from the edge after that.
packet behind a clear (release 1.3 wording of        the clear writes its tags in order from edge K + 2 on,
release 1.2 behaviour)                               each at the first edge that section 2.4 of the
                                                     specification allows, and takes effect when the bank
                                                     captures the write of its last tag at the edge after.
                                                     The decoder is idle again from the second edge after
                                                     that. A clear whose last tag is below its first and a
                                                     packet of another opcode leave it idle from K + 1.
two packets to the same entry or tag                 applied in order, the later one wins
bank collision (outside the burst contract)          the aligner holds its heads one cycle, counts a hold;
                                                     both neighbours of the held bin's gap are edge bins
a bin of a tag whose previous bin is still between   the aligner holds its heads until the previous bin
issue and write-back (outside the burst contract,    was issued 14 cycles earlier, 13 holds for a bin
release 1.8)                                         issued in the next cycle, each counted; the bin then
                                                     reads the context that the previous bin wrote back.
                                                     The bins on either side of the gap are not each
                                                     other's neighbours, and a stream's first tag still
                                                     takes the edge store (section 1.5 of the
                                                     specification). With skewed lanes the hold can
                                                     overflow a FIFO first (section 2.3)
table port full (outside the burst contract)         as a bank collision
tag mismatch among the eight heads                   counted once; all eight FIFOs are flushed and the
                                                     lanes are blocked until their next start bins after
                                                     eight quiet edges, a common entry start under the
                                                     burst contract (section 1.7 of the specification)
bin at a full FIFO (overflow)                        counted once; the bin is discarded, all FIFOs are
                                                     flushed and the lanes blocked as for a mismatch; a FIFO
                                                     that holds 16 bins is full even when its head is issued
                                                     at the same edge
mismatch and overflow in the same cycle              both counted, one flush
report buffer full                                   the new report is dropped and counted
report taken on the link while the report buffer is  the place that it frees reaches the core through the
full                                                 report crossing FIFO. The buffer reads the next report
                                                     for the crossing FIFO at the first clk_core edge,
                                                     from the third after the clk_link edge that follows
                                                     the transfer, at which no report enters. A report
                                                     that enters at the second edge after that read, or
                                                     later, finds the place free, and one that enters
                                                     earlier is dropped. With no report entering, this
                                                     is the fifth edge. A clk_link edge in the resolution
                                                     window of the first synchronizer flop makes it the
                                                     sixth. Counted from the transfer the earliest edge
                                                     is the sixth or seventh clk_core edge, with the
                                                     phase of the clocks, so of two status requests in a
                                                     row either report, or neither, can be dropped
status request and a counted event at the snapshot   the event is counted in the next interval and shows in
edge (changed in release 1.4)                        the next status report, not in this one
status request while a 16-bit counter stands at      the report shows 65535 and the counter restarts at the
65535 (changed in release 1.4)                       snapshot edge, so events after it are counted again
two status requests in a row (changed in release     the second takes effect only after the first report
1.4)                                                 entered the report buffer or was dropped; the second
                                                     report carries the events between the two snapshot
                                                     edges
status report dropped at a full report buffer        the counts of its interval are lost with it; the drop
(changed in release 1.4)                             is counted in the next interval's dropped reports, so
                                                     software learns of it from the next status report and
                                                     from the missing one
status request right behind a dropped status        the drop is taken at the edge after it, before the
report (changed in release 1.4)                      second request's snapshot edge, so the second report
                                                     counts it
status request and a core reset                      the core reset wins and clears the counters. A
                                                     request gives a report only if its report has reached
                                                     the link's output stage by the first clk_link edge
                                                     after the fall, or the second in the resolution
                                                     window (section 5.2); that report is sent and
                                                     carries its interval from before the reset
status request and a link reset alone (changed in    a request that the core takes from the packet
release 1.8)                                         crossing FIFO at the first clk_core edge after the
                                                     fall, or the second in the resolution window, takes
                                                     effect (section 5.3); one still in the FIFO after
                                                     that is discarded and takes no snapshot; a report in
                                                     the report crossing FIFO or the output stage is discarded
                                                     with its interval's counts, and the drop is not
                                                     counted. Software cannot tell the two apart, so the
                                                     first status report after a link reset covers an
                                                     interval of unknown start and serves only to begin
                                                     the next one
detection and status report in the same cycle        the detection report enters first
=================================================== ======================================================

5. Resets
=========

5.1 Minimum length
------------------

Each reset port must be held low for at least 8 cycles of the slower clock of the mode: 12.8 ns in ``func``
and 80 ns in ``shift``. A shorter pulse has no defined outcome.

5.2 Core reset alone
--------------------

While rst_core_n is low, and until the clear sweep after it has ended, the antenna lanes are ignored and
pkt_ready is low. pkt_ready falls asynchronously with rst_core_n, so no packet is accepted at or after the
first clk_link edge following the fall. Packets that were accepted before and have not taken effect are
discarded. The report buffer, the counters, the stream table and every context are cleared. The link side
takes no report from the crossing FIFO at or after the second clk_link edge following the fall (the third
when the fall lies in the resolution window of the far copy's last flop, specification section 4.2). A
report already in the output stage at the fall, or loaded into it at the first clk_link edge following the
fall, is kept: rpt_valid stays high and the report is sent in full. At most one report from before the
reset is sent, and every other report in the crossing FIFO is discarded (changed in release 1.8). When the
fall lies in the resolution window, a report loaded at the second edge is kept as well, so a report in the
output stage at the fall that is taken at the first edge can be followed by one more. The
sweep ends at the 256th clk_core edge after the core's synchronizer releases, which is the second clk_core
edge after rst_core_n rises (the third when the rise falls in the first flop's resolution window), and the
link sees pkt_ready rise within 5 clk_link cycles after the sweep ends.
After the sweep, each lane is admitted from its next start bin after eight quiet edges, which under the
burst contract is the next common entry start, a tag that is a multiple of 64 (section 1.7 of the
specification, changed in release 1.8).

5.3 Link reset alone
--------------------

While rst_link_n is low, pkt_ready and rpt_valid are low. Both fall asynchronously with rst_link_n. The
packets in the crossing FIFO and the reports in the crossing FIFO and in the output stage are discarded.
The core takes no packet from the crossing FIFO and writes no report into it at or after the second
clk_core edge following the fall (the third when the fall lies in the resolution window of the far
copy's last flop). A packet that it takes at an earlier edge takes effect, and a report that it writes
into the crossing FIFO at an earlier edge is discarded with it (changed in release 1.8). A report leaves
the report buffer at the edge at which it is written into the crossing FIFO. Reports still in the report
buffer are kept and are sent after the reset. At most five reports are lost: the four that the crossing
FIFO holds, reports written at those edges among them, and the one in the output stage. A packet
accepted at the last clk_link edge before the fall is discarded, and packets that had already left the
crossing FIFO take effect. Traffic on the antenna lanes goes on, and the core keeps detecting.

5.4 Both resets
---------------

Both resets together clear every state of the block. Each reset may be released in any order. The first
access after a reset is accepted in the first cycle in which the ready signal is high.

5.5 After scan shift
--------------------

Mode ``shift`` leaves every register of the chains, the counters among them, with the shifted data. Both
resets must be applied at their minimum length before functional traffic, and the first counter interval
begins at that core reset.

6. Throughput
=============

Under the burst contract one bin of all eight antennas is issued per clk_core cycle, so 1000 bins per 1000
cycles over a window of back-to-back bursts, with no hold, overflow or mismatch.
