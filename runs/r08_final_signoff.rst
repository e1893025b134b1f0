=====================================
r08 sign-off of the final testbench
=====================================

The testbench changed after r06 (r07). ``make signoff`` was run again from a clean checkout of commit
d37532e with an empty build folder (31 minutes, 8 threads for the flow). Every stage was rebuilt with the
figures of r06 (60,852 cells, sign-off setup +27.8 ps at SS, hold +0.01 ps at FF), and the run gave:

::

    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS saida_pdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECKS PASS
    scan shift passed

The verdict lines of every check are in ``excerpts/r08_make_signoff.txt``. Mutants caught: 29 of 30 and 18
of 20, with the three survivors of r07.
