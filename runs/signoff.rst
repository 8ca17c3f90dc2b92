=============================
Run record: full sign-off
=============================

1. lu_part
==========

The partition was run in full with ``signoff run signoff/lu_part.toml -j 4``
on its routed database, in func, capture and shift at SS and FF, on
2026-12-24. The table gives the verdict of each run.

====  ========  ===============================  ================================
Run   Commit    Database                         Verdict
====  ========  ===============================  ================================
S1    b84c0d1   route R4, via stacks removed     every check passed but
                beside the SRAM pin edges        structure, grid, ir and record
S2    b84c0d1   same flow, stack patches         24 passed, failed ir, slack and
                removed as well                  electrical
S3    68d0202   via stacks kept, repair with     26 passed, failed ir on VSS by
                25 ps and 10% slew margins       0.004% of the supply
S4    18385a5   core M5 straps reach the M6      SIGNOFF PASS, 27 passed
                strap over each macro edge
S5    0ab7d2c   incremental global route of the  SIGNOFF PASS, 28 passed
                legalizer's moves
S6    1fb9ec7   rebuilt on a new machine from    SIGNOFF PASS, 28 passed
                the committed files
S7    459bd6b   same partition, bench with the   SIGNOFF PASS, 28 passed
                handover and maxima cases
====  ========  ===============================  ================================

S1 found the M3 patches of the removed via stacks cut off from both nets,
and the seven unread inputs of the partition, which are now listed.

.. code-block:: text

   OPEN  structure  fail unread_input: 7 unread inputs not listed under [[allow]] ...
   OPEN  grid       fail connected/VDD: 632 pins and shapes are cut off: M3 (22.587um, 0.793um) ...

S2 ran on the rebuilt partition with a whole grid. Its misses were these.

.. code-block:: text

   FAIL  ir          fail drop/VDD: 0.69114 % (at most 0.6), 4.84 mV at clkbuf_3_7_0_clk (98.064, 136.35)
                     fail drop/VSS: 0.96057 % (at most 0.6), 6.72 mV at clkbuf_macro_3 (87.642, 104.76)
   FAIL  electrical  fail slew/func/SS: 1 pins over; worst place8438/A 0.3201 ns (at most 0.32)
   FAIL  slack       fail setup/func/SS: -0.000111 ns (at least 0), u_pipe.fms_b[19]$_DFF_P_/QN to
                     u_fms.m2_row0[37]$_DFF_P_/D; 1 of 13742 endpoints miss

Both drops lie in the zones beside the regfile and pattern SRAM pin edges
where the M2 to M5 via stacks had been removed (routing.rst), so the rails
there were fed only from straps 5.4 um further out. The removal had not
been shown to help routing, and it is taken out. Repair now keeps 25 ps of
setup and a 10% slew margin, since the sign-off's extraction read 10 ps less
setup than the flow's global route estimate. S3 ran on the partition
rebuilt that way, and its one miss was this.

.. code-block:: text

   FAIL  ir  fail drop/VSS: 0.604 % (at most 0.6), 4.23 mV at clkbuf_3_5_0_clk (72.414, 152.82)

VDD passed. The worst VSS point sits in the channel beside the pattern
SRAMs, between the macro straps and the core's M5 straps, and denser M5
straps there are the next fix. The figures of S2 and S3 are these.

=======================  =============  =============
Figure                   S2             S3
=======================  =============  =============
setup slack, worst       -0.1 ps        +31.8 ps
hold slack, worst        +9.2 ps        +9.2 ps
static drop VDD, VSS     0.69%, 0.96%   pass, 0.604%
timed endpoints          42,114         42,114
power                    68.7 mW        68.7 mW
wire length              415,376 um     415,700 um
die area                 27,136 um2     27,136 um2
cells, synthesized       46,071         46,071
=======================  =============  =============

S3 was run with ``--record``, and its figures stand in runs/signoff.csv. On
the same netlist scripts/scan_shift.sh passed (14,010 bits) and
scripts/reset_x.sh passed (9 of 9 control outputs known).

DRC ran the kit's deck on 58 of the die's 288 windows, as the command draws
them, and left 16,007 markers in 15 rules that stock blocks also break
unjudged. LVS traced metal and vias to the cell pins, since ASAP7 has no LVS
deck, and took the SRAMs and regfiles as their LEF pins.

S3's worst VSS drop stood in the first row above the west pattern SRAM.
The core grid's M5 straps stopped at the macro grid's 2 um halo, 0.4 um
above the M6 strap that runs over the SRAM's top edge, so that row was fed
only through 16 um of M5 from the next M6 strap up. The macro grid now
keeps the core straps 0.3 um from a macro's top and bottom edges, and each
core strap lands on the M6 strap over the edge. S4 was run with
``--record`` on the rebuilt partition, and its figures are in
runs/signoff.csv.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 923 s
   SIGNOFF PASS lu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of the last two runs are compared in the table.

=======================  ==================  ==================
Figure                   S3                  S4
=======================  ==================  ==================
VDD drop                 0.453%              0.441%
VSS drop                 0.604% (missed)     0.567%
worst VSS drop at        clkbuf_3_5_0_clk    clkbuf_macro_10
setup slack              +31.8 ps            +19.0 ps
hold slack               +9.2 ps             +7.6 ps
power                    68.7 mW             68.7 mW
=======================  ==================  ==================

The drop now peaks at the clock buffers of the east value SRAMs. S4's
setup slack is 12.8 ps smaller than S3's on the same constraints, since
the rebuilt placement differs. DRC, LVS and antennas are judged as in S3.

S5 was run with ``-j 6`` on 2026-12-24 on the partition rebuilt by make
after the global route stage changed (its incremental route now starts
ahead of legalization, so cells that the legalizer moves are routed
again). It passed with 17.8 ps of setup and 7.4 ps of hold slack (S4:
19.0 ps and 7.6 ps), and its figures were within 2% of runs/signoff.csv,
so the record check passed as well.

.. code-block:: text

   figures: ... wire_length_um=4.1557e+05 power_mw=68.744 period_ns=1.25 setup_slack_ns=0.017795 hold_slack_ns=0.007407
   SIGNOFF PASS lu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

S6 was run with ``-j 6`` on 2026-12-25, after ``make`` had rebuilt the
partition from the committed files on a new machine (no earlier build
was left). Its figures equal those of S5 to the last digit, so the build
repeats at a pinned thread count. It ran 1,464 s.

.. code-block:: text

   figures: ... cell_area_um2=6980.5 wire_length_um=4.1557e+05 power_mw=68.744 period_ns=1.25 setup_slack_ns=0.017795 hold_slack_ns=0.007407
   SIGNOFF PASS lu_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

S7 ran on the same partition database after the bench gained the handover
and maxima cases (runs/mutants.rst, section 5), so that its bench, gatesim,
coverage and mutants checks read the new bench. It passed with the same
figures in 1,260 s.

2. taupe_lu
===========

Before T15 the top had no full sign-off run. Its early global routing
overflowed, and a global route of two congestion iterations on each tree
database gave these figures.

====  ====================================  ==========  =======  =======  =======
Run   Floorplan                             Overflow    on M2    on M4    on M6
====  ====================================  ==========  =======  =======  =======
T6    partitions flush with the core edges  75,053      26,823   25,952   21,288
T8    five channels of 11.5 um              103,693     49,339   27,362   26,273
====  ====================================  ==========  =======  =======  =======

In T6, 7,109 of the 10,802 overflowing cells lay over the partitions outside
their M6 bands, where the partitions leave the top no horizontal track, so
the channels at the row's ends were added for T7. They did not help: T8
overflowed more, most of it on M2, and the full global route of T8 was still
in its extra iterations after 26 of 50 when it was stopped. The end channels
are kept, since they also brought the placed WNS from -112.5 ps to +32.3 ps.

The buses that reach every partition (the 256-bit broadcast, the loads)
cross three partitions in the M6 bands, whose six 9.9 um openings give
about 930 tracks before derating, and each channel takes the pins of two
partitions. The next work on the top is its congestion map layer by layer,
then a change of the plan (wider or more bands, or bus pins on more than
one layer), which needs the same review as the plan.

2.1 First full run (T15)
------------------------

The first full run at the top was made on 2026-12-25 with ``-j 6`` on the
routed database of T15, finished without its ECO stage (routing.rst,
section 7), from a scratch checkout of 459bd6b whose only change set
routed_stage to route. It took 3,944 s and ended in SIGNOFF FAIL with 8
checks passed. The failed checks are pending rows under which nothing
failed any more (gatesim, placement, macros, grid, antenna, power, corners,
parasitics), so those checks passed on the design. The open checks and
their figures are these.

===========  ==================================================================
Check        Miss
===========  ==================================================================
slack        func SS setup -38.5 ps (67 of 15,883 endpoints), hold -24.5 ps at
             SS and TT, -15.8 ps at FF (AXI read data from the core, scan-in
             pins); capture SS setup -850.7 ps (6,573 endpoints) and output
             setup -774.8 ps, from u_phase.select_q to the scan enable pins
             of every flop and to scan_out; shift SS setup -886.6 ps from
             rst_n through the test bypass to the farthest copy of the core
             reset register, which the copies of 791aac3 spread across the
             die, and hold -346.0 ps (200 endpoints, AXI read data and
             scan-in pins)
electrical   144 slew misses at SS in each mode against 320 ps (worst
             488.3 ps at the scan enable pins of u_crossbar.pending[9:8])
clocks       capture SS port skew 157.0 ps against 62.5 ps at
             u_phase.select_q, 1 of 345 port registers
ir           VSS 2.047% against the top's 1.8% (14.3 mV at
             clkbuf_6_36_0_clk_core); VDD not computed, because the first
             source lay below the end of its M9 strap
routing      one M2 spacing violation between u_part2 and split_net_910
drc          M6.S.2, two markers at (342.00, 126.74), beside that violation
lvs          6 shorts (split_net_724725 to u_crossbar.broadcast_value[243]
             and five more)
structure    24 lockup latches, 43 constant outputs and 61 unread inputs
             not listed
crossings    the scan_en synchronizer entry matches no crossing, since every
             mode holds scan_en by case analysis
equiv        u_part0/scan_in[7:0] differ from the synthesized netlist, where
             the chains enter u_part0 from the top's own segment
rtl          s_axi_bresp[1], 2,153 of 6,558 register next states and 269 of
             2,896 macro inputs differ from the RTL, with 53 RTL registers
             without a partner (not diagnosed)
mutants      24 of 30 caught (26 needed), 17 of 20 control
levels       the partition's run was not found for this GDS, because the
             scratch checkout read the partition through a link
goals        update rate 1.126 against 3.2
record       runs/signoff.csv has no row for taupe_lu yet
===========  ==================================================================

The run's figures line is the following.

.. code-block:: text

   figures: ... synth_cells=36020 die_area_um2=1.9483e+05 core_area_um2=1.8644e+05 cell_area_um2=6611.2 wire_length_um=1.2314e+06 power_mw=38.969 period_ns=1.25 setup_slack_ns=-0.88658 hold_slack_ns=-0.346 timed_endpoints=54573 exceptions=20 excepted_endpoints=1052 max_delays_ns=1
   SIGNOFF FAIL taupe_lu (not signed off): 8 passed; failed: gatesim, placement, macros, grid, antenna, power, corners, parasitics; open: mutants, equiv, rtl, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels, goals, record; not applicable: frozen, rebuilt, faults

The stale rows were taken out of signoff/pending. The structure, crossings
and equiv misses and the VDD source were answers of configuration: the
latches, constant outputs and unread inputs are now listed under
[[allow]] with the beat formats and AXI rules of the interface
specification as reasons, the scan_en crossing entry is gone, u_part0's
scan inputs are listed under [[inserted]], and the power sources end with
their straps (section 2.2). The capture-mode path from the scan enable
register and the rtl differences need design work and stay open.

2.2 Configuration checks and the project's scripts on T15
---------------------------------------------------------

A partial run on the same database (``--only
structure,crossings,equiv,ir``) took the configuration answers. Structure
and crossings then failed only on their stale pending rows, so both
passed on the design. Equiv stopped on the configuration, because
[[inserted]] ports name only ports and not u_part0's scan inputs, so that
row now starts with ``tool:`` and the scan shift simulation stands in. With
the power sources ending at their straps, VDD was computed for the first
time: the partial run read 4.200% on VDD (29.4 mV at u_part3) and 3.917% on
VSS (27.4 mV at u_part0) against the top's 1.8%, where the full run had read
2.047% on VSS from the same VSS sources. Why the two runs differ on VSS
was not found, so both figures stand in the ir row.

The project's scripts ran on the final netlists and databases of S6 and
T15 from the scratch checkout, with the sign-off runs' SPEF where they read
one. Their results are listed below.

=====================  ==========================================================
Script                 Result
=====================  ==========================================================
reset_x.sh taupe_lu    pass, 9 of 9 control outputs known after reset (51 s)
scan_shift.sh          pass, 8 chains of 4,021 to 4,026 flops, 161,782 bits, six
taupe_lu               sessions with the capture-to-shift and shift-to-capture
                       switches (539 s)
slvt_share.py          pass, 0 of 256,228 cells in all
flat_timing.sh         fail: func SS setup -96.6 ps (95 endpoints), hold -24.5 ps;
                       capture SS setup -850.7 ps; shift SS setup -886.6 ps and
                       hold -347.6 ps; func FF hold -15.8 ps; capture FF setup
                       -345.5 ps
clock_skew.sh          fail: clk 196.5 ps at SS and 136.6 ps at FF in func,
                       clk_shift0 795.2 ps at SS and 467.9 ps at FF in shift,
                       against 100 ps
ir_both_loads.sh       fail at 1.25 times the load: partition VDD 0.59% and VSS
                       0.77% (share 0.75%), top VDD 2.24% and VSS 2.61% (share
                       2.25%), 3.39% in all against 3% (shift 1.19%); about an
                       hour at three threads
=====================  ==========================================================

The top's IR figures are higher than on T14 (1.43% and 1.74%), at 237 mW of
functional power in the top. The cause was not looked for in this session.
The IR script's lines for the top are the following.

.. code-block:: text

   IR taupe_lu  VDD   15.70 ( 2.24%)  top      7.42 ( 1.06%)  top    2.25%
   IR taupe_lu  VSS   18.30 ( 2.61%)! top      6.68 ( 0.95%)  top    2.25%
   IR sum      functional  23.71 mV ( 3.39%) against 3.0% !
   IR sum      shift        8.32 mV ( 1.19%) against 3.0%
   IR_BOTH_LOADS FAIL (3 figures over their limits, 0 sessions with a miss)

Flat timing reads func setup 58 ps worse than the sign-off run with the
partition's Liberty views. The sign-off help warns of a few ps of hold;
this gap is on setup and was not yet traced to its paths.


3. taupe_lu, T16r
=================

3.1 Full run
------------

T16 is the make build of cd226d0 (runs/routing.rst, section 8). Its ECO
stage stalled in detailed routing at 1,521 violations, so the full run
``signoff run signoff/taupe_lu.toml -j 6 --record`` was made on the routed
database finished without the ECO stage, in a scratch checkout of d0a5190
(T16r, not a make build). The configuration was that of d0a5190, where the
shift constraints timed the resets with their hold cut.

It ended in SIGNOFF FAIL with 16 checks passed. drc, levels and record
failed only on their stale pending rows, so all three passed on the design:
the deck ran on 395 of 1,972 windows and found nothing beyond the rules that
stock blocks break, the partition's run S7 was found for this GDS, and the
run wrote 16 figures to runs/signoff.csv. The table compares the open
checks with T15.

=============  ==============================  ====================================
Check          T15                             T16r
=============  ==============================  ====================================
slack          func -38.5 / -24.5 ps; capture  func and capture setup -21.8 ps at SS
               -850.7 ps; shift -886.6 ps      (21 endpoints), hold -25.5 ps at SS,
               setup, -346.0 ps hold           -28.5 ps at TT, -19.5 ps at FF; shift
                                               setup met, hold -42.9 ps at FF on 7
                                               functional D pins
clocks         capture port skew 157.0 ps      port skew met; clock slew 128.4 ps at
                                               TT against 60 ps at the clock pins of
                                               10 reset register copies
electrical     144 slew misses, 488.3 ps       70 slew misses, 455.4 ps
constrained    pass                            port_hold: rst_n and s_axi_aresetn
                                               timed for setup with hold cut
routing        1 M2 spacing (u_part2)          1 M2 spacing (u_part2 west edge,
                                               split_net_365366)
lvs            6 shorts                        4 shorts (fo_data[99] to net25204
                                               and three more)
ir             VSS 2.047% (VDD not computed)   VDD 4.200%, VSS 3.917% at the
                                               partitions' supply pins (1.8%)
rtl            2,153 registers differ          1,813 registers differ, 45 RTL
                                               registers without a partner
equiv          u_part0/scan_in (tool row)      the same
mutants        24 of 30                        24 of 30, control 18 of 20
=============  ==============================  ====================================

The constrained check was answered by 966dc14, which bounds the resets in
shift by a 3 ns maximum delay again and keeps their hold cut. A run of
``--only timing`` on the same database with that configuration passed
constrained, sdc and exceptions and left slack, clocks and electrical open
as above.

Three causes were found in the layout:

* The ten reset register copies whose clock pins exceed 60 ps are hung by
  the tree builder on level-6 buffers, not on leaves. u_reset_core.g_copy[4]
  sits 115 um from its buffer clkbuf_6_2_0_clk_core; the copies did not
  move after placement.
* The partition's M6 wires at its row-bus pins reach up to 0.49 um into the
  partition, beyond their 0.2 um LEF pins (ld_data[0] runs from 0.144 to
  0.492 um). The abstract's M6 obstruction leaves the bands open, so a top
  net through a band can touch such a stub. Each short names a partition
  pin net and a net that crosses a partition in a band (net25204 runs from
  x = 331 um to 177 um at y = 203 um, over u_part1).
* The ir check draws the partitions' current at their M6 supply pins and
  reads its worst drop there, 29.4 mV at u_part3. The rows without an M5
  strap beside the operation SRAMs (T15's 14.3 mV) are gone.

3.2 The project's scripts on T16r
---------------------------------

The scripts ran on the final netlists and databases of S6 and T16r from the
scratch checkout, with the sign-off run's SPEF where they read one.

=====================  ==========================================================
Script                 Result
=====================  ==========================================================
reset_x.sh taupe_lu    pass, 9 of 9 control outputs known (42 s)
scan_shift.sh          pass, 8 chains of 4,021 to 4,026 flops, 161,782 bits with
taupe_lu               the capture-to-shift and shift-to-capture switches (626 s)
slvt_share.py          pass, 0 of 256,476 cells in all
flat_timing.sh         fail: func and capture SS setup -77.7 ps (49 endpoints) and
                       hold -25.5 ps, func and capture FF hold -19.5 ps, shift FF
                       hold -48.4 ps (5 endpoints); shift SS met
clock_skew.sh          fail: clk 197.8 ps at SS and 157.0 ps at FF in func,
                       clk_shift0 581.8 ps at SS in shift (clk_shift1 to 3 met,
                       40.5 to 61.3 ps), against 100 ps
ir_both_loads.sh       fail at 1.25 times the load on one figure: partition VSS
                       0.77% against its 0.75% share; top VDD 1.35% and VSS 1.16%
                       (share 2.25%); 2.13% in all against 3% (shift 0.43%);
                       67 min at three threads
=====================  ==========================================================

The top's IR at both loads fell from 2.24% and 2.61% (T15) to 1.35% and
1.16% once the rows beside the SRAMs met an M5 strap.

.. code-block:: text

   IR taupe_lu functional top     VDD   9.48 mV  1.35%  power  236.95 mW  39 sources
   IR taupe_lu functional top     VSS   8.10 mV  1.16%  power  236.95 mW  42 sources
   IR sum      functional  14.89 mV ( 2.13%) against 3.0%
   IR sum      shift        2.98 mV ( 0.43%) against 3.0%

The clk_shift0 skew comes from the delay chains that the tree builder puts
on clk ahead of the clock muxes for func. In shift all muxes take phase 0,
so the chains ahead of them no longer count, while those behind the
partition pins still do. The balance for func belongs behind the muxes, as
clk_axi's now is.

3.3 Flat timing against the abstract
------------------------------------

The flat script's -77.7 ps and the sign-off run's -21.8 ps (func, SS) are
different paths. The sign-off run's worst (``_64041_`` to
``u_pivot.u_magnitude.store[3][72]``) is inside the top and reads -21.8 ps
in both views. The flat worst runs from the lockup latch
``g_lockup[1].g_chain[2]`` through ``u_part2/scan_in[2]`` to a scan input
inside the partition, where the abstract gives +12.4 ps. Of the 49 flat
violators, 29 run from the top into a partition (13 lockup latches into SI
pins, 16 crossbar registers into ``xb_rx_data_q``), 2 from a partition into
the top, 18 stay in the top, and none stays in a partition (worst +24.4 ps).

The difference was split on T16r's databases by rerunning the flat view
with the partition's derates at 1.0 and then with 0 ps slew at its first
loads, and the abstract view alone (STA sessions in a scratch folder, func
SS only). Positive figures are the abstract's optimism, in ps.

===============================================  ===========  ==========
Term                                             scan_in[2]   xb_rx_data
===============================================  ===========  ==========
5% derate on the partition's data path           10.1         8.5
5% derate on the partition's capture clock       10.8         11.1
Data slew at the pin: 0 ps in the model, 430 ps  75.3         49.4
and 220 ps in the layout
Clock slew at the pin: 0 ps in the model, 53 ps  -14.8        -22.7
and 93 ps in the layout
Lumped pin capacitance, wire split at the pin    8.7          6.8
Total                                            90.1         53.1
===============================================  ===========  ==========

The abstract's setup arcs are scalars without a slew axis, built with 0 ps
at every input because ``flow/lib/abstract.tcl`` leaves out the driving
cell, and OpenSTA's model writer sets the derates aside while it builds the
model, so the top's 5% does not reach the check arcs (it does scale the
clock-to-output arcs, which are still 8.4 ps optimistic on the worst
partition-to-top path). Uncertainty (38 ps) and reconvergence pessimism
count alike in both views, and the partition's SPEF is the same file. The
flat script is therefore not pessimistic: the abstract is optimistic on its
input checks, so the top closed against it is not closed flat. The lockup
latch's output already reads 375 ps against the 320 ps slew limit in the
sign-off run. Not checked: the FF corner, the other modes and the other 27
boundary paths one by one. Not yet done: an abstract built with a real input
and clock slew and a margin for the missing derate, and faster boundary
nets.

A probe of the abstract writer on the partition's final database (a copy of
``flow/lib/abstract.tcl`` with ``set_input_transition`` on the inputs and on
clk, written to a scratch folder) shows that the model follows the
transition: the setup check of ``scan_in[2]`` at SS is -63.9 ps at 0 ps,
-39.8 ps at 150 ps (clock 60 ps) and -24.3 ps at 300 ps (clock 90 ps).
Building the abstract at the top's slew limit is the next step; it changes
the top's inputs and so needs a top build of its own, and the hold checks
at such a slew are still to be read.

3.4 Top grid study for the ir check
-----------------------------------

The ir check's worst points (VDD 4.200%, VSS 3.917% in T16r) are the
partitions' supply pins. Its solver (the check's own PSM script, read from
the T16r run folder) feeds each partition's 68.7 mW at one node on each of
its M6 supply straps, at the partition's centre x, and the current reaches
it from the top's M7 straps through V6 and the M6 strap; on u_part3 the
centre lies 3.27 um from the nearest M7 VDD strap. A physical partition
draws its current over its whole grid, so part of this drop belongs to the
check's model of a hardened block.

Copies of that script were run on top floorplans rebuilt in a scratch
worktree with grid variants, at the same powers (8 instances, 300.1 mW of
313.9 mW; the top's own cells are not placed on a floorplan). The committed
grid gave VDD 4.198%, so the floorplan stands in for the final database.
VDD worst drop by variant, one change at a time:

=====================================================  ==========  ===============
Variant                                                VDD         M7 tracks over
                                                                   the partitions
=====================================================  ==========  ===============
committed grid                                         4.198%      1,328
M8 one 2 um strap a net, pitch 6.25 um                 3.235%      1,328
V6 cut pitch 0.08 by 0.08 um (3 by 7 cuts)             3.974%      1,328
M7 pitch 5 um                                          3.039%      2,632
M7 pitch 10.176 um, a VDD strap on each centre         3.255%      1,260
M8 6.25 um, V6 dense, M7 10.176 um with VDD and VSS    1.767%      1,320
straddling each centre (VSS 1.682%)
=====================================================  ==========  ===============

Only the last meets the 1.8% share on both nets, by 0.03 and 0.12 points,
and it owes part of that to putting straps where the check feeds the
partitions. It was not applied: its V6 arrays (48 nm between cuts), the
6.25 um M8 pitch (1.125 um gaps) and the routing with the moved M7 straps
have not been checked, and a grid that does not lean on the check's
feeding point is still to be found.

4. taupe_lu, T17r
=================

T17's routed database (runs/routing.rst, section 9) was finished without
the ECO stage in a scratch worktree of 97a5ac6 (flow files as in 6daf150)
and run with ``signoff run signoff/taupe_lu.toml -j 4`` while the ECO stage
ran. Against T16r:

=============  ==============================  ====================================
Check          T16r                            T17r
=============  ==============================  ====================================
slack          func setup -21.8 ps; hold       func setup -47.2 ps at SS (19
               -28.5 ps at TT; shift hold      endpoints); hold -16.3 ps at SS,
               -42.9 ps at FF                  -11.6 ps at TT, -4.4 ps at FF; shift
                                               met
clocks         clock slew 128.4 ps at 10       pass (the row is removed)
               register pins
routing        1 M2 spacing at u_part2         pass (the row is removed)
rtl            1,813 of 6,563 next states      next states, clocks and resets pass;
               differ, 45 registers unpaired   s_axi_bresp[1] and the 8 inputs
                                               u_part0/scan_in[7:0] differ
electrical     70 slew misses                  77 slew misses, 481.3 ps
lvs            4 shorts                        6 shorts at the partition's pin wires
ir             VDD 4.200%, VSS 3.917%          VDD 4.200%, VSS 3.917%
mutants        24 of 30                        24 of 30, 18 of 20 control
=============  ==============================  ====================================

The shift hold at FF is gone with the shift-phase balance, the clock slew
with the register clock pins' own buffers, and the rtl check's register
comparison with the queue registers kept by synthesis. The slack and slew
misses are those of a database without its ECO stage; T17's own final
database follows in section 5.

5. taupe_lu, T17
================

5.1 Full run
------------

T17's final database is the make flow's own: ECO stage, finish and views
of 6daf150 (runs/routing.rst, section 9). The full run
``signoff run signoff/taupe_lu.toml -j 6 --record`` on it, beside T17r's,
gave these open checks.

=============  ====================================================================
Check          T17
=============  ====================================================================
slack          func and capture setup -17.6 ps at SS (12 endpoints, 46.4 ps in all,
               u_sequencer.state[0] to u_op_ram[3].u_macro/wd_in[215]); hold
               -3.4 ps at TT on 2 endpoints (u_crossbar.source_value[162] to the
               scan input of u_axi.write_data[23]), met at SS and FF; shift met
electrical     85 slew misses at SS (42 at TT, 39 at FF), worst 478.4 ps at
               _63028_/B on a net driven by the repair's BUFx16f wire31706
lvs            3 shorts at the partition's pin wires (fo_data[243],
               fo_data[226], fo_data[178])
rtl            s_axi_bresp[1] (bresp[1] and rresp[1] merged into one flop) and
               the 8 inputs u_part0/scan_in[7:0]
equiv          the 8 inputs u_part0/scan_in[7:0] (tool row)
ir             VDD 4.200%, VSS 3.917% at the partitions' supply pins
mutants        24 of 30, 18 of 20 control
goals          update rate 1.126 against 3.2
=============  ====================================================================

The run ended in SIGNOFF OPEN with 21 checks passed: every failure is on
the pending list. drc (on T17's GDS, 3,324 s), levels, clocks, routing,
constrained, exceptions, sdc, gatesim, macros, bench, coverage, power,
grid, placement, crossings, structure, size and design pass, and 16
figures went to runs/signoff.csv. The ECO stage took setup from T17r's -47.2 ps to -17.6 ps and hold
from -16.3 ps to -3.4 ps (at TT only). Its repair had read 96 slew
violations on the routed parasitics and left none, but the full route
after it gives new wires, and the sign-off run counts 85; the ECO stage's
repair keeps no slew margin, where the global route's keeps 20%.

5.2 Project scripts
-------------------

=====================  ==========================================================
Script                 Result
=====================  ==========================================================
reset_x.sh taupe_lu    pass on T17r's and on T17's final netlists
scan_shift.sh          pass on T17r's and on T17's final netlists, 161,618 bits
taupe_lu               at scan_out with both mode switches (480 s on T17)
clock_skew.sh          fail on T17r: clk 184.7 ps at SS and 113.1 ps at FF in func
                       (T16r 197.8 and 157.0); clk_shift0 323.0 ps at SS and
                       250.5 ps at FF (T16r 581.8 ps at SS); clk_shift1 to 3 met
                       (40.5 to 87.5 ps). On T17: clk 187.6 ps at SS and
                       109.8 ps at FF, clk_shift0 322.9 ps at SS
flat_timing.sh         fail on T17r: func and capture SS setup -90.3 ps (56
                       endpoints) and hold -16.3 ps, FF hold -8.2 ps; shift met at
                       SS and FF (T16r: FF hold -48.4 ps). Fail on T17: setup
                       -141.2 ps at SS (43 endpoints, u_crossbar.broadcast_value
                       [198] into u_part0, then lockup latches into u_part2 and
                       u_part3), hold met at SS and FF (+0.5 and +0.2 ps), shift
                       met
slvt_share.py          pass, 0% at each level and in all (T17's final netlist)
ir_both_loads.sh       fail on T17 at 1.25 times the load on one figure: partition
                       VSS 0.77% against its 0.75% share (u_part1); top VDD 1.35%
                       and VSS 1.16% (share 2.25%, top power 236.80 mW); 2.13% in
                       all against 3%, shift 0.43% (54 min at six threads)
check_floorplan.tcl    pass on T17's final database, 16 rules, after the scan-out
                       gate fix (64e7054); 3 scan rules failed before
=====================  ==========================================================

In clk_shift0 the top's own 6,490 pins span 290.4 ps (lockup latches of
g_lockup[0], behind u_part0's original mux, at 1,377.9 ps against the
core's registers up to 1,700.9 ps), while u_part0's 6,422 span 32.1 ps: the
shift balance lines up the muxes' families but the original of u_part0's
mux drives only latches, which sit early.

6. Partition boundary, T18
==========================

6.1 Slew at the partition inputs
--------------------------------

The partition's timing views give its input pins no max_transition, and
the top's SDC sets none either, so the cell libraries' 320 ps limit ends
at the abstract's pins. Neither the top's repair nor its sign-off judged
the slew there. A probe on T17's final database (SS, func, the finish
stage's SPEF) read the slew at each of the 1,816 partition input pins.

============  =====================  =====================================
Slew over     T17's final database   T18a, tree stage with the new views
============  =====================  =====================================
100 ps        1,153                  566
150 ps        843                    44
200 ps        758                    31
320 ps        588                    15
worst         1,168.1 ps             721.9 ps
============  =====================  =====================================

The worst nets run from the crossbar's registers to u_part0's row-bus
pins, which lie on the partition's west edge. On T17 the sign-off run's
electrical check listed none of them, and the flat timing script found
their paths 53 to 90 ps worse than the abstract did (section 3.3).

The abstract (flow/lib/abstract.tcl, 5325521) now writes two models a
corner: one with every data input at 200 ps, whose setup checks it keeps,
and one at 0 ps, whose hold checks it keeps, since a sharper input makes
hold worse. Each data input gets a max_transition of 200 ps, so the top
must drive it within the slew that its setup check assumes. The clock
port enters at 60 ps, against the 40 to 90 ps that T17's tree gave it.
For ld_data[63] at SS the setup check moved from -95.7 ps to -65.7 ps, and
the hold check from 123.3 ps to 137.5 ps, since the clock's slower entry
makes the partition's own tree later.

T18a is the top's place and tree stages of 034b154's flow on T17's
floorplan database with the new views, run in a scratch folder. Its
placement repair found 1,479 slew violations (T17: 1,472), and its tree
stage ended at -131.0 ps setup and +9.0 ps hold (T17: -214.7 ps and
+9.6 ps). The 31 pins still over 200 ps are 25 of u_part0's crossbar
inputs (xb_rx_data[211] to [250]) and six lockup-latch scan inputs of
u_part2 and u_part3. Each crossbar net runs from a buffer in the channel
east of u_part0, at 103 to 171 um, up to the top band and across the
partition to its west edge (about 300 um with no site for a buffer).

6.2 Scan inputs in the functional comparison
--------------------------------------------

The equiv row had been taken as a fault of the command, since
[[inserted]] ports takes only ports. Its hold key takes instance pins as
well. With ``"u_part0/scan_in*" = 0`` added there (034b154), the run
``signoff run ... --only equiv,rtl`` on T17's netlists (eqv9) gave these
lines.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 25 s
   PASS  rtl          6 of 6 items passed, 117 s
           note: compared only with scan_en = 0, test_mode = 0, u_part0/scan_in* = 0

The rtl check's s_axi_bresp[1] passes as well, so its earlier miss came
from the differing scan inputs and not from the merged register. u_part0
does not read its scan inputs in functional mode, and the scan shift
script drives every chain through them.

6.3 T19r full run
-----------------

T19's ECO stage stopped in its detailed route: after the repair (283 slew
violations, setup to +15.2 ps, hold to +15.0 ps on the routed parasitics,
1,458 nets changed) the full route went 15,525, 2,527, 1,362, 156, 106,
99, 41 and then stayed at 38 (30 M6 shorts) from the 8th to the 21st
round, and was stopped there. T19r is T19's routed database finished
without the ECO stage in a scratch worktree of 0fa793d, T19's flow. The run
``signoff run signoff/taupe_lu.toml -j 5 --record`` on it gave these
checks that did not pass.

=============  ====================================================================
Check          T19r
=============  ====================================================================
slack          func and capture setup -33.0 ps at SS (46 endpoints, 656.4 ps in all,
               u_pivot.g_max[3].u_queue.read_ptr[1] to u_pivot.pair_max_high[2]);
               hold -18.6 ps at SS, -19.8 ps at TT and -10.4 ps at FF
               (u_crossbar.source_value[179] to the scan input of
               u_axi.write_data[12]); shift hold -1.7 ps at FF on 2 endpoints
electrical     111 slew misses at SS in each mode (53 at TT, 38 at FF), worst
               519.8 ps at place24017/A; u_part3/scan_in[0] reads 306.3 ps at TT
               against its 200 ps
routing        1 short on M7, VDD and fo_data[47] at (166.928, 224.656) um, at
               u_part0's east edge, where the route reached the widened pin
               from M7 beside a VDD strap
lvs            the same short; T17's three shorts at the pin wires are gone
ir             passed at VDD 0.98% and VSS 0.68% in the full run, but the
               four partitions drew no current there: the partition's run S8
               had been made on a GDS that the partition's rebuild in this
               session wrote again (its hash differs, the database's does
               not), so the run took lu_part's power as 0; with S9, 4.199%
               and 3.917%
=============  ====================================================================

equiv and rtl pass (6 of 6 items each), as do drc (on T19r's GDS, 4,022 s),
mutants, bench, gatesim, coverage, clocks, constrained, exceptions, sdc,
corners (the views), parasitics, power, macros, grid, placement,
crossings, structure, size and design. The run ended in SIGNOFF FAIL with
21 checks passed: routing failed on the new short, ir on its stale pending
row, and levels with "lu_part: no run of its own has judged this GDS",
since S8 judged the partition's earlier GDS. The partition's full run on
its present GDS (S9, ``signoff run signoff/lu_part.toml -j 5``) then
ended in SIGNOFF PASS with 28 checks. With it, the run ``signoff run
signoff/taupe_lu.toml -j 4 --only power,ir,levels`` on T19r (t19r_ir)
gave these lines.

.. code-block:: text

   PASS  power        4 of 4 items passed, 243 s
           note: each lu_part counts with the 68.74 mW of its own run
   OPEN  ir           0 of 2 items passed, 660 s
           fail drop/VDD: 4.1994 % (at most 1.8), 29.4 mV at u_part3 (580.257, 192.984)
           fail drop/VSS: 3.9169 % (at most 1.8), 27.4 mV at u_part0 (91.617, 191.419)
   PASS  levels       1 of 1 items passed, 0 s

So levels passes on T19r, and ir reads T17's figures again.

6.4 Project scripts on T19r
---------------------------

=====================  ==========================================================
Script                 Result
=====================  ==========================================================
flat_timing.sh         fail: func and capture SS setup -33.0 ps (46 endpoints,
                       TNS -644.2 ps), the sign-off run's own worst; hold
                       -23.2 ps at SS and -20.3 ps at FF; shift hold -1.7 ps at
                       FF. T17 read -141.2 ps setup on top-to-partition paths
clock_skew.sh          fail: clk 204.9 ps at SS and 149.4 ps at FF in func,
                       clk_shift0 298.8 ps and 250.6 ps, clk_shift1 113.8 ps at
                       SS (the change of runs/clock_trees.rst, section 5, is
                       not in T19)
reset_x.sh taupe_lu    pass
scan_shift.sh          pass through every chain of the top
taupe_lu
check_floorplan.tcl    pass
slvt_share.py          pass, 0% (--stage final)
ir_both_loads.sh       fail at 1.25 times each load on one figure, as on T17:
                       partition VSS 0.77% against its 0.75% share (u_part1);
                       top VDD 1.35% and VSS 1.15% (share 2.25%), 2.13% in all
                       against 3%, shift 0.43% (55 min at four threads)
=====================  ==========================================================

Flat timing and the sign-off run now agree on setup: the partition views'
input checks no longer hide the top-to-partition paths, which the split
buffers in the channels brought within the limit. Hold reads 5 to 10 ps
worse flat than through the views.

6.5 T21r full run
-----------------

T21's ECO stage was stopped in its full route (runs/routing.rst, section
11). T21r is T21's routed database finished without the ECO stage in a
scratch worktree of bf78f89, T21's flow. The run ``signoff run
signoff/taupe_lu.toml -j 4 --record`` on it gave these checks that did
not pass.

=============  ====================================================================
Check          T21r
=============  ====================================================================
slack          func and capture setup -99.2 ps at SS (15 endpoints, 262 ps in all,
               u_crossbar.pending[13] to u_crossbar.tx_credit[3], through four
               long-wire buffers of 33 to 43 fF); hold -33.5 ps at SS, -23.7 ps
               at TT and -8.7 ps at FF (u_crossbar.broadcast_value[183] to the
               scan input of u_axi.rdata[20]); shift hold -0.3 ps at FF on 1
               endpoint
electrical     94 slew misses at SS in each mode (58 at TT, 48 at FF), worst
               507.0 ps at place23757/A; u_part3/scan_in[6] reads 351.6 ps at SS
               against its 200 ps
ir             VDD 4.1999% (29.4 mV at u_part3) and VSS 3.9169% (27.4 mV at
               u_part0), T17's and T19r's figures
=============  ====================================================================

routing and lvs pass: the checks failed only on their pending rows, with
"nothing fails under the pending row taupe_lu:routing: remove the row" and
the same for lvs, and both rows are gone. equiv and rtl pass (6 of 6 items
each), as do mutants (26 of 30, 18 of 20 in control logic, the survivors
of runs/mutants.rst, section 7), bench (16 of 16), gatesim (24 of 24),
coverage, power, clocks, constrained, exceptions, sdc, corners, parasitics,
macros, grid, placement, crossings, structure, size and design. drc on
T21r's GDS had not ended when these records were written, 70 minutes into
the run (T19r's took 4,022 s and passed), and levels and goals come after
it, so this record holds no verdict for T21r.

6.6 Project scripts on T21r
---------------------------

=====================  ==========================================================
Script                 Result
=====================  ==========================================================
flat_timing.sh         fail: func and capture SS setup -99.3 ps (7 endpoints,
                       TNS -182.3 ps), the sign-off run's worst path; hold
                       -33.5 ps at SS and -17.6 ps at FF; shift hold -0.3 ps at
                       FF
clock_skew.sh          fail: clk 141.6 ps at SS and 135.7 ps at FF in func,
                       clk_shift0 140.3 ps at SS and 105.9 ps at FF;
                       clk_shift1 to clk_shift3 meet 100 ps (40.5 ps at SS)
reset_x.sh taupe_lu    pass
scan_shift.sh          pass through every chain of the top
taupe_lu
check_floorplan.tcl    pass
slvt_share.py          pass, 0% (--stage final)
ir_both_loads.sh       had not ended when these records were
                       written (it had judged the partition at both loads);
                       T19r's figures stand
=====================  ==========================================================

The tree change of c1b8719 takes the flat skew of func from 204.9 ps to
141.6 ps at SS and clk_shift0 from 298.8 ps to 140.3 ps (T19r to T21r),
against 89.1 ps and 112.4 ps at T21's tree stage: routing and the
repairs after the tree add about 30 to 50 ps to the spread.
