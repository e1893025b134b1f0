=====================================
saida_pdet runs
=====================================

Every run of the flow that decided something is listed in the following table, newest last. Slacks are
at SS with the constraints of mode ``func``, before extraction unless the stage says otherwise. Cells are
standard cells without fill. A record of each run stands beside this file.

===== ============ ========== =========== ========= ========= ========= ======== ========= =================
Run   Commit       Stage      WNS (ps)    TNS (ps)  Hold (ps) Overflow  DRC      Cells     Area (um2)
===== ============ ========== =========== ========= ========= ========= ======== ========= =================
r01   bda3140      synthesis  estimate 0  n/a       n/a       n/a       n/a      47,446    7,742 cells
r02   1b6d7c1      placement  -51.5       -211.6    not run   n/a       n/a      54,151    9,702 cells
===== ============ ========== =========== ========= ========= ========= ======== ========= =================
