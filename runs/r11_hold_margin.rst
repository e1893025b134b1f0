=====================================
r11 hold margin at FF
=====================================

Sign-off read hold at FF as +0.01 ps in r06 and r08, on the antenna input ant7_tag[8] to its pin register,
while the flow's last figure for the same layout was +5.1 ps and every hold repair of the flow aims at 10 ps.
The comment of the clock stage and the record r04 said that sign-off reads hold a few ps better than the
flow, which r06 contradicts.

1. Cause
========

The difference was traced on the layout of r08 by timing the worst path in four sessions.

========================================== ================ ================================================
Session                                    ant7_tag[8] hold Reference register of the port budget
========================================== ================ ================================================
flow, SS and FF loaded, SPEF read once     +5.26 ps         context_pipe.context_s4[117], 266.7 ps early
flow, SS and FF, SPEF read for each corner +5.26 ps         same
flow, FF alone                             +14.13 ps        estimate_updater.estimate_s12[140], 275.6 ps
sign-off, FF alone                         +0.01 ps         lane_aligner entry[8], 268.1 ps early
========================================== ================ ================================================

The SPEF is one extraction for every corner, so reading it for each corner changes nothing here. The cut
layers' resistance was also set from the kit's RC settings before extraction, and the SPEF did not change:
the extraction rules carry the vias. The input delay of every data port counts from the clock arrival at the
register nearest the mean arrival, and that register depends on the corners that a session holds. In the
flow's two-corner sessions it is another register than in sign-off's one-corner run, and the capture clock
of the port register is also read 7 ps earlier. The port paths are therefore read up to 8 ps better by the
flow than by sign-off. Outside the port paths the two agree closely.

Every hold endpoint at FF with less than 30 ps of slack in the flow (17,202) was matched with sign-off's
figure for it. The flow minus sign-off had a median of +0.6 ps, 95% below +1.5 ps and a largest value of
+7.9 ps, and the largest values were all antenna input paths or write data pins of bank pair 4.

A second cause is the ECO stage itself. It ran only on negative slack, so what extraction took from the
10 ps that the earlier repairs left was never restored.

2. Fix
======

- The clock, route and ECO stages count the data inputs' minimum delay from 8 ps before the reference
  (``guard_port_hold`` in the stage library). The signed-off constraints are unchanged, and setup is not
  touched, since the guard applies to the minimum delay only.
- The ECO stage now starts when hold at SS or FF is below its target of 10 ps, and repairs with a margin
  of 12 ps, which covers the 95th percentile of the difference outside the ports.

3. Results
==========

The runs are compared in the following table. Sign-off figures come from ``signoff run --only
slack,clocks`` on each layout.

=============================================== ========= ========= ========= ========= =========
Layout                                          Flow hold Sign-off  Sign-off  Cells     Commit
                                                FF        hold FF   setup SS
=============================================== ========= ========= ========= ========= =========
r08                                             +5.1 ps   +0.01 ps  +27.8 ps  60,852    d37532e
port guard, ECO target 10 ps, margin 12 ps      +14.8 ps  +10.9 ps  +26.8 ps  62,480    b0c116e
as above, ECO margin 10 ps                      +12.7 ps  not run   not run   62,151    trial
as above with chains of whole leaves (r12)      +14.6 ps  +14.6 ps  +57.1 ps  61,647    c390c5f
=============================================== ========= ========= ========= ========= =========

The margin costs about 1,400 hold buffers in the ECO stage, most of them on register paths that the
earlier stages had brought to just above 10 ps. The ECO margin of 10 ps saves about 330 of them but leaves
sign-off up to 1.5 ps below the target on one endpoint in twenty, so 12 ps stays. Setup at SS is not
spent: the guard acts on minimum delays only, and the setup figure moves within the run-to-run spread of
the repair stages.

4. Not checked
==============

The guard is the largest difference measured on one layout. A later layout whose reference register moves
further could need more, and the release run's sign-off figure is the check. The hold at SS was not
compared, since it stays above 29 ps in both readings.
