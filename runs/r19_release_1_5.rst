=======================================
r19 release 1.5: speed grade at 1.2 GHz
=======================================

Gateways with faster FFT engines need the detector with clk_core at 0.833 ns. Release 1.5 is a second
layout of the release 1.4 function, built from synthesis at the new period in the product's slot: the
same outline, pins, macro places and supply straps (specification, section 5.8). The product's four
layouts rebuild byte for byte.

The release commit is 415b458. From a clean checkout of it with an empty build folder, ``make signoff``
rebuilt the four product layouts and the speed grade and passed in 2 h 49 min (01:55 to 04:44 UTC):
SIGNOFF PASS for ``saida_pdet`` (29 passed), ``saida_pdet_eco``, ``saida_pdet_spare``, ``saida_pdet_metal``
and ``saida_pdet_speed`` (30 passed each, the record compared), the proof of the release 1.4 patch, the
mask change list, CHECKS PASS and a passing scan shift on the ECO, spare, fixed and speed layouts, and the
product's four final DEFs unchanged (c150dfeb, 074800d8, dde46d2c, 2599606b). The speed grade's final
DEF (716129ca) is the one of the working build that wrote this record, and sign-off's figures are equal
to it (``runs/excerpts/r19_make_signoff.txt``). ``make speed-handoff`` (1,007 s), ``make
speed-handoff-check`` (236 s), ``make metal-handoff``, ``make speed-lef-compare`` and ``make
speed-lef-faults`` passed on the same build afterwards (``runs/excerpts/r19_handoff_check.txt``).

Two earlier clean runs did not finish. The first, on 35cd3b1 with three sign-off runs side by side, was
stopped by the kernel for memory (two runs of this block take about 44 GB of the machine's 47 GB), so
``make signoff`` now runs them one after another beside a lane of checks. The second, on 415b458, ended
when the machine was shut down partway, and its build folder was lost. The run above is the third.

1. Gap profile
==============

The release 1.4 routed layout was timed with its own parasitics under the speed grade's constraints at SS
in the functional mode before any change (``make speed-gap-profile``, ``speed/gap_profile.tcl``). 278
endpoints fail, WNS -39.7 ps and TNS -4,608.5 ps. The classes, with the split of each class's worst path,
are in specification section 5.8 and in ``runs/excerpts/r19_gap_profile.txt``:

.. code-block:: text

    class    description                                     count  worst ps     TNS ps   logic    wire   clock
    read     bank read chain to the center                       0       3.3        0.0   697.3    62.5    17.6
    write    center to the bank write and address legs           0      62.5        0.0   576.2    67.3    46.9
    combiner combiner multiply, tree and squares               129     -33.8    -2082.4   792.2     4.3     6.6
    detector detector and updater                              125     -39.7    -2048.5   790.1     2.9    16.5
    lanes    antenna inputs, transport stages and aligner        1      -1.1       -1.1   713.9    14.6    39.7
    table    sequencer to stream table                          19     -35.6     -436.7   751.2    12.7    24.7
    crossing crossings and resets                                3     -17.3      -36.6   688.6    36.3    46.5
    other    status, report queue and other                      1      -3.1       -3.1   759.9    15.1     9.3

Every failing class is bound by logic. The worst path is the updater's energy sum, nine full adders in a
ripple (``rounded_s9`` to ``energy_part_s10``), and the combiner's squares and tree are the same kind of
path. The read chain meets 0.833 ns on the product's placement (+3.3 ps from the inner bank of pair 7), and the skew
from the two far banks to the center register is 14.4 and 17.3 ps. The plan was therefore synthesis at the
new period with the threshold mix that the repairs choose, no retiming and no RTL patch, and the product's
placement, tree and grid.

2. Attempts
===========

Each attempt ran the whole flow to GDS (about 4 minutes) and was signed off. The figures by stage, from
the flow's own reports, and sign-off's are listed in the following table. Flow slacks at the tree come from
placement estimates, those after routing from the flow's extraction.

=================================== ============== ============== ==============
Figure                              Attempt 1      Attempt 2      Attempt 3
=================================== ============== ============== ==============
settings against the product        none           routed setup   as 2, macro
                                                   margin 15 ps,  hold pass that
                                                   macro hold     finds the
                                                   margin 22 ps   macros
                                                   (pass inert)
setup WNS after the tree, SS        +21.1 ps       +21.1 ps       +21.1 ps
setup WNS after routing, SS         -52.1 ps       +23.8 ps       +13.8 ps
setup TNS after routing, SS         -59.2 ps       0              0
failing endpoints after routing     2 (read)       0              0
setup WNS final, flow, SS           +11.3 ps       +23.6 ps       +18.2 ps
hold WNS final, flow, FF            +14.9 ps       +14.5 ps       +15.1 ps
setup, sign-off, SS func            +6.7 ps        +32.2 ps       +25.9 ps
hold, sign-off, FF                  +8.7 ps        +7.7 ps        +12.5 ps
SLVT share (check-slvt)             14.0%          15.0%          17.2%
routed cells                        58,048         58,398         58,437
global-route overflow (edges)       47             46             77
sign-off verdict                    FAIL (hold     FAIL (hold     PASS
                                    goal)          goal)
=================================== ============== ============== ==============

Attempt 1 is the product's flow with the speed grade's constraints alone. Synthesis at 0.833 ns gave 46,873
cells (47,378 at 0.909 ns) and shorter adders, and every class met at the flow's final timing. Sign-off
read setup +6.7 ps on the far read chain (``u_bank_pair_7.u_bank_outer.u_ram/rd_out[54]`` to
``context_s2[54]``) and hold +8.74 ps at FF on an SRAM write data pin
(``write_word_s13[7]`` to ``u_bank_pair_3.u_bank_inner.u_ram/wd_in[7]``), under the goal of +10 ps. The
same path timed with the flow's extraction and with sign-off's FF parasitics in one session showed the
cause: the gated clock of the bank arrives 10.5 ps later and the launching register's 4.3 ps later with
sign-off's extraction, so the path reads 16.7 ps in the flow and 8.7 ps at sign-off. The flow repairs hold
to its margin on its own extraction, and at the macro inputs that margin is 8 ps short.

Attempt 2 set the routed repair's setup margin to 15 ps and asked every hold repair for a further pass at
the macro inputs alone with a margin of 22 ps (``speed/settings.tcl``, ``repair_macro_hold`` in
``flow/lib/stage.tcl``). Setup rose to +32.2 ps at sign-off, but the hold of the same pin fell to +7.7 ps.
The pass had found no macro: it took the fakeram cells' ``is_macro`` property, which their Liberty does not
set, so every register input, the macros' among them, was excluded and nothing was padded (``No hold
violations found`` in the route log).

Attempt 3 finds the macros from the database, as the rest of the flow does. The tree stage padded the macro
inputs with 116 cells, and the pin of attempt 1 reads +48.1 ps in the flow. Sign-off read setup +25.9 ps at SS on the combiner's tree (``sum_i_s6[19]``) and hold +12.5 ps at FF on
a register path (``context_s7[212]``), in both modes, so the hold goal is met and the SRAM inputs no
longer bind.

3. Final layout
===============

The final layout is attempt 3, signed off by ``signoff run signoff/saida_pdet_speed.toml --record``:
SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and record not applicable, the
record written). The clean run below gave the same layout and the same figures, with the record compared
(30 passed). The worst slacks by mode and corner are listed in the following table in ps.

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   SS     +25.9     +33.1
func   TT     +112.9    +22.2
func   FF     +142.6    +12.5
shift  SS     +5,036.9  +33.1
shift  FF     +5,469.0  +12.5
====== ====== ========= =========

The worst path of each class before (release 1.4 layout at 0.833 ns) and after (speed layout, flow
extraction, ``GAP_WINDOW_PS=100 make speed-gap-6_final``) is listed in the following table in ps.

============================================== ============ ============
Class                                          Release 1.4  Speed grade
============================================== ============ ============
bank read chain to the center                  +3.3         +58.4
center to the bank write and address legs      +62.5        over +100
combiner multiply, tree and squares            -33.8        +18.2
detector and updater                           -39.7        +18.9
antenna inputs, transport stages and aligner   -1.1         +78.6
sequencer to stream table                      -35.6        +53.0
crossings and resets                           -17.3        over +100
status, report queue and other                 -3.1         +95.5
============================================== ============ ============

The SLVT share is 17.2% of the standard cells (``make speed-checks``), against 10.7% in release 1.4 and
the plan's 15%. The repairs chose it, most of it in the context engine. Synthesis gave 46,873 cells, the
placement 53,950 and the routed layout 58,437 (58,951 in release 1.4 with its spares). The tree reaches the
clk_core registers at a mean of 409.3 ps at SS (456.6 ps in release 1.4), with 88.6 ps of skew in the
project's clock report (94.5 ps) and 49.0 ps without the derates. The workload draws 98.8 mW (94.8 mW),
and sign-off's static drop is 0.40% on VDD and 0.37% on VSS. The power straps take 11.7% of the M6 tracks
and 15.1% of the M7 tracks, as in the product, and the GDS has no shape on M8, M9, V7 or V8 among 802,052.
The port registers stand within 17.6 ps of the mean arrival and the clock slew is at most 29.5 ps. The
global route ends 77 gcell edges over capacity, against 68 for release 1.1's base, and detailed routing
with no marker.

Sign-off's frozen check against the release 1.4 final DEF passes on ports, pins, pin order and outline
(0 changes each). The abstract of ``make speed-handoff`` is byte-identical to release 1.4's from ``make
metal-handoff``, and ``make speed-lef-compare`` passes on size, 484 pins and 962 pin shapes.
``make speed-lef-faults`` fails the comparison, as it must, on a moved pin, a removed pin, a wider
outline, a pin on another layer and a missing file. ``make speed-handoff-check`` loads every delivered
constraint file to within 2 ps of sign-off (at most 0.42 ps apart, shift at FF; ``runs/excerpts/r19_handoff_check.txt``).

4. Behind a dropped status report
=================================

The trial ``behind_drop`` of the release 1.4 bench failed at its first attempt (r18). Its waveform at
0.909 ns, read at the report buffer's crossing, shows the bench wrong and not the block. With rpt_ready
raised 8 clk_link edges before the first snapshot, the transfer on the link falls at link edge 358, the
report FIFO pops at 359 and its read pointer reaches the core synchronizer's first flop at core edge 630 and
the second at 631. The buffer reads its head at 632 and pushes it at 633, so its count returns from 64 to
63 and the first status report enters at 634. The next transfer pops at link edge 361, seen at core edges
635 and 636, and the second status report tried at 637 against a full buffer and was dropped, one edge
before its slot was free. That is an outcome that the interface allows. The trial judged the closing
status report, which counts that drop, after it had barred drops, and it read the last report rather than
the one right behind the drop. A slot freed on the link is free for a write at the fifth clk_core edge
after the clk_link edge that follows the transfer, the sixth or seventh counted from the transfer, with
the phase of the clocks, so of two requests in a row either report or neither can be dropped. The
interface's meeting table now states it.

The correction is ``speed/bench_fix.patch``, applied after the release 1.4 bench patch in the release 1.4
and speed grade configurations. It records which request came right behind a dropped status report and
that report's word, runs the trial's closing sync with drops still allowed, and ends the trial only when
the pair's second request is the one behind the drop. On the RTL the trial passes at 0.833 and 0.909 ns
with seeds 1 to 3, and at periods of 0.80 to 1.00 ns, where the uncorrected trial failed at 0.85, 0.87,
0.90, 0.92 and 0.95 ns and passed at the others. It still fails on the release 1.3 RTL, whose counters do
not restart. It joins the saturation run of both configurations (a bench holds at most twelve runs).
``signoff run signoff/saida_pdet_metal.toml --only design,bench`` passed with it (17 items).

5. Checks
=========

``make speed-checks`` gave CHECKS PASS on the speed layout: SLVT 17.18%, M6 11.68% and M7 15.09% of the
tracks, no shape on the removed layers, the read to write-back span exactly 14 cycles over 2,688
write-backs, no unknown control output after reset in 14,841 samples, and the clock tree report.
``make speed-scan-check`` shifted all eight chains (2,124, 2,116, 2,103, 2,120, 2,139, 2,105, 2,110 and 437
flops). The span check takes ``RMW_SPAN=14`` for the speed grade, and with ``RMW_SPAN=13`` on the same RTL
it fails ("takes 14 to 14 cycles, the cycle table gives 13"). ``make def-checksums`` fails on a list with
one checksum altered. The product's four final DEFs rebuilt in the working build after every flow change
of this release with the checksums c150dfeb, 074800d8, dde46d2c and 2599606b.

The constraints of the speed grade differ from release 1.4's in the four lines of specification section
5.8, and hold no 909 (``grep -c 909 speed/saida_pdet_func.sdc`` gives 0). Sign-off times the reset paths
under the bound of 833 ps (recovery +475.4 ps at SS), and its exceptions and constrained checks pass.

6. Not checked
==============

- The speed grade needed no RTL patch, so no logic moved across a stage boundary and no review of a patch
  against the interface was held.
- A shorter common clock path, planned in reserve, was not tried.
- The behind_drop trial was not run in Verilator; the simulator of the sign-off command runs it.
- The speed layout's hold at the macro inputs rests on a flow margin 8 ps above sign-off's reading, found
  on one layout; the cause of the later clock arrival in sign-off's extraction was not traced further.
- Attempt 2's routing stage ended at +23.8 ps where attempt 1's ended at -52.1 ps, although the settings
  that attempt 2 changed act after it. The inert pass set and removed hold exceptions at every repair,
  and the repair on global routes took a different course, although the tree stage came out the same
  (57,034 cells in both); how was not traced.
