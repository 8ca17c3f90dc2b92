=====================================
Run record: rate of the planned lane
=====================================

1. Cause
========

The cycle-level model (``python3 model/perf.py``) was run on the committed
workload and banded cases before the lane RTL was written. The workload was
fixed before this first measurement. The planned lane reaches half of the
required rate at every forwarding-buffer depth.

.. code-block:: text

   FIGURE slot_loop 9
   FIGURE multiplier_loop 12
   FIGURE column_loop 43
   workload     16   35198  1.600      2.61    7      48379         49      14020
   banded       16   28110  1.125      1.75    6      52784          1       2058
   FIGURE update_rate 1.600
   FIGURE banded_update_rate 1.125

The multiplier hand-off takes 34% of all lane cycles on the workload. Lanes
run their operations in order, the source lane reads u(k,j) only when its own
stream reaches the update, and the value then passes three registers before
the first entry of every lane can issue. An update carries about 3.4 entries
a lane, which does not hide a 12-cycle loop. At most 7 forwarding entries are
ever in use, so the depth does not move the rate.

2. Attempts
===========

Each attempt below was modelled cycle by cycle with the register counts of
the plan (``python3 model/perf.py --variant NAME``). The table gives the rate
at depth 16. Depths 8 and 24 give the same figures.

=================================================  ========  ======  ========
Attempt                                            Workload  Banded  Variant
=================================================  ========  ======  ========
Plan as written                                    1.600     1.125   base
Explicit send operation, source queue of 2         1.762     1.125   A2
Send, one issue stream per bank                    1.856     1.243   B2
Send, two streams, capture at the last stage       1.907     1.385   C2
As C2 with pipelined reciprocal and scale capture  2.182     1.400   CD4
As CD4 with four accumulator banks                 2.468     1.655   CD4b4
=================================================  ========  ======  ========

Program-order changes alone (natural order, held-back scales, a timed list
schedule) moved the workload between 1.515 and 1.613.

3. Diagnosis
============

Two bounds lie below 3.2 before any stall is counted. Gathers and drains
take an issue cycle per entry, and an operation with no entries in a lane
still takes one cycle there, so the busiest lane needs 19,560 issue cycles
for 56,304 multiply-subtracts over four lanes. This caps the workload at
2.879. Within a column, u(k,j) usually waits on the update just before it,
so each accumulator bank is held for a chain of multiplier loops. With two
banks this caps the workload at 2.84 with an 11-cycle loop.

4. Decision
===========

The lane is built as planned for the trial netlist, at FWD_DEPTH = 16. The
rate of 3.2 is kept as a listed miss (``taupe_lu:goals:bench_update_rate``)
with the figure that the bench measures. The send operation also needs 9,401
operations on the workload, over the 8,192 of the op memory, so none of the
attempts fits the planned storage. A change that could reach 3.2 needs more
accumulator banks and a gather and drain path beside the update issue, which
changes the macros and the plan, and is left for a reviewed revision.
