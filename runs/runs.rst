=====================================
saida_pdet runs
=====================================

Every run of the flow that decided something is listed in the following table, newest last. Slacks are
at SS with the constraints of mode ``func`` and hold is the worst of SS and FF. A sign-off row gives the
sign-off command's extracted figures, a route row the flow's own. Overflow is the global router's count of
gcell edges over the adjusted capacity, DRC the router's markers. Cells are
standard cells without fill. A record of each run stands beside this file.

===== ============ ========== =========== ========= ========= ========= ======== ========= =================
Run   Commit       Stage      WNS (ps)    TNS (ps)  Hold (ps) Overflow  DRC      Cells     Area (um2)
===== ============ ========== =========== ========= ========= ========= ======== ========= =================
r01   bda3140      synthesis  estimate 0  n/a       n/a       n/a       n/a      47,446    7,742
r02   1b6d7c1      placement  -51.5       -211.6    not run   n/a       n/a      54,151    9,702
r03a  f4ac517      sign-off   +37.0       0         +12.5     53 edges  0        71,163    not recorded
r03b  6631cb5      sign-off   +10.1       0         +9.4      120 edges 0        79,822    11,813
r04   7f066b3      route      +22.0       0         +5.3      57 edges  0        60,852    10,505
r06   3af7ea5      sign-off   +27.8       0         +0.01     57 edges  0        60,852    10,219
r06c  d81ef0e      sign-off   +27.8       0         +0.01     57 edges  0        60,852    10,219
r08   d37532e      sign-off   +27.8       0         +0.01     57 edges  0        60,852    10,219
===== ============ ========== =========== ========= ========= ========= ======== ========= =================
