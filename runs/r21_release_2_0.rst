r21: make signoff of release 2.0 from a clean checkout
======================================================

``make signoff PNR_THREADS=8`` ran in a fresh clone of commit ``512c79a`` with an empty build folder. It
synthesised the folded RTL, built the layout, timed every stage in the six modes of both grades, ran the layout
checks, the own checks at both grades and their planted faults, wrote and read back the hand-off views of both
grades, drew the picture, and ran the sign-off command on each grade's configuration and the mode B power check of
each. The final DEF equals that of r20's attempt D in the working build byte for byte (md5
``595626fe5e61b99f4c0a83e4f477298f``), and the fast grade's figures equal those of a sign-off run on that layout in
the working build, but for the simulation time.

The base grade's run (``signoff/dlur.toml``) ended:

::

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The fast grade's run (``signoff/dlur_fast.toml``) ended:

::

   OPEN  bench        15 of 18 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      18 of 24 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN dlur_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every check of the layout passes at the fast grade: timing, slack at every corner, clocks, port budgets, electrical
rules, the grid and IR drop, DRC, LVS, equivalence, crossings and the goals. What is open is the locked testbench:
three of its runs (``masked``, ``mux_switch`` and the first reset sweep) hold expectations that are true only at
the base grade's ``clk_a``, their netlist runs fail as the RTL runs do, and coverage and mutants need every run to
pass. The rows and their causes are in ``tb/pending``. The base grade's run draws and judges the mutants and
measures coverage on the same RTL and testbench.

=================================== ====================== ====================== ======================
Figure                              Release 1.3 (r17)      Base grade             Fast grade
=================================== ====================== ====================== ======================
Setup at SS, mode A / B / shift     +57.0 / +112.7 /       +127.1 / +136.0 /      +36.7 / +136.0 /
                                    +5,382 ps              +5,405 ps              +5,405 ps
Hold at FF / SS                     +17.7 / +45.3 ps       +15.0 / +43.3 ps       +15.0 / +43.3 ps
Power, mode A workload              45.77 mW               45.93 mW               46.42 mW
Power, mode B traffic               44.80 mW               44.92 mW               45.14 mW
Standard cell area                  8,343.4 um2            8,372.2 um2            8,372.2 um2
Placed standard cells               50,070                 50,501                 50,501
IR drop VDD / VSS                   0.84 / 0.76%           0.91 / 0.76%           0.94 / 0.77%
Coverage lines / branches           99.5 / 99.1%           99.5 / 99.1%           not judged
Mutants, all / control              28/30, 18/20           28/30, 18/20           not judged
=================================== ====================== ====================== ======================

The flow's own timing of the final layout read +29.5 ps in the fast grade's mode A and +119.9 ps in the base
grade's, 7 ps below sign-off's, and +17.0 ps of hold at FF, 2 ps above it. The mutant draw is release 1.3's: its
survivors are the timer's frame wrap (caught by the own timer wrap check), the merger idle term (proved equivalent
by ``make mutant-equiv``) and, in the control draw, channel 8's ``sweep_active`` condition stuck at 1 and the
parser's stop term of ``push_valid``, which the mutant equivalence job finds different at the boundary of the parser and the FIFO and the
own parser stop check catches.

Own checks at both grades (14 of 14), every planted fault caught, the clock check in the six modes at SS, TT and FF
(``clk_core`` skew 47.3 to 47.6 ps and insertion 260.1 to 263.3 ps at SS), the hand-off views of both grades (18
timing views and 18 constraint files, each constraint file timing the layout as the flow's within 1 ps when read
alone), and the LEF abstract equal to release 1.1's listing. The clock check of r21 did not measure slew yet; the
check that does (commit ``3410bc8``) was run afterwards on r21's layout in the same build folder by ``make
layout-checks``, and held every clock pin at 60 ps or less in every mode and corner (47.9 ps at SS).

Wall times (s): synth 6, pnr-final 191, pnr-report 225, power-sources 3, layout-checks 148, own-checks 46,
own-checks-faults 37, handoff 218, layout-picture 11, signoff-run 1,793, signoff-run-fast 1,603, power-mode-b
1,525; 96.8 minutes in all. The layout stages took 171 s together (clock tree 83 s, global route 24 s, detailed
route 22 s, routed repair 23 s). CI (``bash .ci/run`` with an empty HOME, in another fresh clone of ``512c79a``, at
the same time as this run) passed in 17 minutes, the fast grade's early check among its steps.
