Runs
====

One row per run that decided something. Setup and hold slack are the worst over the three modes at the slow
corner (setup) and the slow and fast corners (hold), in ps. Area is the standard-cell area without taps and fill.
Timing before the clock tree uses ideal clocks. Every figure that involves the SRAMs rests on their typical-only
timing views and is an estimate.

====== ========================= ============ ========== ======== ======== ========== ========= =========== ============
Run    What                      Stage        Setup WNS  TNS      Hold     Overflow   DRC       Cells       Area (um2)
====== ========================= ============ ========== ======== ======== ========== ========= =========== ============
r01    first synthesis, 12 lanes synthesis    -161.7 *   -27653 * n/a      n/a        n/a       50,705      7,294
r02    first placement, 12 lanes placement    +4.1       0        n/a      n/a        n/a       57,633      9,042
r03    placement, 6 lanes        placement    n/a        n/a      n/a      n/a        n/a       56,538      n/a
r04    first route, 12 lanes     final        +35.8      0        +9.0     0 (35) **  0         62,383      n/a
r05    route, 6 lanes            final        +53.8      0        +15.7    0 (35) **  0         61,456      n/a
r06    first whole sign-off      sign-off     met        0        met      n/a        FAIL      61,456      n/a
r08    grid and ECO fixes        sign-off     +82.2      0        +12.9    0 **       0         61,004      9,436
r09    clean make signoff        sign-off     +82.2      0        +12.9    0 **       0         61,004      9,436
r10    release run               sign-off     +82.2      0        +12.9    0 **       0         61,004      9,436
r11    clock gates, make signoff sign-off     +45.4      0        +17.5    0 **       0         57,811      9,036
r12    release run, 1.1          sign-off     +45.4      0        +17.5    0 **       0         57,811      9,036
r13    hold causes, 1.1 tree     tree         n/a        n/a      -20.3 †  n/a        n/a       n/a         n/a
r14    1.2 flow, make signoff    sign-off     +57.0      0        +17.4    0 (33) **  0         49,943      8,327
r15    release run, 1.2          sign-off     +57.0      0        +17.4    0 (33) **  0         49,943      8,327
r16    ECO forms, working build  ECO layout   +31.3 ‡    n/a      +18.0 ‡  n/a        0 ‡‡      50,070      n/a
r17    1.3 ECO, make signoff     sign-off     +57.0      0        +17.7    n/a        0         50,070      8,343
r18    release run, 1.3          sign-off     +57.0      0        +17.7    n/a        0         50,070      8,343
r19    1.3 at the fast grade     final        -40.3 §    -2837 §  +18.7    n/a        n/a       50,070      n/a
r20    2.0 layouts, 4 attempts   final        +29.5 §§   0        +17.0    0 (43) **  0         50,501      n/a
r21    2.0, make signoff         sign-off     +36.7 ¶    0        +15.0    0 (43) **  0         50,501      8,372
r22    release runs, 2.0         sign-off     +36.7 ¶    0        +15.0    0 (43) **  0         50,501      8,372
r23    2.1 crossing fix, 5 forms bench        n/a        n/a      n/a      n/a        n/a       n/a         n/a
r24    macro gate slew, 4 forms  final        +22.8 ¶¶   0        +18.6    n/a        0         n/a         n/a
r25    2.1 testbench changes     bench        n/a        n/a      n/a      n/a        n/a       n/a         n/a
r26    2.1, first make signoff   layout check +21.5 ¶¶   0        +17.4    0 **       n/a       50,386      n/a
r27    2.1, make signoff         sign-off     +48.5 ¶¶¶  0        +15.2    0 (30) **  0         50,325      8,406
r28    release runs, 2.1         sign-off     +48.5 ¶¶¶  0        +15.2    0 (30) **  0         50,325      8,406
r29    2.2 spares, 4 layouts     final        +31.2 ††   0        +16.3    0 (33) **  0         52,316      n/a
r30    2.2, make signoff         sign-off     +36.7 ‡‡‡  0        +15.2    0 (33) **  0         52,316      8,652
r31    release runs, 2.2         sign-off     +36.7 ‡‡‡  0        +15.2    0 (33) **  0         52,316      8,652
r32    2.2 ECO rehearsal         sign-off     +36.7 ‡‡‡  0        +15.3    n/a        0         52,316      8,652
r33    2.3, make signoff         sign-off     +32.7 §§§  0        +18.3    0 (39) **  0         52,134      8,613
r34    release runs, 2.3         sign-off     +32.7 §§§  0        +18.3    0 (39) **  0         52,134      8,613
r35    2.3.1, make signoff       sign-off     +32.7 ¶¶¶¶ 0        +18.3    0 (39) **  0         52,134      8,613
r36    release runs, 2.3.1       sign-off     +32.7 ¶¶¶¶ 0        +18.3    0 (39) **  0         52,134      8,613
====== ========================= ============ ========== ======== ======== ========== ========= =========== ============

\* the synthesis tool's timing of the whole before any repair, with wires estimated by fan-out.
§ release 1.3's routed layout timed at the fast grade (813.8 ps) by the flow's timer, no new layout.
¶ the fast grade's mode A; the base grade's is +127.1 ps. r21: base SIGNOFF PASS, fast SIGNOFF OPEN; r22: base
release SIGNOFF PASS, fast release SIGNOFF FAIL on the pending bench runs.
§§ the kept attempt D, mode A at the fast grade in the flow's timing of the final layout (``r20_fast_layout.rst``).
¶¶ the fast grade's mode A in the flow's timing of the final layout: r24's kept form on release 2.0's netlist, r26's
layout (stopped by the clock check, 64.0 ps at one tree pin) on release 2.1's. ¶¶¶ the fast grade's mode A in
sign-off; the base grade's is +138.9 ps, and both grades ended SIGNOFF PASS.
‡ the ECO stage's own timing of the delivered form on its repair's wire estimate; the flow's timing of the same
layout gives +50.1 ps. ‡‡ router markers of the delivered form; one dropped form left 39,192 (``r16_eco.rst``).

†† the fast grade's mode A in the routed repair stage's own timing of the kept layout 4 (``r29_spare_layouts.rst``);
its sign-off in the working build reads +36.7 ps (fast) and +122.7 ps (base).

‡‡‡ the fast grade's mode A in sign-off; the base grade's is +122.7 ps. r30 and r31 give both grades SIGNOFF PASS;
r32 is the rehearsal ECO's configurations on the same cells (``r32_eco_rehearsal.rst``).

§§§ the fast grade's mode A in sign-off; the base grade's is +123.1 ps. r33 gives both grades SIGNOFF PASS; r34
gives the release runs of both grades SIGNOFF PASS, release true (``r33_release_2_3.rst``).

¶¶¶¶ the fast grade's mode A in sign-off; the base grade's is +123.1 ps. r35 runs release 2.3's netlist and layout,
byte for byte, against release 2.3.1's RTL and bench, and gives both grades SIGNOFF PASS; r36 gives the release runs
of both grades SIGNOFF PASS, release true (``r35_release_2_3_1.rst``).

\** no gcell edge is short of real tracks; the number in parentheses counts edges that use part of the 20% routing
reserve.
† worst hold endpoint at FF before any hold repair, on release 1.1's tree (placement wire estimates).

The records below give cause and fix for each run that changed the design or the flow.

.. toctree::

   r01_lanes
   r04_first_route
   r06_first_signoff
   r07_power_grid
   r09_closure
   r10_release
   r11_gating
   r12_release
   r13_hold_causes
   r14_area
   r15_release
   r16_eco
   r17_release_1_3
   r19_fast_causes
   r20_fast_layout
   r21_release_2_0
   r22_release_run_2_0
   r23_crossing_fault
   r24_macro_gate_slew
   r25_testbench_2_1
   r27_release_2_1
   r29_spare_layouts
   r30_release_2_2
   r32_eco_rehearsal
   r33_release_2_3
   r35_release_2_3_1

r08 is the whole sign-off run on commit 6c5ead6, which ended SIGNOFF PASS after the fixes of r06 and r07. Its
figures are recorded in runs/signoff.csv.

r09 is one whole ``make signoff`` from a clean checkout of commit c0312aa, which rebuilt everything and ended
SIGNOFF PASS with the same figures as r08. Its excerpts are in ``r09_excerpts.txt``, written by
``make run-excerpts``.

r10 is the release run (``make release``) on the same layout at commit a0af503, which ended SIGNOFF PASS with
nothing pending.

r11 is one whole ``make signoff`` from a clean checkout of commit c997081, release 1.1 with its clock gates, which
ended SIGNOFF PASS at 45.8 mW in the mode A workload. Its excerpts are in ``r11_excerpts.txt``, written by
``make run-excerpts``.

r12 is the release run (``make release``) of release 1.1 on the same layout at commit 6ce7f3c, which ended SIGNOFF
PASS with nothing pending.

r13 times release 1.1's tree before hold repair, class by class, to find the causes of its hold buffers.

r14 is one whole ``make signoff`` from a clean checkout of commit 8e22f6b, release 1.2 with the chains stitched
again after the tree, the macro gates fed above their launching leaf and the kit's hold buffers, which ended
SIGNOFF PASS with 3,061 hold buffers and 49,943 standard cells. Two candidates before it are described in its
record. Its excerpts are in ``r14_excerpts.txt``, written by ``make run-excerpts``.

r15 is the release run (``make release``) of release 1.2 on the same layout at commit a7c5e13, which ended SIGNOFF
PASS with nothing pending.
