=====================================
saida_pdet runs
=====================================

Every run of the flow that decided something is listed in the following table, newest last. Slacks are
at SS with the constraints of mode ``func`` and hold is the worst of SS and FF. A sign-off row gives the
sign-off command's extracted figures, a timing row those of ``signoff run --only slack,clocks`` on the
routed layout, and a route row the flow's own. Overflow is the global router's count of gcell edges over
the adjusted capacity, DRC the router's markers. Cells are standard cells without fill, and the area is
theirs. A record of each run stands beside this file, r12b in the record of r12, r15e in that of r15, and the
speed grade's attempts r19a and r19b in that of r19. Rows r19a to r19 are the speed grade at 0.833 ns, and
rows r20a to r20f the attempts of the low-power revision and r20 its release, all in the record of r20.
Rows r21a to r21d are the four attempts of release 1.7 (the route rows the flow's figures before the
spares, r21d sign-off on the spare layout) and r21 its release, in the record of r21. Row r22a is the one
layout of release 1.8, signed off on the spare layout, and r22 its release, in the record of r22. Rows
r23a and r23b are the one layout each of the product and of the speed grade of release 1.9, the product
signed off on its spare layout, and r23 the release of the product, in the record of r23.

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
r09   b4a28bd      timing     +37.9       0         +10.3     n/a       n/a      60,466    not recorded
r10   trial        timing     +33.9       0         +14.6     36 edges  0        63,237    10,729
r11   b0c116e      timing     +26.8       0         +10.9     38 edges  0        62,480    10,634
r12   c390c5f      timing     +57.1       0         +14.6     72 edges  0        61,647    10,608
r12b  84812d9      timing     +33.0       0         +14.5     66 edges  0        61,807    10,597
r14   12e352e      sign-off   +17.3       0         +14.3     46 edges  0        64,318    10,511
r15e  df92ab9      timing     +43.0       0         +11.8     92 edges  0        57,066    not recorded
r15   a2a02f9      sign-off   +39.4       0         +13.9     68 edges  0        56,884    9,901
r16   86ce4cf      sign-off   +45.7       0         +13.3     3 edges   0        57,796    9,990
r17   3f4f71d      sign-off   +45.7       0         +13.3     3 edges   0        58,951    10,138
r18   f563bba      sign-off   +45.7       0         +13.1     3 edges   0        58,951    10,138
r19a  5fb42c5      sign-off   +6.7        0         +8.7      47 edges  0        58,048    10,013
r19b  2f0afd2      sign-off   +32.2       0         +7.7      46 edges  0        58,398    10,031
r19   415b458      sign-off   +25.9       0         +12.5     77 edges  0        58,437    10,048
r20a  251c2c8      sign-off   +33.4       0         +10.9     76 edges  0        61,264    10,407
r20b  trial        route      +21.3       0         +15.1     72 edges  0        61,737    not recorded
r20c  814d0a7      route      +39.6       0         +15.1     62 edges  0        61,095    not recorded
r20d  trial        route      +17.1       0         +15.1     100 edges 0        61,214    not recorded
r20e  trial        route      +31.7       0         +15.1     54 edges  0        61,376    not recorded
r20f  102e34a      sign-off   +46.4       0         +13.8     62 edges  0        61,095    10,360
r20   d34e537      sign-off   +46.4       0         +13.8     62 edges  0        61,095    10,360
r21a  trial        route      +32.1       0         +14.9     66 edges  0        61,378    not recorded
r21b  trial        route      +29.7       0         +12.7     66 edges  0        61,407    not recorded
r21c  trial        route      +32.1       0         +12.7     66 edges  0        61,409    not recorded
r21d  f222c60      sign-off   +38.9       0         +12.2     66 edges  0        62,564    10,533
r21   854ef5f      sign-off   +38.9       0         +12.2     66 edges  0        62,564    10,533
r22a  4bb9ed4      sign-off   +32.4       0         +13.5     71 edges  0        63,384    10,603
r22   4bb9ed4      sign-off   +32.4       0         +13.5     71 edges  0        63,384    10,603
r23a  c49b0eb      sign-off   +39.9       0         +12.6     34 edges  0        59,327    10,132
r23b  c49b0eb      sign-off   +36.2       0         +12.5     76 edges  0        58,942    10,108
r23   fd922b0      sign-off   +39.9       0         +12.6     34 edges  0        59,327    10,132
===== ============ ========== =========== ========= ========= ========= ======== ========= =================
