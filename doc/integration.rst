==============================
Taupe-LU integration
==============================

1. Block
========

1.1 Outline
-----------

taupe_lu is integrated as one hard block. Its four partitions (u_part0 to
u_part3, each an lu_part) stand R0 in a row along the north side, and the
south band holds the top logic and the four operation SRAMs. The outlines
below are computed by the floorplan stage (``make floorplan``, lines
``SIZE`` of its log) and agree with the specification, Section 15.4.
Because they follow from the synthesized area, the chip floorplan takes them
from the LEF view.

==========  ==================  ==========
Level       Outline (um)        Core inset
==========  ==================  ==========
taupe_lu    672.000 x 289.920   4.32 um
lu_part     151.362 x 179.280   0.54 um
==========  ==================  ==========

1.2 Pins
--------

The pins of taupe_lu are placed by interface as listed below, in die
coordinates. West and east pins are 0.128 um apart, and the south pins
0.384 um apart in order of their names, from clk to test_mode.

=================================  =====  =====  =====  ======================
Ports                              Count  Edge   Layer  Span (um)
=================================  =====  =====  =====  ======================
val_*                              131    west   M6     y = 46.992 to 63.632
fac_*                              131    east   M6     y = 46.992 to 63.632
s_axi_*, irq_repivot, clk, rst_n,  143    south  M5     x = 308.748 to 363.276
test_mode, scan_en, scan_in,
scan_out
=================================  =====  =====  =====  ======================

1.3 Routing layers
------------------

Each level routes on the layers given below.

==========  ========  ========  ================  ==============================
Level       Signals   Clocks    Grid              Open in the LEF view
==========  ========  ========  ================  ==============================
lu_part     M2 to M6  M4 to M6  M1, M2, M5, M6    six M6 bands for the row buses
taupe_lu    M2 to M7  M4 to M7  M1, M2, M5 to M9  none
==========  ========  ========  ================  ==============================

The lu_part view obstructs M1 to M5 over its whole outline and M6 outside the
bands. The taupe_lu view covers each occupied layer in full, and because the
grid occupies M8 and M9 it obstructs M1 to M9. The chip therefore routes no
wire across the block and meets it only at the pins and at the M9 straps.

1.4 Power grid
--------------

The block has one domain with the supplies VDD and VSS. The top has M1 and M2
rails and M5 and M6 straps in its own logic, M5 straps over the operation
SRAMs, and M7, M8 and M9 over the whole die. It joins the M6 supply pins of
each partition from M7. The chip feeds the block from bumps at 50 um pitch
per rail, which must land on the M9 straps. The upper straps, as the
floorplan stage builds them, are listed below. A position is the west or
south edge of a strap, with k counting from 0.

=====  ==========  ==========  ======================  ======================
Layer  Direction   Width (um)  VDD                     VSS
=====  ==========  ==========  ======================  ======================
M7     vertical    0.544       67, pitch 10 um         67, pitch 10 um
M8     horizontal  2.0         22, y = 20.82 + 25 k    23, y = 8.32 + 25 k
                               and 25.82 + 25 k        and 13.32 + 25 k
M9     vertical    2.0         65, x = 30.82 + 50 k    68, x = 5.82 + 50 k
                               + 5 j (j = 0 to 4)      + 5 j (j = 0 to 4)
=====  ==========  ==========  ======================  ======================

The rules allow M8 and M9 straps of 2 um at most, so each rail has groups
of straps: five M9 straps 5 um apart under each bump, and two M8 straps.
The VDD M9 straps run from y = 20.82 um to 277.82 um, the VSS straps from
8.32 um to 285.32 um. The bump sites are placed on the built straps by
``flow/taupe_lu/bumps.tcl``: six rows 50 um apart that alternate between
VDD and VSS, each bump 50 um from the next of its row and centred on a
group of its own rail (81 sites, 39 VDD and 42 VSS). The sign-off feeds
every strap under a bump along a 25 x 25 um pad, as listed in
``signoff/taupe_lu.power.toml``, which ``make power-sources`` holds to the
floorplan. The IR budget is given in the specification, Section 16.

2. Clocks and resets
====================

2.1 Clocks
----------

The chip supplies clk and s_axi_aclk with the periods of the specification,
Section 10. s_axi_aclk is clk divided by two and must rise with clk at the
pins. The AXI4-Lite front end hands each access to the core through a
request and acknowledge pair of registers. Because the pair is timed as a
synchronous path, the chip must keep the two clocks related and set no clock
group or false path between them. The two pins may arrive up to 100 ps apart
either way. The constraints of every mode carry that offset as inter-clock
uncertainty on the paths between the clocks, 138 ps for setup and 110 ps for
hold in place of 38 ps and 10 ps. In capture both clocks run at their
functional periods. In shift clk runs at 2.0 ns and s_axi_aclk is not used,
because the clock mux u_clock_axi then gives the AXI4-Lite domain
clk_shift0.

The port delays of Section 2.4 are set against the block register nearest
the mean clock arrival, and the chip budgets its side of each path from the
clock at the block's registers.

2.2 Resets
----------

rst_n and s_axi_aresetn are asynchronous and active low, and either may be
asserted at any time. Each passes a two-flop synchronizer of plain flops in
its own domain (u_reset_core.u_sync, u_reset_axi.u_sync), so the chip needs
no synchronizer of its own. The minimum low times and the effect of each
reset are given in the specification, Section 11, and the interface
specification, Section 7. scan_en passes its own two-flop synchronizer in
the phase generator (u_phase.u_sync).

2.3 Constraints by mode
-----------------------

Each level is constrained in three modes, one SDC file a mode, as listed
below. ``make views`` copies ``constraints/LEVEL/MODE.sdc`` unchanged to
``LEVEL_MODE.sdc``.

=======  =========  =======  ================================================
Mode     test_mode  scan_en  Clocks of taupe_lu
=======  =========  =======  ================================================
func     0          0        clk 1,250 ps, clk_axi 2,500 ps (s_axi_aclk)
capture  1          0        as func
shift    1          1        clk 2,000 ps, clk_shift0 to clk_shift3 on
                             u_phase.g_phase[q].u_buffer.u_buffer/Y
=======  =========  =======  ================================================

In capture the constraints leave scan_en and the clock select free, so that
both mode switches of Section 3.2 are timed to every scan flop. scan_en is
bounded there by the tester's 3 ns wait, and the select's paths take the next
rising clk edge but one.

The partition views define clk at 1,250 ps, and in shift at 10,000 ps with
6,000 ps high as the partition's phase. They set 875 ps each way at the
partition's data ports, which the top takes for its own register and wire, and
3,000 ps in shift. In capture scan_en takes the same 875 ps and the next
rising edge but one. The shift view of taupe_lu disables the functional arc
(A1 to Y) of each clock mux, because OpenSTA keeps that arc alive under a
constant select. Every view sources ``/opt/signoff/sdc.tcl`` of the
installed sign-off package for its port references, and a tool that reads
the views needs that file.

2.4 Port budgets
----------------

The external delays of taupe_lu are listed below in ps. Every minimum delay
is 0 ps, every input is driven by BUFx2_ASAP7_75t_R and every output drives
10 fF. The shift figures are 30% of the phase period.

==============================  =======  =====  ======  ================
Ports                           Clock    Input  Output  Shift
==============================  =======  =====  ======  ================
val_valid, val_last, val_data,  clk      560            3,000 clk_shift0
fac_ready
val_ready, fac_valid,           clk             625     3,000 clk_shift0
fac_last, fac_data
s_axi_* inputs                  clk_axi  1,000          3,000 clk_shift0
s_axi_* outputs, irq_repivot    clk_axi         1,000   3,000 clk_shift0
scan_in                         clk      560            3,000 clk_shift0
scan_out                        clk             625     3,000 clk_shift3
==============================  =======  =====  ======  ================

3. Test
=======

3.1 Chains
----------

The eight chains run from scan_in[c] through the top segment on clk_shift0
and then u_part0 to u_part3 to scan_out[c], as the specification,
Section 13.1 gives. The 24 crossings between partitions pass negative-level
lockup latches g_lockup[q].g_chain[c].u_latch (DLLx1_ASAP7_75t_R) on the
launching partition's muxed clock. Scan flops are swapped in at the
floorplan stage and stitched by placement at the place stage. The
synchronizers and the phase generator stay plain. Every scan flop takes its
enable from u_scan_enable.u_gate, which gives test_mode & (scan_en | shift
select). In the routed lu_part each partition chain holds 802 or 803 scan
flops (6,422 in all). On the placed top the top segment holds 812 a chain,
so a top chain is about 4,020 flops long.

3.2 Mode switching
------------------

The chip's test controller must switch modes exactly by the sequence of the
specification, Section 13.3, because the phase generator and the clock mux
select move only at fixed clk edges (the design review, DR-06 and SR-3).
test_mode is set with the clocks stopped and held for the whole test. Each
shift period is five clk cycles at 2.0 ns and moves every chain by one bit.
scan_en rises only while clk is stopped low after a capture, and the first
two clk edges then shift on the functional tree, so every unload begins with
two shift cycles on clk. s_axi_aclk must pulse with clk for those two edges,
or the AXI4-Lite registers of the top segment shift one bit less than the
rest of their chain. s_axi_aclk must also be low at both falling clk edges
at which the select switches. A testbench run with s_axi_aclk at half of clk
found it high at the select-off edge, and the clk_axi mux then gave one more
rising edge as scan_en fell. scan_en falls in the first clk cycle of the
last shift period, and clk stops low at the falling edge at which the select
clears, between 4 and 8 clk cycles later.

The tester must wait at both switches, because the scan enable reaches
about 32,000 flops through one tree. After the select falls, clk stays low
for at least 2 ns before the first capture edge. After scan_en rises, clk
stays low for at least 3 ns before its first edge. The capture constraints
take both waits as budgets (Section 2.3), and ``scripts/scan_shift.sh``
checks them in its sequence. The figures measured on the final layout are
given in the README, section Open items.

3.3 Scan definition
-------------------

The scan definition of each level is traced from its final netlist by
``scripts/scan_chains.py`` and written as ``build/LEVEL/views/LEVEL.scan.json``,
with a readable summary in ``LEVEL.scan.txt``. The script fails
(``SCAN_CHAINS FAIL``) on a broken chain, a scan flop outside exactly one
chain, a crossing without its lockup latch or unbalanced segments. The
content of the JSON view is listed below.

=======================  =====================================================
Field                    Content
=======================  =====================================================
scan_flops               scan flop count, with flops_in_chains and the names in
                         non_scan_flops
chains[]                 scan_in, scan_out, length and inversion parity
chains[].segments        instance, shift clock, scan enable, length, end flops
chains[].lockup_latches  name, cell, shift clock and the flop it follows
chains[].flops           position, name, segment, clocks, parity from scan_in
errors, warnings         rule failures and remarks
=======================  =====================================================

ASAP7 scan flops pass the chain on from QN and invert it. The parity fields
give the inversion at each flop and at scan_out.

4. Hand-off views
=================

The top is handed off after its functional ECO (README, section Outlines
and freeze). ``make eco`` collects its views in
``build/eco/taupe_lu/views/``, and ``make views`` those of the partition in
``build/lu_part/views/``, both with ``flow/lib/views.sh``. It refuses a level
whose abstract was not written from the finished block. The files are listed
below, with LEVEL standing for taupe_lu or lu_part.

=============================  ===============================================
File                           Content and origin
=============================  ===============================================
LEVEL.gds                      final DEF streamed by KLayout with the cell
                               layouts and, at the top, the lu_part GDS
LEVEL.def, LEVEL.v             final design with fill, and its netlist
LEVEL.spef                     parasitics extracted by OpenROAD with the one
                               rule set of the PDK, which serves every corner
LEVEL.lef                      abstract with the obstructions of Section 1.3
LEVEL_ss.lib, LEVEL_tt.lib,    timing model by corner, written from the final
LEVEL_ff.lib                   database and SPEF under the func constraints
                               with scan_en free and without the input
                               driving cells, one corner a session
LEVEL_func.sdc, _capture.sdc,  constraints by mode (Section 2.3)
_shift.sdc
LEVEL.scan.json, .scan.txt     scan definition (Section 3.3)
=============================  ===============================================

The Liberty views hold functional timing and the checks of scan_en. The
views of each level are built from its finished database.

The SRAM and regfile macros (fakeram_256x64, fakeregfile_128x64 and
fakeram7_256x256) come with a typical timing view only and no layout. The
constraints derate them by 10% at every corner, and their cells are empty in
the GDS. Every figure that rests on them is therefore an estimate, which
covers the macro timing, the macro power of the IR runs (the specification,
Section 9) and DRC and LVS inside the macro outlines.

5. Known limits
===============

The state of sign-off, with the open items, their figures and the runs that
made them, is given once, in the README, sections Targets and results and
Open items.
