=============
Table of runs
=============

1. Runs
=======

Every run that decided something is listed below, newest last. Placed
figures are at the slow corner (SS, 0.63 V, 100 C) in func mode, with ideal
clocks, scan flops, 5% OCV derates, 10% on the typical-only macros and 38 ps
of setup uncertainty, from ``make report LEVEL=... STAGE=place MODE=func``.
Hold is at the fast corner with ideal clocks, before any hold repair. The
runs of 2026-12-24 (P4 on) are given with propagated clocks after the tree;
their hold is the worst of both corners after repair, and the routed and
signed-off rows are from the sign-off command's own extraction.

====  ========  ======  ==========  ======  ========  =======  ========  ======  ======
Run   Level     Stage   Commit      WNS ps  TNS ps    Hold ps  Overflow  DRC     Cells
====  ========  ======  ==========  ======  ========  =======  ========  ======  ======
P1    lu_part   place   early       +14.1   0         -13.9    n/a       n/a     49,732
P2    lu_part   place   early       +3.3    0         n/a      n/a       n/a     45,180
P3    lu_part   place   df2a7e5     -7.3    -17.7     -14.1    n/a       n/a     46,071
T1    taupe_lu  place   early       -203.8  -185,658  n/a      n/a       n/a     36,012
T2    taupe_lu  place   5f987c2     -144.3  -9,642    n/a      n/a       n/a     n/a
T3    taupe_lu  place   df2a7e5     -107.2  -1,238    +4.1     n/a       n/a     36,092
T4    taupe_lu  place   ff1316f     -268.8  -19,330   +7.9     n/a       n/a     35,699
T5    taupe_lu  place   1dbddd6     -137.9  -390.1    +10.5    n/a       n/a     35,764
C1    lu_part   cts     83efa6f     +10.5   0         +14.8    n/a       n/a     46,071
R1    lu_part   route   ced123b     n/a     n/a       n/a      0         stop    46,071
R4    lu_part   route   128a409     n/a     n/a       n/a      0         0       46,071
S1    lu_part   sign    b84c0d1     +9.2    0         +9.2     0         0       46,071
S2    lu_part   sign    b84c0d1     -0.1    -0.1      +9.2     0         0       46,071
S3    lu_part   sign    68d0202     +31.8   0         +9.2     0         0       46,071
S4    lu_part   sign    18385a5     +19.0   0         +7.6     0         0       46,071
T6    taupe_lu  cts     2f31a4a     -252.7  n/a       +11.8    75,053    n/a     35,764
T7    taupe_lu  place   b84c0d1     +32.3   0         n/a      n/a       n/a     35,764
T8    taupe_lu  cts     b84c0d1     -38.4   n/a       -45.3    103,693   n/a     35,764
T9    taupe_lu  place   18385a5-    +2.8    n/a       n/a      41,680    n/a     35,764
T10   taupe_lu  place   18385a5     -228.7  n/a       n/a      4,504     n/a     35,764
T11   taupe_lu  cts     18385a5     -50.4   n/a       +8.3     3,716     n/a     35,764
T12a  taupe_lu  cts     13d733e-    -17.0   n/a       +6.5     4,450     n/a     35,764
T12b  taupe_lu  cts     13d733e-    -7.4    n/a       -16.3    945       n/a     35,764
T12c  taupe_lu  cts     13d733e-    +0.4    n/a       +7.9     1,086     n/a     35,764
T12d  taupe_lu  cts     13d733e-    +0.4    n/a       +8.7     2,492     n/a     35,764
T13   taupe_lu  cts     f3eeb71     -14.0   n/a       +0.5     28        n/a     35,764
S5    lu_part   sign    0ab7d2c     +17.8   0         +7.4     0         0       46,071
T14   taupe_lu  route   0ab7d2c     -101.5  -1,441.1  -5.5     741       0       35,764
S6    lu_part   sign    1fb9ec7     +17.8   0         +7.4     0         0       46,071
S7    lu_part   sign    459bd6b     +17.8   0         +7.4     0         0       46,071
T15   taupe_lu  sign    459bd6b     -886.6  n/a       -346.0   698       1       36,020
T16   taupe_lu  route   cd226d0     -21.8   -206.5    -39.4    615       1       36,020
T16r  taupe_lu  sign    d0a5190     -21.8   n/a       -42.9    615       1       36,020
S8    lu_part   sign    2e4bdda     +17.8   0         +7.4     0         0       46,071
T17   taupe_lu  route   6daf150     -47.2   -153.0    -16.3    514       0       35,653
T17r  taupe_lu  sign    6daf150     -47.2   n/a       -16.3    514       0       35,653
T18   taupe_lu  groute  034b154     -181.4  n/a       +5.1     465       n/a     35,653
T19a  taupe_lu  groute  95a2c7b-    -26.2   n/a       +13.4    721       n/a     35,653
T19   taupe_lu  route   95a2c7b     -33.0   -656.4    -25.0    721       1       35,653
S9    lu_part   sign    95a2c7b     +17.8   0         +7.4     0         0       46,071
T19r  taupe_lu  sign    95a2c7b     -33.0   n/a       -19.8    721       1       35,653
T20   taupe_lu  groute  03ff9aa     -59.6   -77.0     +11.5    2,020     stop    35,653
T21   taupe_lu  route   bf78f89     -99.3   -256.7    -33.5    767       0       35,653
T21r  taupe_lu  sign    bf78f89     -99.2   n/a       -33.5    767       0       35,653
T22   taupe_lu  eco     07fa706     -76.1   -231.4    +3.3     767       0       35,653
T22s  taupe_lu  sign    07fa706     -76.1   n/a       +3.3     767       0       35,653
S10   lu_part   sign    d80f9fb     +17.8   0         +7.4     0         0       46,071
T24   taupe_lu  place   d80f9fb     -94.1   -94.7     n/a      n/a       n/a     35,653
T25   taupe_lu  groute  f58cff9     -14.2   -15.2     +8.7     1,154     11      35,653
T26   taupe_lu  route   3ef2d16     -13.9   -68.2     -37.5    1,154     15,416  35,653
T26e  taupe_lu  eco1    3ef2d16     -22.0   -79.2     +8.5     n/a       0       35,653
S11   lu_part   sign    e86a999     +17.8   0         +7.4     0         0       46,071
T27   taupe_lu  groute  0a90237     +7.2    0         -20.8    1,195     n/a     36,409
T27d  taupe_lu  route   0a90237     -137.2  -819.6    -52.0    1,195     16,080  36,409
T27e  taupe_lu  eco1    0a90237     -20.5   -21.6     -25.6    n/a       0       36,409
T27t  taupe_lu  sign    0a90237     +1.0    0         -21.6    n/a       0       36,409
T27s  taupe_lu  sign    5eb1911     +0.5    0         +10.5    n/a       0       36,409
E1    taupe_lu  eco     4b7dc48     n/a     n/a       n/a      n/a       0       36,409
E2    taupe_lu  eco     7a88915     n/a     n/a       n/a      n/a       0       36,409
E2s   taupe_lu  sign    7a88915     +0.5    0         +10.5    n/a       0       35,863
====  ========  ======  ==========  ======  ========  =======  ========  ======  ======

Cells are the synthesized count of the level, buffers and ties included.
The overflow of T6 and T8 comes from a global route of two congestion
iterations on the tree database, and S2's slack from the sign-off run. T9
and T10 were globally routed the same way on the placed database, T11 on
its tree database, whose slack is estimated from placement. T9 is
18385a5 without the bus split buffers and with the stock layer adjustment
(routing.rst, section 3). T12a to T12d are floorplan trials on 13d733e
with the changes that routing.rst, section 4, names; the commit f3eeb71
holds T12c's floorplan. T13 is the make build of f3eeb71 on the rebuilt
partition; its overflow is that of the full global route, whose own slack
estimate is far worse (routing.rst, section 5). T14 is the make build of 0ab7d2c, whose top keeps
two rip-up rounds; its overflow is that of the global route after repair,
and its slack that of the flow's extraction of the routed database, with
the kit's rules that the sign-off command also reads (routing.rst,
section 6).
T15 is the make build of 791aac3 through detailed routing, finished by hand
without its ECO stage (routing.rst, section 7); its slack is the worst of
its first full sign-off run over every mode and corner (-38.5 ps and
-24.5 ps in func), its overflow that of the global route after repair, and
its DRC the router's one remaining violation (signoff.rst, section 2.1).
T16 is the make build of cd226d0 through detailed routing; its slack is
that of the flow's extraction in the ECO stage's first report, whose
detailed route then stalled (routing.rst, section 8). T16r is T16's routed
database finished by hand without the ECO stage and run in full with the
configuration of d0a5190; its slack is the worst over every mode and corner
(signoff.rst, section 3).
S8 is ``signoff run signoff/lu_part.toml -j 4`` on the partition as rebuilt
by make at 2e4bdda (SIGNOFF PASS, 28 checks).
T17 is the make build of 6daf150 through detailed routing (57.8 min, no
violation, 1,200,192 um); its slack is that of the flow's extraction in the
ECO stage's first report, and its overflow is the first global route's.
T17r is T17's routed database finished without the ECO stage in a scratch
worktree of 97a5ac6 (records only after 6daf150) and run in full (signoff.rst, section 4); its
slack is the worst over every mode and corner.
T18 is the make build of 034b154 (partition views with input slew limits)
to global route, whose repaired slack it gives; it was stopped in detailed
routing (routing.rst, section 10). T19a is the same flow with the split
buffers locked in the channels, on a scratch build, and T19 the make build
of 95a2c7b, whose slack is the flow's extraction at the start of its ECO
stage at SS, TT and FF; its detailed route ended with one short. T19r is
T19's routed database finished without the ECO stage in a scratch
worktree of 0fa793d and run in full (signoff.rst, section 6.3). S9 is the
partition's full run on the GDS that its rebuild of 2026-12-26 wrote.
T20 is the make build of 03ff9aa (every pin wire in the bands an
obstruction) to global route, whose repaired slack it gives; its detailed
route was stopped at 581 violations after 7 rounds. T21 is the make build
of bf78f89 (pin wires that touch their pin in its port), whose slack is
the flow's extraction at the start of its ECO stage at SS, TT and FF; its
detailed route ended with no violation, and its ECO stage was stopped in
its full route (routing.rst, section 11). T21r is T21's routed database
finished without the ECO stage in a scratch worktree of bf78f89 and run in
full (signoff.rst, section 6.5). T22 is the make build of 07fa706 from
T21's route stage on, whose ECO stage kept the route stage's guides for
the nets its repair left alone; its ECO route ended with no violation,
and its slack is the finish stage's extraction at SS, TT and FF
(routing.rst, section 12). T22s is the full sign-off run on T22's final
database (signoff.rst, section 7). S10 is the partition's full run on the
make build of d80f9fb from an empty build folder on a new machine
(signoff.rst, section 9). T24 is the make build of d80f9fb to placement,
and T25 the make build of f58cff9 (the credit logic locked midway in the
floorplan) to global route, whose repaired slack it gives; its DRC is the
11 shorts that its detailed route had left after six rounds when the
session ended (routing.rst, section 14). T26 is T25's global route taken
on by the flow of 3ef2d16: its route stage is one round of detailed
routing, whose violations the DRC column gives, and its slack is the ECO
stage's extraction of it at SS, TT and FF before the first pass's repair
(routing.rst, section 15). T26e is T26's first ECO pass, whose full route
ended with no violation; its slack is the second pass's extraction of it
at SS, TT and FF, before any step of that pass.
S11 is the partition's full run on its make build from an empty folder,
with scan_en timed in capture (signoff.rst, section 10). T27 is the make
build of 0a90237 (the repaired RTL of 5694b71 and the constraints of the
scan-enable switches and the pin offset) to global route, whose repaired
slack over SS, TT and FF it gives (routing.rst, section 16). T27d is its
route stage of one round, whose violations the DRC column gives; its
slack is the ECO stage's extraction of it, before the first pass's repair.
T27e is T27's first ECO pass, routed with no violation; its slack is the
second pass's extraction of it, before any step of that pass. T27t is
the timing checks of the sign-off command alone on T27's final database
(``--only timing``), over every mode and corner.
T27s is the full sign-off run on T27p, T27's database after the patch
stage of 5eb1911, which mends on the ECO stage's route the two scan-input
hold paths, the 11 slew nets and two fac_ready setup paths and routes
only the 27 nets that it changes (routing.rst, section 17).
E1 and E2 are the functional ECO on T27p's final database (eco.rst): E1
adds one AND2 and routes three nets, E2 adds a buffer beside the START flop
as well and routes four. Their DRC column is the detailed router's last
round, and their cells the frozen top's synthesis. E2s is the full
sign-off run of signoff/taupe_lu_eco.toml on E2, whose cells are the
patched RTL's synthesis.
P3 also stands for the partition at T4 and T5, whose RTL did not change after
df2a7e5. Runs marked early were made on RTL before its first commit, while
the units were still being written, and are kept for the decisions they led
to.

2. Records
==========

The records of the runs are these:

* model-rate.rst: the rate of the planned lane and the redesign attempts.
* placement.rst: the placed timing of both levels, runs P1 to T5.
* mutants.rst: the mutation runs at both levels.
* coverage.rst: line and branch coverage at both levels.
* clock_trees.rst: the partition and top clock trees, runs C1, T6 and T8.
* routing.rst: the stop at the pattern SRAM, the partition's routes and
  the top's global and detailed routing, its ECO and patch stages, runs T9
  to T14 and T15 to T27p.
* eco.rst: the top's functional ECO, runs E1, E2 and E2s.
* signoff.rst: the full sign-off runs of lu_part, S1 to S11, the top's
  full runs T15, T16r, T17r, T22s and T27s, and the top's
  global routing before its floorplan change.
