r22: release runs of release 2.0
================================

``make release`` ran in r21's checkout after it was brought to commit ``623c023``, on r21's build folder. Its
prerequisite steps found the layout, the reports and the hand-off views up to date, and ran the layout checks, the
own checks and the planted faults again. The clock check, now measuring slew (commit ``3410bc8``), passed in the
six modes at SS, TT and FF, with every register and macro clock pin at 47.9 ps or less (SS) against 60 ps. The
inner pins of the network reach 93.7 ps at SS, at the grid macros' clock gates. The own checks passed 14 of 14, and
every planted fault was caught.

The base grade's release run (``signoff run signoff/dlur.toml --release``) ended:

::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives release true, with nothing pending for ``dlur``.

The fast grade's release run (``signoff run signoff/dlur_fast.toml --release``) ended:

::

   FAIL  bench        15 of 18 items passed, 900 s
   FAIL  gatesim      18 of 24 items passed, 1631 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL dlur_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable:
   frozen, antenna, rebuilt, levels, faults

The release bars allow nothing pending, so the three bench runs of ``tb/pending`` and the checks that rest on them
fail here as they stood open in r21. Every other check passed, the record of the fast grade's figures among them
(17 of 17 against ``runs/signoff.csv``). The fast grade is not released, and ``make release`` exits with an error after
the fast grade's run. The base grade's run took 26 minutes and the fast grade's 27.
