r27: make signoff of release 2.1 from a clean checkout
======================================================

``make signoff`` ran in a fresh clone of commit ``5fb0713`` with an empty build folder, with ``SIGNOFF_STEPS``
given without ``power-mode-b``, which ran as ``make power-mode-b`` in the same checkout and build beside the fast
grade's sign-off run. It synthesised the changed RTL, built the layout with 8 threads, timed every stage in the six
modes of both grades, ran the layout checks, the own checks at both grades and their planted faults, wrote and read
back the hand-off views of both grades, drew the picture, and ran the sign-off command on each grade's
configuration. Its final layout equals the working build's of the same commits (setup, hold and cell count alike).

========================= =============
Step                      Wall seconds
========================= =============
synth                     6
pnr-final                 170
pnr-report                209
power-sources             2
layout-checks             108
own-checks                64
own-checks-faults         73
handoff                   199
layout-picture            12
signoff-run               1,847
signoff-run-fast          1,519
power-mode-b (beside)     1,335
========================= =============

The base grade's run (``signoff/dlur.toml``) ended:

::

   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the fast grade's (``signoff/dlur_fast.toml``):

::

   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw's survivors at both grades are the timer's frame wrap, the merger's idle term, the parser's stop
term and channel 8's ``sweep_active`` condition (28 of 30, 18 of 20), as before, and the mux's chip reset term,
which the first draw on the changed testbench left, is caught.

=================================== ====================== ====================== ====================== ======================
Figure                              2.0 base (r21)         2.0 fast (r21)         2.1 base               2.1 fast
=================================== ====================== ====================== ====================== ======================
Sign-off run                        PASS, 28 passed        OPEN, 24 passed        PASS, 28 passed        PASS, 28 passed
Setup at SS, mode A / B / shift     +127.1 / +136.0 /      +36.7 / +136.0 /       +138.9 / +174.9 /      +48.5 / +174.9 /
                                    +5,405 ps              +5,405 ps              +5,334 ps              +5,334 ps
Hold at FF / SS                     +15.0 / +43.3 ps       +15.0 / +43.3 ps       +15.2 / +42.6 ps       +15.2 / +42.6 ps
Power, mode A workload / mode B     45.93 / 44.92 mW       46.42 / 45.14 mW       46.29 / 45.19 mW       46.84 / 45.44 mW
Standard cell area                  8,372.2 um2            8,372.2 um2            8,405.6 um2            8,405.6 um2
Placed standard cells               50,501                 50,501                 50,325                 50,325
IR drop VDD / VSS                   0.91 / 0.76%           0.94 / 0.77%           0.86 / 0.83%           0.87 / 0.83%
Coverage lines / branches           99.5 / 99.1%           not judged             99.5 / 99.2%           99.5 / 99.2%
Mutants, all / control              28/30, 18/20           not judged             28/30, 18/20           28/30, 18/20
=================================== ====================== ====================== ====================== ======================

The flow's timing of the final layout read +41.7 ps in the fast grade's mode A and +132.1 ps in the base grade's,
7 ps below sign-off's, and +11.5 ps of hold at FF, 3.7 ps below it. The clock check read ``clk_core`` skew of 41.9
to 42.2 ps and insertion of 272.3 to 279.6 ps at SS in modes A and B, 42.4 ps at the worst clock pin and 56.1 ps
at the worst pin of the tree (``clkbuf_leaf_0__14585_/A``), and the own checks and their faults passed as in the
working build. The hand-off wrote and read back 18 Liberty views, each in a session of its own corner, 3 SPEF, 18
stand-alone SDC files, the netlist, GDS and LEF, and the abstract equals release 1.1's listing.

The twelve bench runs of the base grade's sign-off build were started once more by hand from their command files
with ``+period_ns=0.859``, a period between the grades: all twelve printed BENCH PASS.

r28: release runs
-----------------

``make release`` ran in the same checkout and build after r27, at the same commit, in 65.2 minutes: the steps
before the sign-off runs found their inputs unchanged, and the release runs of both grades ended:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports give release true with nothing pending.
