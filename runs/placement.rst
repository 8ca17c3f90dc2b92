===================================
Run record: first placement passes
===================================

1. Partition
============

The partition was placed at 53% utilization from its synthesized area (runs
P1 to P3 of runs.rst). Its worst paths lie in the multiply-subtract stages
and at the value SRAM pins, and the slack stayed within a few picoseconds of
zero from the first run on.

.. code-block:: text

   place    func     ss  setup WNS     -7.3 ps  TNS       -17.7 ps  hold WNS    12.9 ps
   place    func     ff  setup WNS    142.5 ps  TNS         0.0 ps  hold WNS   -14.1 ps

The fast-corner hold miss is with ideal clocks and before hold repair, which
comes with the clock tree. The floorplan rules pass on the partition through
global placement and legalization (25 of 25 rules, 52.5% utilization).

2. Top
======

The top places the four partition abstracts in one row over a south band.
Four causes were found in turn, and each was fixed in the RTL.

======  ==========================================  ====================================  ==========
Run     Worst path                                  Fix                                   WNS after
======  ==========================================  ====================================  ==========
T1      fac_ready into the factor queues, 13        skid register on the factor egress    -144.3 ps
        levels behind the 560 ps input budget
T2      crossbar source 0 to u_part3/xb_rx_data,    broadcast register behind the source  -107.2 ps
        about 495 um with repeaters only in the     register, and a register on each
        10 um channels; u_part3/fo_end into the     lane's factor inputs
        factor queues (-70 ps)
T3      u_part0/xb_tx_valid into the 64 load        see T4 and T5                         see below
        enables of the crossbar source register
T4      the factor merge into the queue stores,     the FIFO no longer pushes through a   T5
        because a full queue pushed through its     full queue, since credits bound
        own pop                                     every push
======  ==========================================  ====================================  ==========

T5 ends with five failing endpoints, all from u_part0 into source register 0
(-137.9 ps worst, -390.1 ps in all). T4 also tried loading the crossbar source register whenever it is free, to
take tx_valid off its enables. That moved the miss to the pending bits,
which must reach the same 64 enables (-182.5 ps), and it was taken back.

.. code-block:: text

   T4  place    func     ss  setup WNS   -268.8 ps  TNS    -19330.2 ps  hold WNS    30.7 ps
   T5  place    func     ss  setup WNS   -137.9 ps  TNS      -390.1 ps  hold WNS    35.9 ps

3. Open
=======

The top still misses the -62 ps placement target on the crossbar source
registers. Each source register must take a one-cycle value from its own
partition and feed a broadcast register placed midway, and the placer keeps
the 64 flops away from the source edge. A placement region for the crossbar
made global placement diverge (GPL-0304). The next attempt is a region or
guide per source register beside its partition's west edge, or a partition
that holds its send data until the credit returns, which removes the enable.
The shift mode at the top had +228.5 ps of setup slack at T3. Capture mode
and the FF corner of shift were not reported.
