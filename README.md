# Taupe-LU

Taupe-LU is the sparse FP64 LU refactorization engine of a transient
circuit-simulation accelerator, implemented in ASAP7 at 800 MHz. The host fixes
the sparsity pattern and pivot order once and loads a gather-scatter program
over AXI4-Lite. Every later matrix streams in on a 128-bit values stream, is
factored in place by four multiply-subtract lanes, and leaves as L and U
factors on a 128-bit factors stream. The block is four copies of one hardened
partition (`lu_part`, one lane with 12 SRAM macros) under a top level
(`taupe_lu`: sequencer, pivot unit, crossbar, streams, AXI4-Lite, clock and
test control, 4 operation SRAMs).

The design is **not signed off**. This is the trial netlist: both levels are
synthesized and placed at full size, and routing, clock trees and the full
sign-off run are still to come.

![Placed top level, four partitions over the south band](runs/taupe_lu_placed.png)

## Targets and results

Each figure below names the run that made it (runs/runs.rst) and the commit
it was measured on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock 800 MHz, setup at SS in func | not routed yet | |
| Placed WNS at SS in func, at most 62 ps negative | lu_part -7.3 ps, taupe_lu -137.9 ps (missed) | P3 df2a7e5, T5 1dbddd6 |
| Hold at SS and FF, shift and capture modes | not timed yet (no clock tree); placed FF hold lu_part -14.1 ps before repair | P3 df2a7e5 |
| Update rate at least 3.2 on the workload | 1.126 (missed); model of the planned lane 1.600 | bench run test=workload at 1dbddd6; runs/model-rate.rst |
| Banded matrix rate (reported) | 0.842 | bench run test=banded at 1dbddd6 |
| Partition cells, planned 28,000 | 46,071 synthesized | P3 df2a7e5 |
| Top cells, planned 13,000 | 35,764 synthesized | T5 1dbddd6 |
| SLVT at most 32% of cells | 0% at both levels (synthesized) | P3, T5 |
| Partition utilization 53% at placement | 52.5% after global placement, 53% placed | make ci-place, P3 |
| Floorplan and scan rules | 25 of 25 rules pass on lu_part | make ci-place at 1dbddd6 |
| Skew at most 100 ps | not measured (no clock tree) | |
| Static IR at most 3% at 1.25 times the load | not measured (not routed) | |
| Mutants, 26 of 30 and 14 of 20 | taupe_lu 22 and 14, lu_part 22 and passed (missed) | runs/mutants.rst |
| Coverage, 90% of lines and branches | not measured (joins CI at RTL freeze) | |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test,
`signoff run --only lock,design,bench,mutants` at both levels, the flow
through global placement of `lu_part` with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `signoff run --early` at both levels and the floorplan and scan
rules script. It ends with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `make place` | both levels through synthesis or placement |
| `make lu_part-place`, `make taupe_lu-place` | one level through one stage |
| `make report LEVEL=lu_part STAGE=place MODE=func` | timing of a stage database |
| `make image LEVEL=taupe_lu STAGE=place` | layout picture of a stage database |
| `python3 model/perf.py` | cycle-level rate of the workload and banded cases |
| `python3 model/gen_cases.py` | rewrites tests/cases byte for byte |

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.

## Required tools

The flow needs OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). The project's sign-off is the installed
`signoff` command, configured in `signoff/lu_part.toml` and
`signoff/taupe_lu.toml`. Only its verdict SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and macro simulation models |
| `model/` | bit-exact reference model, performance model, case generator |
| `tests/cases/` | generated test cases read by the bench |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks (floorplan and scan rules, SLVT share, reset X simulation) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

The design is not signed off. Every open check has a row in
`signoff/pending`, and the main ones are these:

* The update rate is 1.126 against 3.2. The cycle-level model caps the
  planned lane at 2.879 because gathers and drains take an issue cycle per
  entry, and two accumulator banks cap it at 2.84 (runs/model-rate.rst).
  Reaching 3.2 needs a change of the plan (more accumulator banks and a
  gather and drain path beside the update issue).
* The placed top misses the -62 ps target on the crossbar source registers
  (runs/placement.rst).
* Both levels are far over their planned cell counts. The specification,
  Section 15.4, gives the corrected sizes.
* The bench catches 22 of 30 mutants at each level. The survivors are listed
  in runs/mutants.rst.
* Clock trees, routing, GDS, the hand-off views and the full sign-off run
  are not done. The Makefile has the stage targets, but `cts`, `route` and
  `finish` have not been run, and `make signoff` does not exist yet.
* The project's own scripts for scan shift, flat timing, skew and IR at
  both loads are not written. `scripts/reset_x.sh` passes on the
  synthesized netlists and `scripts/slvt_share.py` on the placed ones (0%
  SLVT); neither has run on final netlists.
* Yosys, as read_slang hands it the RTL, dropped a variable part-select that
  overwrote part of a combinational word. The RTL avoids the construct
  (rtl/top_regs.sv).

* The locked limits set the planned size (`cells`) to 56,000 for the
  partition and 26,000 for the top, twice the specification's 28,000 and
  13,000. The size check then allows 1.5 times those figures. The
  specification's figures remain the project's targets (design review,
  DR-09), and the synthesized sizes are reported against them above.

CI takes about 18 minutes on this machine, most of it in the two mutation
runs.
