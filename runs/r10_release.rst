r10: release run
================

``make release`` ran in the checkout of r09, pulled to commit a0af503, which adds the timer wrap own check, the
mutant equivalence job and documents to c0312aa and leaves the RTL, the sign-off testbench, the constraints and
the flow unchanged. The flow's stages are rebuilt by content, so the layout of r09 was kept. The target ran the
supply feed points, the layout checks, the own checks (9 of 9 passed, the timer wrap check among them) and their
planted faults (every fault caught, the inverted timer wrap among them), the hand-off views with their read-back
and planted faults, the floorplan picture, and then ``signoff run --release``.

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true. Nothing was pending: ``tb/pending`` is empty and there is no ``signoff/pending``.
The record check compared the run's main figures with the runs/signoff.csv that r09 wrote and found all 19 within
2%. The sign-off run took 1,919 s. Its figures equal those of r09.
