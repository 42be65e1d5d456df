r14: release 1.2, hold buffers removed at their cause
=====================================================

Release 1.2 changes only the flow after placement (record r13 gives the causes, the specification the plan, and
the design review findings H1 to H8). The tree stage stitches the scan chains again in the tree's order, feeds
each macro's gate from above the free leaf of its launching registers, and hold repair may use the kit's hold
buffers (HB1xp67 to HB4xp67). The repairs aim 70 ps higher on ``clk_dfe``'s setup than the constraints ask.
The RTL, the testbench, the constraints, the floorplan and the placement are those of release 1.1.

r14 is one whole ``make signoff`` from a clean checkout of commit 8e22f6b with an empty build folder. It ended
**SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge), with the
five goals met, and rewrote runs/signoff.csv. Its excerpts are in ``r14_excerpts.txt``.

::

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Candidates before r14
---------------------

The first candidate (commit 80746a4) failed two own checks on the routed netlist. The mux switch run lost whole
bins of NR symbols, because NR1's gate had been fed from a leaf below another gate that has a buffer tree of its
own, so the macro was clocked only with that gate's enable. The uplink check found bits 117 and 501 broken,
because the walk back from two scan outputs had stopped at a repair buffer that also drove the uplink's output
path, and re-joining the chain moved those loads to another flop. The feed is now taken above the last gate on the
launching registers' way from the root, and the walk stops at a net with other loads (commit f989c9f). The
equivalence checker, run on the faulty netlist, gave no answer in its hour (exit 2).

The second candidate (commit f989c9f) ended SIGNOFF PASS with +47.9 ps in mode A but +63.6 ps in mode B, below
the release's +80 ps. Mode B's worst path was a ``clk_dfe`` path (prefetch ``read_pointer[0]`` to the output
controller's ``symbol_id[1]``, +106 ps in release 1.1), since ``clk_dfe`` keeps its period in both modes. The
repairs now aim at 30 + 70 ps of uncertainty on ``clk_dfe`` (commit 3c0a582), which gave r14.

Cells
-----

From ``flow/cell_account.py`` (``make pnr-report``), release 1.1 from r11.

============================== ============= ============= =======
Class                          1.1 (r11)     1.2 (r14)     Change
============================== ============= ============= =======
Flops                          12,984        12,984        0
Logic                          26,759        26,764        +5
Clock gates with their copies  792           792           0
Clock buffers                  293           293           0
Port buffers                   1,446         1,446         0
Scan enable buffers            58            61            +3
Setup and slew repair          4,437         4,542         +105
Hold buffers                   11,042        3,061         -7,981
Standard cells                 57,811        49,943        -7,868
Cell area (sign-off)           9,035.9 um2   8,326.7 um2   -7.8%
============================== ============= ============= =======

Hold buffers by driver and endpoint (chains, cells):

================================================ ================ ================
Driver to endpoint                               1.1 (r11)        1.2 (r14)
================================================ ================ ================
register to scan input                           4,600 / 4,697    383 / 386
register or logic to macro pin                   1,592 / 3,689    1,134 / 1,158
register to macro pin and scan input             279 / 918        22 / 22
port buffer or port to uplink register           513 / 911        536 / 986
port buffer or port to parser register           222 / 554        222 / 223
logic or register to other registers             (rest) 273       (rest) 286
Total                                            11,042           3,061
================================================ ================ ================

The scan inputs fell by 92%, since 11,999 of the 12,920 hops now join flops on one clock net and 679 more flops
under one leaf. The macro pins need about one cell a pin instead of 2.3, partly from the earlier macro clock and
partly from the hold buffers, which give more delay a cell. The port classes are unchanged, as planned. The setup
and slew repair buffers did not fall: the first candidate had 3,692, and r14 has 4,542, with trees of 300 to
2,100 buffers again on the expander's ``phase`` register and the ingress FIFO's head bits 216 to 219, all with
170 to 270 ps of setup slack at SS. The tree stage's setup repair builds or removes them from run to run. Taking
the placer's buffers out before the placement repair was tried on r14's placement and gave 51,006 cells and
+25.8 ps in mode A (flow timing), so it was not kept.

Timing
------

======================================= ================= =================
Figure (sign-off, SS unless stated)     1.1 (r11)         1.2 (r14)
======================================= ================= =================
Setup, mode A                           +45.4 ps          +57.0 ps
Setup, mode B                           +95.1 ps          +153.1 ps
Setup, scan shift                       +5,343.2 ps       +5,381.2 ps
Hold, FF                                +17.5 ps          +17.4 ps
Hold, SS                                +40.1 ps          +45.3 ps
``clk_core`` skew, mode A / mode B      53.4 / 53.6 ps    57.6 / 57.8 ps
``clk_core`` insertion, mode A / mode B 298.0 / 288.2 ps  295.1 / 285.8 ps
Clock-pin slew at TT                    35.5 ps           32.7 ps
======================================= ================= =================

The worst setup path in mode A is the merger's gain multiplier (``product[128]`` to ``g_sum[1].part_sum[29]``),
as in release 1.1, and in mode B the output controller's ``m_axis_tready`` input to ``m_axis_tdata[4]``. The worst
hold path at FF is a scan hop from a prefetch entry into the merger's ``pf_data[44]`` (+17.4 ps).

Setup into and out of each macro and hold into it, worst pin, mode A, sign-off parasitics, in ps:

=========== ========== ========== ========== ========== ========== ==========
Macro       In, SS 1.1 In, SS 1.2 Out, SS    Out, SS    Hold, FF   Hold, FF
                                  1.1        1.2        1.1        1.2
=========== ========== ========== ========== ========== ========== ==========
NR0         146.1      146.8      213.2      251.1      20.4       19.6
NR1         120.8      162.7      145.4      196.5      28.6       19.9
NR2         229.5      221.5      227.4      280.1      21.7       20.2
NR3         183.5      160.6      212.7      273.1      23.1       25.4
NR4         165.2      227.7      343.3      324.7      22.2       20.0
NR5         75.0       116.3      338.8      321.6      21.7       21.1
NR6         133.6      261.9      331.6      317.7      22.2       20.3
LTE0        190.8      105.8      323.2      336.0      22.3       21.5
LTE1        189.4      236.2      179.3      252.5      22.7       20.5
LTE2        149.9      200.4      177.7      250.1      27.2       20.0
FIFO 0      254.7      289.2      426.9      432.0      22.9       26.7
FIFO 1      255.0      289.6      464.9      466.5      23.2       20.9
FIFO 2      250.9      287.4      463.0      466.7      24.3       23.2
FIFO 3      251.8      287.6      480.0      481.2      20.2       21.8
=========== ========== ========== ========== ========== ========== ==========

The paths into the macros kept at least 105.8 ps (LTE0), and the repair made up what the earlier clock took.

Power
-----

Sustained mode A workload at TT from the power check's instance table (``flow/power_table.py``), and mode B from
its own power run on the same layout (``signoff run signoff/dlur_mode_b_power.toml --only power``). Macro figures
rest on the typical-only macro views and are estimates.

============================== ========== ========== ==========
Class (mW)                     1.1 mode A 1.2 mode A 1.2 mode B
============================== ========== ========== ==========
Macros, fixed power added      36.00      36.00      36.00
Macros, Liberty, grid          1.74       1.74       1.67
Macros, Liberty, ingress FIFO  0.89       0.89       0.82
Flops                          2.40       2.39       2.12
Clock tree buffers             3.81       3.83       3.36
Clock gates                    0.56       0.56       0.49
Logic and buffers              0.36       0.34       0.32
Total                          45.76      45.74      44.78
============================== ========== ========== ==========

The hold buffers drew 0.031 mW in release 1.1 and 0.008 mW in release 1.2. Their cost was area and leakage more
than switching, since most of them sit on paths that the clock gates keep still.

Other results of r14
--------------------

IR drop 0.84% on VDD and 0.76% on VSS, DRC 0 and LVS clean, SLVT share 4.8%, coverage 99.5% of lines and 99.1% of
branches, mutants 27 of 30 and 19 of 20, port skew 9.4 ps at most. The die is 254.34 x 169.56 um, and the hand-off
LEF abstract matches release 1.1's outline, 1,548 pins and 1,613 pin shapes. ``signoff/power_sources.toml`` came
out unchanged, so the bump feed points are those of release 1.1. Own checks 10 of 10 passed, each planted fault was
caught, and the hand-off views were read back.

Steps of ``make signoff``, wall seconds: synth 8, pnr-final 186, pnr-report 130, power-sources 2, layout-checks 74,
own-checks 27, own-checks-faults 28, handoff 110, layout-picture 14, signoff-run 1,592 (36 minutes in all).

Release 1.1 (commit b671cf4) was rebuilt by ``make pnr-final`` in a fresh checkout in the same session, and its
final DEF equals r11's byte for byte. Its sign-off was not run again.
