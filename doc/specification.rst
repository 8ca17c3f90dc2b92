=====================================
Taupe-LU sparse LU refactorization
=====================================

1. Design
=========

Taupe-LU refactors a sparse FP64 matrix whose sparsity pattern and pivot order
were fixed by the host at the first Newton step of a transient circuit
simulation. The host loads a gather-scatter program and the pattern once over
AXI4-Lite. Each later matrix then streams in on the values interface, is
factored in place, and its L and U values stream out on the factors interface.
The block is implemented in ASAP7 at 800 MHz and is one of 16 engines of the
accelerator.

The block has two levels. The planned sizes are listed below.

==========  ==================  ==========================================  ===============
Level       Instances           Content                                     Cells (planned)
==========  ==================  ==========================================  ===============
lu_part     u_part0 to u_part3  one multiply-subtract lane, 12 macros       28,000
taupe_lu    top                 sequencer, pivot unit, crossbar, streams,   13,000
                                AXI4-Lite, clock and test control
==========  ==================  ==========================================  ===============

The block holds about 125,000 cells and 52 macros. The engine sustains at
least 3.2 multiply-subtracts per cycle on the workload of Section 17, scalings
included. The depth of the forwarding buffer (``FWD_DEPTH``) moves the size
most. It is planned at 16 and accepted from 8 to 24. At the first synthesis
the depth is set to the value that brings the partition nearest 28,000 cells
among the depths that still reach 3.2 in the performance model. If the
partition is then still far from 28,000 cells, the planned size is corrected.
It is never padded, and no function is cut. Section 15.4 gives the sizes of
the first synthesis, which replace the plan.

The main parameters are given in the following table.

=============  =====  ===============================================
Name           Value  Meaning
=============  =====  ===============================================
N_LANE         4      lanes, one per partition
ORDER_MAX      512    largest matrix order
ROWS_LANE      128    rows per lane (slot is the 7-bit local row)
ENTRIES_LANE   2048   stored L and U nonzeros per lane (11-bit entry)
OPS            8192   operations in the program (13-bit address)
FWD_DEPTH      16     forwarding-buffer entries (8 to 24)
OPQ_DEPTH      8      operation queue per lane
PIVOT_LIMIT    4      pivots issued whose scale is not yet issued
=============  =====  ===============================================

2. Algorithm and storage
========================

The factorization is left-looking and proceeds column by column. The host
distributes the rows over the four lanes, at most 128 rows a lane. Rows are
numbered in pivot order, and row i belongs to lane lane(i) at slot slot(i).
The host chooses this map. A lane's accumulator slot is its local row index,
so each accumulator bank is a dense image of one column's rows in that lane.

Column j is processed in five steps.

1. Gather. Each lane copies its column-j values into the column's accumulator
   bank.
2. Update. For each k in the pattern of U(:,j) above the diagonal, in
   increasing k, the lane that owns row k reads u(k,j) and sends it over the
   crossbar to all four lanes. Each lane then computes
   acc[slot] = acc[slot] - l(i,k) * u(k,j) over its entries of L(:,k).
3. Pivot. After the last update the owner of row j sends u(j,j) to the pivot
   unit, which returns r = 1/u(j,j) to all lanes.
4. Drain. Each lane writes column j back unscaled to its value SRAMs and frees
   the bank. During the drain each lane finds the largest magnitude of its L
   part and sends it to the growth monitor.
5. Scale. When r arrives, each lane multiplies its L(:,j) entries by r through
   the lane. U entries leave as factors at the drain, L entries at the scale.

Both accumulator banks take updates, so the program interleaves two columns,
and the reciprocal of one column overlaps the gather and updates of the next.
Any column order that respects the dependences is valid.

Each lane stores the L and U nonzeros of its rows column-major, with no
padding. Entry e (0 to 2047) of a lane is placed as follows.

* The value of entry e is word e[10:3] of u_val_ram[e[2:0]].
* The slot of entry e is in word e[10:3] of u_pat_ram[0], bits
  8*e[2:0]+6 down to 8*e[2:0]. Bit 8*e[2:0]+7 is spare and written 0.
* The column table of column c (0 to 511) is half c[0] of word c[8:1] of
  u_pat_ram[1]. Half 0 is bits [31:0] and half 1 is bits [63:32].

The column table half has the fields below.

=======  ==========  =====================================
Bits     Field       Meaning
=======  ==========  =====================================
[10:0]   start       first entry of the column in the lane
[18:11]  U count     0 to 128
[26:19]  L count     0 to 128
[31:27]  zero
=======  ==========  =====================================

The entries of column c in a lane are start to start + U + L - 1, the U part
(rows at or above the diagonal in pivot order) first and the L part after.
The diagonal u(j,j) is the last U entry of column j in lane lane(j). A
nonzero's pivot-order row follows from its lane and slot and is not stored
again.

3. Floating point
=================

The lane computes c - a*b on IEEE 754 binary64 as one fused operation with a
single rounding to nearest even. The exceptions to IEEE 754 and the treatment
of special values are fixed as follows.

* A subnormal input is treated as zero of the same sign.
* A result whose magnitude, rounded to 53 bits with an unbounded exponent, is
  below 2^-1022 is returned as zero with the sign of the result.
* Any NaN input, inf*0 and inf - inf give the canonical NaN
  0x7FF8000000000000.
* An overflow after rounding gives infinity of the result sign.
* Exact zero results follow IEEE 754 fma(-a, b, c), the sum x + y with x = c
  and y = -(a*b). An exact cancellation of non-zero terms gives +0. The sums
  (+0)+(+0) and (+0)+(-0) give +0, and (-0)+(-0) gives -0.
* The scale computes a*r as c - a*b with c = -0 and b = -r. This is exactly
  the rounded product a*r, zero signs included.

The reciprocal r = 1/u is correctly rounded to nearest even. A zero or
subnormal u gives infinity of the sign of u, an infinite u gives zero of its
sign, a NaN gives the canonical NaN, and a subnormal result is flushed to
zero of its sign. Gather and drain copy bits unchanged. Only the
multiply-subtract and the reciprocal change a value.

4. Operations and parity
========================

An operation is a 32-bit word. The sequencer strips the two parity bits and
broadcasts the remaining 30 bits to the four lanes. The fields are given below.

=======  ======  ==============================
Bits     Field   Meaning
=======  ======  ==============================
[31]     p1      parity of the odd bits
[30]     p0      parity of the even bits
[29:27]  opcode  see the next table
[26]     bank    accumulator bank
[25:17]  column  column j or k
[16:15]  lane    source lane s
[14:8]   slot    source slot t
[7:0]    zero
=======  ======  ==============================

The opcodes act in each lane as listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 64

   * - Code
     - Name
     - Fields
     - Action in each lane
   * - 0
     - end
     - none
     - The program ends. Each lane sends its end marker after its last factor.
   * - 1
     - gather
     - bank, column j
     - acc[bank][slot(e)] = val(e) for each U and L entry e of column j.
   * - 2
     - update
     - bank, column k, lane s, slot t
     - Lane s reads m = acc[bank][t] and sends it on the crossbar. Each lane
       then computes acc[bank][slot(e)] -= val(e) * m for each L entry e of
       column k.
   * - 3
     - pivot
     - bank, column j, lane s, slot t
     - Lane s reads u(j,j) = acc[bank][t] and sends it to the pivot unit.
   * - 4
     - drain
     - bank, column j
     - val(e) = acc[bank][slot(e)] for each entry e of column j. U entries
       leave as factors of kind U. The largest bits [62:0] over the L entries
       (0 if there is none) goes to the growth monitor. The bank is freed.
   * - 5
     - scale
     - column j
     - The lane takes r(j) and computes val(e) = val(e) * r for each L entry e
       of column j. Each result leaves as a factor of kind L.
   * - 6, 7
     - reserved
     -
     - The sequencer halts with a program error.

Bits [7:0] and the fields that an opcode does not list are ignored.

The parity follows the single-fault memory scheme of the reference thesis on
totally self-checking codes, Section 5.4, in which each stored word carries
the sum modulo 2 of the parity of its data and the parity of its address. Let
A be the XOR of the 13 bits of the operation address. Then p0 is the XOR of
operation bits 0, 2, ..., 28 and A, and p1 is the XOR of bits 1, 3, ..., 29
and A. Splitting the parity over even and odd bits detects any error in two
adjacent bits, and the address term detects a read from a location whose
address differs in one bit. The host writes the parity with each operation. The AXI4-Lite side
checks it before the word is stored, and the sequencer checks each operation
that it issues against the address it fetched from.

5. Program rules
================

The program generator keeps the following rules. The sequencer checks rules 5
and 6.

1. A column j uses one bank b. Its operations are gather j, the updates (k, j)
   for each k < j in the U pattern of column j in increasing k, then pivot j,
   drain j and scale j. Operations of two columns on different banks
   interleave.
2. Update (k, j) comes after scale k.
3. A gather on bank b comes after the drain of the previous column on bank b.
4. Pivots, drains and scales each follow one column order.
5. At most PIVOT_LIMIT pivots are issued whose scale is not yet issued. A
   pivot that would exceed the limit halts the sequencer with a program error.
6. Opcodes 6 and 7 halt the sequencer with a program error.

The program ends at the end operation, or after address 8191, in which case
the sequencer issues an end itself. Operations after the end are not
parity-checked. A parity mismatch or a program error halts the sequencer,
which records the address and then issues one end operation and nothing else,
so the factor stream still closes. A program that breaks rules 1 to 4 is not
detected. Its factors are undefined and it may not end.

The sequencer reads one 256-bit word of eight operations at a time and
issues at most one operation per cycle. It keeps OPQ_DEPTH credits per lane
and issues only when all four lanes have a credit.

6. Lane pipeline
================

Each lane issues one entry per cycle. An entry passes the stages listed
below, counted from the partition's operation input register.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 1
     - OP
     - operation at the head of the lane, entry selected
   * - 2
     - AG
     - entry address registered at the value and pattern SRAM pins
   * - 3
     - RV
     - value and slot read (218 ps in the macro), slot drives the
       accumulator read address
   * - 4
     - RA
     - accumulator read (218 ps), forwarding match and select, operands
       registered
   * - 5, 6
     - M1, M2
     - 53 x 53 bit product
   * - 7, 8
     - M3, M4
     - alignment and 161-bit add
   * - 9
     - M5
     - normalize and round, result into the forwarding buffer, accumulator
       write queued

The split inside M1 to M5 is a starting point and the total is fixed. Because
the macros have typical views only, sign-off derates them by 10%, so a read is
timed at 240 ps.

The lane keeps the following rules.

* A forwarding entry is tagged with bank and slot, and a read matches both.
* A read of a slot whose newest value is still in flight stalls the lane. It
  never reads a stale value.
* An entry is held in the forwarding buffer from its accumulator read until
  the accumulator write can be read back, plus any wait for the write port,
  which update results and gathers share.
* The value SRAMs are single-port. Drain and scale writes go through a write
  buffer that yields to reads and forwards to them.
* A drain frees its bank only when it has read all its entries, all queued
  accumulator writes of that bank are done and no forwarding entry of that
  bank is valid. A gather waits for its bank to be free.
* An update whose L(:,k) has a scale write not yet in the value SRAM or the
  write buffer waits.
* An update or scale entry issues only when its multiplier or reciprocal is in
  the partition input register.
* Reciprocals and column maxima are consumed in pivot order.

7. Loop budgets
===============

The rate rests on three loops. A loop of L cycles means that, with the
producing entry at stage OP in cycle 1, the dependent step takes place in
cycle L + 1. Each partition port and each crossbar or queue register in the
top costs one cycle.

7.1 Slot loop
-------------

Updates of one column chain on a slot. The result of an entry is in the
forwarding buffer at the end of cycle 9, and the forwarding select of a
dependent read in cycle 10 takes it. The slot loop is therefore 9 cycles. The
dependent entry reads in its stage RA, so it can issue 6 cycles after the
producer.

7.2 Multiplier loop
-------------------

The multiplier loop runs from the entry that finishes u(k,j) to the first
entry of update (k, j) in each lane. Its steps are listed below.

=======  ==================================================
Cycle    Step
=======  ==================================================
1 to 9   producing entry, result in the forwarding buffer
10       source lane reads u(k,j) from the accumulator (RA)
11       partition output register (xb_tx)
12       top crossbar source register
13       top crossbar broadcast register
14       partition input register (xb_rx)
15       first entry of update (k, j) issues
=======  ==================================================

The multiplier loop is 14 cycles. The broadcast register was added after the
first placement of the top, where the wire from the source register of
u_part0 to u_part3 (about 495 um, with repeaters only in the channels) missed
the cycle by 144 ps. A banded column whose updates chain through
u(k+1,j) therefore needs 14 cycles per update, and only the interleaving of a
second column fills the lane. A source lane sends its next multiplier only
after its crossbar register is free again, which the top signals with
xb_tx_credit once all four lanes have taken the value.

7.3 Column loop
---------------

The column loop runs from the last update of column j to the first update
that uses L(:,j). Let n be the largest number of L entries of column j in one
lane. The steps are listed below.

============  ===================================================
Cycle         Step
============  ===================================================
1 to 9        last update entry on slot(j) in lane lane(j)
10            pivot reads u(j,j) from the accumulator (RA)
11            partition output register (pv_tx)
12            pivot unit input register
13 to 32      reciprocal, at most 20 cycles
33            reciprocal queue head register (pv_rx in the top)
34            partition input register (pv_rx)
35 to 34+n    scale entries issue, one per cycle
42+n          last scale entry leaves stage M5
43+n          last scaled value in the write buffer
44+n          first dependent update entry issues
============  ===================================================

The column loop is 43 + n cycles, 45 cycles for two L entries a lane. The
drain of column j issues between the pivot and the scale and finishes inside
the reciprocal time for any column with fewer than 20 entries in a lane. The
multiplier of the dependent update leaves its lane after the scale entries
and reaches the input registers by cycle 41 + n, so it does not lengthen the
loop. Only chained columns (U(j,j+1) nonzero) expose the loop, and the
program generator interleaves independent columns to hide it.

7.4 Pivot throughput
--------------------

The reciprocal unit is iterative and takes one pivot per 20 cycles at most.
A factorization of order N therefore takes at least 20 N cycles, and the rate
can exceed 3.2 only if the program has at least 64 N multiply-subtracts. The
performance model checks this bound on the workload.

8. Pivot unit
=============

The pivot unit receives u(j,j) from the owning lane through a two-entry input
queue. The reciprocal is a radix-8 digit recurrence, three radix-2 SRT steps a
cycle on a carry-save residual. The unit takes u(j,j) in its input cycle, and
18 iterations give 54 quotient bits, the 53 bits of the mantissa and the round
bit. A resolve cycle then takes the sign and the zero test of the last
residual, and a rounding cycle rounds to nearest even and packs the result, so
the reciprocal takes the 20 cycles of Section 7.3. The next pivot is taken in
the rounding cycle, so pivots start 20 cycles apart. Zero, subnormal,
infinite, NaN and power-of-two pivots give their result in one cycle and are
taken only when the unit is idle. Each result enters the reciprocal queue,
which has PIVOT_LIMIT entries. The head of the queue is offered to all four
lanes with pv_rx_valid and pv_rx_seq. Each lane takes the head at its scale,
and the head is removed when all four lanes have taken it. A slow lane
therefore always scales with the reciprocal of its column.

The growth monitor holds one queue of PIVOT_LIMIT column maxima per lane and
a queue of pivots in the same order. Column j is judged when u(j,j) and the
four lanes' maxima of column j are at the heads. Let M be the largest of the
four maxima (bits [62:0] of the unscaled L entries, compared as integers) and
let U be bits [62:0] of u(j,j). The monitor computes S = U + GROWTH_SHIFT *
2^52 in 64 bits and requests re-pivoting in any of the following cases.

* The exponent field of u(j,j) is zero (zero after the flush of subnormals).
* u(j,j) is a NaN.
* S is below 2^63 and S < M. A sum of 2^63 or more gives no request.

A request sets STATUS.REPIVOT and, if that bit was clear, records j in
REPIVOT_COL. A request in the same cycle as a write that clears
STATUS.REPIVOT records its column. The factorization carries on.

The queues cannot deadlock. Program rule 5 places scale j ahead of pivot
j + 4 in the operation order of each lane, so at most three earlier reciprocals
can be waiting when a lane stalls at a pivot, and each lane can reach the
scales that drain them.

9. Memories
===========

Each macro sits behind a project wrapper, which also serves the simulation
models. The macros are listed below.

==================  ==================  =====  ==============  ===================================
Instance            Macro               Count  Size (um)       Use
==================  ==================  =====  ==============  ===================================
u_val_ram[0..7]     fakeram_256x64      8 x 4  16.72 x 42.00   L and U values, bank = entry[2:0]
u_pat_ram[0..1]     fakeram_256x64      2 x 4  16.72 x 42.00   slots, column table
u_acc_ram[0..1]     fakeregfile_128x64  2 x 4  8.36 x 33.60    accumulator banks (1R1W)
u_op_ram[0..3]      fakeram7_256x256    4      33.25 x 84.00   operations, in the top
==================  ==================  =====  ==============  ===================================

For IR analysis each 256x64 and 128x64 macro draws 2 mW active and 0.2 mW
idle, and each 256x256 macro 4 mW active and 0.2 mW idle. These figures are
estimates, and each result that rests on them says so. The op SRAM has no
write mask, so an operation write over AXI4-Lite is a read-modify-write of
its 256-bit word.

10. Clocks
==========

The block has the clocks listed below.

===============  ==============================  ===========================  ==============
Clock            Source                          Period (func, capture)       Period (shift)
===============  ==============================  ===========================  ==============
clk              port clk                        1.25 ns                      2.0 ns
clk_axi          port s_axi_aclk, clk / 2        2.5 ns                       not used
clk_shift0..3    phase generator in the top      not used                     10 ns
===============  ==============================  ===========================  ==============

The chip's clock controller divides clk by two for s_axi_aclk, and the two
rise together at the block's pins. The AXI4-Lite front end (port registers,
transaction control and the interrupt) runs on clk_axi and everything else on
clk. The front end hands each access to the core through a four-phase pair of
request and acknowledge registers, with the request launched on clk_axi and
the acknowledge on clk. These are timed as synchronous paths because the
clocks are related, and the two trees are balanced at those registers.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates. Setup uncertainty is 38 ps and hold uncertainty 10 ps in all modes.
Skew is at most 100 ps in functional mode and within each shift phase. The
I/O budgets are 560 ps input and 625 ps output delay on both streams
(including val_ready and fac_ready), and 1,000 ps each way on AXI4-Lite and
irq_repivot.

11. Resets
==========

Each reset port passes a two-flop synchronizer in its own domain, built from
plain flops with D from the port, so assertion and release are both
synchronized. The synchronized reset is registered once more and drives all
logic of its domain as a synchronous reset. In the core domain that register
has an equal copy for each region that it clears (each of the top's units
and each partition), so that no single flop drives the whole die. The
partitions register it again at their rst_n port. No handshake output is gated combinationally by a reset
port. val_ready, fac_valid, the AXI ready and valid outputs and irq_repivot
are flop outputs that are 0 while their domain is in reset. In test mode the
synchronizers are bypassed from the port, and the test sequence holds both
resets high through every shift.

The two resets and their minimum low times are listed below.

==============  ===========  ======================  ==============================
Port            Domain       Minimum low time        Clears
==============  ===========  ======================  ==============================
rst_n           clk          4 clk cycles (5 ns)     sequencer, lanes, FIFOs,
                                                     queues, status and control
s_axi_aresetn   clk_axi      4 clk_axi cycles        AXI front end and interrupt
                             (10 ns)
==============  ===========  ======================  ==============================

The minimum lengths are derived as follows. A low time of four cycles is
sampled low by the first synchronizer stage at three edges at least, so the
registered reset of the top and of the partitions is asserted for at least
three cycles. Each valid bit, credit counter and queue pointer clears at the
first of them. Three clk cycles always include a clk_axi edge, so the front
end sees that the core is in reset and answers accesses with SLVERR. For the
front end, three clk_axi cycles are six clk cycles. The core finishes any
access within four clk cycles of its request and drops the acknowledge in one
more, so the handshake pair is idle before the front end leaves reset.

The phase generator and the clock select (Section 12) are cleared by
test_mode low and have no reset, so a power-up with test_mode 1 starts them
in a random state. The scan_en synchronizer can then read 1 up to the second
clk edge, and the generator starts a shift period there when its count is 0.
clk_shift0 is high from that edge for three cycles, and each later phase
follows one cycle after the one before, so clk_shift3 falls at the eighth
edge. The select falls at the next falling edge of clk, and the functional
clocks reach the registers from the ninth edge. Until then the registered
resets see only shift pulses, so the four cycles above count from the ninth
edge. This gives the test-mode lengths of the interface specification,
Section 7.3. With test_mode 0 the select is held low from power-up.

The core enters reset at most 3 clk edges after rst_n falls and leaves it 3 to
4 edges after rst_n rises. The macro contents are kept through either reset.
The effect of each reset on the ports is given in the interface
specification, Section 7.

12. Modes
=========

The block has three modes, selected by two static ports.

=========  =========  =======  =================================================
Mode       test_mode  scan_en  Clocks at the registers
=========  =========  =======  =================================================
func       0          0        clk, clk_axi
capture    1          0        clk, clk_axi at speed
shift      1          1        partition q on clk_shift<q>, top on clk_shift0
=========  =========  =======  =================================================

In capture the block works as in func, except that the reset synchronizers
are bypassed. The functional clocks pass through the same muxes as the shift
clocks, so that all modes see one tree.

13. Scan
========

13.1 Chains
-----------

There are eight top-level chains. Chain c runs from scan_in[c] through the
top's segment on clk_shift0, then through the segments of u_part0, u_part1,
u_part2 and u_part3 in that order, to scan_out[c]. Each partition stitches
eight balanced chains behind its scan_in[7:0] and scan_out[7:0]. A chain
therefore crosses only from phase q to phase q + 1, 2 ns later. A
negative-level lockup latch clocked by the launching partition's muxed clock
is placed in the top at each crossing, 24 in all, behind a wrapper. The
launching phase stays high for 6 ns, which covers the next phase's rising edge
with 4 ns to spare, and the latch then gives the capturing side 6 ns of setup.
Scan flops are swapped in and stitched by an odb script of the project. The
phase generator, the scan-enable synchronizer and the mux select are not
scanned.

The flops' scan enable is test_mode & (scan_en | shift), where shift is the
mux select of Section 13.2. The select term holds the enable through the
phases still in flight after scan_en falls, so that the last shift edge of
each partition shifts.

This version has no clock gates, and registers use enables. A clock gate
added later must take the flops' scan enable as its test enable, which is
test_mode & scan_en extended by the select. A gate forced on in capture as
well would hide a faulty functional enable from the capture.

13.2 Phase generator and clock mux
----------------------------------

The phase generator runs on clk and makes the four shift phases. A mod-5
counter shapes clk_shift0, high for three clk cycles in five (6 ns of 10 ns at
clk = 2 ns). Three delay stages of one clk cycle each make clk_shift1 to
clk_shift3, offset by 2, 4 and 6 ns. The generated clocks are defined on a
buffer after each phase flop, never on the flop output.

The generator starts a period only while the synchronized scan_en is 1 and
test_mode is 1. After scan_en falls it completes the periods in flight, so all
phases are low within 8 clk cycles. The clock mux select (shift) is a register
on the falling edge of clk. It turns on when the synchronized scan_en is 1 and
the generator is idle, and turns off when the synchronized scan_en is 0 and
every phase is low. Either switch therefore happens with clk low and all
phases low, so the clk mux never cuts or adds a pulse. The clk_axi mux
switches at the same edges and adds a rising edge if s_axi_aclk is high
there, so s_axi_aclk must be low at both switches.

13.3 Mode-switch sequence
-------------------------

Let R0 be the rising clk edge that starts a shift period, with the rising
edge of clk_shift0. The other phases rise at R1, R2 and R3 and the period
ends at R5. Both reset ports are held high through every shift. The test
sequence switches modes as follows.

1. Capture to shift. With clk stopped low after the capture, scan_en is
   raised, and at least 3 ns later clk runs at 2 ns. The synchronizer passes scan_en at the second
   edge, the select turns on at the following falling edge, and clk_shift0
   rises at the third edge. The first two edges still reach the registers on
   clk with the scan enable high, so they are the first two shift cycles of
   the unload, taken on the functional tree.
2. Shift. Each period of five clk cycles shifts each chain by one bit.
3. Shift to capture. scan_en falls in the first clk cycle of the last shift
   period, after R0. The generator starts no period at R5, clk_shift3 falls at
   R6, and the select turns off at the falling edge after R6. The test
   sequence runs clk exactly to that falling edge and stops it low for at
   least 2 ns. The next rising edge of clk is the first capture edge.

The scan enable reaches every scan flop of both levels through one tree,
so the test sequence waits at both switches, as listed below. The capture
constraints take the waits as budgets, and the figures measured at SS on the
final layout are given in the README.

=================  ===================================  ============================
Switch             Tester wait                          Budget in capture
=================  ===================================  ============================
capture to shift   3 ns from scan_en high to clk rise   3 ns from scan_en, without
                                                        clock latency
shift to capture   2 ns of clk low after select falls   1.875 ns from the select's
                                                        falling clk edge
=================  ===================================  ============================

The select's budget is the next rising edge but one after its falling edge,
within the 2 ns that clk stays low. Because the first two shift cycles of an
unload run on clk, the capture constraints time the scan paths on clk as
well. The scan shift test simulates both switches on the final netlist, with
both waits, and checks the data through all chains.

14. Ports
=========

The top's ports are grouped by interface as listed below. The full port and
register description is the interface specification.

================  ===========================================  =====  =======
Interface         Ports                                        Edge   Clock
================  ===========================================  =====  =======
values in         val_valid, val_ready, val_data[127:0],       west   clk
                  val_last
factors out       fac_valid, fac_ready, fac_data[127:0],       east   clk
                  fac_last
AXI4-Lite         s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*,    south  clk_axi
                  s_axi_r* (16-bit address, 32-bit data)
interrupt         irq_repivot                                  south  clk_axi
clocks, resets    clk, s_axi_aclk, rst_n, s_axi_aresetn        south
test              test_mode, scan_en, scan_in[7:0],            south  phases
                  scan_out[7:0]
================  ===========================================  =====  =======

The partition's ports use the prefixes op (operations in, credits out), ld
(loads), xb (crossbar), pv (pivot, column maximum and reciprocal), fo (factors)
and st (status). Each partition port except clk, the test controls and the
chains is registered inside the partition.

15. Floorplan
=============

15.1 Partition
--------------

The four partitions stand in one row, u_part0 at the west end, with channels
of at most 12 um between them. Values enter at the west edge of the die and
factors leave at the east edge, so data runs the length of the row. The four
copies are identical and placed R0.

Inside a partition four value SRAMs stand in a column along each of the west
and east edges. Their pins are on one long edge, so the west column is placed
MY and the east column R0, so that all pin edges face the lane in the middle.
The pattern SRAMs and the accumulator regfiles sit in the middle beside the
address generator and the forwarding buffer. A column holds at most four
macros with 2 um halos, which sets the partition height.

The first estimate of the partition size is derived in the following table.
The first synthesis replaces the cell area and therefore the width.

=============================================  ==================
Item                                           Value
=============================================  ==================
height, 4 x 42.0 um + 5 x 2 um halo            178 um
macro area, 10 x 16.72 x 42.0 + 2 x 8.36 x     7,584 um2
33.6 um2
cell area, 28,000 cells at 0.126 um2           3,528 um2
(estimate)
core area at 53% utilization                   20,966 um2
width, 20,966 / 178                            118 um
west and east macro columns with halos         2 x 20.7 um
middle for lane, pattern SRAMs, regfiles       76.6 um
=============================================  ==================

Utilization is standard cells and macros over the core area, 53% at
placement, before clock tree and repair.

15.2 M6 bands and pins
----------------------

The partition routes on M1 to M6 and the top on M1 to M7. The partition's M6
is blocked in six east-west bands that together take a third of its height,
so each band is 178 / 3 / 6 = 9.9 um. Partition wiring and its M6 power straps
stay out of them. The regfiles (33.6 um high) must sit between bands, so the
bands are not evenly spaced. Three bands lie in the south half and three in
the north half, 13.5 um apart and 13.5 um from the edges, which leaves one gap
of 37.6 um in the middle of the height. This gap holds both regfiles side by
side with their 2 um halos. The top routes its operation, load, crossbar and
factor buses along the row through the bands.

The band capacity is derived below. M6 runs east-west at a 64 nm pitch, so
the six bands give 59.3 um / 0.064 um = 927 tracks. The busiest cut is
between u_part2 and u_part3, which carries the buses listed below.

==========================================  ======
Bus at the u_part2 to u_part3 cut           Tracks
==========================================  ======
op_valid, op_data                           31
ld bus with one ld_valid per lane           81
xb_rx data, per-lane valid, seq             276
fo buses of u_part0 to u_part2, 3 x 87      261
total                                       649
==========================================  ======

The cut uses 649 of 927 tracks (70%). The factor FIFOs of the top sit at the
east end of the row. The row-bus pins of a partition are on its west and east
edges on M6 inside the bands. The operation, load and crossbar pins are on
the west edge, which the crossbar and sequencer face, and the factor pins on
the east edge. The pivot, status, clock, reset and test pins are on the
south edge on M5, which has
118 um / 0.048 um = 2,458 tracks for about 290 pins.

15.3 Die
--------

A band along the south edge holds the sequencer, pivot unit, crossbar,
AXI4-Lite, clock and test control. Op SRAM q is placed below partition q with
its pins facing west. The die size is derived in the following table as a
first estimate, which the first synthesis replaces.

===============================================  ======
Item                                             Value
===============================================  ======
width, 4 x 118 + 3 x 12 um channels + 2 x 11 um  530 um
height, partition row                            178 um
channel above the south band                     12 um
south band, op SRAM 84 um + 2 x 2 um halo        88 um
edge margins, 2 x 11 um                          22 um
die height                                       300 um
===============================================  ======

The south band is set by the op SRAM height and not by its 13,000 cells,
which need about 1,640 um2. The layout keeps 14 um of rows above the op
SRAMs, because the top's nets that cross an SRAM found too little M2 and
M4 over it (Section 15.4).

15.4 Sizes after the first synthesis
------------------------------------

The first synthesis at the slow corner (LVT and RVT, no SLVT) gives the
sizes below, from which the floorplan was sized. They replace the plan of
Section 1, and the README gives the sizes of the current build. The partition is 65% over
its plan. The multiply-subtract alone is about 17,400 cells, and the
registered ports (480 input bits), the factor queue and the write buffer take
most of the rest. The top is 2.8 times its plan, mostly in the queues whose
depths the credit counts fix (pivot unit 16,500 cells, factor queues 8,000).

===================================  ================  ================
Figure                               lu_part           taupe_lu
===================================  ================  ================
planned cells                        28,000            13,000
synthesized cells                    46,071            36,092
flops                                6,422             6,534
whole block, 4 x lu_part + taupe_lu  220,376
die                                  151.4 x 179.3 um  672.0 x 289.9 um
===================================  ================  ================

The partition width follows from its 53% sizing: (5,932 um2 of cells +
468 um2 of scan growth) x 1.032 for repair and taps, plus 7,584 um2 of
macros, over 0.53 gives 26,772 um2 of core, or 150.3 um at 178.2 um of
height. The top row is 4 x 151.4 + 5 x 11.5 um = 662.9 um, with channels
at both ends of the row. The top's height is the partition's 179.3 um, a
south band of 102 um (op SRAM 84 um, 2 x 2 um halo, 14 um of rows) and
2 x 4.32 um of core margin.

``FWD_DEPTH`` stays at 16. No depth reaches 3.2 in the performance model,
where every depth gives the same rate. A scratch bench of the partition
alone, which is not kept in the repository, ran about 17% slower at depth 8
than at 16 on its longest case, and 24 was no faster than 16, so 16 is the
smallest depth without a loss. The top-level bench was not run at other
depths. Depth 8 would save about 2,700 cells.

16. Power grid
==============

M8 and M9 carry power from bumps at 50 um pitch over the block. The top's
grid is M7 vertical, M8 horizontal and M9 vertical, fed at the bump sites.
Each partition has M1 rails, M5 and M6 straps and M5 macro straps over its
SRAM pins, and its supply pins are its M6 straps outside the bands. The top
joins them from M7.

Static IR drop must be at most 3% per rail at 1.25 times the higher of two
loads. The functional load is sustained refactorization at full issue, and
the shift load is all chains shifting random data on staggered clocks. The
drops of the two levels add, so the budget is split as listed below, at a
0.70 V supply.

=========  =======================  =========================
Level      At 1.00 times the load   At 1.25 times the load
=========  =======================  =========================
lu_part    0.6% (4.2 mV)            0.75% (5.25 mV)
taupe_lu   1.8% (12.6 mV)           2.25% (15.75 mV)
total      2.4% (16.8 mV)           3.0% (21.0 mV)
=========  =======================  =========================

Static drop scales with the load, so a level judged at 1.00 times against its
share is judged at 1.25 times against the 3% total. A band crossing is carried
by M5 straps only, and with 9.9 um bands that drop is estimated at about 0.2%
of the supply. The 50 um bump pitch gives about 60 bump sites over the die,
half of them VDD and half VSS. The IR runs feed each bump over an assumed pad
footprint of 25 x 25 um on M9. Both loads and their drops are to be measured, and the shift and
functional figures are reported side by side.

17. Workload and rate
=====================

The workload is the modified nodal analysis matrix of an RC mesh with voltage
sources, in a fill-reducing order, near the capacity of 8,192 stored entries.
It is chosen and committed before the rate is first measured. A banded matrix
of the same size is a second run with its own rate. Neither is dense.

The workload is a 21 x 21 RC mesh (conductances 0.5 to 2, capacitor terms
0.02 to 0.2) with four grounded voltage sources at its corners, ordered by
exact minimum degree. Each source's extra row follows its node, so that its
pivot is nonzero. The workload has order |workload_order| and
|workload_nonzeros| stored nonzeros (U 4,255 and L 3,810), and
|workload_chained| of its columns depend on the column before. It takes
56,304 multiply-subtracts (52,494 update entries and 3,810 scale entries).
The banded matrix has order 445 and half-bandwidth 8 (7,493 nonzeros).

The rate is the number of multiply-subtracts (update entries plus scale
entries) divided by the clk cycles from the first issued operation to the last
factor accepted on the factors stream. The first issued operation falls in the
cycle after the start. The load of the next matrix is not counted. The
count of cycles is the CYCLES register of the interface specification,
Section 5.3. The
workload run prints ``FIGURE update_rate R`` and the banded run
``FIGURE banded_update_rate R``. The engine must reach 3.2 on the workload.
Both figures are to be measured. They are the rates of the programs that
the case generator writes, which breaks minimum-degree ties by the lower
(x, y) of the node, deals rows to the lanes four at a time and schedules its
own programs. Another valid program of the same matrix can give another rate.

.. |workload_order| replace:: 445
.. |workload_nonzeros| replace:: 8,065
.. |workload_chained| replace:: 26.8% (119 of 444)
