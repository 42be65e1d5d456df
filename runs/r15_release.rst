r15: release run of release 1.2
===============================

``make release`` ran in the checkout of r14, pulled to commit a7c5e13, which adds the recorded sign-off figures,
the floorplan picture, the run records and documents to 8e22f6b, and leaves the RTL, the testbench, the
constraints and the flow unchanged. The flow's stages are rebuilt by content, so no stage ran again and the layout
of r14 was kept. The target ran the supply feed points, the layout checks (the chains traced through the final
layout among them), the own checks (10 of 10 passed) and their planted faults (every fault caught), the hand-off
views with their read-back, the comparison of the LEF abstract with release 1.1's and their planted faults, the
floorplan picture, and then ``signoff run --release``.

::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true. Nothing was pending: ``tb/pending`` is empty and there is no ``signoff/pending``.
The goals include the power target (45.74 mW against 70 mW) and release 1.2's cell area (8,326.7 um2 against
8,670 um2). The record check compared the run's main figures with the runs/signoff.csv that r14 wrote and found
all 19 within 2%. The figures equal those of r14. The sign-off run took 1,433 s, and the whole target 27 minutes.
