=====================================
r07 better tests for the survivors
=====================================

The mutant runs of r03 and r06 met both bars (26 of 30 and 16 of 20) but left seven survivors. Each was
traced to the input that would show it, and the testbench got a case for each one that a legal input
reaches. The check ``signoff run --only bench,mutants`` on the testbench of commit a77949d caught 29 of 30 and 18 of
20. Its survivors are in ``excerpts/r07_mutants.txt``.

The survivors and their outcome are listed in the following table.

==== ============================================= ============================================================
No.  Mutant                                        Outcome
==== ============================================= ============================================================
2    edge store entry 50, metric bit 18 stuck at 0 caught by ``skew``: a wrap decision on stream 0xC80 turns on a
                                                   stored last-bin metric of 320,000
18   clock gate of edge store entry 17 stuck       caught by ``mismatch``: the same kind of decision on stream 0x440
15   test_mode stuck at 0 in the core's copy of    caught by ``resets_report``: with test_mode high, a report that
     the link reset                                entered the buffer just before a link reset must be kept
109  hold counter saturation stuck open            caught by ``cut``: 65,600 holds, the counter must stop at 65535
23   core reset term of the packet port's reset    survives: the FIFO's own reset and the asynchronous clear of
                                                   pkt_ready cover it, so only a reset shorter than the minimum
                                                   length would show it
91   lane 6 FIFO write when full                   survives: a write into a full FIFO is an overflow, which
                                                   flushes every FIFO at the same edge
98   stage-0 term of the configuration busy check  survives: a run start is already held off by the table read,
                                                   and a run continuation by the stage-1 term
==== ============================================= ============================================================

The bench, gate-level runs and coverage were run again on the routed netlist of r06 with the new testbench
and passed. The twelve runs now take 6.4 s in all.
