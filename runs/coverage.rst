===================================
Run record: coverage of the bench
===================================

1. Runs
=======

The coverage check of the sign-off command was run at both levels on
2026-12-24 (``signoff run signoff/NAME.toml --only coverage``). The
partition is measured where it stands, as ``dut.u_part0`` of the top-level
bench, so only lane 0 counts at that level. At the top a module's four
instances count as one. The runs are listed below.

=========  ==========================  ======================================
Level      Folder                      Bench
=========  ==========================  ======================================
taupe_lu   build/tests/cov_top         12 runs before this work
lu_part    build/tests/cov_part        11 runs before this work
taupe_lu   build/tests/cov_top_after   12 runs with the new cases and steps
lu_part    build/tests/cov_part_after  11 runs with the new cases and steps
=========  ==========================  ======================================

2. Results
==========

Both levels were above the 90% bar before this work. The figures are given
in the following table.

=========  ================  ===================  ===================
Level      Figure            Before               After
=========  ================  ===================  ===================
taupe_lu   lines             97.75% (1345/1376)   99.85% (1354/1356)
taupe_lu   branches          96.39% (588/610)     99.83% (596/597)
lu_part    lines             98.87% (698/706)     100% (704/704)
lu_part    branches          98.16% (267/272)     100% (271/271)
=========  ================  ===================  ===================

The only point left at the top is the end that the sequencer issues itself
after address 8191:

.. code-block:: text

   rtl/top_sequencer.sv:230  top_sequencer  if  end else if (held_address == 13'h1FFF) begin

3. Holes closed
===============

The holes were closed with steps written from the interface specification
and the specification, listed below.

=============================================  ===========================================
Hole                                           Step
=============================================  ===========================================
test-mode reset bypass (top_reset.sv:23)       capture mode in ``test=reset_both``: both
                                               resets act from the first edge at which
                                               their port is low, checked by the monitor
phase generator and select (top_phase.sv)      shift excursion in ``test=reset_both``,
                                               entered and left as in the mode-switch
                                               sequence, then a factorization in capture
                                               and in functional mode
writes to read-only registers                  ``test=axi_errors`` writes ERR_ADDR,
(top_regs.sv:282)                              REPIVOT_COL, CYCLES, ID and STATUS.BUSY and
                                               reads them back unchanged
core reset during an operation read            ``test=reset_core`` steps a core reset over
(top_regs.sv:209, :214)                        an operation read, offsets -3 to 12
reciprocals that flush to zero                 the corner case has pivots 2^1023 and
(top_recip.sv:68, :252)                        -1.25 * 2^1022
special values in lane 0 (lane_fms.sv:80,      the lanes case, factored in
:321, :323, :402)                              ``test=hazard``, gives every lane an
                                               infinite and a NaN factor and an
                                               overflowing product
=============================================  ===========================================

4. Exclusions
=============

Points that no legal input reaches are excluded in the sign-off
configuration of each level, each with its reason, as listed below.

=========  =========================================  ============================================
Level      Point                                      Reason
=========  =========================================  ============================================
both       lane_agen.sv:356, default of the opcode    Opcodes 6 and 7 never reach a lane, because
           case                                       the sequencer halts on them and issues an
                                                      end operation instead.
taupe_lu   top_axi.sv:93, :99, request held while     The core drops the acknowledge one clk
           the acknowledge is still high              cycle after the request falls, and the
                                                      front end holds the next request no
                                                      earlier than two clk_axi cycles later.
taupe_lu   top_regs.sv:246, :253, pattern read and    The AXI front end answers pattern reads
           unmapped address in the core               and unmapped addresses itself.
taupe_lu   top_recip.sv:245, :246, rounding carry     The reciprocal of a mantissa in (1, 2) is
           out of the quotient                        at most 1 - 2^-52 + 2^-104, which rounds
                                                      to 53 bits without a carry out.
=========  =========================================  ============================================

5. Open
=======

The end issued after address 8191 is reachable and stays uncovered. A
program without an end needs all 8,192 operations written, about 80,000 clk
cycles of AXI4-Lite writes, which the 40 s budget of the bench does not
allow.

Both ``coverage`` rows of signoff/pending now fail the check, because
nothing under them fails.

6. Repaired RTL
===============

On the RTL and bench of 5694b71 the top reads 99.853% of lines (1,358 of
1,360) and 99.835% of branches (604 of 605), with the same exclusions as
before; the two lines and the branch not reached are at
rtl/top_sequencer.sv:230. The partition reads 100% of lines and branches in
the full sign-off run S11. The exclusion of top_recip still matches its
four points after the rounding cycle became a branch of its own.
