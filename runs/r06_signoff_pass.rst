=====================================
r06 sign-off pass
=====================================

The layout of commit 3af7ea5 (``make gds``, with the chains in leaf order, a hold margin of 10 ps and the
buffer on rpt_ready kept) was judged by a whole ``signoff run`` in both modes and at all three corners,
after r03's run had recorded the figures in ``runs/signoff.csv``. Every check passed:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS saida_pdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole report's verdict lines are in ``excerpts/r06_signoff.txt``. ``make signoff`` was then run from a
clean checkout of commit d81ef0e with an empty build folder (35 minutes). It rebuilt every stage with the
same figures (60,852 cells, flow setup +22.0 ps, hold +30.0 and +5.3 ps), and gave SIGNOFF PASS, CHECKS PASS
and a passing scan shift simulation. The project's own checks (``make
checks`` and ``make scan-check``) passed on the same layout, with the figures in ``excerpts/r06_checks.txt``.

The figures that decide the targets are listed in the following table.

=================================== ========================== ====================================
Figure                              Value                      Note
=================================== ========================== ====================================
setup slack, func, SS / TT / FF     +27.8 / +192.7 / +241.8 ps
hold slack, func, SS / TT / FF      +29.7 / +14.2 / +0.01 ps
setup slack, shift, SS / FF         +5.04 / +5.46 ns
clock latency, skew                 446 ps, 26.7 ps
port register skew                  16.1 ps                    limit 45 ps
clock slew at TT                    35.5 ps                    limit 60 ps
power                               95.4 mW                    59.8 mW in the macros; estimate
static IR drop                      0.44%                      3.1 mV; estimate
placed standard cells               60,852
wire length                         934 mm                     M6 carries 368 mm, the bank buses
SLVT share                          8.0%                       own check
M6 and M7 track shares              11.7%, 15.1%               own check, limits 20% and 30%
GDS shapes on M8, M9, V7, V8        0                          own check
context read to write-back          14 cycles                  own check, 2,688 write-backs
=================================== ========================== ====================================

Hold at FF has only 0.01 ps to spare, on the antenna inputs (ant0_valid to its pin register): their
minimum input delay is 0 against a clock latency of about 250 ps at FF, and the repair's delay just covers it. Seven mutants survived
while both bars were met (26 of 30 and 16 of 20); r07 answers them. Power
and drop rest on the fakeram's typical-only Liberty and the requirements' added macro power, so they are
estimates. The deck ran on 231 of the die's 1152 windows, as the command does for a die of this size.
