=====================================
r03 first routed layout and sign-off
=====================================

The first layouts to GDS were built with the back end of commit f4ac517 and the reduced stack of 6631cb5
(``make gds``, 8 threads, about 3 minutes from placement to GDS), and a whole ``signoff run`` was made on the
second of them (26 minutes).

The first routed layout failed the router's own check in sign-off before any rule was judged:

::

    ERROR routing      5 of 6 items passed, 128 s
            error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.

The reduced stack had kept V9 and Pad above the removed M9, with no via left to reach them. Both are now
removed with M9 (specification, section 5.4). The whole run on the layout that followed gave:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": pkt_data[0] ...
    FAIL  coverage     3 of 4 items passed
            fail pending/*: nothing fails under the pending row saida_pdet:coverage: remove the row
    FAIL  electrical   10 of 11 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rpt_ready
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 125701 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL saida_pdet (not signed off): 25 passed; failed: coverage, structure, electrical; open: record

The three failures had plain causes. Packet bits 4:0 are reserved, so synthesis removed their port register;
they are listed under ``[[allow]]`` with that reason. Coverage already met its bars, so the pending row was
removed. rpt_ready reaches the report stage's valid flop through one gate, and timing repair removed the
buffer that the place stage had put on it; the buffer is now kept.

The run's main figures are listed in the following table.

============================== ============ ===============================================
Figure                         Value        Note
============================== ============ ===============================================
setup slack, func, SS          +10.1 ps     extracted, 5% OCV, 30 ps uncertainty
hold slack, func, FF           +9.4 ps
setup slack, shift, SS         +5.37 ns
clock skew                     35 ps
port register skew             10.9 ps      limit 45 ps
clock slew                     35.8 ps      limit 60 ps at TT
power                          97.6 mW      of which 59.8 mW in the macros; estimate
static IR drop                 0.48%        fed over the 240 M7 pin shapes of each rail
placed standard cells          79,822       of which about 25,000 hold buffers
============================== ============ ===============================================

The hold buffers were the next problem (r04).
