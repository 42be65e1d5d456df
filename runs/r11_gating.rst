r11: clock gating, release 1.1
==============================

One whole ``make signoff PNR_THREADS=8`` ran from a clean checkout of commit c997081 with an empty build folder.
It rebuilt synthesis, the layout, the layout checks, the own checks and their planted faults, the hand-off views
with their read-back and planted faults and the floorplan picture, and the sign-off run ended SIGNOFF PASS (28
passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge) and rewrote runs/signoff.csv.
The layout is the same cell for cell as the one that the trial runs of this change built in the working checkout
(equal final DEF). Excerpts are in ``r11_excerpts.txt``, written by ``make run-excerpts``.

::

   PASS  slack        54 of 54 items passed, 540 s
   PASS  power        6 of 6 items passed, 748 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  clocks       27 of 27 items passed, 1492 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dlur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause and fix
-------------

The power check of release 1.0 gave 106.9 mW, of which 70.4 mW came from clock pins while the streams were valid in
3.4% and 13.7% of cycles. The RTL now gates the 14 macros' clocks and the register groups that hold data between
transfers (106 new gates, Clock gating in the specification), and the gated registers lose their hold
multiplexers. Synthesis falls from 50,095 to 40,615 cells, and the die from 260.82 x 173.88 um to 254.34 x 169.56
um at the same 52% rule.

The first tree put each macro's gate, an ICGx1 as synthesized, where release 1.0 had a leaf-sized buffer. On the
macro's clock pin (about 25 fF) it gave 92 ps of delay and 160 ps of slew at FF, so the macros were clocked about
100 ps after their channels' registers, and hold repair stopped at its buffer limit with 10,688 buffers and -112 ps
left. The tree stage now swaps each macro's gate to an ICGx5, after which the tree stage ended with +37 ps of setup
and +19.9 ps of hold (flow timer, estimated wires).

The tree builder copies each register group's gate to its leaf clusters (124 gates became 792), so that every copy
stands where a leaf buffer would. Gated and free leaves then have the same depth, but neighbours in a scan chain,
which was stitched by location before the tree, often hang on different copies, and hold repair adds 4,697 buffers
on scan inputs against 970 in release 1.0. The macro pins take 3,689 against 1,670. Both are at the fast corner.

Power
-----

Sustained mode A workload at TT, from the power check's instance table (``flow/power_table.py``). Macro figures
rest on the kit's typical-only macro views and are estimates.

============================== =========== =========== =========== ================
Class                          1.0 (r09)   1.1 (r11)   1.1 mode B  Instances
                               mW          mW          mW          1.0 / 1.1
============================== =========== =========== =========== ================
Macros, fixed power added      36.00       36.00       36.00       14 / 14
Macros, Liberty, grid (est.)   31.10       1.74        1.67        10 / 10
Macros, Liberty, FIFO (est.)   17.81       0.89        0.82        4 / 4
Flops                          14.58       2.40        2.13        12,984 / 12,984
Clock tree buffers             6.89        3.81        3.35        395 / 441
Clock gates                    0.02        0.56        0.48        18 / 792
Logic and buffers              0.53        0.36        0.34        47,607 / 43,594
Total (est.)                   106.93      45.76       44.79
============================== =========== =========== =========== ================

By unit, cells without the macros:

============================== ========== ==========
Unit                           1.0 (mW)   1.1 (mW)
============================== ========== ==========
Tree, port and repair buffers  7.57       4.80
Bank channels                  5.69       0.47
Prefetch FIFO                  2.91       0.12
Merger                         2.54       0.36
Counters                       0.68       0.06
Ingress FIFO                   0.64       0.11
Expander                       0.54       0.02
AHB registers                  0.30       0.31
Section parser                 0.29       0.03
Grid banks (read register)     0.20       0.20
Scheduler                      0.20       0.20
Timer                          0.16       0.17
Output controller              0.12       0.12
Writer                         0.11       0.11
Clock mux                      0.06       0.05
Uplink                         0.02       0.01
============================== ========== ==========

Mode B was measured by the power check alone on the same layout with the mode set to mode B and the ``mode_b`` run
as the workload (``signoff run signoff/dlur_mode_b_power.toml --only power``): 44.79 mW, below mode A.

Timing
------

==================== ======================================================================== ==========
Path                 Start and end                                                            Slack
==================== ======================================================================== ==========
Setup, mode A, SS    ``u_core.u_grid_merger.gain[1]`` to ``product[606]`` (gain multiply)     +45.4 ps
Setup, mode B, SS    ``u_symbol_timer.close_count[0]`` to ``close_count[23]``                 +95.1 ps
Setup, shift, SS     ``scan_in[34]`` to an uplink register's scan input                       +5,343 ps
Hold, SS             ``u_core.u_grid_merger.align_data[66]`` to ``product[431]`` scan input   +40.1 ps
Hold, FF             ``ul_in_data[264]`` to its uplink register                               +17.5 ps
Gating setup, SS \*  ``skid_valid`` of channel 0 to a copy of its address and data gate       +105.2 ps
Gating hold, SS \*   ``queue_write[0]`` of the merger to its queue entry gate                 +171.2 ps
==================== ======================================================================== ==========

\* the flow's timer on the final layout with extracted parasitics, mode A. The sign-off slack check times the
gating checks with the other setup and hold checks and passed them in every mode and corner.

The worst setup path moved from the grid read (+82.2 ps in release 1.0) to the merger's gain multiplier.

Clock trees
-----------

From the own clock check on the final layout, without derates. The cells count the tree's buffers, gates and mux
cells of each clock, the gate copies among them.

=========== ======= ======= ========= ========= ======== ========
Clock       Skew SS Skew FF Insertion Insertion Levels   Cells
                            SS        FF
=========== ======= ======= ========= ========= ======== ========
clk_core    53.4    34.9    298.0     187.3     6        801
clk_dfe     18.8    16.5    168.2     109.2     5        182
clk_fab     20.0    9.9     117.2     70.5      3        74
clk_a       9.4     4.3     264.5     164.6     11       16
clk_b       5.8     2.9     258.3     161.8     11       12
=========== ======= ======= ========= ========= ======== ========

In mode B ``clk_core`` has 53.6 ps of skew and 288.2 ps of insertion at SS. Release 1.0 had 30.7 ps and 259.6 ps.
The largest skew is between a skid register behind a gate copy and the read clock pin of an ingress FIFO macro.
The clock-pin slew at TT is 35.5 ps against 60 ps.

Cells
-----

============================ ========== ========== ========== ========== ==========
Class                        Synthesis  Placed     Tree       Routed     Final
============================ ========== ========== ========== ========== ==========
Flops                        12,984     12,984     12,984     12,984     12,984
Clock gates                  124        124        792        792        792
Logic                        27,493     27,466     26,759     26,759     26,759
Port buffers                 0          0          1,446      1,446      1,446
Scan enable buffers          0          563        58         58         58
Setup and slew repair        0          4,612      4,407      4,437      4,437
Hold buffers                 0          0          9,149      11,042     11,042
Clock buffers                0          0          293        293        293
Standard cells               40,601     45,749     55,888     57,514     57,811
============================ ========== ========== ========== ========== ==========

Release 1.0 ended with 61,004 standard cells, 4,028 of them hold buffers. The synthesis column counts 14 macros
apart, as the other columns do.

Other checks
------------

The own checks passed 9 of 9 (scan shift through all 40 chains, outputs known after reset on RTL and on the netlist
with the eight flush state flops started at 0 and at 1, mux switch on RTL and netlist with a shortest phase of 452
ps, timer wrap, SLVT 3.8%, starting utilization 52.4%, uplink stages), and every planted fault was caught. The
hand-off constraint files timed the layout as the flow's do. IR drop fell to 0.84% on VDD and 0.76% on VSS (est.).
Mutants: 27 of 30 and 19 of 20 caught. The survivors are the timer's frame wrap (caught by the own timer wrap
check), the merger idle term and the prefetch flush reset term (shown equivalent for release 1.0 and unchanged by
this change), and the bank slot tag of channel 8 (only timing).

The reset sweep's calibration did not move. The probe harness that placed its windows was run again on the gated
RTL, and every one of the 494,214 request, acknowledge, state and pointer events after the first microsecond came at
the same time with the same value as on the RTL that the windows were placed on. The windows were not placed again.
That harness is a scratch build outside the repository.

Wall times: synthesis 6 s, layout to GDS 172 s, the sign-off run 1,502 s.
