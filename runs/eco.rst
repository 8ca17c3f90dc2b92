=====================================
Functional ECO: START holds val_ready
=====================================

1. Defect
=========

In the cycle after a START write takes effect, STATUS.BUSY is 1 but
val_ready was still 1, against the interface specification, Section 3.2.
top_values registers val_ready from its hold input, which was BUSY alone,
so the ready fell one cycle after BUSY rose. A value beat offered in that
cycle was accepted, and the start condition, which sees the values buffer
empty until the beat enters it at the edge, began the factorization before
the beat reached its lane. The factors came out right in the runs that
showed it, because the first operation reaches the lanes later than the
load path writes the value, but CYCLES then placed the start in the cycle
of the val_last beat itself.

The mend holds the stream with the START write as well (hold = busy ||
start_write). top_regs sets start_write only while BUSY is 0, and the AXI
requests reach the core one at a time, so no other write meets BUSY in the
same cycle. The partition's ports have no ready of this kind.

2. Test
=======

The bench's axi_errors run loads an order-8 diagonal matrix, which is its
own factors, and for each delay of 0 to 11 clk cycles streams all but the
last diagonal value, writes CTRL = ENABLE | START and offers the last value
as val_last that many cycles after the write is posted. A beat accepted
before BUSY joins the factorization; a later one waits for its end and
starts a second. Every factor is scored, and CYCLES must be at most the
bench's count from the val_last beat to the last factor less 2, since a
start comes two cycles after the beat at the earliest. The run fails as well
if all the beats waited or none did, so the sweep always covers the cycle in
which START takes effect.

====================  =====================================================
RTL                   axi_errors run
====================  =====================================================
frozen (rtl/)         BENCH FAIL at a delay of 7: CYCLES 202, the bench
                      counted 202 from val_last to the last factor
patched (build/eco)   BENCH PASS: delays 0 to 6 give one factorization
                      (CYCLES 202 against 204, 205 at a delay of 3), 7 to
                      11 wait and start a second
====================  =====================================================

The check is indirect: the ports do not show the cycle in which START takes
effect, so the beat taken while BUSY is inferred from CYCLES. A mend that
delayed the start instead of holding val_ready would pass it.
check_outcome, which every run calls, still accepts CYCLES from the count
less 4 up to the count itself, and so would pass the defect.

3. Layout (E1, E2)
==================

rtl/ and tb/ stay as the frozen top T27p was built from them. make applies
eco/val_ready.patch to a copy in build/eco/src and synthesizes it as the
reference of the equivalence check. That synthesis maps the hold as a third
input of the AND that gates the ready register with the idle state
(35,871 cells against the frozen top's 36,417; ABC maps the whole netlist
again). On T27p's final database eco/val_ready.tcl finds the same gate by
its cone, the AND2x4 _44340_ whose input A comes from the AND of both
u_control.state flops' QN through buffers, and puts an AND2x2 of that net
and u_regs.start_write's QN in front of the input. Each new cell takes the
place of the decap cell nearest to the cell it serves, so no other cell
moves. flow/lib/eco_route.tcl routes the changed nets alone, as the patch
stage does (runs/routing.rst, section 17), and the top's finish fills,
extracts and streams.

E1 is the make build of 4b7dc48 from T27p's final database (8 threads,
alone on the machine). Its sign-off run, stopped after the first checks,
failed electrical on slew: u_regs.start_write's QN, an SDFHx1 output,
drove the new gate about 190 um away, and read 467.3 ps at SS on
eco_ready_hold/B and 447.7 ps on its two other loads and its own pin
against 320 ps. The routing script had kept that net's old parasitics from
the SPEF, so its estimate did not see the new branch. In E2 a BUFx4f
beside the flop drives the branch on a net of its own, and the script
fails on a pin of the changed nets over 320 ps.

E2 is the make build of 7a88915, run as E1 but beside E1's equivalence
check (4 cores) for the first half hour. The two runs went as below.

=======================  ==========================  ==========================
Step                     E1 (gate, 3 nets)           E2 (gate, buffer, 4 nets)
=======================  ==========================  ==========================
edit, estimate through   setup +495.2 ps at SS,      setup +495.3 ps at SS,
the new gate             hold +42.1 ps at FF         hold +53.7 ps at FF
global route             1.4 min                     2.3 min
detailed route, round 0  23.7 min, 210 violations    33.6 min, 187 violations
rounds 1 and 2           162 and 161 violations      156 and 156 violations
round 3                  0 violations                0 violations
eco stage in all         63.2 min, 28 GB at most     76.9 min, 28 GB at most
finish, abstract, views  2.6, 2.6 and 0.4 min        2.9, 2.6 and 0.4 min
=======================  ==========================  ==========================

In round 0, 156 of the violations are M1 and M2 spacings between
clock-tree nets (the clock balance's delaynet and clknet nets) and the
supply rails, and the rest lie on M6 and V5 to V6 around the new nets.

The clock-tree spacing to the rails is what the patch stage met on the
same layout (228 in its round 0), away from the changed nets. The router
leaves routed nets alone in its first rounds and reroutes those nets in
the fourth. Why it reads spacing errors on a layout that the sign-off's DRC
passed is not known. Both finish stages read setup -56.7 ps (TNS -85.2 ps)
and hold +10.5 ps under the flow constraints; the setup misses are the scan-input paths that flow.sdc times
with the 625 ps budget (-58.3 ps and TNS -88.2 ps on T27p).

With the edit and the timing analysis in one session, OpenROAD stopped with
a segmentation fault in check_placement or estimate_parasitics, whether the
timing views were read before the edit or after it. A short script with the
same edits and the views read after them did not fail, and the cause was
not found. The edit therefore ends in its own session and writes edit.odb,
which the routing session reads.

4. Sign-off (E2s)
=================

E2s is ``signoff run signoff/taupe_lu_eco.toml -j 8 --record`` on E2 (66
min, beside the project's IR script at 2 threads). It ended in SIGNOFF
FAIL: 28 checks passed, ir failed on its tool item, and goals on the
update rate and on the nets routed again, which had no pending row then
and has one now.

===========================  ===============================================
Check                        E2s
===========================  ===============================================
equiv                        6 of 6, against the patched RTL's synthesis
rtl                          6 of 6, against the patched RTL
frozen                       6 of 6: 2 cells added, 0 removed, resized or
                             moved; ports, clock tree, placement, pins and
                             outline kept
goals                        cells_moved 0 (met), nets_rerouted 109 against
                             4, bench_update_rate 1.131 against 3.2
bench, gatesim               16 of 16 and 24 of 24
mutants, coverage            27 of 30 and 19 of 20; 99.853% of lines and
                             99.835% of branches
slack                        setup +0.5 ps at SS, hold +10.5 ps at FF, every
                             mode
electrical                   19 of 19, worst slew 293.1 ps against 320 ps
clocks                       skew 93.4 ps, clock pin slew 20.9 ps
drc, lvs                     no violation on 395 of 1,972 windows; 7 of 7
power                        314.23 mW
ir                           VDD 4.2001% (29.4 mV at u_part3), VSS 3.9169%
                             (27.4 mV at u_part0) against 1.8%, as on T27s
===========================  ===============================================

The ir item, tried again with signoff 1.6d, reads what it read on T27s,
so its tool row stays (taupe_lu_eco:ir).

The project's scripts on E2, with E2s's netlists and parasitics where they
read them:

================  ==========================================================
Script            E2
================  ==========================================================
reset_x           pass, 9 of 9 control outputs known
scan_shift        pass, 161,778 bits with the mode switches
slvt_share        pass, 0%
check_floorplan   pass, 16 rules
clock_skew        pass: clk 75.5 ps at SS and 83.1 ps at FF, clk_shift0
                  61.5 ps and 98.0 ps
flat_timing       fail: setup -3.3 ps at SS on scan_in[2] to
                  u_axi.write_address[7]/SI (-3.8 ps on T27p); hold +7.4 ps
                  at FF
ir_both_loads     fail: partition VSS 0.77% against 0.75%; top 1.35% and
                  1.15% against 2.25%, 2.13% in all against 3%, as on T27p
================  ==========================================================
