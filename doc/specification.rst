=====================================
saida_pdet preamble detector
=====================================

saida_pdet detects chirp preambles on an eight-antenna gateway. Eight FFT engines to the south deliver the
dechirped bins of each symbol in bursts, one bin of every antenna per cycle. The block aligns the eight
lanes by bin tag, reads the bin's context from one of sixteen banks, combines the antennas by maximal-ratio
combining against the stored channel estimates, compares the result with a per-stream noise floor, tests
for a local maximum over neighbouring bins and for persistence over consecutive upchirps, and writes the
updated context back. Confirmed detections are queued and sent north to the demodulators over the link,
which also carries configuration packets. The block is one flat level on ASAP7 with the metal stack cut to
M1-M7, with its core logic at 1.1 GHz.

What is seen at the ports, with every outcome where requests meet on one resource, is given in the
interface description (document *saida_pdet interface*). This document gives the function, the pipeline,
the memories and the physical plan.

1. Function
===========

1.1 Data flow
-------------

The following table lists the units in data-flow order.

==================== ============================================================================
Unit                 Function
==================== ============================================================================
lane_input (x8)      register at the pins, two transport stages toward the aligner
lane_aligner         eight skew FIFOs of 16 bins, admission, tag match, issue
context_sequencer    bank read and write scheduling, clear sweep, clears from the link
bank_pair (x8)       two context banks with their read multiplexer, address select and clock gates
combiner             per antenna the rounded conjugate estimate times the bin, adder tree, metric
detector             floor, threshold, local maximum, persistence, decision
estimate_updater     phase correction, leaky integrator, energy shift, write word
stream_table         64x256 table of stream settings and floors, its port arbitration
report_queue         64x256 report buffer and its drain
link_rx, link_tx     packet receiver and decoder, report transmitter, two asynchronous FIFOs
==================== ============================================================================

1.2 Bins, tags and bursts
-------------------------

A bin carries 10-bit I in bin[19:10] and 10-bit Q in bin[9:0], both two's complement. The 12-bit tag is
the context index. The bank is tag[3:0] and the bank address is tag[11:4].

A stream is a set of 2^k consecutive contexts (k from 6 to 12) starting at a multiple of 2^k. Its
*first tag* is the lowest and its *last tag* the highest. A burst is one whole symbol of one stream: the
2^k bins in tag order, from the first tag to the last, one bin per cycle on every lane. Bursts may follow
each other without a gap. The eight lanes carry the same tag sequence, each delayed by 0 to 8 cycles
against the earliest lane. This is the *burst contract*. Inside it no bin is held, dropped or refused.

The stream table holds one entry per 64 contexts, so entry ``e`` covers tags ``64e`` to ``64e+63``. The
entry of a bin is tag[11:6]. A stream of 2^k bins occupies 2^(k-6) entries, and each entry holds its own
floor. The stream's first tag follows from the entry's length field, because bursts start at a multiple
of their length. Every entry of a stream must hold the stream's length. Where the entries of one stream
differ, the neighbours of the bins at the ends of its bursts are free.

1.3 Combining and the metric
----------------------------

Each context holds eight complex channel estimates ``h`` of 14-bit I and 14-bit Q, an estimate-valid
bit, a persistence count and an energy shift (section 3.1). For each antenna ``a`` a weight ``w`` of
8-bit I and Q is formed, and the bin ``x`` is multiplied by its conjugate:

* with a valid estimate, ``w = rnd14(h)``, where ``rnd14(v) = clamp((v + 32) >>> 6, -127, 127)``
* without one (acquisition), ``w = rnd10(x)``, where ``rnd10(v) = clamp((v + 2) >>> 2, -127, 127)``

``p = conj(w) * x`` gives ``p.i = w.i*x.i + w.q*x.q`` and ``p.q = w.i*x.q - w.q*x.i``. The adder tree
forms ``S = sum of p`` over the eight antennas (21-bit I and Q). The metric ``M`` is an unsigned 24-bit
number:

* with a valid estimate, ``M = min((S.i^2 + S.q^2) >> eshift, 2^24 - 1)``
* in acquisition, ``M = S.i``, which is an energy sum and never negative

Dividing the squared sum by the estimates' energy (as a power of two) keeps ``M`` in the unit of bin
energy, so that a floor, a threshold and the neighbours' metrics can be compared across contexts whose
estimates differ in power by orders of magnitude. ``>>>`` is an arithmetic shift right (toward minus
infinity) throughout.

1.4 Floor and threshold
-----------------------

The detector processes bins in *runs*. A run is a maximal sequence of issued bins, issued in consecutive
cycles, with consecutive tags and the same entry. Under the burst contract every run is the 64 bins of one
entry. At the first bin of a run the detector takes the entry's floor ``F`` and settings, and sets the
accumulator ``R = F * 128``. Every bin of the run of an enabled entry then adds ``min(M, 4F) - F`` to
``R``. At the end of the run the entry's floor becomes ``min(R >> 7, 2^24 - 1)`` and is written back. A
bin is a *hit* if

    ``16 * M > F * T``

where ``F`` is the floor at the start of its run and ``T`` is the entry's 8-bit acquisition factor
``T_acq`` or tracking factor ``T_trk``, chosen by the context's estimate-valid bit. A floor of 0 stays 0
and makes every non-zero metric a hit, so a stream's configuration must give a floor of at least 1.

Every run starts from the floor and settings that the previous run of the same entry left, and from
every configuration write that took effect at or before the edge at which the run's first bin was issued.
This holds also when the next run of an entry starts in the cycle after the previous one ended (a 64-bin
stream in bursts without a gap), in which case the table's read is replaced by the value that is still
being written back. A run that is in flight when a stream write to its entry takes effect keeps what it
started with, and its own floor write-back is dropped (section 1.8).

1.5 Neighbours and the local maximum
------------------------------------

The neighbours of a bin with tag ``t`` in a stream are defined as follows.

* Left: if ``t`` is not the first tag, the bin issued in the previous cycle, if its tag is ``t - 1``. If
  ``t`` is the first tag, the metric that the last bin of the stream's previous burst left in the stream's
  edge store, if that store is valid.
* Right: if ``t`` is not the last tag, the bin issued in the next cycle, if its tag is ``t + 1``. If ``t`` is
  the last tag, the first bin of the same burst, if every bin from the first tag to ``t`` was issued in
  consecutive cycles with consecutive tags.

A neighbour that does not exist is left out of the test, so a bin next to a held or missing bin is treated
as an edge bin. The edge store holds one metric and a valid bit for each possible first entry. The last bin
of every burst writes it. A configuration write to an entry and the clear sweep make that entry's edge
store invalid. A last bin issued at edge ``L`` writes the store at edge ``L + 11``, and a first bin issued
at edge ``f`` reads it at edge ``f + 10``. A read sees the writes up to its own edge and the
invalidations up to the edge before. The last bin's write is dropped if a stream write to the stream's
first entry took effect at an edge from ``b + 1`` to ``L + 10``, where ``b`` is the issue edge of the
first bin of the last bin's run. A stream write at ``L + 11`` itself leaves the store invalid after that
edge. Note that a stream whose length is changed while its bursts arrive can compare the first bin of
its next burst once with a last bin of the old length, so software changes a stream's length while its
bursts are stopped.

A bin is a *peak* if it is a hit, its metric is at least the left neighbour's and greater than the right
neighbour's. The asymmetric tie rule makes exactly one of two equal neighbours the peak. Note that the
wrap-around neighbours make the stream a circle: a peak just below the first bin of a stream is also
compared with the last bin, so that one tone gives one peak.

1.6 Persistence, decision and the estimate update
-------------------------------------------------

Each context keeps a 4-bit persistence count ``n``. With ``P = max(P_confirm, 1)`` from the entry:

* a peak sets ``n' = min(n + 1, 15)``, any other bin ``n' = max(n - 1, 0)``
* the bin is *confirmed* if it is a peak and ``n' >= P``
* a confirmed bin with ``n < P`` gives a detection report (one report each time a count reaches ``P``)

A confirmed bin updates the estimates.

* Without a valid estimate, the estimates are loaded: ``h = clamp(16 x, -8191, 8191)`` on each component,
  and the estimate-valid bit is set.
* With a valid estimate, each antenna's bin is first rotated by the quadrant of ``conj(S)``, which removes
  the phase that a carrier offset adds between upchirps, and then integrated:
  ``h' = h + ((t - h) >>> 3)`` with ``t = clamp(16 x_rot, -8191, 8191)`` on each component.

The quadrant ``q`` of ``S`` and the rotation are:

===================================== ===== =====================================
Condition                             q     x_rot (I, Q)
===================================== ===== =====================================
abs(S.q) <= abs(S.i), S.i >= 0         0     (x.i, x.q)
abs(S.q) > abs(S.i), S.q > 0           1     (x.q, -x.i)
abs(S.q) <= abs(S.i), S.i < 0          2     (-x.i, -x.q)
abs(S.q) > abs(S.i), S.q < 0           3     (-x.q, x.i)
===================================== ===== =====================================

After a load or an update the energy shift becomes ``eshift = floor(log2(E))`` with
``E = sum over antennas of rnd14(h.i)^2 + rnd14(h.q)^2`` of the new estimates, or 0 if ``E`` is 0.
When ``n'`` is 0 the estimate-valid bit is cleared, so every packet starts in acquisition. Estimates and
the energy shift are then kept but not used. The low-power revision of release 1.7 writes them as zero
instead, whenever the estimate-valid bit that it writes is 0 (section 5.10); no output changes.

A bin of a disabled entry is combined and its metric serves as a neighbour, but it is never a hit, and
neither its context nor the entry's floor changes. It writes no context back and its run writes no floor
back, so it takes no table-port edge and counts toward no table-port hold, and a clear of its tag can be
captured from the bin's cycle 14 on (section 2.1).

1.7 Alignment and issue
-----------------------

Each lane writes its admitted bins into its own FIFO of 16 bins. When all eight FIFOs hold a bin and the
eight head tags are equal, the heads are issued together as one bin, unless the sequencer holds the issue
(section 2.3). A lane's bin is a *start bin* when its tag is a multiple of 64, which makes it the first bin
of a stream table entry, when the lane had no valid bin in the previous cycle, or when the tag is not one
more (modulo 4096) than the previous one (changed in release 1.8). Every burst start is a start bin,
also when the burst follows the previous one in tag order without a gap.

After the clear sweep, a tag mismatch among eight heads, or a bin arriving at a full FIFO (overflow), the
aligner flushes all eight FIFOs and blocks every lane. Let ``F`` be the FIFO-input edge (section 2.2) at
which the FIFOs are flushed or the sweep ends. The lanes are admitted after eight quiet edges in a row, at
which no lane presents a start bin. The first candidates are the edges ``F + 1`` to ``F + 8``, so a start
bin at ``F + 9`` is the first one that can be admitted, and a start bin at any edge of the count starts it
again. After the eighth quiet edge each lane is admitted from its next start bin. Bins presented while
blocked are discarded, and so is a bin presented at ``F`` itself. Mismatches and overflows are counted.

Under the burst contract this reopens all lanes at the same tag, the first tag of an entry, because the
lanes' start bins lie within 8 edges of each other and entries are 64 bins long. The lanes are open again
at most 73 edges after ``F``, inside a burst of a longer stream as well. The entry's run is then whole. The
first admitted bin has no left neighbour unless it is its stream's first tag, whose left neighbour is the
edge store as always (section 1.5).

1.8 Link side
-------------

Configuration packets arrive on the 64-bit packet input in clk_link and cross to clk_core through an
asynchronous FIFO of 4 words. The core executes packets one at a time, in order. A status request is
answered only after every earlier packet has taken effect, so its report marks the completion of earlier
stream writes and clears.

A packet accepted at a clk_link edge is written into the crossing FIFO at the next clk_link edge and
reaches the core's decoder at the third clk_core edge after that one, ``K``, if the decoder is idle. A
clk_link edge inside the resolution window of the synchronizer's first flop makes it the fourth. Which of
the two occurs depends on the phase between the clocks, and simulation always gives the third. The decoder
is idle again from the second edge after a stream write took effect, from the second edge after the bank
captured the write of a clear's last tag, and from the edge after a status report entered the report
buffer or was dropped at a full one, which is the first edge from ``K + 2`` on at which no detection
report enters. A clear whose last tag is below its first and a packet of another opcode leave it idle
from ``K + 1`` (release 1.3 wording of release 1.2 behaviour). A stream write takes effect at the first edge ``W > K`` that
section 2.3 allows. Inside the burst contract ``W <= K + 12``, so a stream write takes effect at most one
clk_link cycle plus 16 clk_core cycles (16.1 ns) after its acceptance, the late synchronizer included.

Stream writes during bursts (changed in release 1.2). A stream write never holds the issue of bins. Edges
are counted as in section 2.1: a run's first bin is issued at edge ``b``, its last at edge ``L``, and its
floor write-back is produced at edge ``L + 10``. The runs of the written entry are treated as follows.

============================================== ===========================================================
Run of the written entry                       Outcome
============================================== ===========================================================
``b >= W``                                     uses the written settings and floor
``b < W`` and ``L + 10 >= W`` (in flight)      keeps the settings and floor it started with; its floor
                                               write-back is never written to the table, so the written
                                               values stand
``L + 10 < W``                                 its write-back is written to the table before the write
============================================== ===========================================================

A write-back that is dropped is still forwarded to the next run of the entry if that run's first bin was
issued before ``W``, since that run keeps the floor it started with (section 1.4). Section 2.3 keeps ``W``
off the edges at which such a forward is still to come. A run with ``b >= W`` never takes a dropped
write-back. The edge store of the written entry is invalid from ``W`` on (section 1.5). Two writes to one
entry take effect in order, at least 3 edges apart, and each drops the write-backs of the runs in flight
at its own edge.

A status request behind a stream write is answered after ``W``, but the runs in flight at ``W`` still
decide their bins under the old settings, so detection reports of up to one run of each written entry
can follow the status report.

In release 1.1 a stream write waited for every run of its entry in flight and held each run start of the
entry until it had taken effect, which overflowed the skew FIFOs when a stream was written while its
bursts arrived.

Reports enter the report buffer (64 reports) in clk_core, cross through an asynchronous FIFO of 4 reports
and leave through an output stage that holds one whole report. A report that finds the buffer full is
dropped and counted.

Status counters (changed in release 1.4). The counters of FIFO overflows, tag mismatches, hold cycles and
dropped reports count the events of one interval and stop at 65535 within it. A status request reaches the
decoder at ``K`` and takes its snapshot at ``K + 1``. At that edge the report's copy takes the counters as
they stood before the edge, and each 16-bit counter loads the event that it takes at that edge (one or
zero) instead of adding it, so the event falls in the new interval. The core reset has priority over a
snapshot. The counter of bins issued is not restarted. Each counter takes an event at the edge given in the
following table, where ``E`` is the event's own edge.

==================== ================================================================ ==========
Counter              Event edge ``E``                                                 Taken at
==================== ================================================================ ==========
bins issued          the edge at which the aligner issues the bin                     ``E + 1``
hold cycles          the edge at which the aligner holds its heads                    ``E + 1``
FIFO overflows       the edge at which the FIFOs are flushed                          ``E + 2``
tag mismatches       the edge at which the FIFOs are flushed                          ``E + 2``
dropped reports      the edge at which a report finds the report buffer full          ``E + 1``
==================== ================================================================ ==========

A drop was taken at ``E + 2`` before release 1.4. A status report dropped at ``S`` leaves the decoder idle
from ``S + 1``, so a status request waiting behind it reaches the decoder at ``S + 1`` and takes its
snapshot at ``S + 2``, after its predecessor's drop has been taken.

2. Pipeline
===========

2.1 Cycle table
---------------

The block is built at eight combiner lanes only. The plan allows COMBINER_LANES from 4 to 8, but this
revision implements 8, and elaboration stops on any other value. The pipeline at eight combiner lanes is
given in the following table. A cycle is the clock edge that captures the stage's result, counted from the
issue.

===== =====================================================================================
Cycle Stage
===== =====================================================================================
0     the aligner pops the matched heads, the sequencer registers bank, address and bins
1     the bank captures the read address, the stream table captures a run's read address
2     the read word is captured at the center
3-4   weights rounded to 8-bit I/Q, complex multiply per antenna
5-6   adder tree over the antennas
7-8   magnitude squared and energy shift, metric ``M``
9     floor accumulation, threshold product ``F * T``
10    threshold compare (hit)
11    local maximum with the neighbours, persistence, decision, report request
12-13 phase correction, leaky integrator, energy shift, write word
14    the bank captures the write
===== =====================================================================================

The read and the write of one context are captured 13 cycles apart, so a context read to write-back takes
14 cycles with both SRAM accesses, against the bound of 15. A bank is read again at the earliest 16 cycles
after the issue of its previous bin, so its next read never meets its write. The floor stage was added
to the plan's pipeline at cycle 9: the threshold of a run that starts right after the previous run of the
same entry depends on that run's last metric, and a separate stage leaves a whole cycle for the product
``F * T`` after the forwarded floor is known. The one spare cycle is kept for the read bus.

2.2 Latency of the lanes
------------------------

A bin sampled at the pins at clock edge ``a`` reaches the aligner's FIFO input at edge ``a + 3`` and is
written at that edge. It can be issued at edge ``a + 4`` at the earliest. Start bins, blocking and the
count of quiet cycles are judged at the FIFO input, on edges ``a + 3``.

2.3 Holds
---------

The sequencer holds the issue, one cycle at a time and each cycle counted as a hold, in three cases:

* **bank collision**: the bin issued 13 cycles earlier went to the same bank, so its write would be
  captured in the cycle of this read;
* **context in flight** (release 1.8): a bin with the head's tag was issued 1 to 12 cycles earlier, so
  its write-back is still to come. The head is held in each such cycle and then once more as a bank
  collision, so it is issued 14 cycles after that bin and reads the context that the bin wrote back. The
  hold applies also when the earlier bin belongs to a disabled entry, which writes nothing back;
* **table port**: the bin starts a run and two floor write-backs that no stream write dropped are waiting
  for the stream table's port. A run start that would be issued at edge ``n`` is held when two such
  write-backs remain uncaptured after ``n``, which counts one produced at ``n`` itself and leaves out one
  that the table captures at ``n``.

A floor write-back is produced 10 cycles after its run's last bin was issued and is written in the first
cycle in which the table's port does not capture a run's read. Inside the burst contract no hold occurs:
consecutive bins alternate banks, a tag comes again only after its whole stream of at least 64 bins, and
at most two runs start within any 64 cycles. A burst that
breaks the contract, for example one cut short by an FFT engine, can cause one collision hold at the next
burst. A burst cut after ``c`` bins of a stream (``c`` from 1 to 12) and followed at once by a burst of the
same tags holds the issue for ``14 - c`` cycles. The earliest lane's FIFO then holds the lanes' skew and
the held cycles behind its head. With the lanes skewed by ``d`` edges it holds ``d + 1`` bins when the hold
begins, so it overflows (section 1.7) during the hold when ``d`` is ``c + 2`` or more, and at the held
bin's issue edge when ``d`` is ``c + 1``, where that bin is still issued. A hold at an overflow edge is
counted, and a bin still held at the flush is discarded with the FIFOs. These
three are the only holds: stream writes never hold the issue (changed in release 1.2), so under the burst
contract the hold counter stays at zero also while stream writes arrive at the link's full packet rate.

A floor write-back produced at edge ``P`` is captured by the table at the first edge after ``P`` that
captures no run read. A run start issued at edge ``b`` has its table read captured at ``b + 1`` and takes
the write-back of the previous run of its entry if that is produced at an edge up to ``b + 9``. A stream
write takes the table's port at an edge ``W`` (section 1.8) when

* no run start is issued at ``W - 1``, so the port captures no read at ``W``,
* every write-back produced before ``W`` that no stream write dropped has been captured by the table
  before ``W``,
* the clear sweep is not running, and
* no run start of the written entry issued at an edge from ``W - 8`` to ``W - 2`` has a bin of the same
  entry issued before it at ``W - 9`` or later.

A dropped write-back never enters the table's buffer, so it takes no port edge (release 1.3 wording of
release 1.2 behaviour).

The last condition keeps ``W`` out of the edges at which the floor of an earlier run of the entry is still
to be forwarded to a run start that began before ``W``, so that such a run start keeps the floor that it
started with. A write-back produced at ``W`` itself is forwarded but not written. Inside the burst
contract the condition lasts 7 edges once for each burst of a stream that is 64 bins long, and ``W`` is
at most 12 edges after the write reached the decoder.

2.4 Clears
----------

Banks with even tag[0] stand in the west half of the strip and odd ones in the east half. Each half has
its own read chain and its own write data and address legs. A clear writes a zero context word through
its half's write leg, in a cycle in which no write-back goes to that half, its bank is not read and no
bin with its tag is between issue and write-back. A clear of a context whose read-modify-write is in
flight therefore lands after that write-back, so the clear wins. During sustained bursts, write-backs
alternate between the halves, and clears proceed at up to one every other cycle.

After the core reset, the sequencer writes zero to every address of the sixteen banks and of the stream
table in one sweep of 256 cycles. The lanes are blocked and pkt_ready is low until the sweep ends.

3. Memories
===========

The macros are the kit's fakeram views, each behind a wrapper. The fakeram Liberty is typical only, so it
carries a 10% derate at every corner and every figure that rests on it is an estimate. The kit's
simulation model of fakeram7_256x256 ORs each write into the old word and fakeram7_64x256 has none, so the
project provides its own models of both: on a clock edge with ce_in high, a write stores wd_in at addr_in
and leaves rd_out unchanged, and a read drives the stored word on rd_out until the next read.

========================= ===== ================== ===========================================
Macro                     Count Size (um)          Use
========================= ===== ================== ===========================================
fakeram7_256x256          16    33.25 x 84.0       context banks, bank = tag[3:0]
fakeram7_64x256           1     33.25 x 46.8       stream table, clk_core
fakeram7_64x256           1     33.25 x 46.8       report buffer, clk_core
========================= ===== ================== ===========================================

3.1 Context word
----------------

The context word holds the estimates and the state, as the following table lists. A zero word is a
context in acquisition with a count of 0.

============= ============ ====================================================
Bits          Field        Meaning
============= ============ ====================================================
28a+27:28a+14 h[a].i       antenna a estimate I, a = 0..7, two's complement
28a+13:28a    h[a].q       antenna a estimate Q
227:224       count        persistence count n
228           valid        estimate valid
233:229       eshift       energy shift, 0 to 17
255:234       (zero)       written as zero
============= ============ ====================================================

3.2 Stream table entry
----------------------

The stream table entry is listed in the following table. A configuration write sets every field.

============= ============ ====================================================
Bits          Field        Meaning
============= ============ ====================================================
23:0          floor        noise floor F, unsigned
31:24         t_acq        acquisition threshold factor, units of 1/16
39:32         t_trk        tracking threshold factor, units of 1/16
43:40         p_confirm    upchirps to confirm, 0 acts as 1
47:44         length       k, the stream length is 2^k; below 6 acts as 6, above 12 as 12
48            enable       detection enabled
255:49        (zero)       written as zero
============= ============ ====================================================

3.3 Clock gating of the macros
------------------------------

Each macro's clock passes through its own clock gate, enabled in the cycles in which the macro is read or
written. The Liberty charges 1.35 pJ on every clock edge, about 1.5 mW per ungated macro at 1.1 GHz. In a
burst a bank is accessed in 2 of 16 cycles.

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

The clocks are listed in the following table. The two functional clocks are asynchronous.

========== ========== ================== ============ ============ ===============
Clock      Port       Function           func period  shift period Uncertainty
========== ========== ================== ============ ============ ===============
clk_core   clk_core   lanes, banks, core 909 ps       10 ns        30 ps setup, 10 ps hold
clk_link   clk_link   link               1600 ps      10 ns        50 ps setup, 10 ps hold
========== ========== ================== ============ ============ ===============

In mode ``func`` scan_en and test_mode are 0. In mode ``shift`` both are 1 and each clock runs at 100 MHz
from its own port. No scan chain crosses between the domains.

4.2 Resets
----------

Each domain has an active-low reset, rst_core_n and rst_link_n. Each is asserted asynchronously and
released through a two-stage reset synchronizer in its domain. Most registers are reset synchronously from
the synchronizer's output, and datapath registers qualified by a valid bit are not reset. With test_mode
at 1 the synchronizer outputs follow the reset ports.

Each reset also has a copy in the other domain, which blocks and clears the far side of both asynchronous
FIFOs (changed in release 1.8). The near synchronizer's output clears two flops of the far clock
asynchronously, and a third far flop retimes them, so the copy is asserted at the first far edge after
the reset port falls and released at the third far edge after the near synchronizer releases. From the
second far edge after the fall the far side takes no entry from a FIFO and writes none into it, and at
that edge its pointers and pointer synchronizers are cleared. The near side clears its pointers at its
first edge after the fall, and a cleared pointer needs two far edges to pass the pointer synchronizer, so
the far side is blocked before it can see one. A fall inside the resolution window of the third flop
moves each far edge named here one later. pkt_ready and rpt_valid come from flip-flops with an
asynchronous clear outside the scan chains, cleared by a copy that is asserted asynchronously with the
reset port and released on clk_link. pkt_ready is cleared by either reset, rpt_valid only by the link
reset. The consequences at the ports are given in the interface description.

Each reset must be held low for at least 8 cycles of the slower clock of the mode (12.8 ns in ``func``,
80 ns in ``shift``). That covers the far copy's assertion and the clear at the next far edge, and the
near domain's synchronizer, with margin for the phase between the clocks.

5. Physical plan
================

5.1 Outline
-----------

The outline is a strip of about 5:1 between the FFT engines to the south and the demodulators to the
north. Its width comes from the bank row and the center column, its height from 52% utilization of the
synthesized cells and the macros. The sixteen banks stand in one row flush with the north core edge, eight
west and eight east of a center column of about 90 um, in mirrored pairs (MY and R0) whose pin edges face
one pin channel of about 10 um. The row is 16 x 33.25 um of banks, 8 x 10 um of channels, halos and the
column, about 720 um. The band of about 60 um under the banks holds each lane's input registers under its
pins and the transport stages toward the center.

5.2 Data flow on the strip
--------------------------

Each pin channel holds its pair's read multiplexer, address select, two clock gates and the hold buffers of
the SRAM inputs, with its own tap cells. The read bus runs from channel to channel toward the center as a
chain of multiplexers on M6 over the banks, and the write and address legs run back the same way. Each bus
bit stays at about the height of its macro pin. The center column holds a band of rows along the north edge
for the link registers, then the stream table and the report buffer facing each other across the link
logic, and below them the sequencer, the combiner, the detector and the updater.

5.3 Clocks and power
--------------------

clk_core enters at the middle of the west edge. Its tree is built by the tree builder as one balanced
tree, with the largest LVT buffers at the trunk and a skew bound. A designed trunk along the strip with
taps for the regions was tried and reached the far sinks no sooner (run r09), because the farthest sinks
lie 580 to 670 um from the pin. The macros' gated clocks hang on the register tree. The port registers
along the south edge are on ungated leaves and lie within 5% of the period of the mean clock arrival.
clk_link drives the link logic in the center column only.

The pipeline stages of the context engine each have their own clock gate, and a stage's registers spread
over up to 150 x 100 um of the center, over the registers of the next stage. Before the tree is built,
every gate whose registers spread more than 50 um in either direction is copied. Its registers are cut
into regions by halving the longer side at the median until a region fits within 50 x 50 um or holds fewer
than 32 registers, and the gate and its copies stand at the center of their regions. The copies share the
gate's enable and test enable. Copies of consecutive stages then stand side by side in most regions, and
the tree can drive them from one buffer, so that the clock paths of a stage-to-stage path part just above
the gates and the 5% derate acts on little unshared latency. Where the tree still reaches two such copies
from different branches, the hold repair pads the path (run r15).

The grid has M1 and M2 rails, M5 vertical straps that also reach the macros' M4 supply pins, M6 horizontal
straps on at most 20% of the M6 tracks and M7 vertical straps on at most 30% of the M7 tracks. The M7 straps
are the block's supply pins. The static drop is at most 3% of the supply on each rail.

5.4 Technology set-up
---------------------

A script of the flow builds the reduced stack from the installed kit into the build folder on every clean
build. It removes M8, M9, V7 and V8 from the technology LEF, with every via and via rule that uses them, from
the flow's layer lists and from the RC extraction rules. V9 and the Pad layer stand on M9 alone, so they
are removed with it. This goes beyond the requirements, which name M8, M9, V7 and V8 only: with V9 and Pad
left in, the router's rule check stops on a cut layer above a missing metal, and the block cannot be
routed. Apart from that, nothing changes: M1 to M7, their vias and rules, the cell LEFs and GDS and the
decks are the kit's. The sign-off configuration names the reduced LEF and the reduced extraction rules for
each corner.

5.5 Timing budgets
------------------

The main budgets at the slow corner, with 5% OCV and the uncertainties above, are listed in the following
table.

========================================= ========================= ===================================
Path                                      Available                 Plan
========================================= ========================= ===================================
antenna pin to input register             909 - 360 - 30 = 519 ps   register at the pin
bank read to center register              909 - 30 ps less setup    240 ps SRAM, four chain levels and
                                                                    the center select in LVT
center register to bank write, address    909 - 30 - 55 ps          about 330 um of buffered bus
link input to register                    1600 - 800 - 50 = 750 ps  register at the pin
register to link output                   1600 - 720 - 50 = 830 ps  register at the pin
========================================= ========================= ===================================

5.6 Spare cells (changed in release 1.3)
----------------------------------------

Release 1.3 is the release 1.2 layout with groups of spare cells, so that a later fix can be made in the
metal layers alone. The spares are placed on the routed release 1.2 database, only where filler stands,
and no cell of the release moves, changes size or is removed. They change no function.

A group serves a fix of up to about ten gates and two registers inside one unit. Its cells are listed in
the following table. The library has no two-input multiplexer, so a multiplexer is an AO22 with one
inverter for the select, as synthesis builds it here. Logic is RVT, as are 97% of the block's registers,
and the stronger inverter and buffer are LVT for a fix on a late path or a long wire. A threshold flavour
is a base layer, so a metal-only fix can use only the flavours that the group holds.

============== ======================= ===== ===============================================
Function       Cell                    Count Tied to
============== ======================= ===== ===============================================
inverter       INVx2_ASAP7_75t_R       2     TIELO
inverter       INVx4_ASAP7_75t_L       1     TIELO
buffer         BUFx2_ASAP7_75t_R       1     TIEHI
buffer         BUFx4_ASAP7_75t_L       1     TIEHI
NAND2          NAND2x1_ASAP7_75t_R     2     TIELO
NOR2           NOR2x1_ASAP7_75t_R      2     TIELO
AOI21          AOI21x1_ASAP7_75t_R     1     TIELO
OAI21          OAI21x1_ASAP7_75t_R     1     TIELO
AOI22          AOI22x1_ASAP7_75t_R     1     TIEHI
OAI22          OAI22x1_ASAP7_75t_R     1     TIEHI
XOR2           XOR2x1_ASAP7_75t_R      1     TIEHI
XNOR2          XNOR2x1_ASAP7_75t_R     1     TIEHI
AND-OR (mux)   AO22x1_ASAP7_75t_R      2     TIEHI
scan flop      SDFHx1_ASAP7_75t_R      2     TIELO (D, SI, SE and CLK)
tie low        TIELOx1_ASAP7_75t_R     1
tie high       TIEHIx1_ASAP7_75t_R     1
============== ======================= ===== ===============================================

A group holds 19 logic cells and 2 tie cells, 9.94 um of row. Every input of a spare is tied through a tie
cell of its own group, never left floating, so that a fix cuts one short wire per pin. The low tie takes 25
inputs and the high tie 22, so each tie net stays within its group. Outputs are left unconnected. The
spares and their tie nets are dont_touch, so that no later repair buffers or resizes them.

The group has no clock gate. A fix that needs a new enable builds it from a spare flop and an AO22 as a
hold multiplexer, which leaves the clock tree alone, while a new gated branch would need a balance that
metal alone cannot give. The spare flops have their clock pin tied low and stand outside the scan chains.
On the tree they would add 110 sinks to its leaf nets and change the release's tree for registers that
hold nothing. A fix that uses a spare flop connects its clock pin to the nearest leaf net of clk_core (or
of clk_link in the center column), and stitches it into a chain by moving one chain link: the flop's SI
takes the QN that fed the next flop of the chain, and that flop's SI takes the spare's QN. The chain list
and the scan shift simulation then follow the fix.

Count and spread follow from the placed logic. The spares are about 2% of the 57,796 routed cells of
release 1.2, which gives 55 groups (1,155 cells). Every logic cell (filler, tap and tie cells aside) must
lie within 30 um, center to center in a straight line, of a complete group, whose center is the mean of
its cells' centers and whose cells lie within 10 um of it. The group centers come from a greedy cover of
the logic cells on a 1 um grid. Each group goes where it reaches the most cells that no group reaches
yet, and the reach is the smallest, in steps of 0.5 um up to 30 um, at which 55 groups reach every
logic cell. Groups left over, if any, go where most logic cells have no group within half the reach. A
center must lie inside the core rows, clear of the macros' halos, at least 12 um from another center and
out of the pin channels' mouths, that is the lower 30 um of each channel and the 15 um of rows beneath
it, where the route overflow of the release stands. In the upper part of a channel a group may stand,
because the address and control logic and the hold buffers of the banks' upper pins lie more than 30 um
from any place outside the channel. The cover puts the groups along the lanes' input registers on the
south edge, over the combiner, detector and updater under the center column, under and between the
stream table and the report buffer, and one or two in the upper part of each pin channel.

A group's cells go into the filler nearest to its center, largest first. Only the filler under a spare is
taken out, and the rest of each gap is filled again. Spares are named ``spare_G_ROLE`` with the group
index G and the role in the group (for example ``spare_12_nand0``), and their tie nets
``spare_G_tielo_net`` and ``spare_G_tiehi_net``.

A metal-only fix on release 1.3 may change wires and vias on M1 to M7 and the pins of the spares that it
uses. It places, moves, resizes and removes no cell, filler included, and leaves the cells' own layouts
and every base layer as they are. The fix is written as a patch of the RTL and a gate-level patch mapped
onto the spares of the nearest groups. Its layout step disconnects the chosen spares' inputs from their
tie nets, connects them to the fix's nets, takes the wires of every changed net away and routes those nets
again incrementally, and its sign-off keeps the base layers of the release 1.3 layout.

5.7 Metal-only fix of the status counters (changed in release 1.4)
-------------------------------------------------------------------

Release 1.4 is the release 1.3 layout with the counter rule of section 1.8 made in the metal layers alone,
on the spares of section 5.6. No cell or filler is placed, moved, resized or removed.

Every counter register is reset synchronously, so its next state is zero whenever the core reset is
active, whatever its other inputs. The core reset enters the next-state logic of the four 16-bit counters
through 72 pins of cells that feed nothing else. Those pins move to two new nets that are active at the
reset or at a status request, 49 active-low pins to ``metal_restart_n`` and 23 active-high pins to
``metal_restart``, so every counter loads zero at a snapshot edge. Bit 0 of each counter then takes the
event of that edge through a spare AO22 between its next-state net and its D pin, with ``metal_load``
(request and no reset) as the select. The drop register of the status counters takes the report queue's
drop condition, the D net of the report queue's own drop register, in place of that register's output,
which moves a drop's take edge from ``E + 2`` to ``E + 1``. The report queue's drop register stays in
place, read only by its scan chain. The spares that the patch uses are listed in the following table, with
the distance from each to the logic that it joins, center to center. A signal is taken from a net without
wires on M6 and M7 where one carries it, through a spare inverter where only the complement does.

====================== ====================== ===== ====== ===============================================
Spare                  Cell                   Group um     Function
====================== ====================== ===== ====== ===============================================
spare_29_nor0          NOR2x1_ASAP7_75t_R     29    14.7   ``metal_run_n``, neither reset nor request
spare_29_buf1          BUFx4_ASAP7_75t_L      29    13.6   ``metal_restart_n`` to the 49 active-low pins
spare_29_inv2          INVx4_ASAP7_75t_L      29    13.4   ``metal_restart`` to the 23 active-high pins
spare_29_nor1          NOR2x1_ASAP7_75t_R     29    2.5    ``metal_load``, request and no reset
spare_30_ao0           AO22x1_ASAP7_75t_R     30    19.7   bit 0 of the dropped-report counter
spare_29_ao0           AO22x1_ASAP7_75t_R     29    19.7   bit 0 of the hold counter
spare_29_inv0          INVx2_ASAP7_75t_R      29    0.3    the hold event, from its complement
spare_29_ao1           AO22x1_ASAP7_75t_R     29    14.1   bit 0 of the mismatch counter
spare_31_ao1           AO22x1_ASAP7_75t_R     31    25.4   bit 0 of the overflow counter
spare_31_inv1          INVx2_ASAP7_75t_R      31    1.4    the overflow event, from its complement
====================== ====================== ===== ====== ===============================================

The patch moves 107 pins: the 72 reset pins, the D pins of the four bits 0 and of the drop register, and 30
pins of the ten spares, 20 inputs that leave their groups' tie nets and 10 outputs. It changes 33 nets, 10 new and 23 that
release 1.3 has: six nets of the reset tree, the four next-state nets of bit 0, the request and the three
event nets that gain a load, the drop register's old and new inputs, and five tie nets of groups 29, 30 and
31. Each changed net loses its wires and is routed again incrementally, with the global route held to M2
to M5. The router also moves neighbours that stand in the way, at most seven nets. The fix is proved
against the release 1.4 RTL on the gate-level netlist before layout.

The target was to change M1 to M5 and V1 to V4 alone, so that M6, M7, V5 and V6 would be kept. Three of
the changed nets of the reset tree (``net12457``, ``net8286`` and ``net8311``) have wires on M6 and M7 in
release 1.3, and those wires go with them, since a net whose pins change is routed again whole. They lose
pins because the counters' reset pins leave them, and the other loads of each of them are logic that must
keep the plain reset. The detailed router also takes M6 and M7 for some of the new routes, although the
global routes stop at M5, because it keeps to a net's guides only as far as they serve it. The masks of M2
to M7 and of the vias V1 to V6 are therefore made again. M1, whose shapes lie in the cells and the rails,
and every base layer are kept.

5.8 Speed grade at 1.2 GHz (release 1.5)
----------------------------------------

The speed grade is a second layout of the release 1.4 function, with clk_core at 0.833 ns (1.2 GHz), for
gateways whose FFT engines run faster. It has base layers of its own and takes exactly the product's slot:
the outline of 712.368 x 155.520 um, every pin's name, layer, position and order, the 18 macros in their
places, the M7 straps that are the supply pins, the port budgets, clk_link at 625 MHz, the shift mode, the
uncertainties, the 5% OCV and the corners. The function, the cycle table of section 2.1 and every latency
that the interface states are those of release 1.4, including the 14 cycles from context read to
write-back.

The budgets at SS with 5% OCV are listed in the following table. A stage has 833 - 30 = 803 ps. The scan
flop takes about 60 ps from clock to output and 25 ps of setup, and the late derate acts on the flop and the
logic, so (803 - 25) / 1.05 - 60 leaves about 680 ps of logic per stage before local skew. The read path's
clock part is the skew between the bank's clock pin and the center register, less the pessimism credit,
measured on the release 1.4 layout (run r19): 14 to 17 ps from the two far banks and at most 49 ps from any
bank.

========================================= ========================== ===================================
Path                                      Available at 0.833 ns      Plan
========================================= ========================== ===================================
antenna pin to input register             833 - 360 - 30 = 443 ps    register at the pin
bank read to center register              803 - 25 ps setup less     240 ps SRAM derated, four chain
                                          derate, about 710 ps,      levels and the center select in
                                          less 14 to 49 ps of skew   LVT, about 85 ps a level
center register to bank write, address    803 - 55 ps setup = 748 ps about 330 um of buffered bus
register to register                      about 680 ps of logic      the product's stages, synthesized
                                          less local skew            at the new period
link ports, SRAM input hold               as in section 5.5          unchanged
========================================= ========================== ===================================

The work list is the release 1.4 routed layout timed with its own parasitics under the speed grade's
constraints at SS in the functional mode (run r19, before any change). Its failing endpoints by path class
are listed in the following table, with the split of each class's worst path into logic (cells from the
launching clock, SRAM access included), wire and clock (launch less capture latency, less the pessimism
credit).

============================================== ======= ======== ======== ======= ======= =======
Class                                          Failing Worst ps TNS ps   Logic   Wire    Clock
============================================== ======= ======== ======== ======= ======= =======
bank read chain to the center                  0       +3.3     0        697.3   62.5    17.6
center to the bank write and address legs      0       +62.5    0        576.2   67.3    46.9
combiner multiply, tree and squares            129     -33.8    -2,082   792.2   4.3     6.6
detector and updater                           125     -39.7    -2,049   790.1   2.9     16.5
antenna inputs, transport stages and aligner   1       -1.1     -1       713.9   14.6    39.7
sequencer to stream table                      19      -35.6    -437     751.2   12.7    24.7
crossings and resets                           3       -17.3    -37      688.6   36.3    46.5
status, report queue and other                 1       -3.1     -3       759.9   15.1    9.3
============================================== ======= ======== ======== ======= ======= =======

Every failing class is bound by logic, with at most 36 ps of wire on its worst path, and the read chain and
the write legs meet the new period on the product's placement. The worst paths are chains of full adders
(nine FAx1 levels in the updater's energy sum) and the squaring and tree adders of the combiner, mapped for
0.909 ns. The plan for each class follows.

- Combiner, detector and updater, stream table. Synthesis maps the logic for 0.833 ns, which gives shorter
  adder structures. The repairs after placement, the tree and routing then take SLVT cells on the paths that
  still miss. The SLVT share is planned at about 15% of cells, against 10.7% in release 1.4 and the limit
  of 32%, almost all of it in the context engine.
- Read chain and write legs. Placement and the LVT chain of the product. A register at the chain's midpoint
  would add a cycle between read and write-back and is not used.
- Antenna inputs, transport stages and aligner. The registers at the pins and the two transport stages of
  the product. The aligner's one failing path is logic and is left to synthesis.
- Crossings and resets. The reset's distribution from the synchronizer to the counters is repaired by
  buffering under the new bounds.
- Clock. The product's tree. A shorter common path would help pairs in the center column, whose unshared
  derate is at most 46.9 ps on the worst paths above, and is kept in reserve.

No retiming across stage boundaries is planned, so there is no RTL patch unless placed timing shows a
class that the threshold mix and placement cannot meet. The functional constraints are those of release
1.4 with the four lines that hold the clk_core period changed, listed in the following table. The shift
constraints hold no figure of the functional period and are the product's.

=============================================================================== =========================
Line of the speed grade's functional constraints                                Release 1.4
=============================================================================== =========================
``create_clock -name clk_core -period 833``                                     ``-period 909``
``set_max_delay 833 -ignore_clock_latency -from $reset_inputs``                 ``set_max_delay 909``
``set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_link] -to ...`` ``set_max_delay 909``
``set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to ...`` ``set_max_delay 909``
=============================================================================== =========================

The floorplan, pin and grid scripts of the product build the outline, the pins, the macro places and the
straps, so the M7 straps stay at 15.1% of their tracks and the M6 straps at 11.7%, within the limit of
20%.
Settings in which the speed grade's flow differs from the product's stand in a file of its own, so that
the product's four layouts rebuild unchanged. Dynamic power rises about 9% at the same activity per cycle,
which the product's grid carries within the 3% limit. Hold, scan shift, the crossings and the reset lengths
are those of the product and are checked on the speed grade's layout.

5.9 Low-power revision at 1.1 GHz (release 1.6)
-----------------------------------------------

The low-power revision is a third layout of the release 1.4 function at the product's 0.909 ns, with base
layers of its own, in exactly the product's slot: the outline of 712.368 x 155.520 um, every pin's name,
layer, position and order, the M7 supply pins, the 18 macros in their places, the port budgets, both clocks
and their mean register arrivals, scan shift at 100 MHz, the uncertainties, the 5% OCV and the corners. It
draws at most 92.0 mW on the product's workload, against 94.8 mW for release 1.4. The constraints are the
product's, unchanged.

Power is that of sign-off's power check: the workload test on the final netlist with extracted parasitics
at TT, with 3 mW added for each bank and 1.5 mW for each table. The split of release 1.4 (run r20, a
power-only sign-off run on the release 1.4 routed layout, before any change) is given in the following
table in mW.

=========================== ======= =============================== =======
Sign-off's split            mW      Sign-off's split                mW
=========================== ======= =============================== =======
total                       94.81   clock network                   9.95
internal                    28.99   sequential                      16.55
switching                   12.39   combinational                   8.39
leakage                     2.43    macros, 51.0 added              59.92
=========================== ======= =============================== =======

Every instance of the layout was then given one role from the netlist's connections and the workload's
activity at each pin (``lp/power_profile.py``, run r20). A register's internal power is split into its
clock pin's share, fitted per cell type against the clock pin's transitions (about 0.6 fJ a transition),
and the rest, which goes with its data. No instance was left unclassified. The roles are listed in the
following table in mW.

================================= ======= ======== ========= ======= ======
Role                              Cells   Internal Switching Leakage Total
================================= ======= ======== ========= ======= ======
register clock pins               15,293  11.54    0         0       11.54
macros, Liberty power only        18      6.58     0.01      2.32    8.92
clock tree buffers and their nets 833     3.65     4.81      0.00    8.46
combinational logic               32,273  2.41     4.65      0.05    7.10
register data                     15,293  3.58     1.42      0.01    5.01
clock gates                       336     0.67     0.80      0.02    1.49
hold padding, port inputs         1,704   0.42     0.11      0       0.53
hold padding, all other kinds     1,174   0.03     0.02      0       0.05
bank write bus                    2,066   0.05     0.32      0.01    0.39
bank address and control          371     0.04     0.22      0       0.25
bank read bus                     3,048   0.01     0.04      0.01    0.07
================================= ======= ======== ========= ======= ======

Of the 34.9 mW in the standard cells, 21.5 mW is the clock: register clock pins, the trees with their
nets, and the gates. The combiner draws 2.9 mW of the logic, the aligner 1.5 mW and the updater 1.5 mW.
Each macro is clocked only in the cycles in which it is enabled (0.133 edges a cycle at each bank, 0.059 at
the stream table and 0.003 at the report buffer), so the macros' clocks offer nothing.

The register clock pins are the largest share, and most of their edges change nothing. A register edge
counts as idle when the register's output does not toggle on it. The groups with the most idle clock power
are listed in the following table in mW, with the leaf drivers' share of the same edges (the power of the
buffer or gate that drives the register's clock net, divided over its loads).

================================================== ======= ===== ====== ====== ======================
Register group                                     Gate    Bits  Clock  Idle   Leaf share of idle
================================================== ======= ===== ====== ====== ======================
stream table entry stages 2 to 8                   none    343   0.44   0.44   0.19
contexts in flight, each of stages 2 to 10         stage   234   0.30   0.30   0.14 to 0.19
estimates at stage 11, selected word at stage 12   stage   224   0.29   0.28   0.16
write word at stage 13                             stage   234   0.30   0.30   0.18
candidates, each of stages 8 to 11                 stage   224   0.29   0.19   0.08 to 0.10
sequencer tags                                     none    156   0.20   0.17   0.07
combiner products, I and Q                         stage   288   0.37   0.24   0.10
bins in flight, each of stages 1 to 7              stage   160   0.21   0.10   0.04
================================================== ======= ===== ====== ====== ======================

The contexts in flight hold because most contexts of a burst are equal from bin to bin. An estimate
changes only at a confirmed peak, and a context that has never confirmed a peak stays zero, so the
words passing a stage are the same on about 98% of its enabled edges, while the stage's gate opens on every
bin. The candidates and bins follow the antenna data and change on most bins.

Each lever of the plan is bounded from this profile before any change (``lp/power_bounds.py``, run r20),
as listed in the following table.

============================== ======== =====================================================================
Lever                          Bound mW How
============================== ======== =====================================================================
clock gating of held registers 13.67    every idle register edge, 9.03 mW at the clock pins and 4.64 mW at
                                        the leaf drivers
macro clocks                   0.00     macro clock edges beyond the enabled cycles
sizing                         0.22     internal and leakage power of the 6,035 logic and bus cells above
                                        their family's smallest usable size, scaled by the size they shed
hold padding                   0.58     all power of the 2,878 hold cells, 0.53 mW of it at port inputs
clock tree                     2.13     internal and leakage power of the 587 leaf buffers
============================== ======== =====================================================================

The bounds add up to 16.6 mW, over the 2.8 mW to recover. The plan's figure of 0.3 mW for the tree cells is
their leaves' own power at low activity. With their nets' switching, which follows the register clock pins,
the tree buffers draw 8.5 mW.

The levers are taken in the following order, each measured on its own.

1. Enables that follow the data on the stage gates of the contexts in flight. The gates of stages 3 to 11
   of the context pipe, the select gate of stage 12 and the write gate of stage 13 open only when the
   stage's word would change: each enable is the stage's valid and a comparison of the word at the stage's
   input with the word it holds. A stage that keeps its word holds exactly what an edge would have
   loaded, so every output stays cycle for cycle as in release 1.4. No gate is added or moved, so the
   clock paths, the tree, the mean arrivals and the hold padding between the stages stay as they are. The
   bound of the eleven groups is about 5.0 mW, and at a word idle on 90% of its edges the gain is about
   4.4 mW. The cost is eleven comparators of 224 to 234 bits (about 3,500 cells, which toggle only with
   the rare changes) and a path from two registers through the comparator to each gate's enable, about
   350 ps of the 909 ps at SS.
2. In reserve, a gate on the stream table's entry stages (0.63 mW), whose 343 registers hold for a whole
   burst on ungated leaves. A new gate splits their clock paths from the stages around them, and the hold
   padding that this costs is counted against its gain.
3. In reserve, downsizing after routing within the setup margin (bound 0.22 mW) and delay cells in place
   of the port inputs' hold buffers (bound 0.53 mW).
4. Not taken: macro clocks, which offer nothing. The tree's leaves are made fuller, but for the mean
   arrivals below and not for their power, and their gain is measured with the rest.

What stays is the slot, the pins, the constraints, each clock's mean register arrival within 10 ps of
release 1.4's at SS, TT and FF (clk_core 456.6, 351.2 and 290.8 ps in the hand-off set), setup at SS of
at least +20 ps, hold at FF of at least +10 ps, the 14 cycles from context read to write-back, and every
check of the product on the revision's layout. The project's clock report gives the mean arrivals of both
layouts from its own extraction (442.3, 336.9 and 276.6 ps for clk_core of release 1.4), and the two are
compared there.

The revision's own tree came out with clk_core 38.5 ps sooner and clk_link 14.5 ps later at SS than
release 1.4's (run r20), because the tree builder draws a different tree from a changed placement. The
flow therefore trims each clock after the tree is built, on placement estimates, to release 1.4's means at
the same stage (clk_core 491.9 and 313.1 ps, clk_link 356.6 and 231.3 ps at SS and FF). A clock that is
early gets buffers between its port and the tree's root, each of the size that leaves the smallest worst
gap at the two corners. These move every register of the clock by the same amount, so skew, hold and setup
inside the block stay, and the port budgets, which count from the mean arrival, stay too. A clock that is
late gets larger buffers on whole levels of its tree, one level at a time, where that helps. The leaves
hold up to 64 registers within 100 um.

Placement estimates do not follow the routed trunk of clk_link, whose larger buffers are slower on the
routed wires than the estimates read them (run r20). The ECO stage therefore sizes each trunk buffer of
clk_link again on the routed and extracted wires, from the port down, to the mean of release 1.4's clock
report (317.1 ps at SS and 201.5 ps at FF). A trunk buffer is one behind which at least a quarter of the
clock's registers hang, so every register moves by about as much. Each takes the size from the tree's own
list (BUFx8, BUFx12, BUFx16f, BUFx24) that leaves the smallest worst gap at the two corners, and the trim
stops within 2 ps. The SRAM inputs are padded for hold to 22 ps in the flow, the
10 ps goal and the 9.5 ps by which sign-off's extraction reads them lower, with 2.5 ps for the added
wires (run r20).

5.10 Low-power revision in the field (release 1.7)
--------------------------------------------------

Release 1.6 saves its power on the product's workload mainly through the data-following stage gates of
section 5.9, which stay shut while a stage's word equals the word it holds. On the workload most contexts
have never confirmed a peak and are zero, so the words passing a stage are equal on about 98% of bins. In
the field a context keeps the estimates and the energy shift of its last packet after the estimate-valid
bit clears (section 1.6), so after some uptime the words differ from bin to bin and the gates open on
every bin. Release 1.7 measures the field, removes that dependence and gives the revision the spare cells
of section 5.6.

Power is measured on three scenarios, each a test of the bench whose window sign-off's power check takes
from the figures that the test prints. They are listed in the following table.

========== ==================================================================================================
Scenario   What runs in the window
========== ==================================================================================================
idle       the clear sweep done, the workload's five streams defined, both clocks running, no lane valid,
           ``pkt_valid`` low and ``rpt_ready`` high
workload   the product's sustained workload, as in every sign-off (the whole run)
trained    the workload's streams and bursts after a training phase that leaves at least 90% of the
           contexts read in the window with non-zero estimates and estimate-valid 0 in the reference model
========== ==================================================================================================

The trained test confirms a peak with a channel of its own at every context of the five streams, one bin
in five of each 64-bin entry per training round (at most 13 tones per entry and upchirp, since 16 or more
raise the entry's floor on every upchirp), and then lets every count fall to 0. Its window holds 22,000
clk_core cycles of the workload's bursts, with no clear from the link. The share of reads whose word holds
non-zero estimates with estimate-valid 0 is counted from the model's context word at each read, so it is
the same whichever RTL runs. It is 98.9%, and 97.7% of reads follow a read with estimate-valid 0 too. The
test fails below 90% (one training round gives 20.4%, ``make power-trained-short``). The idle window holds
11,000 cycles.

The power of the three layouts before any change of release 1.7 (run r21, power-only sign-off runs, each
with its own output folder) is listed in the following table in mW. Sign-off adds 3 mW for each bank and
1.5 mW for each table (51.0 mW) to the macros whatever their activity, and at idle every macro clock is
stopped, so the SoC's idle figure is sign-off's less those 51.0 mW.

=================================== ============= ============= ============= =============
Layout                              Idle          Idle, SoC     Workload      Trained
=================================== ============= ============= ============= =============
release 1.4                         62.46         11.46         94.81         105.20
speed grade (0.833 ns)              63.55         12.55         98.81         110.50
release 1.6                         61.87         10.87         88.78         105.57
=================================== ============= ============= ============= =============

On the trained scenario release 1.6 draws 0.37 mW more than release 1.4, so none of its 6.0 mW saving on
the workload holds in the field. Its profile by role (``lp/power_profile.py`` on the trained run) shows
where the trained scenario's 16.8 mW over the workload go, as listed in the following table in mW (roles
that change by less than 0.02 mW are left out).

=================================== ============= ============= =============
Role                                Workload      Trained       Change
=================================== ============= ============= =============
bank write bus                      0.35          5.41          +5.06
register clock pins                 8.27          11.65         +3.39
bank read bus                       0.07          2.55          +2.48
register data                       5.14          7.42          +2.28
combinational logic                 7.15          9.07          +1.92
clock tree buffers                  6.03          7.62          +1.59
clock gates                         0.99          1.30          +0.31
macros, Liberty power only          8.92          8.68          -0.23
=================================== ============= ============= =============

Every stage gate of the contexts in flight opens on every bin (one edge a cycle), while about a third of
the stage's bits change from bin to bin: two unrelated stale words share about half of their estimate bits,
and the energy shift and count differ too.

The lever is the write word. Whenever the estimate-valid bit that the updater writes back is 0, the
estimates and the energy shift are written as zero, and the select and write gates compare the word as
selected. A context without a valid estimate never uses either field, since in acquisition the weight is
the bin itself and the first confirmed peak loads both (sections 1.3 and 1.6), so no output changes. A
context whose packet has ended then holds the cleared word, and the words passing the stages are equal
again for every context without a packet in progress. The change sits in stage 12 of the updater and
adds no gate and no cycle, so read to write-back stays 14 cycles.

The lever is bounded by the rule of the plan before any change: the whole clock power of the eleven stage
groups on the trained run of release 1.6 (register clock pins 3.36 mW, their leaf drivers 0.76 mW and the
gates 0.09 mW, 4.21 mW in all), scaled by the share of bins whose word and the word before both lack a valid
estimate (97.7%), less the eleven comparators (1.69 mW in 6,070 cells, each cell counted once) and the zero
select (estimated at 0.12 mW, the power of the present select's 305 cells), which gives 2.30 mW
(``lp/stale_bound.py``, run r21). The target asks for 2.8 mW below release 1.4 on the trained scenario, and
release 1.6 lies 0.37 mW above it, so 3.17 mW is needed. The bound falls short by 0.87 mW, limited by the
comparators, and the miss is recorded in ``signoff/pending``. The rule counts only the stage groups' clocks.
The same zero words also stop the bank write and read buses, whose 7.96 mW on the trained run follow the
words that they carry, and the stage registers' data, so the lever is taken and measured on the revision's
layout. There the trained scenario draws 88.41 mW, 16.79 mW below release 1.4, and the workload 88.60 mW
(run r21).

5.11 Functional fixes of the revision (release 1.8)
---------------------------------------------------

Release 1.8 is the low-power revision of release 1.7 with three fixes of the RTL that every earlier
release carries. They change the outcome only of traffic outside the burst contract, of the first entry
after a flush or the clear sweep, and of a reset of one domain alone. The faults and the sections that now
state the behaviour are listed in the following table.

=============================================== ================================================ =======
Fault of releases 1.0 to 1.7                    Fix                                              Section
=============================================== ================================================ =======
bursts that follow each other in tag order are  a bin whose tag is a multiple of 64 is a start   1.7
never admitted after the sweep or a flush       bin
a bin issued 1 to 12 cycles after a bin of its  the issue is held until that bin was issued 14   2.3
tag reads the context before its write-back     cycles earlier, each held cycle counted
the far side of a crossing FIFO runs on for     the far copy of the reset is asserted at the     4.2
two or three far edges after the other          first far edge after the fall and blocks the
domain's reset falls, and can take an old entry far side from the second
at a cleared pointer
=============================================== ================================================ =======

The fixes add no pipeline stage, so read to write-back stays 14 cycles. The hold compares the head's tag
with the tags of the twelve bins that are between issue and write-back, the comparison that a clear already
makes for its own tag, and each far copy gains one flop. Under the burst contract the hold never occurs,
and the only change is that the lanes reopen at the next entry start, at most 73 edges after a flush,
where releases 1.0 to 1.7 waited for a gap or a break in tag order.

The revision is laid out again from synthesis with release 1.7's flow settings, trims and spare stage
(run r22), in the same slot with the same abstract. The RTL patch is ``fix/rtl.patch`` (named
``lp/rtl_fix.patch`` at release 1.8's commit) after ``lp/rtl.patch``, and the bench patch ``lp/tb_fix.patch`` adds a test of each fault and sets the reset
budgets to the figures of the interface description (section 5). The lockstep run compares the
revision's RTL with the release 1.4 RTL, both with the fixes, and checks at every edge of each far side
that nothing is taken or written from the second edge after the other domain's reset falls.

5.12 The fixes on the product and the speed grade (release 1.9)
---------------------------------------------------------------

Release 1.9 carries the three fixes of section 5.11 to the product and to the speed grade. The RTL of both
is the release 1.4 RTL (the base with ``eco/rtl.patch`` and ``metal/rtl.patch``) with ``fix/rtl.patch``,
the same patch that the low-power revision applies after its own. Each is laid out again from synthesis,
so the functional ECO of release 1.2, the spare stage on its layout and the metal-only fix of release 1.4
are not part of the build. The status counters of release 1.4 come from ``metal/rtl.patch`` through
synthesis. Releases 1.1 to 1.5 rebuild and sign off from commit 814c798, which keeps their stages in its
``make signoff``.

The product takes release 1.4's place in the SoC. Its outline, rows, macro places and pins are those of
release 1.4's final DEF, kept in ``signoff/slot/release14_slot.def``, from which the frozen check of the
product, the speed grade and the revision starts. Its clocks are trimmed to release 1.4's mean register
arrivals, to which the SoC balances its tree, within 10 ps at SS, TT and FF (``make arrivals``, against
release 1.4's clock report kept in the run records). The spare groups of section 5.6 are placed on the
routed layout with the steps and plan of release 1.3, so the product keeps 55 groups for a metal-only fix.
The flow settings are the revision's of release 1.8: the SRAM inputs padded to 22 ps of hold in the flow,
leaves of up to 64 registers within 100 um, and the trims at the tree and on the routed trunks.

The speed grade is laid out with its own constraints and settings of release 1.5 and has no spare cells,
as before. Its mean arrivals are not held, as in release 1.5.

The product's bench is the locked bench with the patches of releases 1.2, 1.4 and 1.5 and ``fix/tb.patch``,
which adds the tests of section 5.11, a status request written into the packet FIFO just before a link
reset alone (``reset_request``), and the interface's reset budgets. The speed grade runs the same bench.
The low-power revision keeps its bench of release 1.8. Its trained power is compared with the product's
on the same scenario (at least 2.8 mW below).

