r12: release run of release 1.1
===============================

``make release`` ran in the checkout of r11, pulled to commit 6ce7f3c, which adds the mutant equivalence job's gate
models, the recorded sign-off figures, the floorplan picture and the specification's layout figures to c997081, and
leaves the RTL, the testbench, the constraints and the flow unchanged. The flow's stages are rebuilt by content, so
the layout of r11 was kept. The target ran the supply feed points, the layout checks, the own checks (9 of 9
passed) and their planted faults (every fault caught), the hand-off views with their read-back and planted faults,
the floorplan picture, and then ``signoff run --release``.

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true. Nothing was pending: ``tb/pending`` is empty and there is no ``signoff/pending``.
The goals include the release's power target (45.76 mW against 70 mW). The record check compared the run's main
figures with the runs/signoff.csv that r11 wrote and found all 19 within 2%. The figures equal those of r11. The
sign-off run took 1,787 s.
