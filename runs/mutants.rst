=======================================
Run record: mutants of the first bench
=======================================

1. Runs
=======

The mutation check of the sign-off command was run on both levels once the
bench passed (``signoff run signoff/NAME.toml --only mutants``). The draw is
the command's default. The table below gives the figures of each run.

=========  ==========================  ===========  ===============  ========
Level      Bench                       All (of 30)  Control (of 20)  Bars
=========  ==========================  ===========  ===============  ========
taupe_lu   first bench, 11 runs        19 caught    12 caught        26, 14
lu_part    first bench, 11 runs        22 caught    passed           26, 14
taupe_lu   with the corner runs, 12    22 caught    14 caught        26, 14
=========  ==========================  ===========  ===============  ========

The top's first run took 697 s on 6 cores and the partition's 300 s on 5.

2. Cause
========

The first bench never produced a negative infinity, never exercised the
reciprocal's remainder correction, never filled a lane's column-maximum
queue beyond one entry and never timed the AXI front end's own error
responses. The corner case family and the front-end timing check were added
for these, and caught lane_fms.sv:218, top_residual.sv:29, top_fifo.sv:36,
lane_fout.sv:149 and top_axi.sv:71.

3. Survivors at the top
=======================

The survivors of the last run are listed below with the reason each is
still open.

==============================================  ================================================
Mutant                                          Reason it survives
==============================================  ================================================
cell_clock_mux.sv:22, cell_sync_flop.sv:20,     Shift-mode clocking. The RTL has no scan chains,
top_phase.sv:37, top_phase.sv:74,               so the bench cannot observe the phases. The
cell_clock_buffer.sv:10                         scan shift test on the netlist is not written.
lane_fwd.sv:52, lane_fwd.sv:96                  An update reading a slot still in flight. The
                                                multiplier loop (14 cycles) is longer than the
                                                slot loop (9), so ordinary programs do not
                                                reach it. A program whose next source lane has
                                                no entries in the previous update would.
lane_agen.sv:418, :488, :527                    Stall of the address stages with particular
                                                neighbours. Not reached by the cases.
lane_fout.sv:140                                Monitor queue credits. The operation credits
                                                and the pivot limit keep the queue below its
                                                depth, so only timing changes (by reasoning).
top_sequencer.sv:168, lane_acc.sv:32,           Change issue timing or idle SRAM reads only.
mem_val.sv:13                                   The specification fixes no such timing.
==============================================  ================================================

4. Survivors in the partition
=============================

The partition's own draw left eight survivors: lane_fwd.sv:52, :82, :96
(three), :146 and the memory-write constant of its pending bits, which are
the forwarding buffer again; lane_wbuf.sv:83 and :120 (write-buffer bank
avoidance and its empty flag); lane_acc.sv:36; lane_adder.sv:31 in the
negation adder and lane_fms.sv:27 in the leading-zero count of the addend.
The partition was not run again after the corner cases.

5. Open
=======

Both levels miss the bar over all modules, and each level has a
``mutants`` row in signoff/pending. A directed case for reads of slots in
flight and a scan shift test are the next better tests.
