r33: make signoff of release 2.3 from a clean checkout
======================================================

``make signoff`` ran with its default steps, mode B power included, in a fresh worktree of commit ``92245c7`` with
an empty build folder, 8 threads for the layout. The commit holds the mend of the ingress path under a fabric
reset and the reset sweep's new episodes; the documents of ``1ee32a4`` came after it and change no input of a
step. Its final DEF (sha256 ``164bf378...``) is byte for byte that of the working build made at the same RTL before
the run. ``bash .ci/run`` ran beside the first steps and the base grade's sign-off run, and the base grade's release run
(r34) beside the mode B power runs, so those wall times are longer than alone.

Cause and fix
-------------

At six lanes the expander takes a PRB in two halves and pops the ingress FIFO's head only with the second. A fabric
reset flushes the FIFO's read side, which hides and clears the head, but the expander's ``phase`` register was
cleared only by the core reset. A flush that came while the expander held a first half therefore left ``phase`` at
1, and the next section's first PRB beat was taken as a second half. Its REs 6 to 11 completed the entry, whose REs
0 to 5 were still those of the flushed PRB, and the writer placed it at the new section's start PRB under its mask,
in another symbol. No counter or STATUS bit showed it. The FIFO now gives its read-side stopped state to the core,
the expander clears ``phase`` while it holds, and the writer ends its section once no entry that left the FIFO
before the flush is waiting.

The reset sweep's first part starts with 24 fabric resets, one in each ``clk_fab`` cycle from 12 before to 11
after the edge that takes the last beat of a 20-PRB section of NR symbol 2, each followed by a section of NR symbol
1 in the first cycle after the release and a cut, with every bin of both symbols checked. Run on the RTL before the
mend, with the new bench (working build, Verilator):

::

   MISMATCH halves of a prb, fabric reset in cycle -12, -23.000 ns after the edge at 605.769 ns that took A's last
   beat: NR symbol 1 bin 2698 (PRB 20 RE 0) is 0xfec80010, expected 0xfc400298
   MISMATCH halves of a prb, fabric reset in cycle -7, ...
   MISMATCH halves of a prb, fabric reset in cycle -3, ...
   MISMATCH halves of a prb, fabric reset in cycle 2, 5.000 ns after ...
   BENCH FAIL 4 mismatches

A probe of the expander's ``phase`` in a scratch build showed it at 1 when the flush first hid the head at exactly
these four starts. At the fast grade's ``clk_a`` the unmended RTL fails at seven starts. With the mend every run
passes, and ``make own-check-reset-windows`` passes 48 of 48 windows at both grades.

A review of the mend, the test and the interface's new request delay after a mode switch (X1 to X3 in
``doc/design_review.rst``) ran variants of the mend in scratch builds. Without the expander's clear the run fails;
without the writer's clause it passes with the same placements, since the first entry after a flush is always a
descriptor. A variant that also drops the PRB waiting in the expander's output register passes too (X2), because
the test bounds the placed PRBs of the first section from above only. The review also corrected the interface's
split of the delay after a mode switch (X1).

Run
---

========================= =============
Step                      Wall seconds
========================= =============
synth                     10
pnr-final                 248
pnr-report                260
power-sources             2
layout-checks             146
own-checks                67
own-checks-faults         84
handoff                   276
layout-picture            15
signoff-run               2,648
signoff-run-fast          3,211
power-mode-b              2,972
total                     9,939 (165.7 min)
========================= =============

The base grade's run (``signoff/dlur.toml``) ended:

::

   PASS  bench        18 of 18 items passed, 1453 s
   PASS  coverage     3 of 3 items passed, 2110 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the fast grade's (``signoff/dlur_fast.toml``):

::

   SIGNOFF PASS dlur_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ====================== ====================== ====================== ======================
Figure                              2.2 base (r30)         2.2 fast (r30)         2.3 base               2.3 fast
=================================== ====================== ====================== ====================== ======================
Sign-off run                        PASS, 28 passed        PASS, 28 passed        PASS, 28 passed        PASS, 28 passed
Setup at SS, mode A / B / shift     +122.7 / +122.7 /      +36.7 / +122.7 /       +123.1 / +155.7 /      +32.7 / +155.7 /
                                    +5,365 ps              +5,365 ps              +5,371 ps              +5,371 ps
Hold at FF / SS                     +15.2 / +39.6 ps       +15.2 / +39.6 ps       +18.3 / +41.6 ps       +18.3 / +41.6 ps
Power, mode A workload / mode B     47.01 / 45.87 mW       47.58 / 46.13 mW       46.89 / 45.78 mW       47.44 / 46.03 mW
Standard cell area                  8,651.8 um2            8,651.8 um2            8,612.6 um2            8,612.6 um2
Placed standard cells               52,316                 52,316                 52,134                 52,134
IR drop VDD / VSS                   0.97 / 0.87%           1.03 / 0.90%           0.94 / 0.85%           0.97 / 0.88%
Coverage lines / branches           99.5 / 99.2%           99.5 / 99.2%           99.5 / 99.2%           99.5 / 99.2%
Mutants, all / control              28/30, 18/20           28/30, 18/20           28/30, 18/20           28/30, 18/20
=================================== ====================== ====================== ====================== ======================

The cell account of the final layout: 40,885 cells from synthesis (13,018 flops, 124 clock gates), 957 spares, 1,447
port buffers, 3,684 setup and slew repair buffers, 3,972 hold buffers, 786 clock gate copies and macro gates, 167
scan enable buffers and 398 clock buffers, 52,134 standard cells in all and 51,177 without the spares. The clock
check read ``clk_core`` skew of 57.4 to 57.6 ps and insertion up to 300.2 ps at SS, 41.2 ps at the worst clock pin
and 52.8 ps at the worst pin of the tree. The spare reach check read 19.84 um at the worst (an inverter), and per
domain the farthest scan flop lay 17.9 um (``clk_core``), 18.3 um (``clk_fab``) and 53.4 um (``clk_dfe``, the
uplink's first stage) from a spare flop of its own clock. Global routing left 39 gcell edges in the 20% reserve and
none short of real tracks. The mutant draw and its survivors are release 2.2's (7 and 29 of all, 93 and 103 of
control). ``make mutant-equiv``, which proved 29 equivalent on the unchanged merger in release 2.1, was not run
again.

The fast grade's worst mode A path is now the start offset quotient (expander entry to ``setup_quotient``), whose
logic is unchanged: +25.7 ps in the flow's timing against +45.7 ps in r30, from placement alone. The base grade's
mode B slack rose from +122.7 to +155.7 ps on the same ``clk_dfe`` path class.

r34: release runs
-----------------

The two sign-off commands of ``make release`` ran in the same checkout and build once ``make signoff``'s fast
grade run had ended, the base grade's beside the mode B power runs. Their prerequisites, the steps of ``make
signoff`` before the sign-off runs, had just run on the same inputs. Both ended with the recorded figures of r33
within their bounds:

::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dlur_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both report release true with nothing pending. The base grade's run took 2,998 s and the fast grade's 2,862 s.

Not run or not checked
----------------------

The ECO rehearsal (``make eco-rehearsal``) and ``make mutant-equiv`` were not run on release 2.3. CI was not timed
alone. No bench run checks the request delay after a mode switch or puts a floor on the PRBs that a fabric reset
may drop (review findings X1 and X2). The writer's flush clause has no effect at the ports (X3), and its RTL comment
is looser than the specification's sentence.
