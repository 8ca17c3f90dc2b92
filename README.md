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

The design is **not signed off**. The partition is routed, has a GDS and its
hand-off views, and its full sign-off run ends in SIGNOFF PASS (S11, 27
checks, on a make build from an empty build folder at e86a999;
runs/signoff.rst, section 10). The top was built from an empty folder at
0a90237 (T27), a patch stage mended on its routed database what the ECO
stage had left (5eb1911, T27p; runs/routing.rst, sections 16 and 17), and
its full sign-off run on T27p (T27s) ended in SIGNOFF OPEN. A defect found
after that (val_ready stayed high in the first cycle of BUSY after a START
write) went in as a functional ECO on T27p's final database (E2, one AND2
and one buffer, four nets routed alone; runs/eco.rst). The top is handed
off after that ECO. Its full sign-off run (E2s) passes 28 checks: timing in
every mode and corner, slews, the clock checks, equivalence with the
patched RTL, the frozen layout, LVS, DRC and the function checks. What
stays open is the update rate (1.131 against 3.2, which needs a change of
the plan), the ir check's tool item, the ECO's own goal on the nets routed
again (109 against 4, since the router also rerouted 105 clock-tree nets),
and two of the project's own checks: flat timing misses setup by 3.3 ps on
one scan-input path that sign-off reads at +7.4 ps, and the IR script reads
the partition's VSS 0.02 points over its share at 1.25 times the load.

![Routed partition lu_part, run S4](runs/lu_part_routed.png)

![Routed top taupe_lu after its ECO, run E2](runs/taupe_lu_routed.png)

## Targets and results

Each figure below names the run that made it (runs/runs.rst and the
records beside it) and its commit. S runs are `signoff run` on lu_part;
S10 and S11 ran on the partition as make rebuilt it from an empty build
folder, S11 with the partition's scan_en timed in capture.
S5 was run on the partition as rebuilt for T14. T21 is the top's make
build of bf78f89; T21r is T21's routed database finished without the ECO
stage, in a scratch worktree; T22 is the make build of 07fa706 from T21's
route stage on, with its ECO stage. T26 is T25's global route (f58cff9)
taken on by the flow of 3ef2d16. T27 is the top's make build of 0a90237
from an empty folder, T27p is T27 with the patch stage of 5eb1911, and
T27s is the full `signoff run` on T27p. E2 is the make build of the
top's ECO at 7a88915 on T27p's final database, and E2s is the full
`signoff run signoff/taupe_lu_eco.toml` on E2.

| Target | Measured | Run, commit |
|---|---|---|
| Core clock 800 MHz, setup at SS in every mode | lu_part +17.8 ps (S11); taupe_lu +0.5 ps in every mode and corner (met); flat -3.3 ps on 1 endpoint, scan_in[2] to u_axi.write_address[7]/SI, which sign-off reads at +7.4 ps on T27p (missed) | S11 e86a999; E2s 7a88915; scripts/flat_timing.sh on E2 |
| Hold at SS and FF in every mode | lu_part +7.4 ps (S11); taupe_lu +10.5 ps at FF (met; on T27p the scan-input paths into clk_axi registers read +22.4 ps and +33.5 ps in a probe with T27s's FF parasitics); flat +7.4 ps at FF (met) | S11; E2s; scripts/flat_timing.sh on E2 |
| Slew, capacitance, fanout | lu_part pass; taupe_lu pass (worst slew 293.1 ps against 320 ps; E1 had 4 misses on the ECO's first form); clock pin slew 20.9 ps at TT against 60 ps (met) | S11; E2s |
| Static IR, each level's share at 1.00 times the load | lu_part VDD 0.441%, VSS 0.567% (0.6%); taupe_lu VDD 4.200%, VSS 3.917% at the partitions' supply pins (1.8%; open as a tool item, see Required tools) | S11; E2s |
| Static IR at 1.25 times both loads, 3% in all | lu_part VDD 0.59%, VSS 0.77% (share 0.75%, missed); taupe_lu 1.35% and 1.15% (share 2.25%); 2.13% in all (met) | scripts/ir_both_loads.sh on the final databases of S11 and E2 |
| DRC and LVS (ASAP7: no class beyond a stock block's) | lu_part pass (DRC on 58 of 288 windows); taupe_lu pass (DRC on 395 of 1,972 windows, no violation) | S11; E2s |
| Skew at most 100 ps in func and each shift phase | flat: clk 75.5 ps at SS and 83.1 ps at FF, clk_shift0 61.5 ps and 98.0 ps, clk_shift1 to clk_shift3 at most 58.3 ps (met; T22: 146.4 ps) | scripts/clock_skew.sh on E2 |
| Scan-enable switches bounded to every scan flop (tester waits: 3 ns after scan_en rises, 2 ns of clk low after the select falls) | lu_part scan_en to its 6,422 scan enables in capture at SS: setup +1,105.1 ps, hold +106.3 ps; taupe_lu at SS: the select to every scan enable +477.2 ps of 1.875 ns (u_part3/scan_en), +988.0 ps towards clk_axi registers, hold +101.5 ps; scan_en within its 3 ns by +1,732.9 ps (met) | probes on the final databases of S11 and T27p (before the top's ECO) with the sign-off's parasitics |
| clk to s_axi_aclk pin offset of 100 ps either way | carried as inter-clock uncertainty in func, capture and the flow; met on every path between the clocks (capture at SS: +7.4 ps on scan_in[2] into u_axi.write_address[7], +136.0 ps on clk to clk_axi registers, +40.4 ps on clk_axi to clk registers; hold at FF +10.5 ps or more) | T27s and E2s; probe on T27p |
| Update rate at least 3.2 on the workload | 1.131 (missed); model of the planned lane 1.600 | E2s (patched bench); runs/model-rate.rst |
| Banded matrix rate (reported) | 0.842 | bench run test=banded at 5694b71 |
| Partition cells, planned 28,000 | 46,071 synthesized | S4 |
| Top cells, planned 13,000 | 36,409 synthesized (the ECO's reference synthesis 35,863) | T27; E2s |
| SLVT at most 32% of cells | 0% at each level and in all | scripts/slvt_share.py on the final netlists of S11 and E2 |
| Mutants, 26 of 30 and 14 of 20 | lu_part 27 and 15 (met); taupe_lu 27 and 19 (met) | S11; E2s (and the function run at 5694b71, runs/mutants.rst, section 8) |
| Coverage, 90% of lines and branches | lu_part 100% and 100%; taupe_lu 99.85% and 99.83% | S11; E2s (and the function run at 5694b71, runs/coverage.rst, section 6) |
| Scan shift through every chain | lu_part pass, 14,010 bits; taupe_lu pass with the mode switches and the tester's switch waits, 161,778 bits | scripts/scan_shift.sh on the final netlists of S11 and E2 |
| No control output unknown after reset | lu_part and taupe_lu pass, 9 of 9 outputs each | scripts/reset_x.sh on the final netlists of S11 and E2 |

## Outlines and freeze

RTL freeze is declared at commit 128a409, the last RTL change (scan_out
gated by the scan enable, for a -673 ps functional path that no mode uses).
From there an RTL change needs a reason from a report, a review or a failing
test. Two changes have been made since. The core reset register is built in
eleven equal copies, one for each of the top's units and each partition,
because the single register missed setup by 101.5 ps on its path across the
routed top (run T14, runs/routing.rst, section 6). The reset timing at the
ports is unchanged, and the top's bench passed on it (12 runs). In shift
mode, where the reset bypasses its synchronizer, the copies spread across
the die made a path of -886.6 ps from rst_n (T15). The shift constraints
now bound the resets by the inputs' 3 ns budget, since the test sequence
holds them high through every shift, and T16r meets shift setup. The
second change (5694b71) mends three defects found against the interface
specification and the specification: the closing beat of a factorization
without factors (top_factors), CYCLES while BUSY (top_control) and the
pivot throughput (top_recip and top_pivot). The partition's RTL is
unchanged by it.

A third defect was found after the top had been routed and signed off: in
the cycle after a START write takes effect, BUSY is 1 but val_ready was
still 1, so a value beat could be accepted while BUSY (interface
specification, Section 3.2). It goes in as a functional ECO, and rtl/ and
tb/ stay as the frozen top was built from them, so that make rebuilds that
layout (T27p). `eco/val_ready.patch` holds the RTL change (the START write
holds val_ready as BUSY does) and the bench test (in the axi_errors run,
which fails on the frozen RTL). `make eco` applies it to a copy in
build/eco/src and synthesizes that as the reference of the equivalence
check; `eco/val_ready.tcl` adds an AND2 and a buffer on T27p's final
database in the places of two decap cells, `flow/lib/eco_route.tcl`
routes the four changed nets alone, and the top's finish and views follow
in build/eco/taupe_lu. `signoff/taupe_lu_eco.toml` signs that layout off
with the same limits and a [frozen] table against T27p (runs/eco.rst).
The hand-off views of the top are the ECO's.

The frozen RTL gives these outlines. The partition's follows from 53%
utilization at placement (`make lu_part-floorplan`, lines SIZE of its log);
the top's from the row of four partitions in five channels of 11.5 um over a
south band of 102 um for the operation SRAMs (runs/routing.rst, section 4).

| Level | Die (um) | Core (um) |
|---|---|---|
| lu_part | 151.362 x 179.280 | inset 0.54 |
| taupe_lu | 672.000 x 289.920 | inset 4.32 |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test,
`signoff run --only lock,design,bench,mutants,coverage` at both levels,
`signoff run --only lock,design,bench` on the top's ECO, the flow
through global placement of `lu_part` with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `signoff run --early` at both levels and the floorplan and scan
rules script. It ends with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `make place` | both levels through synthesis or placement |
| `make lu_part-place`, `make taupe_lu-place` | one level through one stage (synth, floorplan, place, cts, groute, route, finish; the top also has eco1 and eco, the ECO stage's two passes, and patch, the repairs by hand, between route and finish) |
| `make views` | hand-off views of each level in build/LEVEL/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, DEF, SDC by mode, scan definition |
| `make eco` | the top's functional ECO on the frozen top's final database, with its views in build/eco/taupe_lu/views |
| `make signoff` | every level from a clean checkout to GDS and views, the ECO, `signoff run` on the partition and on the top after the ECO, then the project's own scripts on those; ends with `N passed, N failed` |
| `make signoff-taupe_lu` | `signoff run` on the frozen top |
| `make power-sources` | checks that signoff/taupe_lu.power.toml matches the bump sites of the top floorplan |
| `make report LEVEL=lu_part STAGE=place MODE=func` | timing of a stage database |
| `make image LEVEL=taupe_lu STAGE=place` | layout picture of a stage database |
| `python3 model/perf.py` | cycle-level rate of the workload and banded cases |
| `python3 model/gen_cases.py` | rewrites tests/cases byte for byte |

Build results go to `build/`, which may be a link to a cache folder. A stage
is redone when the content of its inputs changes.

## Required tools

The flow needs OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3, GNU patch and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). The project's sign-off is the installed
`signoff` command, configured in `signoff/lu_part.toml`,
`signoff/taupe_lu.toml` (the frozen top) and `signoff/taupe_lu_eco.toml`
(the top after its ECO). Only its verdict SIGNOFF PASS counts as signed off.
One item of it cannot serve this design and stays open as a `tool:` row in
`signoff/pending`: the ir check's solver draws each hardened partition's
current at one node on each of its supply straps, at the partition's
centre, so the top's drop there (4.2% on T27p and on E2, T27s and E2s) is that of a point load. The
project's `scripts/ir_both_loads.sh` stands in for the top: it draws each
partition's own cell powers at the top's vias into its straps nearest to
them, and reads the top at 1.35% at 1.25 times the load against the share
of 2.25% (E2; T27p and T21r alike).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and macro simulation models |
| `model/` | bit-exact reference model, performance model, case generator |
| `tests/cases/` | generated test cases read by the bench |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, clock and ECO files |
| `eco/` | the top's functional ECO: RTL and bench patch, layout script |
| `scripts/` | the project's own checks: floorplan and scan rules, SLVT share, reset X simulation, scan shift and scan definition, flat timing, clock skew, IR at both loads |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Open items

The design is not signed off. Every open check has a row in
`signoff/pending`, and the main ones are these:

* The top's full sign-off run after its ECO (E2s, on E2) passes 28 checks.
  Open are ir (its tool item), the update-rate goal and the ECO's own goal
  on the nets routed again: 109 against the four that the ECO changes. In
  its first rounds the detailed router read 156 M1 and M2 spacings between
  clock-tree nets and the supply rails on T27p's layout, away from the
  changed nets, and in its fourth round it rerouted 105 of those nets. The
  patch stage met the same on T27's layout (runs/routing.rst, section 17).
  Why the router reads them on a layout whose DRC passed on the windows
  that the sign-off ran is not known. The ECO stage took 63 to 77 min at 8
  threads, almost all of it in those rounds (runs/eco.rst).
* The ECO's bench test infers from CYCLES that a beat was taken while BUSY,
  since the ports do not show the cycle in which START takes effect, and
  check_outcome, which every run calls, still accepts CYCLES up to the
  bench's own count. The ECO's lock, design and bench checks read the bench
  runs at 42 s in all on a loaded machine, over the 40 s that keeps
  gatesim and mutants quick.
* The frozen top (rtl/, tb/, signoff/taupe_lu.toml) keeps the START
  defect; only the ECO's copy (build/eco) is mended. Its synthesis
  (35,863 cells) serves as the equivalence reference only.
* The flat timing script misses setup by 3.3 ps on one path, scan_in[2] to
  u_axi.write_address[7]/SI, in func and capture at SS on E2 (-3.8 ps on
  T27p), which a probe on T27p read at +7.4 ps. Flat timing counts the
  port budgets from the mean clock arrival of every register, the
  partitions' included, and that reference lies about 11 ps later at SS
  than the one that the partition's views give. Six delay cells in place
  of the patch stage's seven would give about 20 ps of setup back for 9 ps
  of the path's +33.5 ps of hold at FF; that changes the frozen patch
  stage, so it is left for the next full build of the top. The flow
  constraints still give scan_in 625 ps, against the sign-off's 560 ps,
  until then, so the finish report reads -56.7 ps on those paths.
* The capture constraints give scan_out four cycles of setup, as the flow
  constraints did. In the two unload cycles that run on clk at 2 ns after
  scan_en rises, the tester must strobe scan_out later than that budget
  assumes, and no testbench assertion backs the exception. A probe on
  T27p's final database with T27s's parasitics, with the capture
  constraints less that multicycle, reads the paths from u_part3's chain
  ends to scan_out at -161.9 ps at SS against the 1.25 ns period (+214.0 ps
  at FF); against the 2 ns of those cycles they would have about 750 ps
  more. No form of the constraint that states the 2 ns has been written.
* The 100 ps pin offset adds 110 ps to the hold requirement of every scan
  path between a clk and a clk_axi register. T27's tree stage inserted
  3,604 hold buffers, within the 2,873 to 4,502 of the builds before it.
* The ir check reads 4.2% against the top's 1.8% at the partitions'
  supply pins on E2 (E2s) as on T17 to T27p, where its solver draws each
  partition's current at one node a strap (a grid study in
  runs/signoff.rst, section 3.4). It is open as a tool item, and the
  project's IR script stands in: it draws each partition's own cell powers
  at the top's vias into its straps nearest to them, and fails only the
  partition's VSS, 0.77% against its 0.75% share at 1.25 times the load
  (S11 and E2, as on S8, T22 and T27p).
* The partition's views build their input setup checks at a 200 ps
  transition and give each input that limit, and their hold checks at
  0 ps. Flat timing, which reads the partitions' own netlists and
  parasitics, meets hold inside them at +7.4 ps at FF on E2.
* The clock skew script passes on E2 (clk 75.5 ps at SS, 83.1 ps at FF;
  T22 read 146.4 ps), but clk_shift0 reads 98.0 ps at FF, 2.0 ps inside
  its 100 ps. The ECO stage's second pass delays early leaf groups and
  partition pins on the extracted parasitics (a29cbdb; 377 buffers on T27,
  runs/routing.rst, section 16), since routing moves each clock pin's
  latency from the tree estimate by up to 66 ps (runs/clock_trees.rst,
  sections 7 to 9).
* The update rate is 1.131 against 3.2. The cycle-level model caps the
  planned lane at 2.879 because gathers and drains take an issue cycle per
  entry, and two accumulator banks cap it at 2.84 (runs/model-rate.rst).
  Reaching 3.2 needs a change of the plan (more accumulator banks and a
  gather and drain path beside the update issue).
* `duplicates` pairs four places: the row packer of flow/lib/cluster.tcl
  with the split-buffer packer of flow/taupe_lu/floorplan.tcl (6 lines of
  the same shape, packing in opposite directions); flow/taupe_lu/route.tcl
  with flow/lib/route.tcl (8 lines of loading and routing); and the sink
  latency loop of balance_clock_leaves (flow/lib/eco_repair.tcl) with
  sink_latency (flow/taupe_lu/balance.tcl). A fourth pairs the legalization
  of flow/lib/patch.tcl, where only the new cells move, with legalize_only
  of flow/lib/eco.tcl (8 lines), and flow/lib/eco_route.tcl routes the
  changed nets as flow/lib/patch.tcl does (12 lines). Each merge would
  change an input of a stage already built (the partition's route, or the
  top's floorplan, tree, ECO or patch stage) and rebuild it, so they are
  left for a rebuild that needs those stages anyway.
* Both levels are far over their planned cell counts. The specification,
  Section 15.4, gives the corrected sizes.
* The bench catches 27 of 30 mutants at the top (19 of 20 in control
  logic) on the repaired RTL (runs/mutants.rst, section 8). Its
  shift-window program check turns itself off, with a note, where the
  window's ports show shifted registers, as on a stitched netlist, so on
  the RTL a fault that moves them in the window escapes it. The
  survivors change no output by the reasoning given in runs/mutants.rst,
  sections 3 and 4.
* s_axi_aclk must be low when the clock select switches, or the clk_axi
  mux adds an edge (integration notes, Section 3.2). The RTL
  relies on the tester for this.
* The first two shift edges after scan_en rises come from clk and
  s_axi_aclk before the clock select switches, so the tester must pulse
  s_axi_aclk with clk during the switch; the scan shift bench fails the top
  when it does not (`+axi_divided`).
* The model now lays out an empty column behind a full lane at start 0, in
  the 11-bit field (its self-test `check_layout` failed on the old layout).
  No committed case has such a layout, so the RTL has not been simulated on
  one.
* Yosys, as read_slang hands it the RTL, dropped a variable part-select that
  overwrote part of a combinational word. The RTL avoids the construct
  (rtl/top_regs.sv).
* The SRAM and regfile macros have typical-only timing views and no layout,
  so every figure that rests on them is an estimate.

* The locked limits set the planned size (`cells`) to 56,000 for the
  partition and 26,000 for the top, twice the specification's 28,000 and
  13,000. The size check then allows 1.5 times those figures. The
  specification's figures remain the project's targets (design review,
  DR-09), and the synthesized sizes are reported against them above.

CI (`.ci/run`) on a clean clone of 7a88915 with an empty HOME and the
system's Python 3 passed, 8 passed and 0 failed, in 26.5 minutes, beside
the project's IR and flat timing scripts on E2 (the commits after 7a88915
change only README, runs/, signoff/pending and the ECO's goal in
signoff/taupe_lu_eco.toml).
