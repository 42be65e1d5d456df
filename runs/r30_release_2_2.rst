r30: make signoff of release 2.2 from a clean checkout
======================================================

``make signoff`` ran with its default steps, mode B power included, in a fresh worktree of commit ``e2bb8ec`` with
an empty build folder, 8 threads for the layout. It synthesised release 2.1's RTL, built the layout with the spare
islands, timed every stage in the six modes of both grades, ran the layout checks (clock trees, chains, spare
reach), the own checks at both grades and their planted faults (one island removed among them), wrote and read
back the hand-off views of both grades, drew the picture, and ran the sign-off command on each grade's
configuration and its mode B power configuration. Its final DEF and netlist are byte for byte those of the working
build's layout 4 (r29). Other runs shared the machine during parts of it: a sign-off ``--only`` run of the ECO
configuration in the working build during the fast grade's run, and the rehearsal's base sign-off run
(r32) during the mode B power runs, so the wall times of those steps are longer than alone.

========================= =============
Step                      Wall seconds
========================= =============
synth                     7
pnr-final                 194
pnr-report                230
power-sources             1
layout-checks             121
own-checks                59
own-checks-faults         65
handoff                   215
layout-picture            13
signoff-run               1,965
signoff-run-fast          2,101
power-mode-b              1,671
total                     6,642 (110.7 min)
========================= =============

The base grade's run (``signoff/dlur.toml``) ended:

::

   PASS  bench        18 of 18 items passed, 778 s
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  mutants      2 of 2 items passed, 1865 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the fast grade's (``signoff/dlur_fast.toml``):

::

   PASS  bench        18 of 18 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 1964 s
   PASS  mutants      2 of 2 items passed, 2089 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ====================== ====================== ====================== ======================
Figure                              2.1 base (r27)         2.1 fast (r27)         2.2 base               2.2 fast
=================================== ====================== ====================== ====================== ======================
Sign-off run                        PASS, 28 passed        PASS, 28 passed        PASS, 28 passed        PASS, 28 passed
Setup at SS, mode A / B / shift     +138.9 / +174.9 /      +48.5 / +174.9 /       +122.7 / +122.7 /      +36.7 / +122.7 /
                                    +5,334 ps              +5,334 ps              +5,365 ps              +5,365 ps
Hold at FF / SS                     +15.2 / +42.6 ps       +15.2 / +42.6 ps       +15.2 / +39.6 ps       +15.2 / +39.6 ps
Power, mode A workload / mode B     46.29 / 45.19 mW       46.84 / 45.44 mW       47.01 / 45.87 mW       47.58 / 46.13 mW
Standard cell area                  8,405.6 um2            8,405.6 um2            8,651.8 um2            8,651.8 um2
Placed standard cells               50,325                 50,325                 52,316                 52,316
IR drop VDD / VSS                   0.86 / 0.83%           0.87 / 0.83%           0.97 / 0.87%           1.03 / 0.90%
Coverage lines / branches           99.5 / 99.2%           99.5 / 99.2%           99.5 / 99.2%           99.5 / 99.2%
Mutants, all / control              28/30, 18/20           28/30, 18/20           28/30, 18/20           28/30, 18/20
=================================== ====================== ====================== ====================== ======================

The cell account of the final layout: 40,283 cells from synthesis (13,018 flops, 124 clock gates), 957 spares, 1,450
port buffers, 3,552 setup and slew repair buffers, 4,469 hold buffers, 824 clock gate copies and macro gates, 415
scan enable buffers and 452 clock buffers, 52,316 standard cells in all and 51,359 without the spares. The clock
check read ``clk_core`` skew of 57.7 to 58.6 ps and insertion up to 297.9 ps at SS, 42.4 ps at the worst clock pin
and 52.7 ps at the worst pin of the tree. The spare reach check read 19.84 um at the worst (an inverter), and per
domain the farthest scan flop lay 18.1 um (``clk_core``), 19.1 um (``clk_fab``) and 31.5 um (``clk_dfe``) from a
spare flop of its own clock. No chain ends on a spare flop, and the 174 spare flops shift through in the scan
check. The hand-off's abstract equals release 1.1's listing.

The base grade's cell area is 8,651.8 um2, 18.2 um2 under its goal of 8,670 um2, the smallest margin of any
figure of this release. An ECO leaves the area as it is, since it adds no cell.

r31: release runs
-----------------

``make release`` ran in the same checkout and build after r30, at commit ``ef7057a``, whose design files are those
of ``e2bb8ec``, in 69.1 minutes: the steps before the sign-off runs found their inputs unchanged, and the release
runs of both grades ended:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports give release true with nothing pending. The first part of the base grade's release run shared the
machine with the CI run of ``ef7057a`` (22.4 minutes, passed).
