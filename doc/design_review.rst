=========================
Taupe-LU design review
=========================

1. Findings on the plan
=======================

The plan of Taupe-LU, four multiply-subtract partitions with a top holding
the sequencer, pivot unit, crossbar, streams and AXI4-Lite, was reviewed
against its requirements before design work. Each finding was shown with a
failing case. The findings, the fix now in the specification and the run that
covers each are listed below. Results of the covering runs are kept in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - A banded matrix of order 512 chains seven updates a column through
       u(k+1,j) and reaches 1.5 multiply-subtracts a cycle against 3.2.
     - high
     - Both accumulator banks take updates, so two columns interleave. The
       slot, multiplier and column loops are budgeted in cycles.
     - ``model/perf.py``, ``bench run test=workload``,
       ``bench run test=banded``
   * - DR-02
     - A drain on bank A matching forwarding entries by slot only takes a
       partial sum of bank B on the same slot and scales it as a factor.
     - high
     - Forwarding entries and reads are tagged with bank and slot and match
       on both.
     - ``bench run test=hazard``
   * - DR-03
     - An update by k = j issued right after pivot j reads L(:,j) before it
       is scaled.
     - high
     - The drain writes unscaled, the scale follows the reciprocal, and an
       update waits for the last scaled write of its L(:,k). A write buffer
       with forwarding serves the single-port value SRAMs.
     - ``bench run test=hazard``
   * - DR-04
     - After reset no port can write the pattern SRAMs that the first gather
       reads.
     - high
     - Pattern words and column tables are written over AXI4-Lite and reach
       each lane through its load port.
     - each bench run loads its pattern over AXI4-Lite, for example
       ``bench run test=full``
   * - DR-05
     - One address range per column in each lane needs 2,560 addresses a
       lane against 2,048 and wastes issue cycles on null entries.
     - high
     - Each lane has a column table, slots are stored per nonzero, and
       nothing is padded.
     - ``bench run test=full`` (8,192 entries, unequal lanes)
   * - DR-06
     - A capture-to-shift switch with a free-running phase ring clocks
       u_part3 twice and loads a stale lockup-latch value into u_part1.
     - high
     - The phase generator is idle with all phases low until the
       synchronized scan_en rises, so phase 0 gives the first edge. Lockup
       latches take the launching side's muxed clock. Extended by SR-3.
     - the scan shift test through every chain, not written yet
   * - DR-07
     - A synchronously reset val_ready stays high for part of a cycle after
       rst_n falls, so a beat is accepted and then discarded.
     - medium
     - The first fix, gating handshake outputs with the asynchronous reset,
       was replaced by the fix of SR-4.
     - ``bench run test=reset_core``, ``bench run test=reset_axi``,
       ``bench run test=reset_both``
   * - DR-08
     - A first synthesis 5% over 28,000 cells drives a size-only depth rule
       to 8 entries and the rate under 3.2.
     - medium
     - The forwarding depth is the one nearest the cell target among the
       depths that reach 3.2 in the model.
     - ``model/perf.py`` at depths 8 to 24, ``bench run test=workload``
   * - DR-09
     - Cell limits of 56,000 and 26,000 pass synthesized counts far above the
       planned 28,000 and 13,000.
     - medium
     - Not adopted. The limit is a ceiling on the synthesized count, which
       synthesis settings move by half. The planned sizes stay the target and
       are reported against the specification at each synthesis.
     - cell counts in the synthesis run records
   * - DR-10
     - A parity check over the whole fetched word halts on unwritten slots
       after the end operation.
     - low
     - Only issued operations are checked, and the program ends at the end
       operation or after address 8191.
     - ``bench run test=perr``
   * - DR-11
     - Five 42 um macros in a column with 2 um halos need 222 um against a
       partition height of 210 um.
     - high
     - At most four macros to a column, giving a partition of about 118 x
       178 um in a die of about 530 x 300 um.
     - ``scripts/check_floorplan.tcl``
   * - DR-12
     - A chained column waits for transit, reciprocal, return, scale and
       update, which limits the rate to about 1.1 with a 30-cycle
       reciprocal.
     - high
     - The drain no longer waits for r, the reciprocal takes at most 20
       cycles, the column loop is budgeted, and the generator interleaves
       independent columns.
     - ``model/perf.py``, ``bench run test=workload``,
       ``bench run test=banded``
   * - DR-13
     - Three 23 um M6 bands leave SRAM current on M5 straps only, a drop of
       0.81% against the partition's 0.6% share.
     - medium
     - Six bands of about 10 um, regfiles between bands, bumps fed over their
       pad footprint.
     - sign-off IR at both levels and the IR script at both loads, not run yet
   * - DR-14
     - With every partition pin on the south edge, the row buses cannot use
       the M6 bands.
     - low
     - Row-bus pins are on the west and east edges on M6 inside the bands.
       The other pins stay on the south edge on M5.
     - ``scripts/check_floorplan.tcl``

2. Second review
================

The plan with these fixes was reviewed again. The cases found and their
disposition are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Item
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - SR-1
     - Reciprocals and column maxima had no hold or acknowledge. A lane that
       falls behind could scale with the next column's reciprocal, and the
       growth monitor could combine maxima of two columns.
     - high
     - Fixed. The reciprocal queue holds its head until all four lanes have taken
       it, column maxima are queued per lane, the sequencer limits the open
       pivots to PIVOT_LIMIT = 4, and scales follow pivot order as a program
       rule.
     - ``bench run test=hazard``, ``bench run test=corner``
   * - SR-2
     - A bank reused by the next column could still receive a late
       accumulator write or a forwarded value of the previous column.
     - high
     - Fixed. A bank is freed only after the drain, once all queued writes
       and forwarding entries of that bank are done.
     - ``bench run test=hazard``. The mutation run shows that no case yet
       reads a slot whose value is still in flight (runs/mutants.rst)
   * - SR-3
     - One shift phase was always high, so scan_en could never be switched
       safely. Stopping clk froze a high phase, and its falling edge later
       added a clock edge that corrupted the capture.
     - high
     - Fixed. The generator finishes the phases in flight after scan_en
       falls. The mux select, a register on the falling edge of clk,
       switches only with all phases low.
     - the scan shift test through every chain, which is not written yet
   * - SR-4
     - Handshake outputs gated by the asynchronous reset drove untimed edges
       into neighbours that were still running.
     - high
     - Fixed. Reset assertion is synchronized as well as release, and each
       handshake output is a flop output. This replaces the fix of DR-07.
     - ``bench run test=reset_core``, ``bench run test=reset_axi``,
       ``bench run test=reset_both``
   * - SR-5
     - Clock gates forced on during capture hide a faulty functional
       enable.
     - medium
     - Not built yet. The RTL has no clock gates. The specification requires
       a clock gate to take test_mode & scan_en as its test enable, held by
       the shift select like the scan enable of the flops, so that it is not
       forced on in capture.
     - none until a clock gate is added

3. Findings from layout
=======================

The top's first global routes and the top's grid showed faults in the
floorplan and power plans. The findings and their dispositions are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Item
     - Failing case
     - Severity
     - Disposition
     - Covered by
   * - LR-1
     - The shared row buses (operations, loads and the crossbar broadcast,
       368 bits) run from one driver to all four partitions, so each bit
       crosses three partitions in the M6 bands. The bands hold the pins at
       every second track, and the global router halves M6 above the
       partitions' M5 obstruction, so it saw less room than pins. With the
       top's cells also placed in the channels, global routing overflowed
       by 102,917.
     - high
     - Changed. Each partition takes the shared buses from a buffer of its
       own and reaches them up its own channel, so the bands carry only
       pin access. The channels are kept free of the top's logic by soft
       keep-outs, and the top's M6 straps stay out of the band heights.
       The pin plan of DR-14 and the band plan of DR-13 stand.
     - runs/routing.rst, section 3 (T9, T10); the top's full route is not
       run yet
   * - LR-2
     - The south band was planned as the operation SRAM's height with halos
       and 6 um of rows. An SRAM blocks M1 to M4, so every top net that
       crosses an SRAM's x range in the band had 8 um of M2 and M4 above it
       and M6 over it. About 1,800 nets crossed the SRAM of u_part1, near
       the middle of the row, and a short global route after the tree
       overflowed by 3,716, most of it there.
     - high
     - Changed. The band keeps 14 um of rows above the SRAMs (102 um, die
       289.9 um high). The SRAMs stay under the east ends of their
       partitions, pins facing west. Moving the two inner SRAMs to the outer
       ends of their partitions did not help at the old height.
     - runs/routing.rst, section 3 (T12)
   * - LR-3
     - The top's M8 and M9 straps were planned as one 1.6 um strap a rail,
       and the rules allow 2 um at most (M8.W.5, M9.W.5). M9 is thin, and an
       estimate puts the drop of a rail fed by bump rows 100 um apart at
       about 3% on such a strap alone. The project's IR script read 4.89%
       (VDD) and 5.80% (VSS) on the placed top at 1.25 times the load,
       against a share of 2.25%. The bump rows also gave VDD three rows and
       VSS two.
     - high
     - Changed. Each rail takes five M9 straps and two M8 straps of 2 um at
       a 5 um step, and each bump pad covers a group of five. The bump rows
       fill the strap span (six rows, three for each rail).
     - sign-off ir on the top; the project's IR script at both loads
