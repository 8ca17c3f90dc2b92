=============
Table of runs
=============

1. Runs
=======

Every run that decided something is listed below, newest last. Placed
figures are at the slow corner (SS, 0.63 V, 100 C) in func mode, with ideal
clocks, scan flops, 5% OCV derates, 10% on the typical-only macros and 38 ps
of setup uncertainty, from ``make report LEVEL=... STAGE=place MODE=func``.
Hold is at the fast corner with ideal clocks, before any hold repair. No run
has reached global routing, so overflow and DRC counts do not exist yet.

===  ========  =====  ==========  ======  ========  =======  ========  ===  ======
Run  Level     Stage  Commit      WNS ps  TNS ps    Hold ps  Overflow  DRC  Cells
===  ========  =====  ==========  ======  ========  =======  ========  ===  ======
P1   lu_part   place  early       +14.1   0         -13.9    n/a       n/a  49,732
P2   lu_part   place  early       +3.3    0         n/a      n/a       n/a  45,180
P3   lu_part   place  df2a7e5     -7.3    -17.7     -14.1    n/a       n/a  46,071
T1   taupe_lu  place  early       -203.8  -185,658  n/a      n/a       n/a  36,012
T2   taupe_lu  place  5f987c2     -144.3  -9,642    n/a      n/a       n/a  n/a
T3   taupe_lu  place  df2a7e5     -107.2  -1,238    +4.1     n/a       n/a  36,092
T4   taupe_lu  place  ff1316f     -268.8  -19,330   +7.9     n/a       n/a  35,699
T5   taupe_lu  place  1dbddd6     -137.9  -390.1    +10.5    n/a       n/a  35,764
===  ========  =====  ==========  ======  ========  =======  ========  ===  ======

Cells are the synthesized count of the level, buffers and ties included.
P3 also stands for the partition at T4 and T5, whose RTL did not change after
df2a7e5. Runs marked early were made on RTL before its first commit, while
the units were still being written, and are kept for the decisions they led
to.

2. Records
==========

The records of the runs are these:

* model-rate.rst: the rate of the planned lane and the redesign attempts.
* placement.rst: the placed timing of both levels, runs P1 to T5.
* mutants.rst: the first mutation runs at both levels.
