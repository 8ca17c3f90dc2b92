=================================
Run record: mutants of the bench
=================================

1. Runs
=======

The mutation check of the sign-off command was run at both levels
(``signoff run signoff/NAME.toml --only mutants``) with the command's default
draw. The partition is mutated where it stands, as ``dut.u_part0`` of the
top-level bench. The runs are listed below, the first three from the first
bench and the last four from 2026-12-24.

=========  ==========================================  ===========  ===============
Level      Bench (folder)                              All (of 30)  Control (of 20)
=========  ==========================================  ===========  ===============
taupe_lu   first bench, 11 runs                        19 caught    12 caught
lu_part    first bench, 11 runs                        22 caught    passed
taupe_lu   with the corner runs, 12 runs               22 caught    14 caught
taupe_lu   12 runs, before this change                 22 caught    14 caught
           (build/tests/mut_top_before)
lu_part    11 runs, before this change                 22 caught    14 caught
           (build/tests/mut_part_before)
taupe_lu   12 runs, lane and test-mode steps           22 caught    16 caught
           (build/tests/mut_top)
lu_part    11 runs, lane and test-mode steps           26 caught    14 caught
           (build/tests/mut_part)
taupe_lu   12 runs, core reset copies (791aac3), CI    23 caught    16 caught
           run on a clean clone
taupe_lu   12 runs, handover and maxima cases          24 caught    17 caught
           (003e1ed, 459bd6b)
=========  ==========================================  ===========  ===============

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
partition now meets both. The top meets the control bar and misses the bar
over all modules by four. The last top run took 813 s and the last partition
run 325 s, each on 4 cores.

2. Cause and fix
================

The first bench never produced a negative infinity, never exercised the
reciprocal's remainder correction, never filled a lane's column-maximum
queue beyond one entry and never timed the AXI front end's own error
responses. The corner case family and the front-end timing check were added
for these.

The lane survivors of the second round need operand patterns and pipeline
timings that random matrices do not produce. The directed case
tests/cases/lanes, factored after the hazard case in ``test=hazard``,
supplies them in every lane, as listed below.

=============================================  ===========================================
Sequence                                       Caught
=============================================  ===========================================
addends whose lowest bit, at 19 or 40, is      lane_fms.sv:27 (twice, trailing-zero count
shifted out of the product frame or kept,      of the addend)
against a product that less the kept bits is
an exact midpoint
c - 1*1 with a negative sum whose lowest bit   lane_adder.sv:31 (negation adder)
is at 66 and whose bits 96 to 120 are set
one-entry gather of the pivot row behind a     forwarding-buffer pending bit of the
gather of n entries, n = 0 to 7, so the pivot  entry written fourth (lane_fwd.sv,
read waits on forwarding entry n               memory constant)
last entry of an update of the other bank      lane_agen.sv:527 (skid register of the
stalled for exactly one cycle, with the first  U flag)
U entry of a drain behind it
infinite, NaN and overflowing operands in      coverage of lane_fms.sv in lane 0
every lane
=============================================  ===========================================

``test=reset_both`` now ends with a test-mode sequence. Capture mode is
entered, both resets are applied through the bypassed synchronizers, and the
monitor expects each domain in reset from the first edge at which its port
is low. Shift mode is then entered and left as in the mode-switch sequence
with both domains in reset, after which the block must work again in
capture mode and in functional mode with its program, pattern and values
written afresh. This caught top_phase.sv:74, whose select never turns off
after scan_en falls.

Two runs were shortened to make room, without changing what they check.
The full case keeps exactly 2,048 entries in every lane on unequal row counts
(128, 16, 16 and 16 rows) with 176 columns and 733 operations instead of 400
columns and 4,121 operations, and the growth sweep at shifts 6 to 9 runs on
the 13 growth and border columns alone instead of the whole corner matrix.
Pattern words are written in order of their first half, so a half that the
staging register already holds is not written again. The twelve runs now
simulate 489 us against 586 us before.

A shift-mode window follows in the same run (commit after f3eeb71). With
test_mode and scan_en high, the bench drives AXI traffic, reset pulses and
random scan data on the staggered phase clocks and checks only clocking:
the core and AXI outputs may move only on their functional edges and on
clk_shift0, and scan_out only on the functional edges and clk_shift3. It
checks no functional result there, because the stitched netlist shifts in
that window. After it, both resets must act on the first capture edge, the
reset values and the cycle count must match functional mode, and the end
program must run in capture and in functional mode. The run passed on the
RTL and, as a development run outside the sign-off, on the top's stitched
clock-tree netlist with the partition's routed netlist from four starts.
A first version that also checked AXI results in the window caught 26 of
30 but failed on the stitched netlist, so it was not kept.

The report lines of the last runs are the following.

.. code-block:: text

   taupe_lu  fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
             control: 16 of 20 caught
   lu_part   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
             control pass 70 % (at least 70), 14 of 20 caught

The figures before and after this change are given in the following table.

=========  ==========  ==========  ==============  ==============
Level      All before  All after   Control before  Control after
=========  ==========  ==========  ==============  ==============
taupe_lu   22          23          14              16
lu_part    22          26          14              14
=========  ==========  ==========  ==============  ==============

3. Survivors at the top
=======================

The survivors of the last top run are listed below with the reason each is
still open.

==============================================  ================================================
Mutant                                          Reason it survives
==============================================  ================================================
cell_clock_mux.sv:22 (phase 3 stuck at          Each removes shift edges only. The bench
the mux of u_part3), top_phase.sv:37            forbids outputs to move on a wrong edge, but
(phase count compare),                          cannot require a move in the shift window
cell_clock_buffer.sv:10 (phase 1 low)           that the stitched netlist would also make.
                                                The scan shift test through every chain on
                                                the top's final netlist is the check, and it
                                                has not run, because the top is not routed.
lane_agen.sv:488 (RV register loaded in a       The RV register is read only in the cycle
stall)                                          after it loaded without a stall, or by the
                                                skid register in the first stall cycle, so the
                                                extra loads change no output.
lane_fwd.sv:96 (in-W flag of entry 13)          Forwarding entries 8 to 15 are never
lane_fwd.sv:52 (valid bit of entry 12)          allocated, because an entry lives 7 cycles and
                                                at most one is allocated a cycle. Entry 12's
                                                tags start at all ones with its stale flag set.
lane_acc.sv:32 (bank released at every read     Timing only. The in-order pipeline keeps a
of the drained bank)                            gather's writes behind the drain's last read,
                                                so an early release only starts it sooner.
mem_val.sv:13 (value SRAM enable stuck high)    Extra reads only. Every read result is taken
                                                in the cycle after its read.
lane_agen.sv:418 (AG read flag loaded in a      Needs a stall while AG holds a read that the
stall)                                          write buffer must forward and the next token
                                                reads no value. No directed program reached
                                                it.
lane_fout.sv:140 (maximum credit counted up     The reciprocal queue keeps a lane at most two
when idle)                                      columns ahead of the slowest, so the four
                                                credits never bind, and the mutant only
                                                delays a drain by a cycle when the counter
                                                wraps through zero.
top_sequencer.sv:168 (pivot_blocked for any     The 8-entry order queue never fills, because
opcode)                                         the pivot limit and the operation credits
                                                keep about four pivots ahead of the
                                                reciprocal unit.
==============================================  ================================================

4. Survivors in the partition
=============================

The survivors of the last partition run are listed below.

==============================================  ================================================
Mutant                                          Reason it survives
==============================================  ================================================
lane_fwd.sv:146 (bank of entry 9),              Forwarding entries 8 to 15 are never
lane_fwd.sv:52 (valid bit of entry 11),         allocated.
lane_fwd.sv:96 (stale flag of entries 10, 13)
lane_fwd.sv:96 (in-W flag of entry 7 not        The flag is already clear at every
cleared at allocation)                          allocation, because the writeback and the
                                                reset clear it.
lane_fwd.sv:82 (bit 2 of the used count in the  The space test never binds, since at most 8
space test)                                     entries are valid and 3 reserved against 16.
lane_wbuf.sv:83 (entry 4 of the write buffer    Inserts and retires are one a cycle and at
retires only to a bank that a read wants)       most two banks are avoided, so the buffer
                                                never holds five writes (by reasoning).
lane_wbuf.sv:120 (empty flag ignores a bank 0   Timing only. st_idle, and with it BUSY, moves
write at the pins)                              by a cycle, and the write lands before any
                                                load reaches the lane.
lane_acc.sv:36 (gather never marks its bank)    Timing only, as lane_acc.sv:32 at the top.
lane_fout.sv:140 (maximum credit counted up     As at the top.
when idle)
==============================================  ================================================

5. Handover and maxima cases
============================

The RTL change of 791aac3 (the core reset register in one copy a region)
changed the draw at the top. The CI run on a clean clone of 1fb9ec7 caught
23 of 30 and 16 of 20, with two new survivors (top_sequencer.sv:174, the
sequencer's stop flag, and lane_fwd.sv:96 at the reset of u_part3's in-W
flags). Two directed cases were then added to ``test=hazard``.

* tests/cases/handover runs four one-entry columns a lane on one
  accumulator bank, each gather right behind the previous drain. With
  fac_ready held high, two factors of one lane must leave at least 10
  cycles apart: 4 cycles until the drain's last entry reads in RA and the
  6-cycle slot loop. The RTL gives 12. It catches lane_acc.sv:32 (bank
  released at every read of the drained bank), which gives 9.
* tests/cases/maxima makes lane 3 reach a fifth drain with four column
  maxima queued, so the drain must wait for a maximum credit, while lane 1
  drains a column of 60 L entries. Only the fifth column asks for
  re-pivoting. It catches lane_fout.sv:140 (maximum credit counted up when
  idle): STATUS reads 02 in place of 0a.

The run ``signoff run signoff/taupe_lu.toml -j 4 --only design,bench,mutants``
on these commits reported the lines below. The twelve runs simulate 501 us
against 489 us before.

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors of that run and the reason each still stands are these.

==============================================  ================================================
Mutant                                          Reason it survives
==============================================  ================================================
top_sequencer.sv:174 (stop clears the held      Every reader of the held operation is gated by
operation in any state)                         the FETCH state, which is entered only from
                                                IDLE, where the held operation is cleared.
lane_agen.sv:488 (RV flag loaded in a stall)    As in section 3.
lane_fwd.sv:96 (one in-W flag of u_part3)       Entries 8 to 15 are never allocated; a flag of
                                                entries 0 to 6 is reached by the forwarding
                                                tests.
mem_val.sv:13 (value SRAM enable stuck high)    As in section 3.
cell_clock_mux.sv:22, top_phase.sv:37           Shift-window edges only, as in section 3.
lane_fwd.sv:52 (control)                        Unallocated entries only.
top_sequencer.sv:168 (control)                  At most about seven pivots are outstanding
                                                against the 8-entry order queue.
==============================================  ================================================

The survivor reasons were found by reading the RTL, except lane_acc.sv:32,
whose gap was also measured on a hand-mutated copy. The new checks have
run on the RTL only. Gatesim on the netlists follows in the full sign-off
runs.

6. Stalled case
===============

The directed case tests/cases/stalled, added to ``test=hazard``, holds a
scale read of a value that a drain has just changed in AG while a pivot read
ahead of it stalls on a pending slot. The drained value must still come from
the write buffer. It catches the control mutant lane_agen.sv:418 (AG stall
stuck at 0), which reads the stale value 0 at lane 0, entry 7. The run
``signoff run signoff/taupe_lu.toml -j 3 --only design,bench,mutants`` on
a2404ff with the case reported the lines below (bench 16 of 16 items).

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

A port check of the AXI front end inside the shift window caught the two
phase-clock survivors (cell_clock_mux.sv:22 and top_phase.sv:37) in that
trial, 26 of 30, but failed in gatesim on the top's final netlist. There
every top flop but the phase generator's is a scan flop, so the top's
outputs and the partitions' inputs carry shifted data in the window, while
the partitions run from their RTL and scan_out stays 0. No port shows the
phase edges alike on the RTL and on that netlist, so the check was not kept.

7. Program in the shift window
==============================

In ``test=reset_both`` the bench now writes START to CTRL and reads STATUS
near the end of the shift window, for 80 phase-0 edges. Without chains
(the RTL and the synthesized netlist) the top and every partition keep
working on their own phases, so the window must answer an ID read with
OKAY and the stored end program must show DONE; on the RTL it does after
about 51 edges. A stitched netlist shifts its output registers instead.
The factor port holds the last factor while no factorization runs (a fact
of top_factors), and the window reads only ID and STATUS, so a move of the
factor port or any other read data marks chains, and the window's results
are then not judged (a ``note:`` line says so). The gatesim check
(``--only gatesim``, gsim9, 24 of 24 items in 330 s) judged the window on
the synthesized netlist and passed, and printed the note on T17's final
netlist in all four runs of the case.

The check catches both phase-clock survivors, each in
``test=reset_both,seed=3``: cell_clock_mux.sv:22 (phase 3 stuck at 1 at
u_part3's mux) leaves the end program unfinished, and top_phase.sv:37
(the phase count compared against 0) answers no ID read. The runs
``signoff run signoff/taupe_lu.toml -j 3 --only design,bench,mutants``
(mut9/2 and mut9/3) reported these figures (report.json).

.. code-block:: text

   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The twelve bench runs simulate 508.5 us against 507.7 us before. The
four survivors over all modules and the two control survivors are those of
section 5; for each, reading the RTL found no input that changes an
output. The check has a weakness: on the RTL, a fault that moves the factor
port or returns other read data in the window turns the check off, with a
note, rather than failing it.

8. Runs on the repaired RTL
===========================

The RTL of 5694b71 mends the empty closing beat (top_factors), CYCLES while
BUSY (top_control) and the pivot throughput (top_recip, top_pivot), and its
bench adds a check for each. Both levels were mutated again with the
default draw, as listed below.

=========  ========================================  ===========  ===============
Level      Run                                       All (of 30)  Control (of 20)
=========  ========================================  ===========  ===============
taupe_lu   ``--only lock,design,bench,mutants,``     27 caught    19 caught
           ``coverage`` at 5694b71, 3 jobs, 754 s
lu_part    full sign-off run S11 at e86a999          27 caught    15 caught
=========  ========================================  ===========  ===============

Each survivor is one already listed in sections 3 and 4 (lane_agen.sv:488,
lane_fwd.sv:52, 82, 96 and 146, lane_wbuf.sv:83 and 120, mem_val.sv:13). No
mutant in the repaired units survived.
