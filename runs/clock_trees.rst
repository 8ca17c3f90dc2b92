=============================
Run record: clock trees
=============================

1. Partition tree
=================

The partition's tree is built by ``flow/lu_part/clock.tcl`` from the placed
database, and timing repair follows with the constraints read again. The
first attempts stopped in the tool, as listed below.

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.
   [ERROR EST-0104] inconsistent parasitics state

With both corners loaded, the builder takes its dummy loads from a library
that has no physical master, so dummy loads are left out. repair_clock_nets
needs parasitics estimated after the macro pins are joined again.

The SRAM and regfile clock pins leave the net for the build and rejoin it
after. Hung on the nearest leaf buffer, a macro pin sat 125 ps after the
flops, so every flop-to-SRAM input needed hold buffers. A BUFx4 of its own on
the leaf's parent net still left the pin 113 ps late, because it drove the
macro pin's 25 fF with an 86 ps slew. A BUFx12 two levels above the nearest
leaf brings the pins to the flops' latency.

The table gives the figures after repair at the slow corner, estimated from
placement. Skew is OpenROAD's setup skew for clk, hold the worst hold slack
after legalization.

==========================  ============  =============  ======  =======  =======
Macro clock pins            Hold buffers  Hold misses    Skew    Setup    Hold
                                          before repair   ps     WNS ps   WNS ps
==========================  ============  =============  ======  =======  =======
on the nearest leaf         6,025         4,096          157.6   -2.4     -10.9
own BUFx4, parent net       5,377         3,883          145.2   +10.0    +14.6
own BUFx12, two levels up   4,706         3,630          106.4   +10.5    +14.8
same, pins on M4 tracks     4,568         n/a            103.2   +10.3    +14.6
==========================  ============  =============  ======  =======  =======

Most of the remaining hold buffers sit on the xb_rx_data input registers,
whose port minimum delay is 0 ps against the mean clock arrival, and on the
SRAM inputs, which need 50 ps of hold. The register latency that the top
balances to is written to ``build/lu_part/reports/latency.txt``: 234.9 ps at
SS and 151.0 ps at FF from the clock-tree database.

2. Top tree
===========

The first top tree stopped in hold repair with a -3,428.8 ps endpoint at
u_reset_axi.reset_n. The flow constraints give test_mode and scan_en four
cycles of setup and set the hold back by three, and the hold multiplier
counted in clk while the setup counted in clk_axi. Both now count in the
capturing clock.

The second tree reached -252.7 ps of setup with 5,628 hold buffers. The
tool's own lines were these.

.. code-block:: text

   Clock clk
    860.89 source latency u_crossbar.broadcast_value[211]$_DFF_P_/CLK ^
   -461.80 target latency u_part3/clk ^
   Clock clk_axi
    193.39 source latency u_axi.write_strobe[1]$_DFFE_PP_/CLK ^

The builder balances each clock on its own, and puts each partition pin on a
tree of its own behind its clock mux. The top's registers came out at a mean
of 692 ps, the partition pins between 492 and 581 ps, and clk_axi at 178 ps,
so one AXI-to-core path took 30 hold buffers. The worst setup paths were a
scan output in the flow constraints (-673 ps, now gated off outside shift),
the reset port's 1,000 ps bound counted from the mean clock arrival
(-175.8 ps, now from the clock edge) and clk_axi to clk.

After the tree, ``balance_clock_trees`` in ``flow/lib/clock_pins.tcl`` adds
delay buffers: the partition pins to the latest of them, the top's register
tree to the partitions' registers (pin latency plus the partition's own),
and clk_axi to clk. On the second tree's database it gave these figures at
SS.

==================  ==========  ==========  =============
Tree                Before ps   After ps    Delay buffers
==================  ==========  ==========  =============
u_part0 to u_part3  492 to 581  581 to 591  0 to 3
top registers       691.8       809.5       5
clk_axi registers   178.3       851.9       28
==================  ==========  ==========  =============

At FF the same database gave 482.6 ps for clk and 489.6 ps for clk_axi. The
first count of clk_axi buffers overshot by 42 ps, and the bulk insertion now
takes 80% of the estimate. The flat skew across both levels is measured by
``scripts/clock_skew.sh`` on the final netlists.

3. Top tree on the routed partition
===================================

Run T8 built the top's tree on the routed partition's abstract and latency
(215.5 ps at SS, 139.2 ps at FF), after the channels were widened. The
balancing gave these figures at SS.

==================  ==========  ==========  =============
Tree                Before ps   After ps    Delay buffers
==================  ==========  ==========  =============
u_part0 to u_part3  474 to 629  628 to 637  0 to 6
top registers       818.2       840.3       1
clk_axi registers   165.9       838.9       28
==================  ==========  ==========  =============

After repair the flow read -38.4 ps of setup and -45.3 ps of hold, estimated
from placement. The tree builder again copied each partition's clock mux to
drive the partition apart from its lockup latches, and the mode constraints
now take in the copies.

4. Shift phases and register clock pins (T17)
=============================================

In shift each clock mux passes its phase clock from B1 where it passes its
functional clock from A1 in func. The func balance puts delay ahead of the
muxes, so in shift the registers behind two muxes of one phase differ by
how far the muxes' B1 and A1 arrivals differ. T16r's flat skew on
clk_shift0 was 581.8 ps at SS between the core's registers and u_part0's,
and its shift hold -42.9 ps at FF from u_part0's outputs into the core.

``balance_shift_phases`` in ``flow/taupe_lu/balance.tcl`` measures each
phase from its generator's output pin with a clock of the session's own,
and delays the B1 input of each mux until the shift latency of its
registers (B1 arrival plus the latency below the mux in func) comes within
20 ps of the latest of its phase. The tree builder cloned u_part0's mux
(``clone_1_`` drives u_part0/clk, the original its lockup latches), so a mux
stands for its family: the member ahead of the partition's clock pin is
measured and every member's B1 gets the arrival it needs. The first two
builds of this change missed the clone (commits 6f7674c and 06e54c4 fix
it). T17's tree stage (make build of 06e54c4) gave these figures at SS.

==========================  =================  ===========  =============
Mux                         Shift latency ps   Latest ps    Delay buffers
==========================  =================  ===========  =============
u_clock_core (phase 0)      484.1              493.0        0
u_clock_axi (phase 0)       493.0              493.0        0
u_part0's family (phase 0)  428.0              493.0        5 and 1
u_part1 to u_part3          391.3 to 573.8     own phase    0
==========================  =================  ===========  =============

The B1 arrivals of the two u_part0 members went from 47.8 and 138.2 ps to
211.4 and 216.1 ps against the 203.2 ps needed. Phases 1 to 3 hold one
partition each, so they need no balance.

``isolate_register_sinks`` then gives a register clock pin a buffer of its
own beside it where its net also feeds tree buffers or its driver lies
over 60 um away. T16r had 10 pins over the 60 ps clock slew at TT (128.4 ps
at u_reset_core.g_copy[4], 143.7 um from its level-6 buffer). In T17 eight
pins got one, u_reset_core.g_copy[4] among them.

5. Late sinks and the shift balance (tree stage only)
=====================================================

The flat skew script read 187.6 ps for clk at SS and 322.9 ps for
clk_shift0 on T17 (runs/signoff.rst, section 5.2). The late latencies of
T17's top registers (func, SS, flat) span 842 to 1,030 ps, with a median
of 868 ps and a 99th percentile of 961 ps, and the partitions' registers
852 to 904 ps. Three groups stand out.

* u_phase.select_q and the 24 lockup latches take the falling edge. The
  tree builder balances rising edges, and through the long chains of delay
  buffers ahead of them each stage passes the falling edge about 4.5 ps
  later at SS, and hardly later at FF. select_q, behind 31 such buffers,
  was 127 ps later on its active edge than on the rising one.
* About 70 crossbar registers sit in the top channel, above the
  partitions, while their level-6 tree buffers sit in the middle channel.
  Each cluster hangs on a wire of 100 to 180 um, where repair_clock_nets
  put a BUFx24, and its leaf stage takes 47 to 53 ps against about 30 ps
  elsewhere. These registers came 80 to 110 ps after the median. They
  launch the crossbar's paths into u_part0, so the lateness costs those
  paths setup as well (runs/routing.rst, section 10).
* In shift, the balance gave u_part0's original mux, which clocks only
  lockup latches, the same phase-input arrival as its clone, behind which
  the partition adds about 310 ps. The latches opened about 320 ps before
  the core's registers.

The change to flow/taupe_lu/balance.tcl and clock.tcl measures each mux of a phase on its own registers, or
on its partition's pin plus internal latency, at SS and FF, and adds delay
on its phase input until both corners meet the latest mux. A new step
moves register groups more than 40 ps after the mean at their active edge
to a net higher up their own path, with no new wire over 90 um, and gives
a group that still lies outside the span a copy of its driver. A measure
of the tree stage (top registers with propagated clocks and placement
estimates, each partition counted at its pin plus its latency.txt figure)
gave these spreads in ps. On the tree of T18a (T17's floorplan with the
new partition views) it read 190.7 ps for clk at SS, 104.6 ps at FF and
334.5 ps for clk_shift0 at SS, where the flat script had read 187.6 ps,
109.8 ps and 322.9 ps on T17's routed netlists; its absolute latencies run
75 to 80 ps later than flat at SS.

===========  ======  =================  =================
Clock        Corner  T19's tree         with the change
===========  ======  =================  =================
clk          SS      190.7              87.7
clk          FF      111.3              103.4
clk_shift0   SS      309.7              160.9
clk_shift0   FF      241.4              88.6
clk_shift1   SS      104.6              20.0
clk_shift2   SS      78.4               22.6
===========  ======  =================  =================

The tree stage with the change reads -28.1 ps setup and -3.0 ps hold
(T19: -39.8 ps and -3.0 ps), with 3,151 hold buffers against 3,408. Its
global route (scratch build comb9) overflows 494 times against T19's 721
and reads -18.3 ps setup and +9.5 ps hold after repair, with 510 hold
buffers (T19: -26.2 ps, +13.4 ps, 372). It
does not meet 100 ps at FF in func, where on T18a's tree select_q stayed 22 ps below every
other pin, since no tap on its chain suits both corners. clk_shift0 at SS
is still 160.9 ps on T19's floorplan, against 81.9 ps on T18a's. The
change has not been routed, and no flat figure exists for it. The tree
measure is a scratch script, not part of the flow.

6. The change in the make builds (T20, T21)
===========================================

T20 (03ff9aa) and T21 (bf78f89) are the first make builds with the change
of section 5. The same scratch measure on their tree-stage databases
(late spread, ps) gave:

===========  ======  =====  =====
Clock        Corner  T20    T21
===========  ======  =====  =====
clk          SS      77.7   89.1
clk          FF      95.0   108.4
clk_shift0   SS      97.8   112.4
clk_shift0   FF      69.6   80.4
clk_shift1   SS      5.2    19.7
clk_shift2   SS      3.6    22.6
===========  ======  =====  =====

The two builds differ only in the partition's LEF (runs/routing.rst,
section 11), which moves the placement a little, and the spread moves by
11 to 15 ps with it. T21 misses 100 ps at the tree stage at FF in func and
at SS in clk_shift0. The flat figures of T21's routed netlists are in
runs/signoff.rst, section 6.6.

7. Where the routed spread comes from (T21r)
============================================

A scratch copy of scripts/clock_skew.sh that lists each register's
latencies was run on T21r's final netlists and parasitics (func, SS), and
its late latencies were set against the tree-stage measure of section 6
for the same 6,354 top register pins.

* The partitions' registers span 884.3 to 946.3 ps, the top's 885.6 to
  1,025.9 ps (median 936.9 ps, 99th percentile 990.5 ps). 188 top pins lie
  more than 100 ps after the earliest pin: 134 in u_pivot.u_output, 36 in
  u_pivot's column and pair registers, and 18 in the crossbar, whose 13
  latest (1,015.7 to 1,025.9 ps) are source_value, rx_valid, rx_seq,
  source_seq and broadcast_value registers.
* At the tree stage the same top pins spanned 85.9 ps. From the tree
  estimate to the routed netlist each pin's latency moved by -42.2 ps at
  the median, but by -66.4 ps at the 5th percentile and -3.4 ps at the
  95th, and by group from -9 ps (u_pivot.u_output, pair_max_high,
  column_max) to -64 ps (u_values, u_regs). The tree estimate, with every
  clock wire at M5's resistance (set_wire_rc in flow/lib/db.tcl) where the
  router may use M4 to M7, misses the routed clock wires by up to 60 ps
  between regions of the die, and that, more than the tree, makes the
  141.6 ps.

A fix has to balance the tree on routed or layer-true clock parasitics:
either the top's clock nets held to the layers the estimate assumes and
routed ahead of the signal nets, or a balance step after the
detailed route on extracted parasitics. Neither has been built; the row
clock_skew stays open.

8. Global-route parasitics do not show the routed spread (T25)
==============================================================

Section 7 proposed balancing the tree on layer-true clock parasitics. The
global route is the first stage whose clock wires have layers. A scratch
script dumped each top register's clk latency in func at SS from T25's
tree-stage database on placement estimates and from its global-route
database on global-route parasitics (``estimate_parasitics
-global_routing``), for the same 6,354 pins:

* tree stage: 894.1 to 989.0 ps (median 922.8 ps); the partitions' clock
  pins at 670.6 to 681.3 ps, and their registers 216.5 ps below on
  average (build/lu_part/reports/latency.txt);
* global route: 910.2 to 997.7 ps (median 949.8 ps);
* pin by pin, the global route moved each latency by +27.1 ps at the
  median, +20.2 ps at the 5th percentile and +32.6 ps at the 95th.

The global route thus shifts the tree almost uniformly (12.4 ps between
the 5th and 95th percentiles), where T21r's detailed route moved the same
pins by -66.4 to -3.4 ps (63 ps between those percentiles, section 7). A
balance on global-route parasitics would not see the spread that makes the
routed skew; it has to come from the detailed route's wires, so the fix
left open is a balance step on the extracted parasitics after detailed
routing, or clock nets routed ahead of the rest. Neither has been built.

9. The routed spread lies in the trunk (T26)
============================================

T26 is T25's global-route database taken on by the flow of 3ef2d16
(runs/routing.rst, section 15). Its route stage routes one round, and the
ECO stage's first pass extracts it (build/taupe_lu/route.spef). A scratch
script took every pin of the clk tree at the top, from the register clock
pins and the partitions' clock pins back through the tree's buffers to the
port, and read each pin's clk latency in func at SS twice in one session on
the route stage's database: on placement estimates (the tree stage's
model), then on the extracted parasitics. A second script listed the
driver and net of each clock pin and the routed length of each clock net
by layer.

* Top registers (6,354 pins): 875.8 to 962.1 ps on estimates (median
  922.7 ps), 821.5 to 930.6 ps extracted (median 873.9 ps, 1st and 99th
  percentiles 850.7 and 928.0 ps). Each pin moved by -44.2 ps at the
  median, -63.9 ps at the 5th percentile and -28.8 ps at the 95th, as in
  T21r (section 7).
* The partitions' clock pins moved from 670.6, 678.3, 681.3 and 647.4 ps
  to 614.0, 625.2, 642.2 and 642.2 ps (u_part0 to u_part3): -56.6 ps at
  u_part0 and -5.3 ps at u_part3.
* The 6,354 registers hang on 748 leaf buffers. From its leaf buffer's
  input to the register pin, the routed latency differs from the estimate
  by -2.7 ps to +1.8 ps (5th and 95th percentiles; -8.1 to +9.2 ps at the
  extremes). At the leaf buffers' inputs it differs by -62.8 to -29.9 ps
  (same percentiles; -73.1 to -8.5 ps at the extremes). The spread thus
  comes from the trunk above the leaf buffers, not from the leaf nets.
* Over the 1,006 buffer-to-buffer stages of the trunk, single stages err by
  -23.3 ps to +28.0 ps. The fastest against its estimate is
  clknet_6_42_0_clk_core (15 leaf buffers; routed 98.9 um on M6, 45.6 um on
  M5, 22.6 um on M4): 88 to 91 ps estimated, 66 to 70 ps extracted, with
  20.9 fF of extracted capacitance in all. The slowest is clknet_copy_1,
  one leaf buffer 157.6 um away on M7: 75.4 ps estimated, 103.3 ps
  extracted (43.2 fF); clknet_copy_2 (140.8 um on M7) is 12.6 ps slow.
* The routed clock wires of the top total 5.6 mm on M2, 4.4 mm on M3,
  6.3 mm on M4, 4.0 mm on M5, 1.1 mm on M6 and 1.3 mm on M7, where the tree
  stage estimates every clock wire at M5's resistance and capacitance.

So the tree builder balances on long trunk wires whose one-layer estimate
errs by up to about 25 ps a stage either way, depending on the layers and
the neighbours that the router gives them. Since the leaf stages keep
their estimate within a few picoseconds, the ECO stage's second pass now
balances clk at the leaf buffers' inputs on the extracted parasitics
(balance_clock_leaves in flow/lib/eco_repair.tcl): each group of
registers below one leaf buffer, and each partition clock pin with the
partition's own insertion delay, whose mean latency at SS lies more than
40 ps before the latency that 98% of the sinks reach, takes delay buffers
(BUFx2) ahead of its leaf buffer, next to it, in up to three rounds and at
most six buffers a group. The trunk nets' pins then move only to the
delay buffers beside their old loads.

A scratch session ran the procedure on T26's route-stage database as the
second pass loads it (extracted parasitics for the nets it leaves alone,
placement estimates for new nets, 5.4 min at 4 threads). Group means of
clk latency, least, 2nd percentile, median, 98th percentile and most:

======  ======  ================================================
Corner  When    Group means (ps)
======  ======  ================================================
SS      before  830.5, 852.3, 873.9, 918.9, 950.8
SS      after   878.3, 878.8, 889.4, 918.9, 950.8
FF      before  488.9, 508.9, 526.6, 561.0, 571.1
FF      after   495.9, 523.6, 533.7, 561.1, 571.1
======  ======  ================================================

It inserted 649 delay buffers on 468 of the 752 groups (748 leaf buffers
and four partition pins; the late bar was 918.3 ps). The latest groups are
untouched, since the procedure only adds delay: the falling-edge sinks
below delaybuf_89_clk (950.8 ps) and two lockup-latch buffers of chain
group 2 (939.8 and 939.3 ps), then clkbuf_leaf_197_clk_core and
clkbuf_leaf_196_clk_core (930.3 and 930.2 ps, near x 516 um, y 100 um).
The worst setup slack before repair went from -13.9 ps to -36.5 ps, and
hold from -37.5 ps to -15.7 ps; the pass's repairs come after the balance.
These are predictions on the first pass's input and on estimates for the
new wires.

The second pass of T26 then ran the balance on eco1, the first pass's
clean route (runs/routing.rst, section 15):

======  ======  ================================================
Corner  When    Group means (ps)
======  ======  ================================================
SS      before  840.4, 858.0, 880.0, 932.0, 954.7
SS      after   891.6, 893.5, 904.6, 932.0, 954.7
FF      before  494.5, 511.6, 529.7, 568.0, 573.7
FF      after   497.6, 531.5, 541.4, 568.0, 573.7
======  ======  ================================================

with 900 delay buffers on 526 groups (late bar 933.2 ps). Before the
balance, eco1's group means lie 4 to 13 ps after the one-round route's at
each percentile, with the same latest groups, so the trunk's routed
delays came out alike from two full routes of the same guides. The
balance alone took the worst setup slack from -22.0 ps to -43.7 ps ahead
of the repair. No second pass with the balance has finished its route
yet, so the flat skew that it gives is not known, and the row clock_skew
stays open.
