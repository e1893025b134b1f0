=====================================
saida_pdet integration notes
=====================================

saida_pdet is a hard block of the gateway SoC, placed as a strip between the FFT engines to its south and
the demodulators to its north. It is routed on M1-M7 only and its supplies are fed from above at its M7
straps. These notes give what chip integration needs beyond the interface description.

1. Views
========

The hand-off views are built by ``make handoff`` into ``build/handoff/``, as listed in the following table.

=================== =========================================================================
View                Content
=================== =========================================================================
saida_pdet.gds      routed layout merged with the kit's cells, nothing on M8, M9, V7 or V8
saida_pdet.lef      abstract with pins on the edges and the M7 supply straps as pins
saida_pdet_SS.lib   timing view at SS, written in a session of its own
saida_pdet_FF.lib   timing view at FF, written in a session of its own
saida_pdet_TT.lib   timing view at TT, written in a session of its own
saida_pdet.v        final netlist with scan stitched
saida_pdet.spef     extracted parasitics, one set of rules for every corner
saida_pdet_*.sdc    constraints per mode (func, shift)
=================== =========================================================================

The timing views are written from an SDC without the port driving cells, because a timing model would
otherwise count the driver into every arc.

2. Pins and edges
=================

The antenna lanes enter on the south edge in lane order, lane 0 at the west end, each lane's 33 pins within
its eighth of the edge, so that each FFT engine meets its lane. The link pins stand on the north edge over
the center column. Clocks, resets and scan stand at the middle of the west edge. Every input drives a
register and every output is driven by a register within about 20 um of its pin.

3. Clocks and resets
====================

clk_core and clk_link are asynchronous and need no fixed phase. Each reset is asserted asynchronously and
must be held low for at least 8 cycles of the slower clock of the mode (12.8 ns in function, 80 ns in scan
shift). The resets may be released in any order. After the core reset the block clears its memories for
256 clk_core cycles and raises pkt_ready when it is done.

4. Start-up sequence
====================

A stream is configured before its bursts arrive:

1. write each entry of the stream (one per 64 contexts) with its floor, thresholds, confirmation count,
   length and enable
2. clear the stream's contexts if they were used before
3. request a status report and wait for it, which shows that both have taken effect

5. Test
=======

Scan uses eight chains, scan_in[k] to scan_out[k]. Chains 0 to 6 hold the clk_core registers and chain 7
the clk_link registers, so no lockup latch is needed. In shift both clocks run at 100 MHz from their ports
with scan_en and test_mode at 1. The scan flip-flop has only an inverted output, so each chain inverts
between its input and output on every second flop; the scan shift simulation allows for that. Reset
synchronizers, first stages of synchronizers and the asynchronously cleared handshake flops are outside the
chains. Both resets must stay released while scan_en is high, because test_mode routes them straight to the
reset nets and the shift constraints assume them constant.

6. Power
========

The M7 straps are the supply pins. The block's static drop is budgeted at 3% of the supply on each rail,
with 3 mW per context bank and 1.5 mW per 64x256 macro on top of the macros' Liberty power. In a hierarchy
the drops of the levels add, so the SoC grid above must keep its own share within the chip's budget less
this block's.
