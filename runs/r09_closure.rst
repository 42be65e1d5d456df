r09: one whole make signoff from a clean checkout
=================================================

``make signoff`` ran once, in one call, on a fresh clone of commit c0312aa with an empty build folder (a new link
under ``/var/cache``), with ``PNR_THREADS=8``. It rebuilt synthesis, the layout, the flow reports, the supply
feed points, the layout checks, the own checks and their planted faults, the hand-off views with their read-back
and planted faults, and the floorplan picture, and then ran the whole sign-off with ``--record``. It ended
**SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge) in
2,618 s. runs/signoff.csv was rewritten with the same figures as r08, since the layout is the same cell for cell.
The excerpts below come from ``runs/r09_excerpts.txt``, which ``make run-excerpts`` wrote from that build.

Failures burned down
--------------------

Three attempts before the passing one failed, each for a different cause.

============================================= ====================================================================
Failure                                       Cause and fix
============================================= ====================================================================
Sign-off run killed (commit e25eae8)          The machine ran out of memory while testbench builds ran beside the
                                              sign-off run. The passing run had the machine to itself.
Early sign-off ``exceptions`` in CI           Four case analyses had lost their written reason in a comment edit.
                                              The reasons were restored (commit f696afc).
Own mux switch checks did not compile         The checks kept their own list of testbench files, which lacked the
(commit 1c5d1ac)                              new reset sweep module. They now read the list from the bench
                                              description (commit c0312aa).
============================================= ====================================================================

Worst paths
-----------

=================== ======== ============================================= ============================================
Check               Slack    Start and end point                           What dominates
=================== ======== ============================================= ============================================
setup, mode A, SS   +82.2    ``u_grid_merger.align_data[34]`` to           23 stages of the gain multiplier's adder
                             ``u_grid_merger.product[248]``                tree, the slowest the fan-out of 19 at the
                                                                           start flop (111 ps)
setup, mode B, SS   +148.1   ``u_uplink_pipe.g_group[4].second_data[50]``  the output buffer into the 5 fF port load
                             to ``ul_out_data[306]``                       (126 ps) and the 410 ps output budget
setup, shift, SS    +5,345.8 ``scan_in[23]`` to a bank channel skid flop   the 4 ns tester bound
hold, SS            +25.6    ``ul_in_valid`` to ``u_uplink_pipe.first_     the uplink input's repeaters, scan shift
                             valid``
hold, FF            +12.9    ``ul_in_data[505]`` to ``u_uplink_pipe.g_     a port buffer and one hold buffer against
                             group[7].first_data[57]``                     the 0 ps minimum input delay, mode A
=================== ======== ============================================= ============================================

::

   worst setup path, mode_a at SS (82.2 ps)
   Startpoint: u_core.u_grid_merger.align_data[34]$_DFF_P_
   Endpoint: u_core.u_grid_merger.product[248]$_DFF_P_
     launch clock at the start point 257.1 ps
     23 stages in the data path, the 4 slowest:
       19   11.4907    0.0754    0.1110    0.3681 v u_core.u_grid_merger.align_data[34]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
        2    2.1306    0.0231    0.0609    0.4290 v _064904_/Y (OR2x2_ASAP7_75t_R)
     capture clock at the end point 1124.9 ps
                                -0.0300    1.0949   clock uncertainty
                                 0.0170    1.1119   clock reconvergence pessimism
                                -0.0294    1.0825   library setup time
                                           0.0822   slack (MET)

   worst hold path at FF, over the three modes: mode_a (12.9 ps)
   Startpoint: ul_in_data[505] (input port clocked by clk_dfe)
   Endpoint: u_uplink_pipe.g_group[7].first_data[57]$_DFF_P_
     arrival at the input port 98.8 ps
        1    6.6672    0.0216    0.0179    0.1167 v input9661/Y (BUFx2_ASAP7_75t_R)
        1    0.5702    0.0055    0.0217    0.1384 v hold14320/Y (BUFx2_ASAP7_75t_R)
     capture clock at the end point 111.8 ps
                                 0.0080    0.1198   clock uncertainty
                                 0.0057    0.1255   library hold time
                                           0.0129   slack (MET)

Clock trees
-----------

From the own clock check on the final layout, skew and insertion delay without the on-chip variation derates.
Levels count the cells on the longest way from the clock's source to a clock pin, and cells count the buffers,
gates and mux cells of that clock's own tree. The trees are the same in every mode, and mode B differs from mode A
only in ``clk_core`` (31.2 ps of skew and 262.8 ps of insertion at SS).

=========== ======= ======= ========= ========= ======== ========
Clock       Skew SS Skew FF Insertion Insertion Levels   Cells
                            SS        FF
=========== ======= ======= ========= ========= ======== ========
clk_core    30.7    25.5    259.6     170.1     4        212
clk_dfe     24.2    17.6    177.4     115.6     6        122
clk_fab     20.3    14.5    112.0     70.5      3        52
clk_a       6.8     3.4     256.6     160.1     11       13
clk_b       6.6     3.1     248.4     154.9     11       14
=========== ======= ======= ========= ========= ======== ========

``clk_a`` and ``clk_b`` reach only the mux's own registers, which the tree balances against ``clk_core``, so their
few cells form a long chain.

Cells
-----

================================ ========== ========== ========== ========== ==========
Class                            Synthesis  Placed     Tree       Routed     Final
================================ ========== ========== ========== ========== ==========
Logic                            37,093     36,748     36,139     36,131     36,131
Flops                            12,984     12,984     12,984     12,984     12,984
Clock gates                      18         18         18         18         18
Port buffers                     0          0          1,444      1,444      1,444
Scan enable buffers              0          563        61         61         61
Setup and slew repair buffers    0          6,139      5,928      5,943      5,943
Hold buffers                     0          0          3,362      4,028      4,028
Clock buffers                    0          0          395        395        395
Standard cells                   50,095     56,452     60,331     61,004     61,004
Taps and end caps                0          7,138      7,138      7,138      7,138
================================ ========== ========== ========== ========== ==========

Sign-off's placement check counts 61,004 placed cells, the standard cells without taps, fill and the 14 macros.
The hold buffers serve the macro pins (1,670, from register outputs through the bank channels), the scan inputs of
the shift paths (970), the uplink inputs (924, each ``ul_in`` bit behind its port buffer) and the section
parser's inputs (443). At every one of their 2,880 loaded pins the least hold slack is at the fast corner (2,856
in the functional modes, 24 in scan shift), so the fast corner alone needs them. The setup and slew repair buffers
are mostly on logic-to-logic nets (4,855) and on the ``scan_en`` tree (724 with the scan enable buffers).

Wall times
----------

========================= ========= =========================================================
Step                      Seconds   Contents
========================= ========= =========================================================
synth                     8         synthesis
pnr-final                 340       floorplan 2, pdn 1, scan swap 1, global place 10, scan
                                    stitch 3, detailed place 4, tree 58, global route 50,
                                    detailed route 151, ECO 22, fill 4, final 2, GDS merge
pnr-report                157       timing of each stage, cell account
power-sources             2
layout-checks             68        clock check in 18 sessions and its planted fault
own-checks                25
own-checks-faults         25
handoff                   147       views, read-back of 9 constraint files, planted faults
layout-picture            18
signoff-run               1,828     the clock check of the sign-off command ends last
Total                     2,618
========================= ========= =========================================================

Not checked here
----------------

The own timer wrap check and the mutant equivalence job were added after this run (commits 25023ba and b5044f8).
The first runs in the release's own checks; the second is run alone (``make mutant-equiv``), and its results are
in the review table and the README.
