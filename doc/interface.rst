==============================
Taupe-LU interface
==============================

1. Interfaces
=============

Taupe-LU has a values stream in, a factors stream out, an AXI4-Lite slave for
the program, the pattern and the registers, and the re-pivot interrupt. The
streams and the core run on clk (1.25 ns). AXI4-Lite and the interrupt run on
clk_axi, which is clk divided by two outside the block, both rising together
at the pins. This document gives everything seen at the ports and registers
of the top (taupe_lu) and of the partition (lu_part). The function and the
timing budgets are in the specification.

2. Top ports
============

The ports of the top are listed below. Each output is a flop output.

=================  ===  =====  ==========================  =====
Port               Dir  Width  Clock                       Edge
=================  ===  =====  ==========================  =====
clk                in   1                                  south
rst_n              in   1      asynchronous, active low    south
val_valid          in   1      clk                         west
val_last           in   1      clk                         west
val_data           in   128    clk                         west
val_ready          out  1      clk                         west
fac_valid          out  1      clk                         east
fac_last           out  1      clk                         east
fac_data           out  128    clk                         east
fac_ready          in   1      clk                         east
s_axi_aclk         in   1      clk / 2, rising with clk    south
s_axi_aresetn      in   1      asynchronous, active low    south
s_axi_awvalid      in   1      clk_axi                     south
s_axi_awready      out  1      clk_axi                     south
s_axi_awaddr       in   16     clk_axi                     south
s_axi_awprot       in   3      clk_axi, ignored            south
s_axi_wvalid       in   1      clk_axi                     south
s_axi_wready       out  1      clk_axi                     south
s_axi_wdata        in   32     clk_axi                     south
s_axi_wstrb        in   4      clk_axi                     south
s_axi_bvalid       out  1      clk_axi                     south
s_axi_bready       in   1      clk_axi                     south
s_axi_bresp        out  2      clk_axi                     south
s_axi_arvalid      in   1      clk_axi                     south
s_axi_arready      out  1      clk_axi                     south
s_axi_araddr       in   16     clk_axi                     south
s_axi_arprot       in   3      clk_axi, ignored            south
s_axi_rvalid       out  1      clk_axi                     south
s_axi_rready       in   1      clk_axi                     south
s_axi_rdata        out  32     clk_axi                     south
s_axi_rresp        out  2      clk_axi                     south
irq_repivot        out  1      clk_axi                     south
test_mode          in   1      static in a mode            south
scan_en            in   1      static in a mode            south
scan_in            in   8      clk_shift0                  south
scan_out           out  8      clk_shift3                  south
=================  ===  =====  ==========================  =====

In functional mode test_mode and scan_en are 0 and scan_out is 0.

3. Streams
==========

3.1 Handshake
-------------

Both streams follow the AXI4-Stream handshake. A beat moves at a rising clk
edge at which valid and ready are both high. Once valid is high it stays high,
with its data and last flag unchanged, until the beat is taken. Ready may
change at any edge and never depends on valid in the same cycle.

3.2 Values
----------

Each value beat writes one stored value. The beat format is given below.

==========  =======  =====================================
Bits        Field    Meaning
==========  =======  =====================================
[63:0]      value    FP64 value, stored unchanged
[74:64]     entry    entry address in the lane (0 to 2047)
[76:75]     lane     lane 0 to 3
[127:77]             ignored
==========  =======  =====================================

Beats may come in any order, and a later beat to the same entry overwrites
an earlier one. The beat with val_last ends the matrix. If CTRL.ENABLE is 1 a
factorization then starts on the stored values. If it is 0 the values stay
stored and a write of CTRL.START starts the factorization.

While the core is idle and out of reset, val_ready is high except for at
most one cycle after each pattern commit (Section 6.2). While STATUS.BUSY is 1,
val_ready is low, so a matrix that arrives during a factorization waits until
it ends.

3.3 Factors
-----------

Each factor beat carries one factor. The beat format is given below.

==========  =======  ==========================================
Bits        Field    Meaning
==========  =======  ==========================================
[63:0]      value    factor value
[74:64]     entry    entry address in the lane
[76:75]     lane     lane 0 to 3
[85:77]     column   column j
[86]        kind     0 U (drain), 1 L (scale)
[127:87]             zero
==========  =======  ==========================================

The order between lanes is free. Within a lane, factors leave in the order of
the lane's operations, and the entries of one operation in increasing
address. fac_last is high on the last beat of a factorization. A
factorization that has no factor at all (an end-only program, or a halt
before the first drain) is closed by one beat with fac_last high and fac_data
zero, which carries no factor.

fac_ready may be held low for any time. The lanes then stall, and no factor
is lost or reordered. The stalled cycles are counted in CYCLES.

4. AXI4-Lite
============

4.1 Transactions
----------------

The slave has a 16-bit byte address and 32-bit data. Bits [1:0] of the
address are ignored. awprot and arprot are ignored. AW and W may arrive in any
order or in the same cycle. The front end holds whichever arrives first and
keeps the ready of that channel low until the write has completed its B
handshake. A write is ready when both its address and its data are held.

The front end executes one transaction at a time, through its B or R
handshake. When a read and a ready write are both waiting at one clk_axi edge,
the order between them is free. A read of an address that a waiting write
changes returns either the old or the new value. The latency of an access is
not fixed, except that an access refused by the front end itself (a write
whose wstrb is not 4'hF, an unmapped address or a pattern read) never reaches
the core and raises its SLVERR response valid at the first clk_axi edge after
its last address or data handshake.

A write must have wstrb equal to 4'hF. Any other wstrb gives SLVERR and the
write has no effect. The responses are listed below.

======  ======  ==========================================
Code    Name    Meaning
======  ======  ==========================================
2'b00   OKAY    the access took effect
2'b10   SLVERR  the access had no effect, rdata is 0
======  ======  ==========================================

4.2 Memory map
--------------

The address space is mapped as listed below. Any address not listed,
including 0xC01C and everything from 0xC020 up, gives SLVERR, and a read of
it returns 0.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Address
     - Content
     - Access
   * - 0x0000 to 0x7FFF
     - operations, index = addr[14:2]
     - Read and write while idle. SLVERR while BUSY. A write with bad parity
       gets SLVERR and stores nothing.
   * - 0x8000 to 0xBFFF
     - pattern
     - Write only, while idle. Reads get SLVERR. SLVERR while BUSY.
   * - 0xC000
     - CTRL
     - read and write
   * - 0xC004
     - STATUS
     - read, write 1 to clear
   * - 0xC008
     - ERR_ADDR
     - read only
   * - 0xC00C
     - REPIVOT_COL
     - read only
   * - 0xC010
     - GROWTH_SHIFT
     - read and write
   * - 0xC014
     - CYCLES
     - read only
   * - 0xC018
     - ID
     - read only

A write to a read-only register completes with OKAY and has no effect.
Reserved bits read 0 and ignore writes.

5. Registers
============

5.1 CTRL (0xC000)
-----------------

CTRL has the fields below. All reset to 0.

=======  =============  ======  ==================================================
Bits     Field          Access  Meaning
=======  =============  ======  ==================================================
[0]      ENABLE         R/W     start a factorization on each val_last
[1]      START          W       write 1 to start on the stored values if idle,
                                reads 0
[2]      IRQ_EN         R/W     drive irq_repivot from STATUS.REPIVOT
[3]      PARITY_BYPASS  R/W     operation writes skip the parity check (test)
[31:4]   reserved
=======  =============  ======  ==================================================

A START write while BUSY is ignored. A START write and a val_last beat in the
same cycle start one factorization. PARITY_BYPASS exists so that the
sequencer's own check can be tested. While it is 1, an operation write stores
the word as given.

5.2 STATUS (0xC004)
-------------------

STATUS has the fields below. All reset to 0.

=======  ========  ======  ======================================================
Bits     Field     Access  Set when
=======  ========  ======  ======================================================
[0]      BUSY      RO      from the start until the engine is idle again
[1]      DONE      W1C     the last factor of a factorization is accepted
[2]      PERR      W1C     the sequencer halted on a parity mismatch
[3]      REPIVOT   W1C     the growth monitor requested re-pivoting
[4]      PROG_ERR  W1C     the sequencer halted on a program error
[31:5]   reserved
=======  ========  ======  ======================================================

BUSY is set in the cycle after the val_last beat is accepted or the START
write takes effect. The factorization starts once every buffered value has
reached its lane and no operation access is executing, two cycles after the
val_last beat at the earliest. DONE is set in the cycle in which the beat with
fac_last is accepted. BUSY is cleared once that beat has been accepted, the
pivot unit has finished every reciprocal it was given and every lane is idle.
After an end operation BUSY clears at most 8 cycles after the beat with
fac_last is accepted. After a
halt the pivot unit first finishes the reciprocals of the pivots already
issued, and BUSY clears within 100 cycles of the last factor. A halted
factorization also sets DONE. When hardware sets a bit in the same cycle as a
write clears it, the bit is set. A start does not depend on the status bits.

5.3 Other registers
-------------------

The remaining registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 52

   * - Register
     - Bits
     - Access
     - Reset
     - Content
   * - ERR_ADDR (0xC008)
     - [12:0]
     - RO
     - 0
     - address of the operation at which the sequencer halted on a parity or
       program error, written at the halt
   * - REPIVOT_COL (0xC00C)
     - [8:0]
     - RO
     - 0
     - first column that requested re-pivoting while STATUS.REPIVOT was clear
   * - GROWTH_SHIFT (0xC010)
     - [5:0]
     - R/W
     - 4
     - request re-pivoting when \|u(j,j)\| * 2^shift < max \|l(i,j)\|, by the
       rule in the specification, Section 8
   * - CYCLES (0xC014)
     - [31:0]
     - RO
     - 0
     - clk cycles of the last completed factorization, from the first issued
       operation (the cycle after the start) to the cycle in which the beat
       with fac_last is accepted, both counted, modulo 2^32
   * - ID (0xC018)
     - [31:0]
     - RO
     - 0x54A00001
     - block identifier

CYCLES is written when BUSY clears at the end of a factorization, so a read
while BUSY returns the previous figure. irq_repivot is a clk_axi register of
STATUS.REPIVOT & CTRL.IRQ_EN and follows it at the first clk_axi edge after
a change.

6. Memory ranges
================

6.1 Operations
--------------

The operation at index i (0 to 8191) is at byte address 4 i. Its encoding and
parity are given in the specification, Section 4. A write checks p0 and p1
against the index before storing. The op SRAM has no write mask, so the core
reads the 256-bit word, replaces the operation and writes the word back. A
read returns the stored 32 bits, parity included.

6.2 Pattern
-----------

A pattern address selects the lane with addr[13:12], the RAM with addr[11]
(0 slots, 1 column table), the 64-bit word with addr[10:3] and the half with
addr[2]. The layout of the words is given in the specification, Section 2.
A write of half 0 goes to a single staging register. A write of half 1 commits
the 64-bit word {half 1, staged half 0} to the selected lane, RAM and word.
The staging register keeps its value after a commit and is cleared by a core
reset, so a half 1 written without a preceding half 0 commits with the last
staged value.

A commit uses the load path of the lanes, which value beats also use. The
commit takes the load path for one cycle, so a value beat waiting for it is
held one cycle longer, and val_ready can be low for the next cycle while beats
arrive. With no value beat waiting, val_ready stays high. Both complete.

7. Resets
=========

7.1 Core reset
--------------

The core enters reset at most 3 clk edges after rst_n falls. From that edge
until it leaves reset, val_ready and fac_valid are 0, and any AXI access to
0x0000 to 0xC01F completes with SLVERR and has no effect. The sequencer,
lanes, FIFOs, queues, STATUS, CTRL, GROWTH_SHIFT and the pattern staging
register go to their reset values. The macro contents are kept.

An access that completed with OKAY before the core entered reset took effect.
An SRAM write then persists, and a register write is cleared by the reset.
An access that the core was executing when it entered reset completes with
OKAY if it took effect and with SLVERR if it had none, so the response always
tells.

A value beat accepted in the last cycles before the core entered reset may or
may not be stored, so the host reloads the whole matrix after a core reset.
A factorization cut by the reset ends without fac_last. Factor beats
accepted before the reset carry correct fields, and the consumer discards the
incomplete factorization.

The core leaves reset 3 to 4 clk edges after rst_n rises. From the first cycle
in which val_ready is high again, a beat is accepted normally. An AXI access
whose request reaches the core after it left reset completes normally. An
access that arrives within one clk_axi cycle of the release may still see the
core in reset and then gets SLVERR with no effect.

7.2 AXI reset
-------------

The front end enters reset at most 3 clk_axi edges after s_axi_aresetn falls
and leaves it 3 to 4 edges after it rises. While it is in reset it drops any
transaction without a response, and awready, wready, bvalid, arready, rvalid
and irq_repivot are 0. The core keeps running. An access that the core was
executing completes inside the core and may have taken effect, although no
response is given. After the release the first access is served normally, and
irq_repivot again follows STATUS.REPIVOT & CTRL.IRQ_EN.

7.3 Both resets
---------------

The two resets may be asserted at any time, alone or together, and released
in either order. Each domain then behaves as above. The minimum low times are
4 clk cycles for rst_n and 4 clk_axi cycles for s_axi_aresetn, derived in the
specification, Section 11. In test mode the synchronizers are bypassed and
each domain is in reset exactly while its port is low.

The phase generator and the clock select have no reset, so after power-up
with test_mode 1 they can keep the clocks on the shift phases for up to 8 clk
cycles. rst_n must then stay low for at least 12 clk cycles and
s_axi_aresetn for at least 8 clk_axi cycles from the first clk edge, and the
entry times of Sections 7.1 and 7.2 count from the ninth clk edge.

8. Errors
=========

The error cases and their outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - operation write with bad parity, PARITY_BYPASS 0
     - SLVERR, nothing stored
   * - parity mismatch on an issued operation
     - halt, STATUS.PERR, ERR_ADDR = address
   * - opcode 6 or 7 issued
     - halt, STATUS.PROG_ERR, ERR_ADDR = address
   * - pivot beyond PIVOT_LIMIT
     - halt, STATUS.PROG_ERR, ERR_ADDR = address of the pivot
   * - word with bad parity and a program error
     - parity is checked first, so STATUS.PERR only
   * - program without an end
     - after address 8191 the sequencer issues an end, no error
   * - program breaking rules 1 to 4
     - not detected, factors undefined, the factorization may not end

After a halt the sequencer issues one end operation and nothing else. The
lanes finish the operations they hold, the factor stream closes with
fac_last, and STATUS.DONE is set with the error bit. Operations after the end
are never checked.

9. Concurrent requests
======================

The outcomes where two requests meet on one address or resource are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - operation or pattern write while BUSY
     - SLVERR, no effect
   * - operation read while BUSY
     - SLVERR, rdata 0, because the sequencer owns the op SRAM
   * - access being executed when a factorization starts
     - completes first, and the first fetch waits for it
   * - access reaching the core in or after the cycle in which BUSY is set
     - sees BUSY
   * - register write while BUSY
     - takes effect. A GROWTH_SHIFT write applies to the columns judged after
       it, and which column is the first is free
   * - pattern write during a value load
     - both complete, the value beat waits one cycle
   * - matrix arriving during a factorization
     - waits, val_ready is low until BUSY clears
   * - fac_ready low
     - lanes stall, nothing is lost
   * - START write and val_last in one cycle
     - one factorization
   * - hardware set and W1C clear of one STATUS bit in one cycle
     - the bit is set
   * - re-pivot requests of several columns
     - REPIVOT_COL keeps the first until REPIVOT is cleared
   * - read and ready write at one clk_axi edge
     - order free
   * - AW before W, W before AW, or both together
     - the write executes when both are held
   * - two value beats to one entry
     - the later value is stored

10. Partition ports
===================

10.1 Ports
----------

The partition (lu_part) is one lane. Its ports to the top are its only
coupling, and they are listed below. Each port except clk, the test controls
and the chains is registered inside the partition.

=========================  ===  =============  ==============================================
Port                       Dir  Width          Meaning
=========================  ===  =============  ==============================================
clk                        in   1              clock
rst_n                      in   1              synchronous active-low reset from the top
test_mode, scan_en         in   1, 1           test controls, scan_en is the top's scan
                                               enable
scan_in                    in   8              chains
scan_out                   out  8              chains (0 before stitching)
op_valid                   in   1              operation broadcast, the same to all lanes
op_data                    in   30             operation without parity. Bits [29:2] are
                                               the same to all lanes, and bits [1:0], zero
                                               in the encoding, carry the index of the
                                               receiving lane
op_credit                  out  1              pulse per operation removed from the queue
ld_valid                   in   1              load write, only while the lane is idle
ld_kind                    in   2              0 value, 1 slot word, 2 column-table word
ld_addr                    in   11             entry for a value, word in [7:0] otherwise
ld_data                    in   64             value or pattern word
xb_tx_valid, xb_tx_data    out  1, 64          multiplier to this lane's source register
xb_tx_credit               in   1              pulse when the source register is free again
xb_rx_valid                in   4              bit s high while source register s holds a
                                               value this lane has not taken
xb_rx_seq                  in   4              bit s toggles with each new value of source s
xb_rx_data                 in   256            source s in bits [64 s + 63 : 64 s]
xb_rx_take                 out  4              pulse, this lane took the value of source s
pv_tx_valid, pv_tx_data    out  1, 64          u(j,j) to the pivot unit
pv_tx_credit               in   1              pulse per entry freed in the pivot input queue
pv_max_valid, pv_max_data  out  1, 63          largest bits [62:0] of the L part of a drain
pv_max_credit              in   1              pulse per entry freed in the monitor's queue
                                               for this lane
pv_rx_valid                in   1              reciprocal queue head not yet taken by this
                                               lane
pv_rx_seq                  in   1              toggles with each new head value
pv_rx_data                 in   64             reciprocal r
pv_rx_take                 out  1              pulse, this lane took r at its scale
fo_valid                   out  1              factor beat
fo_end                     out  1              end marker without a factor, after the end
                                               operation and the lane's last factor
fo_kind, fo_column         out  1, 9           kind (0 U, 1 L) and column of the factor
fo_entry, fo_data          out  11, 64         entry and value of the factor
fo_credit                  in   1              pulse per entry freed in this lane's factor
                                               FIFO in the top
st_idle                    out  1              queue, pipeline and write buffer empty
=========================  ===  =============  ==============================================

10.2 Credits
------------

A sender keeps a credit counter per channel, set to its initial value by the
reset. It sends only while the counter is above zero, takes one for each
valid beat and gets one back for each credit pulse. The channels and their
initial credits are listed below.

=============  ===============  ===============  =======
Channel        Sender           Credit port      Credits
=============  ===============  ===============  =======
op             top sequencer    op_credit        8
xb_tx          lane             xb_tx_credit     1
pv_tx          lane             pv_tx_credit     2
pv_max         lane             pv_max_credit    4
fo             lane             fo_credit        4
=============  ===============  ===============  =======

Each valid is high for exactly one cycle per beat. An end marker on fo is a
beat and takes a credit. The sequencer issues an operation only when all four
lanes have a credit.

10.3 Held values
----------------

The crossbar source registers and the head of the reciprocal queue hold their
value until all four lanes have taken it. A lane sees valid for a few cycles
after its take, because the take and the valid both pass port registers.
The seq bit tells a new value from the one already taken. A lane keeps, for
each source and for the reciprocal queue, the seq it expects next, which is 0
after reset and toggles with each take. A value is new when valid is high and
seq equals the expected bit. The lane takes a value exactly once, with a
one-cycle take pulse.

10.4 Loads and status
---------------------

The top drives ld_valid to a lane only while the lane is idle, which is
whenever the core is not BUSY. A value beat becomes a load of kind 0 to the
lane given by its lane field, and a pattern commit a load of kind 1 or 2.
st_idle is high when the lane's operation queue, pipeline and write buffer are
empty.
