r35: make signoff of release 2.3.1 from a clean checkout
========================================================

``make signoff`` ran in a fresh worktree of commit ``231c298`` with an empty build folder, 8 threads for the
layout. The mode B power runs were left out of its steps and ran by themselves beside the fast grade's sign-off
run, in the same checkout and build. ``bash .ci/run`` ran beside the first steps and the base grade's sign-off run,
so those wall times are longer than alone. The commit changes the two FIFOs' pointer assertions, the
``mux_switch`` bench run and its case, and the documents. The synthesized netlist, the final DEF (sha256
``164bf378...``) and the hand-off views are byte for byte those of release 2.3 (r33), except the GDS, whose
records differ only in the date stamps of the library and its cells.

Cause and fix
-------------

The ingress FIFO's ``write_pointer_settled`` assertion allowed the write pointer seen by the read side to advance by
at most three entries per ``read_clk`` cycle. In a mux switch ``clk_core`` stops while ``clk_fab`` writes on. With
the ingress taking a beat in every ``clk_fab`` cycle, an A to B switch put four writes into one stop, and the
assertion stopped the simulation on a legal input. Every check at the ports passed with the assertion turned into a
print. The prefetch FIFO's ``read_pointer_settled``, on its ``clk_core`` side, rested on the same premise while
``clk_dfe`` reads during the stop.

Each side of both FIFOs now counts its own clock's edges. Each settled assertion allows one entry per edge of the
other clock in the interval that the two-stage synchroniser sampled, two and three samples back, plus one. Only
the assertions read the counters, and synthesis removes them. In a scratch probe of the two FIFOs alone, a 7 ns
stop of ``clk_core`` under traffic on both FIFOs tripped the former assertions of both and none of the new ones. A
pointer forced to zero under a running other side (the ingress write pointer, and the prefetch read pointer)
tripped the jump and settled assertions, former and new alike.

The ``mux_switch`` run now has seven frames, modes A, B, A, B, A, B, A. Frames 4 to 6 each receive NR symbol 2 as
two sections (startPrbu 0, numPrbu 273, reMask 0xFFF then 0x5A5) back to back, from 1,000 ``clk_dfe`` cycles
before the close of NR symbol 1 out of mode A and 700 out of mode B. Frame 5's close lead is 6,156. The bench checks
that in each of these frames the ingress port took a beat in every ``clk_fab`` cycle from 32 ``clk_dfe`` cycles
before that close to the request, and that such a switch goes in each direction. The run on the former RTL, with
the new bench (working build, Verilator, base grade):

::

   [437535.0 ns] %Error: ingress_fifo.sv:253: Assertion failed in dlur_tb.dut.u_ingress_fifo.write_pointer_settled: 'assert' failed.
   %Error: .../ingress_fifo.sv:253: Verilog $stop

This is frame 5's A to B switch. A copy of the former RTL in which the assertion prints showed that it is the only
switch of the run that trips it at the base grade, and that none trips it at the fast grade. A B to A switch stops
``clk_core`` for 2.6 to 3.2 ns, so it cannot take four writes. With the new assertions, the run on the new RTL
prints:

::

   streaming frame 4, mode 0 after 1: 38 ingress beats in 38 clk_fab cycles up to the request
   streaming frame 5, mode 1 after 0: 42 ingress beats in 42 clk_fab cycles up to the request
   streaming frame 6, mode 0 after 1: 38 ingress beats in 38 clk_fab cycles up to the request
   BENCH PASS

The bench's check of the stream was run once on a bad case, a scratch copy of the case whose streams out of mode B
start 1,000 cycles ahead like those out of mode A, so that the ingress FIFO fills before the stop (four-state
simulator, base grade):

::

   MISMATCH frame 4: the ingress port took 22 beats in 38 clk_fab cycles around the switch
   MISMATCH frame 6: the ingress port took 22 beats in 38 clk_fab cycles around the switch
   MISMATCH 1 switches from A to B and 0 from B to A with the ingress at the line rate
   BENCH FAIL 3 mismatches

A review of the new assertions (Y1 and Y2 in ``doc/design_review.rst``) ran probes of both FIFOs through the clock
mux and its reset synchronisers. These covered both grades, both modes, stops in both directions, line-rate
ingress, DFE drains, each reset alone and together, chip resets in mode B and scan shift. The new assertions did not
fail on any of them. The extra entry was never needed with the clocks as the bench gives them, but without it a
probe that delays ``clk_core`` within the time step failed 15 to 17 times a run. The review also found the first
wording of the comment inexact, and it was corrected before the commit.

Run
---

========================= =============
Step                      Wall seconds
========================= =============
synth                     8
pnr-final                 268
pnr-report                397
power-sources             2
layout-checks             173
own-checks                78
own-checks-faults         110
handoff                   329
layout-picture            17
signoff-run               3,240
signoff-run-fast          3,454
power-mode-b              3,350, beside the fast grade's run
========================= =============

The base grade's run (``signoff/dlur.toml``) ended:

::

   PASS  bench        18 of 18 items passed, 2156 s
   PASS  gatesim      24 of 24 items passed, 3060 s
   PASS  mutants      2 of 2 items passed, 3214 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the fast grade's (``signoff/dlur_fast.toml``):

::

   PASS  bench        18 of 18 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 3444 s
   SIGNOFF PASS dlur_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of both grades' reports equals r33's except two. The line coverage is 99.54% (99.53% in r33), and the
RTL bench runs take 114 s at the base grade and 126 s at the fast grade (95 s and 114 s in r33). The ``mux_switch``
run takes 11.0 s and 10.6 s for 579 us simulated (6.2 s for 335 us before), and its streaming frames took 37 to 42
beats in as many ``clk_fab`` cycles at both grades. The mode B power runs give r33's figures to the last digit.
``runs/signoff.csv``, rewritten by the runs' ``--record``, is unchanged.

=================================== ====================== ====================== ====================== ======================
Figure                              2.3 base (r33)         2.3 fast (r33)         2.3.1 base             2.3.1 fast
=================================== ====================== ====================== ====================== ======================
Sign-off run                        PASS, 28 passed        PASS, 28 passed        PASS, 28 passed        PASS, 28 passed
Final DEF sha256                    ``164bf378...``        same layout            ``164bf378...``        same layout
Setup at SS, mode A / B / shift     +123.1 / +155.7 /      +32.7 / +155.7 /       +123.1 / +155.7 /      +32.7 / +155.7 /
                                    +5,371 ps              +5,371 ps              +5,371 ps              +5,371 ps
Hold at FF / SS                     +18.3 / +41.6 ps       +18.3 / +41.6 ps       +18.3 / +41.6 ps       +18.3 / +41.6 ps
Power, mode A workload / mode B     46.89 / 45.78 mW       47.44 / 46.03 mW       46.89 / 45.78 mW       47.44 / 46.03 mW
Standard cell area                  8,612.6 um2            8,612.6 um2            8,612.6 um2            8,612.6 um2
IR drop VDD                         0.94%                  0.97%                  0.94%                  0.97%
Coverage lines / branches           99.5 / 99.2%           99.5 / 99.2%           99.5 / 99.2%           99.5 / 99.2%
Mutants, all / control              28/30, 18/20           28/30, 18/20           28/30, 18/20           28/30, 18/20
RTL bench runs                      95 s                   114 s                  114 s                  126 s
=================================== ====================== ====================== ====================== ======================

The mutant draw and its survivors are those of release 2.3 (7 and 29 of all, 93 and 103 of control). ``bash
.ci/run`` with an empty HOME passed on ``231c298`` in 33.2 minutes beside this run's steps.

r36: release runs
-----------------

The two sign-off commands of ``make release`` ran in the same checkout and build after the mode B power runs had
ended, one after the other. Both ended with the recorded figures within their bounds:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dlur_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both report release true with nothing pending. The base grade's run took 3,434 s and the fast grade's 3,519 s.

Not run or not checked
----------------------

The streaming switches trip the former assertion only at the base grade, and only frame 5's A to B switch does.
Its close lead was picked for that phase of ``clk_fab`` against the stop, and no port shows whether a later change
of clocks or latencies keeps it. No bench run drains the prefetch FIFO while ``clk_core`` is stopped, because after
a cut it is empty at the switch. The prefetch side of the fix rests on the scratch probe and the review. The run
lifts the upper bound of CNT_INGRESS_FULL, since out of mode B the ingress FIFO fills after the request, so frames
0 to 3 are no longer held to a FIFO that never fills. In the four-state simulator the counters that arm the FIFO
pointer assertions start unknown in a bench run and stay so, and those assertions check nothing there. A scratch
copy of the RTL whose ``write_pointer_settled`` fails whenever it is armed passed ``make own-check-mux-rtl``. They
do check in the sign-off bench, whose simulator starts every register at a known or random value. The ECO rehearsal and
``make mutant-equiv`` were not run.
